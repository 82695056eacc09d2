#!/usr/bin/env python3
"""Pin order table of the routed top"""

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

# Interface groups by pin name, first match wins
GROUPS = [
    (["clk_fast", "clk_safe", "clk_sys", "clk_samp", "scan_clk"], "clock"),
    (["samp_i[[]*", "samp_q[[]*"], "sample input (clk_samp)"),
    (["cfg_*"], "configuration stream (clk_sys)"),
    (["res_*"], "result stream (clk_sys)"),
    (["slot_strobe"], "slot strobe (clk_sys)"),
    (["rst_n", "sys_rst_n"], "reset"),
    (["scan_mode"], "test mode"),
    (["scan_en", "scan_in[[]*", "scan_out[[]*"], "scan (scan_clk)"),
    (["VDD", "VSS"], "supply"),
]

# Pins within this distance of an edge belong to it
EDGE_MARGIN = 1.0

EDGE_ORDER = {"W": 0, "S": 1, "E": 2, "N": 3, "none": 4}
EDGE_NAMES = {"W": "west", "S": "south", "E": "east", "N": "north"}


def group_of(name):
    for patterns, group in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


def rotate(x, y, orient):
    """Map a point of a pin shape by the pin's orientation."""
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def read_def(path, partition, copies):
    """Return the design, the units, the die box and the pins of a routed top's DEF."""
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise ValueError(f"{path} names no design")
    placed = re.findall(rf"^\s*- (\S+) {re.escape(partition)} \+ (?:FIXED|PLACED) ", text, re.M)
    if len(placed) != copies:
        raise ValueError(f"{path} places {len(placed)} copies of {partition} ({' '.join(placed)}), not {copies}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    declared = int(section.group(1))

    pins = []
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unexpected text in PINS: {' '.join(tokens[:6])}")
        pin = {"name": tokens[1], "direction": "INOUT", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword == "DIRECTION":
                    pin["direction"] = tokens[index + 2]
                elif keyword == "USE":
                    pin["use"] = tokens[index + 2]
                elif keyword == "PORT" or (keyword in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                    port = {"shapes": [], "origin": None, "orient": "N"}
                    pin["ports"].append(port)
                if keyword == "LAYER":
                    layer = tokens[index + 2]
                    numbers = []
                    cursor = index + 3
                    while cursor < len(tokens) and len(numbers) < 4 and tokens[cursor] != "+":
                        if re.fullmatch(r"-?\d+", tokens[cursor]):
                            numbers.append(int(tokens[cursor]))
                        cursor += 1
                    port["shapes"].append((layer, numbers))
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    port["origin"] = (int(tokens[index + 3]), int(tokens[index + 4]))
                    port["orient"] = tokens[index + 6]
                index += 2
                continue
            index += 1
        pins.append(pin)
    if len(pins) != declared:
        raise ValueError(f"PINS declares {declared} pins and holds {len(pins)}")
    if not any(pin["use"] not in ("POWER", "GROUND") for pin in pins):
        raise ValueError(f"{path} has no signal pin")
    return design.group(1), units, die, pins


def edge_of(box, die, units):
    x1, y1, x2, y2 = box
    margin = EDGE_MARGIN * units
    edges = []
    if x1 - die[0] <= margin:
        edges.append("W")
    if die[2] - x2 <= margin:
        edges.append("E")
    if y1 - die[1] <= margin:
        edges.append("S")
    if die[3] - y2 <= margin:
        edges.append("N")
    if len(edges) == 1:
        return edges[0]
    if not edges:
        return "none"
    raise ValueError(f"a pin shape at {box} touches the edges {edges}")


def rows_of(units, die, pins):
    rows = []
    for pin in pins:
        group = group_of(pin["name"])
        if group is None:
            raise ValueError(f"pin {pin['name']} belongs to no interface group")
        if not pin["ports"]:
            raise ValueError(f"pin {pin['name']} has no shape")
        for port in pin["ports"]:
            if port["origin"] is None:
                raise ValueError(f"pin {pin['name']} is not placed")
            for layer, numbers in port["shapes"]:
                corners = [rotate(numbers[0], numbers[1], port["orient"]),
                           rotate(numbers[2], numbers[3], port["orient"])]
                xs = [port["origin"][0] + x for x, _ in corners]
                ys = [port["origin"][1] + y for _, y in corners]
                box = (min(xs), min(ys), max(xs), max(ys))
                rows.append({
                    "name": pin["name"],
                    "direction": pin["direction"].lower(),
                    "edge": edge_of(box, die, units),
                    "layer": layer,
                    "x": (box[0] + box[2]) / 2 / units,
                    "y": (box[1] + box[3]) / 2 / units,
                    "group": group,
                    "supply": pin["use"] in ("POWER", "GROUND"),
                })

    # West and east run south to north, south and north west to east
    def order(row):
        along = row["y"] if row["edge"] in ("W", "E", "none") else row["x"]
        return (row["supply"], EDGE_ORDER[row["edge"]], along, row["layer"], row["name"])

    return sorted(rows, key=order)


def write_table(rows, design, units, die, pins, source, title, out):
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    stripes = sum(1 for row in rows if row["supply"])
    counts = {edge: sum(1 for row in rows if row["edge"] == edge and not row["supply"]) for edge in "WSEN"}
    sides = [f"the {EDGE_NAMES[edge]} edge ({counts[edge]})" for edge in "WSEN" if counts[edge]]
    paragraphs = [
        f"The routed top ``{design}`` has {len(signals)} signal pins and {len(supplies)} supply "
        f"pins on an outline of {width:,.2f} x {height:,.2f} um. The signal pins are on "
        f"{', '.join(sides[:-1])} and {sides[-1]}.",
        "Every position is the centre of the pin shape in um, counted from the lower-left corner "
        "of the outline. The west and east edges are listed from south to north, the south and "
        "north edges from west to east. Two pins on different layers can share a position, "
        "because the pins are stacked on alternate layers.",
        f"The supply pins ``VDD`` and ``VSS`` are the block's TopMetal2 stripes, {stripes} in all. "
        "Each stripe is listed with the centre of its shape. It runs across the core and reaches "
        "no edge. You connect your grid to these stripes from above.",
    ]
    lines = [
        f".. Generated by scripts/pin_table.py from {source}. Do not edit.",
        "",
        title,
        "=" * len(title),
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - pin",
        "     - direction",
        "     - edge",
        "     - layer",
        "     - x (um)",
        "     - y (um)",
        "     - group",
    ]
    for row in rows:
        lines += [
            f"   * - ``{row['name']}``",
            f"     - {row['direction']}",
            f"     - {row['edge']}",
            f"     - {row['layer']}",
            f"     - {row['x']:.3f}",
            f"     - {row['y']:.3f}",
            f"     - {row['group']}",
        ]
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--source", help="name of the DEF in the first line, by default its path")
    parser.add_argument("--title", default="Burwell-ACQ pin order", help="title of the table's page")
    parser.add_argument("--partition", required=True, help="cell of the partition that the top places")
    parser.add_argument("--copies", type=int, required=True, help="placements of the partition")
    args = parser.parse_args()

    print(f"pin table: reading {args.def_file}")
    if not args.title.strip():
        print("pin table: FAIL the title is empty")
        return 1
    try:
        design, units, die, pins = read_def(args.def_file, args.partition, args.copies)
        rows = rows_of(units, die, pins)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"pin table: FAIL {error}")
        return 1
    write_table(rows, design, units, die, pins, args.source or args.def_file, args.title, args.out)
    print(f"pin table: {len(pins)} pins, {len(rows)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
