#!/usr/bin/env python3
"""Hand-off GDS and abstract checks"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def report(item, passed, text):
    print(f"views check: {item}: {'PASS' if passed else 'FAIL'}  {text}")
    return passed


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    partition_layout = db.Layout()
    partition_layout.read(args.partition_gds)
    results = []

    # Find the single top and the partition under it
    tops = [cell.name for cell in layout.top_cells()]
    results.append(report("one top cell", tops == [args.top], f"top cells {tops}"))
    top = layout.cell(args.top)
    partition = layout.cell(args.partition)
    if top is None or partition is None:
        results.append(report("partition cell", False, f"{args.partition} is not in {args.gds}"))
        return all(results)
    copies = sum(1 for inst in top.each_inst() if inst.cell.name == args.partition)
    results.append(report("partition copies", copies == args.copies, f"{copies} placements of {args.partition}"))

    # Compare the merged partition with its own GDS, cell by cell
    own = partition_layout.cell(args.partition)
    if own is None:
        results.append(report("partition layout", False, f"{args.partition} is not in {args.partition_gds}"))
        return all(results)
    differing = []
    doubled = []
    shapes = 0
    for index in [own.cell_index()] + list(own.each_child_cell()):
        alone_cell = partition_layout.cell(index)
        merged_cell = layout.cell(alone_cell.name)
        if merged_cell is None:
            differing.append(f"{alone_cell.name} missing")
            continue
        alone = cell_shapes(partition_layout, alone_cell)
        merged = cell_shapes(layout, merged_cell)
        shapes += sum(alone.values())
        if set(alone) != set(merged) or alone_cell.child_instances() != merged_cell.child_instances():
            differing.append(alone_cell.name)
        elif alone != merged:
            doubled.append(alone_cell.name)
    results.append(report("partition layout merged", shapes > 0 and not differing,
                          f"{len(doubled) + 1} cells, {shapes} shapes" if not differing
                          else f"{len(differing)} cells differ: {', '.join(differing[:5])}"))

    # Shared cells can hold the partition's copy on top of the top's own.
    # The shapes coincide, so the masks are the same, but the data grows.
    if doubled:
        print(f"views check: note: {len(doubled)} cells shared with the top hold each of their shapes "
              f"more than once, for example {', '.join(doubled[:3])}")
    return all(results)


def cell_shapes(layout, cell):
    """Own shapes of a cell, counted by layer and geometry."""
    found = Counter()
    for index in layout.layer_indexes():
        layer = layout.get_info(index).to_s()
        for shape in cell.shapes(index).each():
            found[(layer, str(shape.polygon) if shape.polygon else str(shape))] += 1
    return found


def lef_sections(text):
    """Pins with their layers and uses, and the obstruction rectangles by layer."""
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"^\s+LAYER (\S+) ;", body, re.M)),
            "rects": len(re.findall(r"^\s+RECT\s", body, re.M)),
        }
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                obstructions.setdefault(layer, [])
                continue
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                obstructions[layer].append(tuple(float(value) for value in found.groups()))
    return pins, obstructions


def check_lef(args):
    text = Path(args.lef).read_text()
    definition = Path(args.def_file).read_text()
    results = []

    # Outline against the routed DEF
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()]
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = die[2] - die[0], die[3] - die[1]
    results.append(report("outline", size and abs(float(size.group(1)) - width) < 1e-3
                          and abs(float(size.group(2)) - height) < 1e-3,
                          f"SIZE {size.group(1)} BY {size.group(2)}" if size else "no SIZE"))

    # Every DEF pin in the abstract
    pins, obstructions = lef_sections(text)
    def_pins = set(re.findall(r"^\s+- (\S+) \+ NET", definition.split("END PINS")[0].split("\nPINS ")[1], re.M))
    missing = sorted(def_pins - set(pins))
    extra = sorted(set(pins) - def_pins)
    results.append(report("pins", not missing and not extra,
                          f"{len(pins)} pins" if not missing and not extra else f"missing {missing[:5]}, extra {extra[:5]}"))

    # Supply pins on TopMetal2 only
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    good = supplies and all(pin["layers"] == {"TopMetal2"} and pin["rects"] > 0 for pin in supplies.values())
    results.append(report("supply pins on TopMetal2", bool(good),
                          ", ".join(f"{name} {sorted(pin['layers'])} {pin['rects']} stripes" for name, pin in supplies.items())))

    # Signal pins below TopMetal2
    high = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and "TopMetal2" in pin["layers"])
    results.append(report("signal pins below TopMetal2", not high, f"{len(high)} on TopMetal2"))

    # Obstructions on Metal1 to TopMetal1 and none on TopMetal2
    wanted = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    results.append(report("obstruction layers", sorted(obstructions) == sorted(wanted),
                          f"{', '.join(obstructions) or 'none'}"))

    # Keep-out open on Metal1 to Metal5, TopMetal1 over the whole outline
    keep = (width - args.keep_out, height - args.keep_out, width, height)
    def area(rects):
        return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)
    def overlaps(rect):
        return rect[0] < keep[2] and rect[2] > keep[0] and rect[1] < keep[3] and rect[3] > keep[1]
    for layer in wanted:
        rects = obstructions.get(layer, [])
        expected = width * height - (0 if layer == "TopMetal1" else args.keep_out ** 2)
        open_keep = layer == "TopMetal1" or not any(overlaps(rect) for rect in rects)
        results.append(report(f"{layer} obstruction", abs(area(rects) - expected) < 1.0 and open_keep,
                              f"{area(rects):,.0f} um2 of {expected:,.0f}"))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="merged GDS of the top")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--partition-gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--partition", required=True)
    gds.add_argument("--copies", type=int, required=True)
    lef = commands.add_parser("lef", help="abstract of the top")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--keep-out", type=float, required=True)
    args = parser.parse_args()

    print(f"views check: {args.command} of {args.gds if args.command == 'gds' else args.lef}")
    try:
        passed = check_gds(args) if args.command == "gds" else check_lef(args)
    except (OSError, RuntimeError, AttributeError, IndexError, ValueError) as error:
        passed = report(args.command, False, f"cannot read: {error}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
