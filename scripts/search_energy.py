#!/usr/bin/env python3
"""Search windows, run checks and the report of the energy per full search."""

import argparse
import datetime
import hashlib
import json
import math
import os
import re
import shlex
import sys

MODES = ("full_rate", "reduced_power")
SOURCE_CLOCK = {"full_rate": "clk_fast", "reduced_power": "clk_safe"}
HYPOTHESES = {"full_rate": 1024, "reduced_power": 512}
SYS_PERIOD_NS = 20.0

NOTE = re.compile(r"^\[\s*([0-9.]+) us\] workload:\s+(full_rate|reduced_power) search of (\d+) passes: "
                  r"(\d+) clk_sys cycles, ([0-9.]+) us$")
LATENCY = re.compile(r"^FIGURE latency_(full|reduced)_us ([0-9.]+)$")
BENCH_LINE = re.compile(r"^(\[\s*[0-9.]+ us\] |FIGURE |BENCH )")


def fail(message):
    print("search energy: %s" % message)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))


def lanes_of(defines):
    """Lane count of the level's defines, 32 where they set none, as in the RTL."""
    for word in defines.split():
        if word.startswith("ACQ_LANES="):
            return int(word.split("=", 1)[1])
    return 32


# ---------------------------------------------------------------- bench

def bench(args):
    """Prints the bench's defines and files as shell words."""
    design = read_json(args.design)
    words = []
    defines = args.defines.split()
    defines += ["%s=%s" % (name, value) for name, value in (design["bench"].get("defines") or {}).items()]
    for define in defines:
        words += ["-D", define]
    words += design["bench"]["files"]
    print(" ".join(shlex.quote(word) for word in words))
    return 0


# ---------------------------------------------------------------- windows

def windows(args):
    lines = read_lines(args.log)
    lanes = lanes_of(args.defines)
    design = read_json(args.design)
    periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}

    # The run must have passed.
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        fail("%s holds %d failures, the first: %s" % (args.log, len(failures), failures[0]))
    if "BENCH PASS" not in lines:
        fail("%s holds no BENCH PASS" % args.log)

    # Notes of the timed searches, one of each pass count in each mode
    notes = {}
    for number, line in enumerate(lines):
        match = NOTE.match(line)
        if not match:
            if "search of" in line and "clk_sys cycles" in line:
                fail("%s line %d is a search note that cannot be read: %s" % (args.log, number + 1, line))
            continue
        at_us, mode, passes, cycles, latency_us = match.groups()
        key = (mode, int(passes))
        if key in notes:
            fail("%s holds two notes of the %s search of %s passes" % (args.log, mode, passes))
        if abs(int(cycles) * SYS_PERIOD_NS / 1000.0 - float(latency_us)) > 0.0015:
            fail("%s line %d: %s cycles are not %s us" % (args.log, number + 1, cycles, latency_us))
        notes[key] = {"line": number + 1, "at_us": float(at_us), "cycles": int(cycles),
                      "latency_us": float(latency_us)}
    latencies = {}
    for line in lines:
        match = LATENCY.match(line)
        if match:
            latencies["full_rate" if match.group(1) == "full" else "reduced_power"] = float(match.group(2))

    os.makedirs(args.out_dir, exist_ok=True)
    for mode in MODES:
        for passes in (1, 2):
            if (mode, passes) not in notes:
                fail("%s holds no note of the %s search of %d passes" % (args.log, mode, passes))
        if mode not in latencies:
            fail("%s holds no full search latency of %s" % (args.log, mode))
        one = notes[(mode, 1)]
        two = notes[(mode, 2)]

        # The window runs from the one-pass search's START word to the end of the two-pass search.
        from_ns = round((one["at_us"] - one["latency_us"]) * 1000.0, 1)
        to_ns = round(two["at_us"] * 1000.0, 1)
        if to_ns <= from_ns:
            fail("the %s window ends at %.3f us, before it starts at %.3f us"
                 % (mode, to_ns / 1000.0, from_ns / 1000.0))
        if two["at_us"] - two["latency_us"] < one["at_us"]:
            fail("the %s two-pass search starts at %.3f us, before the one-pass search ends at %.3f us"
                 % (mode, two["at_us"] - two["latency_us"], one["at_us"]))

        # The full search's pass count, from its latency and the two short searches
        step = two["cycles"] - one["cycles"]
        if step <= 0:
            fail("the %s two-pass search took no longer than the one-pass search" % mode)
        latency_cycles = latencies[mode] * 1000.0 / SYS_PERIOD_NS
        passes = 1.0 + (latency_cycles - one["cycles"]) / step
        expected = int(math.ceil(HYPOTHESES[mode] / float(lanes)))
        if abs(passes - round(passes)) > 0.01 or int(round(passes)) != expected:
            fail("the %s full search latency of %.3f us is that of %.2f passes, not %d at %d lanes"
                 % (mode, latencies[mode], passes, expected, lanes))

        window = {"mode": mode, "from_ns": from_ns, "to_ns": to_ns, "period_ns": SYS_PERIOD_NS,
                  "from_ps": int(round(from_ns * 1000.0)), "to_ps": int(round(to_ns * 1000.0)),
                  "core_period_ns": periods[SOURCE_CLOCK[mode]], "lanes": lanes, "passes": expected,
                  "latency_us": latencies[mode], "one_pass": one, "two_pass": two, "log": args.log}
        path = os.path.join(args.out_dir, mode + ".window")
        with open(path, "w") as handle:
            json.dump(window, handle, indent=1)
            handle.write("\n")
        print("search energy: %s window %.3f to %.3f us (%.3f us), full search of %d passes %.3f us, in %s"
              % (mode, from_ns / 1000.0, to_ns / 1000.0, (to_ns - from_ns) / 1000.0, expected,
                 latencies[mode], path))
    return 0


def field(args):
    window = read_json(args.window)
    if args.key not in window:
        fail("%s holds no %s" % (args.window, args.key))
    print(window[args.key])
    return 0


def reverse(args):
    """Writes a copy of a window file with its ends swapped, for a bad input."""
    window = read_json(args.window)
    window["from_ns"], window["to_ns"] = window["to_ns"], window["from_ns"]
    window["from_ps"], window["to_ps"] = window["to_ps"], window["from_ps"]
    with open(args.out, "w") as handle:
        json.dump(window, handle, indent=1)
        handle.write("\n")
    return 0


# ---------------------------------------------------------------- windowed runs

def saif_duration(path):
    try:
        with open(path) as handle:
            head = handle.read(4096)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not timescale or not duration:
        fail("%s gives no duration in 1 ps steps" % path)
    return int(duration.group(1))


def check_run(args):
    """The windowed run must repeat the full run's lines up to its end and count the window."""
    window = read_json(args.window)
    mode = window["mode"]
    full = [line for line in read_lines(window["log"]) if BENCH_LINE.match(line)]
    lines = [line for line in read_lines(args.log) if BENCH_LINE.match(line)]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        fail("the %s run failed: %s" % (mode, failures[0]))
    if not lines:
        fail("%s holds no bench line" % args.log)
    for number, line in enumerate(lines):
        if number >= len(full) or line != full[number]:
            fail("the %s run departs from the full run at its bench line %d: %s" % (mode, number + 1, line))
    one_pass = [line for line in lines if NOTE.match(line) and NOTE.match(line).group(2) == mode
                and NOTE.match(line).group(3) == "1"]
    if not one_pass:
        fail("the %s run ended before its one-pass search did" % mode)
    duration_ns = saif_duration(args.saif) / 1000.0
    expected_ns = window["to_ns"] - window["from_ns"]
    if abs(duration_ns - expected_ns) > window["period_ns"]:
        fail("%s counts %.1f ns, the %s window lasts %.1f ns" % (args.saif, duration_ns, mode, expected_ns))
    window["counted_ns"] = duration_ns
    with open(args.window, "w") as handle:
        json.dump(window, handle, indent=1)
        handle.write("\n")
    print("search energy: the %s run repeats the full run's %d bench lines up to its end, and counts %.3f of "
          "the window's %.3f us" % (mode, len(lines), duration_ns / 1000.0, expected_ns / 1000.0))
    return 0


# ---------------------------------------------------------------- report

def read_power(path):
    figures = {"copies": {}}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 3 and words[0] == "copy_w":
            figures["copies"][words[1]] = float(words[2])
        elif len(words) == 2:
            figures[words[0]] = words[1]
    for key in ("mode", "power_w", "own_w", "annotated_pct", "status", "own_sequential_w", "own_clock_w",
                "own_combinational_w", "own_sram_w", "copy_outputs_w", "copies_sequential_w", "copies_clock_w",
                "copies_combinational_w", "copies_sram_w"):
        if key not in figures:
            fail("%s holds no %s" % (path, key))
    if figures["status"] != "PASS":
        fail("the measurement in %s did not pass" % path)
    return figures


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    return sha.hexdigest()[:12]


SIGNOFF_FIGURES = ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw")


def signoff_figures(path):
    if not path or not os.path.exists(path):
        return None
    report = read_json(path)
    figures = report.get("figures", {})
    for key in SIGNOFF_FIGURES:
        if key not in figures:
            fail("%s gives no %s" % (path, key))
    return {key: float(figures[key]) for key in SIGNOFF_FIGURES}, report.get("verdict", "")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def report(args):
    windows = {}
    powers = {}
    for item in args.window:
        mode, path = item.split("=", 1)
        windows[mode] = read_json(path)
    for item in args.power:
        mode, path = item.split("=", 1)
        powers[mode] = read_power(path)
    for mode in MODES:
        if mode not in windows or mode not in powers:
            fail("the report needs the window and the power of %s" % mode)
        if "counted_ns" not in windows[mode]:
            fail("the %s window was never checked against its run" % mode)
        if powers[mode]["mode"] != mode:
            fail("the %s power file is of %s" % (mode, powers[mode]["mode"]))

    lanes = windows["full_rate"]["lanes"]
    title = "Energy per full search of %s" % args.level
    text = [title, "=" * len(title), ""]
    text += [
        "The %s top (%d lanes) was measured on its routed netlists, with the four partition copies "
        "flat, at the typical corner (%s). Each mode's mean power comes from one workload run of the "
        "testbench (``+test=workload``), whose nets' activity was counted over that mode's window "
        "alone. The energy of a full search is that mean power times the full search latency that "
        "the testbench prints in the same run (``FIGURE latency_full_us`` and "
        "``FIGURE latency_reduced_us``)." % (args.level, lanes, args.corner), ""]

    rows = [["mode", "window (us)", "mean power (mW)", "full search latency (us)", "passes", "energy (uJ)"]]
    for mode in MODES:
        window = windows[mode]
        power_mw = float(powers[mode]["power_w"]) * 1e3
        rows.append([mode, "%.3f to %.3f" % (window["from_ns"] / 1e3, window["to_ns"] / 1e3),
                     "%.2f" % power_mw, "%.3f" % window["latency_us"], "%d" % window["passes"],
                     "%.1f" % (power_mw * window["latency_us"] / 1e3)])
    text += table(rows) + [""]

    text += ["Windows", "-------", ""]
    text += [
        "Each window starts at the START word of the mode's one-pass timed search and ends with the "
        "last result word of its two-pass search, so it holds both searches and the MODE packet "
        "between them. The times come from the testbench's notes of the full run "
        "(``[t us] workload: <mode> search of <n> passes: <c> clk_sys cycles, <l> us``), which are "
        "printed after a search's last result word. The start is the one-pass note's time t less "
        "its latency l, and the end is the two-pass note's time. The notes give 1 ns, so each end "
        "of a window is known to 1 ns. The simulator counts the activity from the start to the "
        "last event before the end, and the counted span must lie within one clk_sys cycle "
        "(20 ns) of the window.", ""]
    rows = [["mode", "one-pass note (us)", "one-pass latency (us)", "two-pass note (us)", "window (us)",
             "counted (us)"]]
    for mode in MODES:
        window = windows[mode]
        rows.append([mode, "%.3f" % window["one_pass"]["at_us"], "%.3f" % window["one_pass"]["latency_us"],
                     "%.3f" % window["two_pass"]["at_us"], "%.3f" % ((window["to_ns"] - window["from_ns"]) / 1e3),
                     "%.3f" % (window["counted_ns"] / 1e3)])
    text += table(rows) + [""]
    text += [
        "The full search latency is the one-pass latency extended by the pass interval, the "
        "two-pass latency less the one-pass latency, to the full pass count (%d in full_rate and "
        "%d in reduced_power at %d lanes). The pass count is recovered from each latency figure "
        "and must equal that count." % (windows["full_rate"]["passes"], windows["reduced_power"]["passes"],
                                        lanes), ""]

    text += ["Power by part", "-------------", ""]
    text += [
        "The top's own cells, wires and SRAMs are measured on its database. Each copy is measured on "
        "the partition's database with its own activity and no load at its outputs, whose wires "
        "belong to the top, and its figure replaces the internal and leakage power of its timing "
        "view.", ""]
    copies = sorted(powers["full_rate"]["copies"])
    rows = [["mode", "top's own (mW)"] + ["%s (mW)" % name for name in copies] + ["pins with activity"]]
    for mode in MODES:
        figures = powers[mode]
        rows.append([mode, "%.2f" % (float(figures["own_w"]) * 1e3)] +
                    ["%.2f" % (figures["copies"].get(name, float("nan")) * 1e3) for name in copies] +
                    ["%.2f%%" % float(figures["annotated_pct"])])
    text += table(rows) + [""]

    text += ["Against the sign-off", "--------------------", ""]
    top_report = signoff_figures(args.signoff)
    partition_report = signoff_figures(args.partition_signoff)
    full = powers["full_rate"]
    mine = float(full["power_w"]) * 1e3
    if top_report is None:
        text += ["No sign-off report of %s was found in this build, so the full_rate power is compared "
                 "with none." % args.level, ""]
    else:
        figures, verdict = top_report
        value = figures["power_mw"]
        difference = mine - value
        text += [
            "The sign-off measures full_rate power over the same two full_rate searches, but in a run "
            "with ``+full_rate_only``, which stays on clk_fast from the start and runs no reduced_power "
            "search. It gives %.2f mW (verdict %s), and this run %.2f mW, %+.2f mW or %+.1f%%."
            % (value, verdict or "not given", mine, difference, 100.0 * difference / value), ""]
        if partition_report is None:
            text += ["No sign-off report of the partition was found, so the difference is not split.", ""]
        else:
            parts = partition_report[0]
            count = len(copies)

            def mw(key):
                return float(full[key]) * 1e3

            rows = [["part", "sign-off (mW)", "this run (mW)", "difference (mW)"]]
            split = [
                ("top's sequential cells", figures["sequential_power_mw"], mw("own_sequential_w")),
                ("top's clock network", figures["clock_power_mw"], mw("own_clock_w")),
                ("top's other logic", figures["combinational_power_mw"], mw("own_combinational_w")),
                ("top's SRAMs", figures["macro_power_mw"] - count * parts["power_mw"], mw("own_sram_w")),
                ("copies' outputs on the top's wires", None, mw("copy_outputs_w")),
                ("copies' sequential cells", count * parts["sequential_power_mw"], mw("copies_sequential_w")),
                ("copies' clock network", count * parts["clock_power_mw"], mw("copies_clock_w")),
                ("copies' other logic", count * parts["combinational_power_mw"], mw("copies_combinational_w")),
                ("copies' SRAMs", count * parts["macro_power_mw"], mw("copies_sram_w")),
            ]
            for name, theirs, ours in split:
                rows.append([name, "not given" if theirs is None else "%.2f" % theirs, "%.2f" % ours,
                             "" if theirs is None else "%+.2f" % (ours - theirs)])
            rows.append(["all", "%.2f" % value, "%.2f" % mine, "%+.2f" % difference])
            largest = max((item for item in split if item[1] is not None), key=lambda item: abs(item[2] - item[1]))
            text += [
                "The sign-off counts each copy at the partition's own sign-off power (%.2f mW), where "
                "this run measures each copy on its own activity. The top's SRAMs in the sign-off are its "
                "macro power less %d such copies. Its figures split as follows." % (parts["power_mw"], count), ""]
            text += table(rows) + [""]
            text += ["The largest part of the difference is in the %s, %+.2f of the %+.2f mW."
                     % (largest[0], largest[2] - largest[1], difference)]
            sequential = sum(ours - theirs for name, theirs, ours in split if "sequential" in name)
            others = [abs(ours - theirs) / theirs for name, theirs, ours in split
                      if theirs and "sequential" not in name]
            if abs(difference) > 0.03 * value and abs(sequential) >= 0.75 * abs(difference) and max(others) <= 0.03:
                text[-1] += (
                    " The sequential cells carry %+.2f mW of it, while every other part agrees within %.1f%%. "
                    "A change of the window, of the clock rate or of the run's state before the window would "
                    "move the clock network and the other logic as well, so the difference lies in the power "
                    "that each measurement gives the flops themselves." % (sequential, 100.0 * max(others)))
            text.append("")

    text += ["Run", "---", ""]
    text += ["Made by ``make search-energy TOP=%s`` on %s UTC, from these routed netlists:"
             % (args.level, datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")), ""]
    for item in args.netlist:
        name, path = item.split("=", 1)
        text.append("- %s ``6_final.v``, SHA-256 %s..." % (name, digest(path)))
    text.append("")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    for mode in MODES:
        power_mw = float(powers[mode]["power_w"]) * 1e3
        print("search energy: %s %s %.2f mW x %.3f us = %.1f uJ"
              % (args.level, mode, power_mw, windows[mode]["latency_us"],
                 power_mw * windows[mode]["latency_us"] / 1e3))
    print("search energy: report in %s" % args.out)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("bench", help="print the bench's defines and files as shell words")
    step.add_argument("--design", required=True, help="design file of the level")
    step.add_argument("--defines", default="", help="the level's defines, NAME=VALUE separated by blanks")

    step = steps.add_parser("windows", help="find each mode's window in the full run's log")
    step.add_argument("--log", required=True, help="log of the full workload run")
    step.add_argument("--design", required=True, help="design file of the level, for the clock periods")
    step.add_argument("--defines", default="", help="the level's defines, for the lane count")
    step.add_argument("--out-dir", required=True, help="folder of the window files")

    step = steps.add_parser("field", help="print one value of a window file")
    step.add_argument("window")
    step.add_argument("key")

    step = steps.add_parser("reverse", help="write a copy of a window file with its ends swapped")
    step.add_argument("window")
    step.add_argument("out")

    step = steps.add_parser("check-run", help="check a windowed run against the full run")
    step.add_argument("--window", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--saif", required=True)

    step = steps.add_parser("report", help="write the report")
    step.add_argument("--level", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--window", action="append", default=[], help="MODE=FILE")
    step.add_argument("--power", action="append", default=[], help="MODE=FILE")
    step.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE")
    step.add_argument("--signoff", help="the top's sign-off report, if there is one")
    step.add_argument("--partition-signoff", help="the partition's sign-off report, if there is one")
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"bench": bench, "windows": windows, "field": field, "reverse": reverse, "check-run": check_run,
            "report": report}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
