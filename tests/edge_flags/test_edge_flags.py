# Edge flag checks of the reference model

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import numpy as np  # noqa: E402

import gen_cases  # noqa: E402
import model  # noqa: E402
from model.engine import FLAG_CODE_EDGE, FLAG_DOPPLER_EDGE  # noqa: E402


def test_searched_hypotheses():
    assert model.searched_hypotheses(32, 0, 1) == 8
    assert model.searched_hypotheses(32, 1, 2) == 32
    assert model.searched_hypotheses(32, 0, 32) == 256
    assert model.searched_hypotheses(32, 1, 16) == 256

    # Past 32 lanes the longest search runs past hypothesis 255
    assert model.searched_hypotheses(36, 0, model.full_pass_count(36, 0)) == 256
    assert model.searched_hypotheses(40, 1, model.full_pass_count(40, 1)) == 256
    assert model.full_pass_count(36, 0) * model.hypotheses_per_pass(36, 0) == 261


def test_code_edge_ends():
    flags = [model.edge_flags(32, 0, 1, hypothesis, 7)[0] for hypothesis in range(8)]
    assert flags == [True, True, False, False, False, False, True, True]
    assert model.edge_flags(32, 0, 32, 254, 7)[0]
    assert not model.edge_flags(32, 0, 32, 253, 7)[0]
    assert model.edge_flags(36, 0, 29, 254, 7)[0]
    assert not model.edge_flags(36, 0, 29, 253, 7)[0]


def test_doppler_edge_bins():
    full = [b for b in range(16) if model.edge_flags(32, 0, 4, 10, b)[1]]
    reduced = [b for b in range(16) if model.edge_flags(32, 1, 4, 10, b)[1]]
    assert full == [0, 15]
    assert reduced == [4, 11]


def test_flags_in_headers():
    chips = np.random.default_rng(7).integers(0, 2, model.CODE_CHIPS)
    code = model.pack_code(chips)
    carrier = gen_cases.carrier_word(-12000.0)
    store = gen_cases.store_from_input(*gen_cases.synthesize(
        9, chips, 1000, [(6, gen_cases.burst_increment(carrier, 15.0), 1.0)]))

    # Peak on hypothesis 6 of 8 and on bin 15, then a refused window
    stream = (gen_cases.preamble(store, code, gen_cases.poly_for(1000) + (carrier, 0), (1000000, 32), (0, 2, 1))
              + gen_cases.start_packet()
              + gen_cases.poly_packet(*gen_cases.poly_for(-40), carrier, 0) + gen_cases.start_packet())
    words = [data for _, data in model.Engine().configure(stream)]
    assert words[1] & 0xFFFF == 15 << 8 | 6
    assert words[0] & (FLAG_CODE_EDGE | FLAG_DOPPLER_EDGE) == FLAG_CODE_EDGE | FLAG_DOPPLER_EDGE
    assert words[6] == 0xA2010000
