# Sample capture and store packing

import numpy as np

CAPTURE_INPUTS = 40920
CAPTURE_SAMPLES = 20460
STORE_WORDS = 1280
SAMPLES_PER_WORD = 16
DECIMATOR_HISTORY = 5
MAGNITUDE_THRESHOLD = 48
CODE_WORDS = 256


def half_band(x):
    """Decimate one part. x[0] is input sample x[-5], so x has at least 40,925 entries."""
    x = np.asarray(x, dtype=np.int64)
    k = np.arange(CAPTURE_SAMPLES)
    centre = 2 * k + DECIMATOR_HISTORY
    return (-x[centre + 1] + 9 * x[centre - 1] + 16 * x[centre - 2]
            + 9 * x[centre - 3] - x[centre - 5])


def requantize(y):
    """Return (sign, magnitude) bits of one decimated part."""
    y = np.asarray(y, dtype=np.int64)
    return (y < 0).astype(np.uint8), (np.abs(y) >= MAGNITUDE_THRESHOLD).astype(np.uint8)


def capture_nibbles(x_i, x_q):
    """Capture nibbles {i_sign, i_mag, q_sign, q_mag} from input parts that start at x[-5]."""
    i_sign, i_mag = requantize(half_band(x_i))
    q_sign, q_mag = requantize(half_band(x_q))
    return (i_sign << 3) | (i_mag << 2) | (q_sign << 1) | q_mag


def nibble_values(nibbles):
    """Map nibbles to the sample parts -3, -1, 1 and 3."""
    nibbles = np.asarray(nibbles, dtype=np.int64)
    s_i = np.where(nibbles & 4, 3, 1) * np.where(nibbles & 8, -1, 1)
    s_q = np.where(nibbles & 1, 3, 1) * np.where(nibbles & 2, -1, 1)
    return s_i, s_q


def pack_store(nibbles, fill=0):
    """Pack capture nibbles into 1,280 store words. Unused nibbles and word 1279 hold zero."""
    padded = np.zeros(STORE_WORDS * SAMPLES_PER_WORD, dtype=np.uint64)
    padded[:len(nibbles)] = np.asarray(nibbles, dtype=np.uint64)
    shifts = (4 * np.arange(SAMPLES_PER_WORD)).astype(np.uint64)
    words = np.bitwise_or.reduce(padded.reshape(STORE_WORDS, SAMPLES_PER_WORD) << shifts, axis=1)
    words[STORE_WORDS - 1] = np.uint64(fill)
    return words


def unpack_store(words):
    """Return the 20,460 capture nibbles held in store words 0 to 1278."""
    words = np.asarray(words, dtype=np.uint64)
    shifts = (4 * np.arange(SAMPLES_PER_WORD)).astype(np.uint64)
    nibbles = (words[:, None] >> shifts) & np.uint64(0xF)
    return nibbles.reshape(-1)[:CAPTURE_SAMPLES].astype(np.int64)


def pack_code(chips):
    """Pack 16,384 chip bits (1 for -1) into 256 code words."""
    bits = np.asarray(chips, dtype=np.uint64).reshape(CODE_WORDS, 64)
    return np.bitwise_or.reduce(bits << np.arange(64, dtype=np.uint64), axis=1)


def code_chips(words):
    """Return the 16,384 chip bits of 256 code words."""
    words = np.asarray(words, dtype=np.uint64)
    bits = (words[:, None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)
    return bits.reshape(-1).astype(np.int64)
