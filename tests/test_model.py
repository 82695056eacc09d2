# Reference model checks

import os
import sys
import time
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import model  # noqa: E402
import gen_cases  # noqa: E402
from model.engine import CODE, MODE, POLY  # noqa: E402
from model.search import PartitionSums, SearchSetup, find_peak, find_runner  # noqa: E402

CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def chips():
    return np.random.default_rng(7).integers(0, 2, model.CODE_CHIPS)


def direct_sum(s_i, s_q, chips, window, increment, hypothesis):
    """Scalar I and Q sums of one cell, written straight from the arithmetic rules."""
    cos = [1, 1, 0, -1, -1, -1, 0, 1]
    sin = [0, 1, 1, 1, 0, -1, -1, -1]
    total_i = total_q = 0
    for k in range(len(s_i)):
        octant = ((k * increment) % 2**32) >> 29
        u_i = int(s_i[k]) * cos[octant] + int(s_q[k]) * sin[octant]
        u_q = int(s_q[k]) * cos[octant] - int(s_i[k]) * sin[octant]
        r = 1 - 2 * int(chips[(window + (k + hypothesis) // 2) % 16384])
        total_i += r * u_i
        total_q += r * u_q
    return total_i, total_q


def fake_sums(magnitude_map, hypotheses, first_bin=4, pass_count=32, lanes=32, rate_mode=0):
    """Partition sums whose magnitudes are given per (hypothesis, bin), as I*I with Q zero."""
    slots = 2 if rate_mode else 4
    stored_i = np.zeros((len(hypotheses), slots), dtype=np.int64)
    for (hypothesis, global_bin), root in magnitude_map.items():
        stored_i[list(hypotheses).index(hypothesis), global_bin - first_bin] = root
    setup = SearchSetup(lanes, 0, 0, first_bin, rate_mode, pass_count, 2)
    return PartitionSums(setup, np.asarray(hypotheses), np.arange(first_bin, first_bin + slots),
                         stored_i, np.zeros_like(stored_i))


def stream_of(*packets):
    words = []
    for packet in packets:
        words += packet
    return words


# Capture

def test_half_band_impulse():
    print("decimator impulse response")
    for position in (101, 200):
        x = np.zeros(model.CAPTURE_INPUTS + 5, dtype=np.int64)
        x[position + 5] = 1
        y = model.half_band(x)
        expected = {}
        for k in range(model.CAPTURE_SAMPLES):
            for offset, tap in ((1, -1), (-1, 9), (-2, 16), (-3, 9), (-5, -1)):
                if 2 * k + offset == position:
                    expected[k] = tap
        assert {k: int(v) for k, v in enumerate(y) if v} == expected


def test_requantizer_threshold():
    sign, magnitude = model.requantize([-49, -48, -47, -1, 0, 1, 47, 48])
    assert list(sign) == [1, 1, 1, 1, 0, 0, 0, 0]
    assert list(magnitude) == [1, 1, 0, 0, 0, 0, 0, 1]


def test_store_packing():
    nibbles = np.random.default_rng(3).integers(0, 16, model.CAPTURE_SAMPLES)
    words = model.pack_store(nibbles)
    assert int(words[1]) >> 4 & 0xF == nibbles[17]
    assert int(words[1278]) >> 48 == 0 and int(words[1279]) == 0
    assert np.array_equal(model.unpack_store(words), nibbles)
    s_i, s_q = model.nibble_values([0b0000, 0b0100, 0b1000, 0b1101, 0b0011])
    assert list(s_i) == [1, 3, -1, -3, 1] and list(s_q) == [1, 1, 1, 3, -3]


def test_code_packing(chips):
    words = model.pack_code(chips)
    assert int(words[2]) >> 5 & 1 == chips[133]
    assert np.array_equal(model.code_chips(words), chips)


# Prediction and arithmetic

def test_prediction_rounding_and_wrap():
    assert model.predict((100 << 16) + 0x7FFF, 0, 0, 0, 0, 0)[0] == 36
    assert model.predict((100 << 16) + 0x8000, 0, 0, 0, 0, 0)[0] == 37
    assert model.predict(-(3 << 16), 0, 0, 0, 0, 0)[0] == -67
    window, carrier = model.predict(0, 0x40000000, 0, 0xFFFFFFF0, 0x10, 4)
    assert window == -64 and carrier == 0x30
    assert model.predict(0, 0, 1 << 16, 0, 0, 3)[0] == 9 - 64


def test_stored_sum_rounding_and_saturation():
    values = np.array([5, -5, 6, -6, 131071, -131072])
    assert list(model.stored_sum(values, 0)) == [5, -5, 6, -6, 32767, -32768]
    assert list(model.stored_sum(values, 1)) == [3, -2, 3, -3, 32767, -32768]
    assert list(model.stored_sum(values, 2)) == [1, -1, 2, -1, 32767, -32768]


def test_lane_sums_match_direct_loop(chips):
    print("vector sums against a scalar loop")
    rng = np.random.default_rng(11)
    s_i = rng.choice([-3, -1, 1, 3], model.CAPTURE_SAMPLES)
    s_q = rng.choice([-3, -1, 1, 3], model.CAPTURE_SAMPLES)
    window = model.MAX_WINDOW
    increments = [0x00123456, 0xFFF00001]
    hypotheses = [0, 7, 255, 259]
    sums_i, sums_q = model.lane_sums(s_i, s_q, chips, window, increments, hypotheses)
    for row, hypothesis in enumerate(hypotheses):
        for column, increment in enumerate(increments):
            expected = direct_sum(s_i, s_q, chips, window, increment, hypothesis)
            assert (sums_i[row, column], sums_q[row, column]) == expected


def test_nineteen_bit_bound(chips):
    print("worst-case sums")
    assert 6 * model.CAPTURE_SAMPLES < 2**18
    for increment in (0, 0x20000001, 0x9E3779B9):
        octant = model.carrier_octants(increment)
        cos, sin = model.search.COS[octant], model.search.SIN[octant]
        replica = model.replica_chips(chips, 100, 3, model.CAPTURE_SAMPLES)

        # Pick every sample so that its term is as large as possible
        s_i = 3 * replica * np.where(cos >= 0, 1, -1)
        s_q = 3 * replica * np.where(sin >= 0, 1, -1)
        sums_i, _ = model.lane_sums(s_i, s_q, chips, 100, [increment], [3])
        bound = int(np.sum(3 * np.abs(cos) + 3 * np.abs(sin)))
        assert sums_i[0, 0] == bound
        assert -2**18 <= sums_i[0, 0] < 2**18


# Partition

def test_reduced_power_slots_are_zero(chips):
    x_i, x_q = gen_cases.synthesize(5, chips, 900, [(4, gen_cases.burst_increment(0x100000, 6.0), 1.0)])
    store = gen_cases.store_from_input(x_i, x_q)
    setup = SearchSetup(32, 900, model.bin_increment(0x100000, 6), 6, 1, 2, 0)
    result = model.partition_result(store, model.pack_code(chips), setup, 4, 6)
    written = [word for word in result["sums_i"] + result["sums_q"] if word is not None]
    assert len(written) == 64
    assert all(word >> 32 == 0 for word in written)
    assert any(word & 0xFFFFFFFF for word in written)
    assert result["peak"][1:] == (4, 6)


def test_only_stored_hypotheses_are_written(chips):
    store = model.pack_store(np.zeros(model.CAPTURE_SAMPLES, dtype=np.int64))
    setup = SearchSetup(40, 10, 0, 0, 0, 26, 2)
    result = model.partition_result(store, model.pack_code(chips), setup, 0, 0, passes=[0, 25])
    written = [h for h, word in enumerate(result["sums_i"]) if word is not None]
    assert written == list(range(10)) + list(range(250, 256))


def test_peak_tie_order():
    hypotheses = list(range(8))
    sums = fake_sums({(3, 5): 100, (3, 4): 100, (2, 7): 100, (6, 6): 99}, hypotheses)
    assert find_peak(sums) == (10000, 2, 7)


def test_exclusion_zone():
    hypotheses = list(range(16))
    cells = {(8, 5): 300, (10, 6): 290, (6, 4): 280, (10, 7): 250, (11, 5): 240, (5, 5): 230}
    sums = fake_sums(cells, hypotheses)
    assert find_peak(sums)[1:] == (8, 5)
    assert find_runner(sums, 8, 5) == (1, 250 * 250, 10, 7)

    assert find_runner(sums, 9, 4) == (1, 290 * 290, 10, 6)

    # Place the peak in a bin of the partition below
    border = fake_sums({(7, 4): 500, (9, 5): 400}, hypotheses)
    assert find_runner(border, 8, 3) == (1, 400 * 400, 9, 5)

    # Report no runner-up when every cell is in the zone
    small = fake_sums({(1, 4): 5}, [0, 1, 2, 3], pass_count=1, lanes=8, rate_mode=1)
    assert find_runner(small, 1, 5) == (0, 0, 0, 0)


def test_runner_only_from_current_search():
    sums = fake_sums({(2, 4): 100, (12, 6): 90, (6, 7): 10}, list(range(16)), pass_count=1)
    assert find_peak(sums)[1:] == (2, 4)
    assert find_runner(sums, 2, 4) == (1, 100, 6, 7)


# Engine

def test_strong_burst_is_found(chips):
    print("strong burst through the packet model")
    code = model.pack_code(chips)
    carrier = gen_cases.carrier_word(-12000.0)
    x_i, x_q = gen_cases.synthesize(9, chips, 1000, [(7, gen_cases.burst_increment(carrier, 11.0), 1.0)])
    store = gen_cases.store_from_input(x_i, x_q)
    poly = gen_cases.poly_for(1000) + (carrier, 0)
    stream = gen_cases.preamble(store, code, poly, (1000000, 32), (0, 2, 1)) + gen_cases.start_packet()
    results = model.Engine().configure(stream)
    words = [data for _, data in results]
    assert len(words) == 6 and results[5][0] == 1
    # Hypothesis 7 is the last of the 8 searched, so the code edge (bit 3) is set
    assert words[0] == 0xA000000B
    assert words[1] == 1 << 16 | 11 << 8 | 7
    assert words[5] == 1000 << 16


def test_full_search_speed(chips):
    store = model.pack_store(np.random.default_rng(2).integers(0, 16, model.CAPTURE_SAMPLES))
    started = time.time()
    found = model.global_search(store, model.pack_code(chips), 32, 3000, 0x12345678, 0, 32, 2)
    elapsed = time.time() - started
    print(f"full search {elapsed:.2f} s")
    assert elapsed < 20
    assert sum(len(part.hypotheses) * len(part.bins) for part in found["partitions"]) == 256 * 16


def test_malformed_packets_set_the_event_bit(chips):
    engine = model.Engine()
    poly = gen_cases.poly_packet(0x10000, 0, 0, 5, 0)
    code = model.pack_code(chips)
    results = engine.configure(stream_of(
        poly,
        gen_cases.packet(9, 0, [1]),
        gen_cases.packet(POLY, 0, [1, 2, 3, 4]),
        gen_cases.packet(MODE, 0x000010),
        gen_cases.packet(CODE, 254, gen_cases.pairs(code[:3])),
    ))
    headers = [data for index, (_, data) in enumerate(results) if index % 6 == 0]
    assert headers == [0xA1000100] * 4
    assert engine.poly == [0x10000, 0, 0, 5, 0]
    assert engine.pass_limit == 0 and engine.rate_mode == 1
    assert int(engine.code[254]) == int(code[0]) and int(engine.code[255]) == int(code[1])
    assert int(engine.code[0]) == 0


def test_window_refusal_and_numbering(chips):
    engine = model.Engine()
    engine.code[:] = model.pack_code(chips)
    results = engine.configure(stream_of(
        gen_cases.poly_packet(*gen_cases.poly_for(model.MAX_WINDOW, rate=1.0), 0, 0),
        gen_cases.mode_packet(1, 2, 1),
        gen_cases.start_packet(),
        gen_cases.start_packet(),
    ))
    words = [data for _, data in results]
    # The peak of the one-pass reduced_power search lies on a code edge (bit 3),
    # and no THRESH packet came before it, so the default thresholds flag (bit 5)
    # is set
    assert words[0] & ~3 == 0xA000002C and words[5] == model.MAX_WINDOW << 16
    assert words[6] == 0xA2010000 and words[11] == (model.MAX_WINDOW + 1) << 16
    assert words[7:11] == [0, 0, 0, 0]
    assert [search["t"] for search in engine.searches] == [0, 1]


def test_old_burst_not_reported_after_mode_change(chips):
    code = model.pack_code(chips)
    carrier = gen_cases.carrier_word(9000.0)
    strong = gen_cases.store_from_input(*gen_cases.synthesize(
        4, chips, 2000, [(6, gen_cases.burst_increment(carrier, 2.0), 1.0)]))
    quiet = gen_cases.store_from_input(*gen_cases.synthesize(6, chips, 2000, []))
    stream = (gen_cases.preamble(strong, code, gen_cases.poly_for(2000) + (carrier, 0), (1000000, 32),
                                 (0, 2, 2))
              + gen_cases.start_packet() + gen_cases.playback_packet(quiet) + gen_cases.mode_packet(1, 2, 2)
              + gen_cases.start_packet())
    engine = model.Engine()
    engine.configure(stream)
    first, second = engine.searches
    assert first["detected"] and first["peak"][1:] == (6, 2)
    assert not second["detected"] and second["peak"][0] < 1000000


# Generated vectors

def hex_lines(path):
    return [line for line in path.read_text().split("\n") if line and not line.startswith("//")]


def read_hex(path):
    return [None if "x" in line else int(line, 16) for line in hex_lines(path)]


def read_stream(path):
    return [(int(line[0], 16), int(line[1:], 16)) for line in hex_lines(path)]


def test_partition_cases_match_model():
    folders = sorted((CASES / "corr").glob("*_L*"))
    assert len(folders) >= 21, "partition cases missing, run tests/gen_cases.py"
    for folder in folders:
        print(f"partition case {folder.name}")
        lanes, window, nco_base, first_bin, rate_mode, pass_count, shift, gpeak_hyp, gpeak_bin = \
            read_hex(folder / "params.hex")
        passes = read_hex(folder / "passes.hex")
        assert passes[-1] == pass_count - 1
        setup = SearchSetup(lanes, window, nco_base, first_bin, rate_mode, pass_count, shift)
        store = np.array(read_hex(folder / "store.hex"), dtype=np.uint64)
        code = np.array(read_hex(folder / "code.hex"), dtype=np.uint64)
        result = model.partition_result(store, code, setup, gpeak_hyp, gpeak_bin, passes)
        assert list(result["peak"]) + list(result["runner"]) == read_hex(folder / "expect.hex")
        assert result["sums_i"] == read_hex(folder / "sums_i.hex")
        assert result["sums_q"] == read_hex(folder / "sums_q.hex")


@pytest.mark.parametrize("part, lanes", [("top", 32), ("top_l40", 40)])
def test_top_cases_match_model(part, lanes):
    # The default thresholds cases pulse resets between their packets, and
    # tests/default_thresh/test_default_thresh.py compares them
    folders = sorted(path for path in (CASES / part).iterdir()
                     if path.is_dir() and not path.name.startswith("thresh_"))
    assert len(folders) >= 14, f"{part} cases missing, run tests/gen_cases.py --lanes {lanes}"
    for folder in folders:
        print(f"{part} case {folder.name} at {lanes} lanes")
        engine = model.Engine(lanes)
        results = engine.configure(read_stream(folder / "cfg.hex"))
        if (folder / "samp.hex").exists():
            samples = [int(line, 16) for line in hex_lines(folder / "samp.hex")]
            parts = np.array([[value >> 4, value & 0xF] for value in samples], dtype=np.int64)
            parts = np.where(parts > 7, parts - 16, parts)
            for name, first in (("res.hex", 11), ("res_alt.hex", 12)):
                engine = model.Engine(lanes)
                engine.configure(read_stream(folder / "cfg.hex"))
                window = slice(first, first + model.CAPTURE_INPUTS + 5)
                results = engine.capture(parts[window, 0], parts[window, 1])
                assert results == read_stream(folder / name)
        else:
            assert results == read_stream(folder / "res.hex")


def test_derivative_covers_product_cases():
    product = {path.name for path in (CASES / "top").iterdir() if path.is_dir()}
    derivative = {path.name for path in (CASES / "top_l40").iterdir() if path.is_dir()}
    assert product == derivative
    assert {"full_count_full", "full_count_reduced"} <= product


@pytest.mark.parametrize("lanes, folder", [(32, "top"), (40, "top_l40")])
@pytest.mark.parametrize("name, rate_mode", [("full_count_full", 0), ("full_count_reduced", 1)])
def test_full_count_cases(lanes, folder, name, rate_mode):
    # One pass, two passes, then the full count with the peak at the top of the stored range
    words = [data for _, data in read_stream(CASES / folder / name / "res.hex")]
    headers, places = words[0::6], words[1::6]
    assert len(headers) == 3 and all(header >> 24 == 0xA0 for header in headers)
    assert all(header >> 2 & 1 == rate_mode for header in headers)
    full = {(32, 0): 32, (32, 1): 16, (40, 0): 26, (40, 1): 13}[lanes, rate_mode]
    assert model.full_pass_count(lanes, rate_mode) == full
    assert [place >> 16 for place in places] == [1, 2, full]
    assert 250 <= places[2] & 0xFF <= 255 and headers[2] & 1
    assert model.searched_hypotheses(lanes, rate_mode, places[2] >> 16) == 256


def test_edge_cells_follow_lanes():
    full = gen_cases.edge_cells(40, (0, 2, 1), [(0, 1), (-3, 14), (-1, 0)])
    reduced = gen_cases.edge_cells(40, (1, 2, 2), [(-3, 10), (-1, 11)])
    assert full == [(0, 1), (7, 14), (9, 0)]
    assert reduced == [(37, 10), (39, 11)]
    assert gen_cases.edge_cells(32, (1, 2, 2), [(-1, 11)]) == [(31, 11)]
