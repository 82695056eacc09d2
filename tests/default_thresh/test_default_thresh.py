# Default thresholds flag in the reference model

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import numpy as np  # noqa: E402
import pytest  # noqa: E402

import gen_cases  # noqa: E402
import model  # noqa: E402
from model.engine import ENGINE_RESET, FLAG_DEFAULT_THRESH, FLAG_DETECTED, PORT_RESET, THRESH  # noqa: E402

CASES = ROOT / "tests" / "cases"
WINDOW = 1000


@pytest.fixture(scope="module")
def setup():
    chips = np.random.default_rng(7).integers(0, 2, model.CODE_CHIPS)
    code = model.pack_code(chips)
    carrier = gen_cases.carrier_word(-12000.0)
    store = gen_cases.store_from_input(*gen_cases.synthesize(
        9, chips, WINDOW, [(4, gen_cases.burst_increment(carrier, 7.0), 1.0)]))
    stream = (gen_cases.playback_packet(store) + gen_cases.code_packet(code)
              + gen_cases.poly_packet(*gen_cases.poly_for(WINDOW), carrier, 0) + gen_cases.mode_packet(0, 2, 1))
    return stream, carrier


def headers(results):
    return [data for index, (_, data) in enumerate(results) if index % 6 == 0]


def search_flags(engine, stream=()):
    """Word 0 of the one result packet that a START after stream gives."""
    found = headers(engine.configure(list(stream) + gen_cases.start_packet()))
    assert len(found) == 1 and found[0] >> 24 == 0xA0
    return found[0]


def test_flag_until_thresh(setup):
    stream, _ = setup
    engine = model.Engine()
    engine.configure(stream)
    first = search_flags(engine)
    assert first & FLAG_DEFAULT_THRESH and first & FLAG_DETECTED
    second = search_flags(engine, gen_cases.thresh_packet(1000000, 32))
    assert not second & FLAG_DEFAULT_THRESH and second & FLAG_DETECTED

    # The flag follows the packet, not the values it writes
    engine = model.Engine()
    engine.configure(stream)
    assert not search_flags(engine, gen_cases.thresh_packet(0, 32)) & FLAG_DEFAULT_THRESH


def test_reset_ratio(setup, monkeypatch):
    stream, _ = setup

    # With thr_peak 0 and thr_ratio 32 a search detects when its peak is at least twice its runner-up
    def detected(runner):
        monkeypatch.setattr(model.engine, "global_search", lambda *args: {
            "peak": (1000, 3, 7), "runner": (runner, 6, 9), "peaks": [], "runners": []})
        engine = model.Engine()
        engine.configure(stream)
        flags = search_flags(engine)
        assert flags & FLAG_DEFAULT_THRESH
        return bool(flags & FLAG_DETECTED)

    assert not detected(600)
    assert not detected(501)
    assert detected(500)


BAD_THRESH = {
    "header only": gen_cases.packet(THRESH),
    "ended early by cfg_last": gen_cases.packet(THRESH, 0, [0xFFFFFFFF]),
    "one word long": gen_cases.packet(THRESH, 0, [0xFFFFFFFF, 255, 0]),
    "reserved bit": gen_cases.packet(THRESH, 0x000100, [0xFFFFFFFF, 255]),
    "cut by sys_rst_n": gen_cases.packet(THRESH, 0, [0xFFFFFFFF, 255])[:2] + [(PORT_RESET, 0)],
}


@pytest.mark.parametrize("kind", BAD_THRESH)
def test_malformed_thresh_keeps_flag(setup, kind):
    stream, _ = setup
    engine = model.Engine()
    results = engine.configure(stream + BAD_THRESH[kind])
    events = [0xA1000100] if kind != "cut by sys_rst_n" else []
    assert headers(results) == events
    assert (engine.thr_peak, engine.thr_ratio) == (0, 32)
    flags = search_flags(engine)
    assert flags & FLAG_DEFAULT_THRESH and flags & FLAG_DETECTED


def test_resets(setup):
    stream, carrier = setup
    engine = model.Engine()
    engine.configure(stream + gen_cases.thresh_packet(1000000, 32))

    # sys_rst_n alone keeps the flag clear, rst_n sets it again
    assert not search_flags(engine, [(PORT_RESET, 0)]) & FLAG_DEFAULT_THRESH
    after = [(ENGINE_RESET, 0)] + gen_cases.poly_packet(*gen_cases.poly_for(WINDOW), carrier, 0)
    after += gen_cases.mode_packet(0, 2, 1)
    flags = search_flags(engine, after)
    assert flags & FLAG_DEFAULT_THRESH and flags >> 16 & 0xFF == 0

    # A THRESH cut by rst_n leaves it set
    engine.configure(gen_cases.thresh_packet(1000000, 32)[:2] + after)
    assert search_flags(engine) & FLAG_DEFAULT_THRESH


def test_zero_in_event_and_refusal(setup):
    stream, carrier = setup
    engine = model.Engine()
    results = engine.configure(stream + gen_cases.packet(9)
                               + gen_cases.poly_packet(*gen_cases.poly_for(-40), carrier, 0)
                               + gen_cases.start_packet())
    assert headers(results) == [0xA1000100, 0xA2000000]


def test_open_thresh_at_capture(setup):
    stream, carrier = setup
    x_i, x_q = gen_cases.synthesize(9, np.random.default_rng(7).integers(0, 2, model.CODE_CHIPS), WINDOW,
                                    [(4, gen_cases.burst_increment(carrier, 7.0), 1.0)])
    first = gen_cases.PRE_SAMPLES - 5
    parts = (x_i[first:first + model.CAPTURE_INPUTS + 5], x_q[first:first + model.CAPTURE_INPUTS + 5])
    thresh = gen_cases.thresh_packet(0xFFFFFFFF, 32)

    # The search waits for the open packet's end and applies its thresholds
    engine = model.Engine()
    engine.configure(stream + thresh[:2])
    assert engine.capture(*parts) == []
    found = headers(engine.configure(thresh[2:]))
    assert len(found) == 1 and not found[0] & (FLAG_DEFAULT_THRESH | FLAG_DETECTED)

    # Without the packet the same capture detects, with the flag set
    engine = model.Engine()
    engine.configure(stream)
    found = headers(engine.capture(*parts))
    assert len(found) == 1 and found[0] & FLAG_DEFAULT_THRESH and found[0] & FLAG_DETECTED


# Generated cases

def hex_lines(path):
    return [line for line in path.read_text().split("\n") if line and not line.startswith("//")]


def read_stream(path):
    return [(int(line[0], 16), int(line[1:], 16)) for line in hex_lines(path)]


@pytest.mark.parametrize("part, lanes", [("top", 32), ("top_l40", 40)])
def test_cases_match_model(part, lanes):
    cases = CASES / part
    names = sorted(path.name for path in cases.glob("thresh_*"))
    assert names == ["thresh_default_full", "thresh_default_reduced", "thresh_malformed", "thresh_open_capture"]
    for name in names[:3]:
        print(f"case {name} at {lanes} lanes")
        stream = read_stream(cases / name / "cfg.hex")
        engine = model.Engine(lanes)
        results = []
        for entry in stream:
            # Each reset line holds the count of packets before it
            if entry[0] in (ENGINE_RESET, PORT_RESET):
                assert entry[1] == len(results) // 6, name
            results += engine.configure([entry])
        assert results == read_stream(cases / name / "res.hex")
        assert any(data & FLAG_DEFAULT_THRESH for _, data in results[::6]), name

    # The capture case plays the samples of live_full with the THRESH packet's last word held back
    print("case thresh_open_capture")
    stream = read_stream(cases / "thresh_open_capture" / "cfg.hex")
    assert stream[-1] == (1, 32)
    samples = [int(line, 16) for line in hex_lines(cases / "live_full" / "samp.hex")]
    parts = np.array([[value >> 4, value & 0xF] for value in samples], dtype=np.int64)
    parts = np.where(parts > 7, parts - 16, parts)
    for name, first in (("res.hex", 11), ("res_alt.hex", 12)):
        engine = model.Engine(lanes)
        engine.configure(stream[:-1])
        window = slice(first, first + model.CAPTURE_INPUTS + 5)
        assert engine.capture(parts[window, 0], parts[window, 1]) == []
        assert engine.configure(stream[-1:]) == read_stream(cases / "thresh_open_capture" / name)
