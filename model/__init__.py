# Burwell-ACQ reference model

from .capture import (
    CAPTURE_INPUTS,
    CAPTURE_SAMPLES,
    STORE_WORDS,
    half_band,
    requantize,
    capture_nibbles,
    pack_store,
    unpack_store,
    nibble_values,
    pack_code,
    code_chips,
)
from .search import (
    BIN_STEP,
    MAX_WINDOW,
    CODE_CHIPS,
    SearchSetup,
    predict,
    bin_increment,
    partition_bins,
    hypotheses_per_pass,
    full_pass_count,
    search_pass_count,
    carrier_octants,
    wipe_off,
    replica_chips,
    lane_sums,
    stored_sum,
    partition_search,
    sram_images,
    find_peak,
    find_runner,
    partition_result,
    global_search,
)
from .engine import Engine, split_packets, result_words
