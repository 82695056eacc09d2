# Prediction, correlation and detection

from dataclasses import dataclass, field

import numpy as np

from .capture import CAPTURE_SAMPLES, code_chips, nibble_values, unpack_store

BIN_STEP = 52480
MAX_WINDOW = 6026
CODE_CHIPS = 16384
STORED_HYPOTHESES = 256
PARTITIONS = 4
SLOTS = 4

COS = np.array([1, 1, 0, -1, -1, -1, 0, 1], dtype=np.int64)
SIN = np.array([0, 1, 1, 1, 0, -1, -1, -1], dtype=np.int64)


def wrap32(value):
    return value & 0xFFFFFFFF


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


@dataclass
class SearchSetup:
    lanes: int
    window_start: int
    nco_base: int
    first_bin: int
    rate_mode: int
    pass_count: int
    store_shift: int


@dataclass
class PartitionSums:
    setup: SearchSetup
    hypotheses: np.ndarray
    bins: np.ndarray
    stored_i: np.ndarray
    stored_q: np.ndarray
    magnitudes: np.ndarray = field(init=False)

    def __post_init__(self):
        self.magnitudes = (self.stored_i * self.stored_i + self.stored_q * self.stored_q).astype(np.int64)


# Prediction

def predict(c0, c1, c2, d0, d1, t):
    """Return (window start W, carrier word f) for epoch count t."""
    phase = signed32(signed32(c0) + signed32(c1) * t + signed32(c2) * t * t)
    centre = (phase + 0x8000) >> 16
    return centre - 64, wrap32(d0 + signed32(d1) * t)


def bin_increment(carrier, global_bin):
    return wrap32(carrier + (2 * global_bin - 15) * BIN_STEP)


def partition_bins(rate_mode, partition):
    if rate_mode:
        return [4 + 2 * partition, 5 + 2 * partition]
    return [4 * partition + slot for slot in range(SLOTS)]


def slot_count(rate_mode):
    return 2 if rate_mode else 4


# Pass plan

def hypotheses_per_pass(lanes, rate_mode):
    return lanes // 2 if rate_mode else lanes // 4


def full_pass_count(lanes, rate_mode):
    cells = 512 if rate_mode else 1024
    return -(-cells // lanes)


def search_pass_count(lanes, rate_mode, pass_limit):
    full = full_pass_count(lanes, rate_mode)
    return pass_limit if 0 < pass_limit < full else full


def searched_hypotheses(lanes, rate_mode, pass_count):
    return min(STORED_HYPOTHESES, pass_count * hypotheses_per_pass(lanes, rate_mode))


def end_bins(rate_mode):
    return partition_bins(rate_mode, 0)[0], partition_bins(rate_mode, PARTITIONS - 1)[-1]


def edge_flags(lanes, rate_mode, pass_count, peak_hypothesis, peak_bin):
    """Return (code edge, Doppler edge) of a completed search's global peak."""
    count = searched_hypotheses(lanes, rate_mode, pass_count)
    code_edge = peak_hypothesis <= 1 or peak_hypothesis >= count - 2
    return code_edge, peak_bin in end_bins(rate_mode)


def pass_hypotheses(lanes, rate_mode, passes):
    step = hypotheses_per_pass(lanes, rate_mode)
    return np.concatenate([np.arange(p * step, p * step + step) for p in passes])


# Carrier wipe-off

def carrier_octants(increment, count=CAPTURE_SAMPLES):
    k = np.arange(count, dtype=np.uint64)
    phase = (k * np.uint64(increment)) & np.uint64(0xFFFFFFFF)
    return (phase >> np.uint64(29)).astype(np.int64)


def wipe_off(s_i, s_q, increment):
    octant = carrier_octants(increment, len(s_i))
    cos, sin = COS[octant], SIN[octant]
    return s_i * cos + s_q * sin, s_q * cos - s_i * sin


# Replica and lane sums

def replica_chips(chips, window_start, first_hypothesis, count):
    """Chip values (+1 or -1) at half-chip offsets first_hypothesis + n from the window start."""
    n = np.arange(count) + first_hypothesis
    address = (window_start + n // 2) % CODE_CHIPS
    return 1 - 2 * np.asarray(chips, dtype=np.int64)[address]


def lane_sums(s_i, s_q, chips, window_start, increments, hypotheses):
    """Return I and Q sums, shape (hypotheses, increments), over the whole capture."""
    hypotheses = np.asarray(hypotheses, dtype=np.int64)
    length = len(s_i)
    lowest = int(hypotheses.min())
    span = int(hypotheses.max()) - lowest + length

    # Build one replica row per hypothesis
    replica = replica_chips(chips, window_start, lowest, span).astype(np.float64)
    rows = np.lib.stride_tricks.sliding_window_view(replica, length)[hypotheses - lowest]

    # Correlate every bin at once
    wiped = [wipe_off(s_i, s_q, inc) for inc in increments]
    columns = np.stack([part for pair in wiped for part in pair], axis=1).astype(np.float64)
    # Float products are exact here because every sum stays below 2**18.
    sums = np.rint(rows @ columns).astype(np.int64)
    return sums[:, 0::2], sums[:, 1::2]


def stored_sum(value, shift):
    value = np.asarray(value, dtype=np.int64)
    half = (1 << (shift - 1)) if shift else 0
    return np.clip((value + half) >> shift, -32768, 32767)


# Partition search

def partition_search(store_words, code_words, setup, passes=None):
    """Stored sums of the passes broadcast, for hypotheses below 256."""
    if passes is None:
        passes = range(setup.pass_count)
    s_i, s_q = nibble_values(unpack_store(store_words))
    chips = code_chips(code_words)

    # Keep only hypotheses that are written
    hypotheses = pass_hypotheses(setup.lanes, setup.rate_mode, passes)
    hypotheses = np.unique(hypotheses[hypotheses < STORED_HYPOTHESES])
    slots = slot_count(setup.rate_mode)
    increments = [wrap32(setup.nco_base + 2 * slot * BIN_STEP) for slot in range(slots)]
    bins = np.array([setup.first_bin + slot for slot in range(slots)], dtype=np.int64)

    # Correlate and round
    sums_i, sums_q = lane_sums(s_i, s_q, chips, setup.window_start, increments, hypotheses)
    return PartitionSums(setup, hypotheses, bins,
                         stored_sum(sums_i, setup.store_shift),
                         stored_sum(sums_q, setup.store_shift))


def sram_images(sums):
    """Return the I and Q SRAM words, None where a word is not written."""
    images = []
    for stored in (sums.stored_i, sums.stored_q):
        words = [None] * STORED_HYPOTHESES
        for row, hypothesis in enumerate(sums.hypotheses):
            word = 0
            for slot in range(stored.shape[1]):
                word |= (int(stored[row, slot]) & 0xFFFF) << (16 * slot)
            words[int(hypothesis)] = word
        images.append(words)
    return images[0], images[1]


# Detection

def detection_cells(sums):
    """Cells of the current search as flat arrays, hypothesis-major so that ties go to the lower one."""
    limit = searched_hypotheses(sums.setup.lanes, sums.setup.rate_mode, sums.setup.pass_count)
    keep = sums.hypotheses < limit
    hypotheses = np.repeat(sums.hypotheses[keep], len(sums.bins))
    bins = np.tile(sums.bins, int(keep.sum()))
    return hypotheses, bins, sums.magnitudes[keep].reshape(-1)


def best_cell(hypotheses, bins, magnitudes):
    """Largest magnitude, then lower hypothesis, then lower bin."""
    if len(magnitudes) == 0:
        return None
    order = np.lexsort((bins, hypotheses, -magnitudes))
    first = order[0]
    return int(magnitudes[first]), int(hypotheses[first]), int(bins[first])


def in_zone(hypotheses, bins, peak_hypothesis, peak_bin):
    return (np.abs(hypotheses - peak_hypothesis) <= 2) & (np.abs(bins - peak_bin) <= 1)


def find_peak(sums):
    return best_cell(*detection_cells(sums))


def find_runner(sums, peak_hypothesis, peak_bin):
    """Return (found, magnitude, hypothesis, bin) outside the zone of the given peak."""
    hypotheses, bins, magnitudes = detection_cells(sums)
    outside = ~in_zone(hypotheses, bins, peak_hypothesis, peak_bin)
    cell = best_cell(hypotheses[outside], bins[outside], magnitudes[outside])
    if cell is None:
        return 0, 0, 0, 0
    return (1,) + cell


def partition_result(store_words, code_words, setup, gpeak_hypothesis, gpeak_bin, passes=None):
    """Own peak and runner-up of one partition, with SRAM images."""
    sums = partition_search(store_words, code_words, setup, passes)
    peak = find_peak(sums) or (0, 0, 0)
    runner = find_runner(sums, gpeak_hypothesis, gpeak_bin)
    sums_i, sums_q = sram_images(sums)
    return {"peak": peak, "runner": runner, "sums_i": sums_i, "sums_q": sums_q, "sums": sums}


def partition_setups(lanes, window_start, carrier, rate_mode, pass_count, store_shift):
    setups = []
    for partition in range(PARTITIONS):
        first_bin = partition_bins(rate_mode, partition)[0]
        setups.append(SearchSetup(lanes, window_start, bin_increment(carrier, first_bin), first_bin,
                                  rate_mode, pass_count, store_shift))
    return setups


def global_search(store_words, code_words, lanes, window_start, carrier, rate_mode, pass_count,
                  store_shift, passes=None):
    """Run all four partitions and the decision over them."""
    setups = partition_setups(lanes, window_start, carrier, rate_mode, pass_count, store_shift)
    sums = [partition_search(store_words, code_words, setup, passes) for setup in setups]

    # Pick the global peak from the partition peaks
    peaks = [cell for cell in (find_peak(part) for part in sums) if cell is not None]
    peak = best_cell(np.array([c[1] for c in peaks]), np.array([c[2] for c in peaks]),
                     np.array([c[0] for c in peaks]))

    # Sweep every partition against the global peak
    runners = [find_runner(part, peak[1], peak[2]) for part in sums]
    found = [r[1:] for r in runners if r[0]]
    runner = None
    if found:
        runner = best_cell(np.array([c[1] for c in found]), np.array([c[2] for c in found]),
                           np.array([c[0] for c in found]))
    return {"peak": peak, "runner": runner, "partitions": sums, "peaks": peaks, "runners": runners}
