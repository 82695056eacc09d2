#!/usr/bin/env python3
"""Capture vectors after an idle gap"""

import argparse
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

import model  # noqa: E402

HISTORY = 5
WRITTEN_WORDS = model.STORE_WORDS - 1
HISTORY_NIBBLES = 3


def pin_pattern(count, seed):
    """Random nonzero parts, so that no tap of the delay line is ever zero."""
    rng = np.random.default_rng(seed)
    parts = np.concatenate([np.arange(-8, 0), np.arange(1, 8)])
    return rng.choice(parts, size=count), rng.choice(parts, size=count)


def store_words(x_i, x_q, first, history=None):
    """Store words 0 to 1278 of the capture whose x[0] is on line first."""
    start = first - HISTORY
    stop = first + model.CAPTURE_INPUTS
    part_i = np.array(x_i[start:stop])
    part_q = np.array(x_q[start:stop])
    if history is not None:
        part_i[:HISTORY], part_q[:HISTORY] = history
    return model.pack_store(model.capture_nibbles(part_i, part_q))[:WRITTEN_WORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--first", type=int, default=512, help="line of x[0] of the first capture")
    parser.add_argument("--gap", type=int, default=100000, help="idle clk_samp edges between the captures")
    parser.add_argument("--tail", type=int, default=256, help="lines after the second capture")
    parser.add_argument("--seed", type=int, default=12)
    arguments = parser.parse_args()

    first = arguments.first
    second = first + model.CAPTURE_INPUTS + arguments.gap
    count = second + model.CAPTURE_INPUTS + arguments.tail
    x_i, x_q = pin_pattern(count, arguments.seed)

    # Compute both alignments of each capture
    expected = []
    for line in (first, first + 1, second, second + 1):
        expected.append(store_words(x_i, x_q, line))

    # Check that a stale delay line changes word 0 of every capture
    zero = (np.zeros(HISTORY, dtype=np.int64), np.zeros(HISTORY, dtype=np.int64))
    stale = [("zero taps", line, zero) for line in (first, first + 1, second, second + 1)]
    for end in (first + model.CAPTURE_INPUTS, first + 1 + model.CAPTURE_INPUTS):
        tail = (x_i[end - HISTORY:end], x_q[end - HISTORY:end])
        for line in (second, second + 1):
            if np.array_equal(tail[0], x_i[line - HISTORY:line]) and np.array_equal(tail[1], x_q[line - HISTORY:line]):
                sys.exit(f"the history of line {line} repeats the first capture's tail")
            stale.append(("first capture's tail", line, tail))
    mask = (1 << (4 * HISTORY_NIBBLES)) - 1
    for name, line, history in stale:
        good = int(store_words(x_i, x_q, line)[0])
        bad = int(store_words(x_i, x_q, line, history)[0])
        if (good ^ bad) & mask == 0:
            sys.exit(f"seed {arguments.seed}: word 0 with x[0] on line {line} does not change with {name}")
        print(f"x[0] on line {line}: word 0 is {good:016x}, with {name} {bad:016x}")

    # Write the vectors
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "samp.hex", "w") as stream:
        stream.writelines(f"{i & 0xF:x}{q & 0xF:x}\n" for i, q in zip(x_i, x_q))
    with open(folder / "plan.hex", "w") as stream:
        stream.writelines(f"{value:08x}\n" for value in (first, second, count, arguments.gap))
    with open(folder / "words.hex", "w") as stream:
        for words in expected:
            stream.writelines(f"{int(word):016x}\n" for word in words)

    print(f"{count} pin lines, x[0] on line {first} and {second}, gap of {arguments.gap} edges, "
          f"{len(expected)} x {WRITTEN_WORDS} expected words in {folder}")


if __name__ == "__main__":
    main()
