#!/usr/bin/env python3
"""Hand-off GDS and abstract checks"""

import argparse
import re
import struct
import sys
import time
from collections import Counter
from pathlib import Path

TALLY = Counter()

# GDS record types
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB, BGNSTR, STRNAME, ENDSTR = range(8)
ENDEL = 0x11
ELEMENT_STARTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}
ELEMENT_BODY = {0x0D, 0x0E, 0x0F, 0x10, 0x12, 0x13, 0x16, 0x17, 0x19, 0x1A, 0x1B, 0x1C, 0x21, 0x26,
                0x2A, 0x2B, 0x2C, 0x2E, 0x2F, 0x30, 0x31}
LIBRARY_HEADER = {LIBNAME, UNITS, 0x1F, 0x20, 0x22, 0x23, 0x36, 0x37, 0x38, 0x39, 0x3A, 0x3B}
SHAPE_TILE = 200.0


def report(item, passed, text):
    print(f"views check: {item}: {'PASS' if passed else 'FAIL'}  {text}")
    TALLY["passed" if passed else "failed"] += 1
    return passed


def gds_records(data):
    """Records of a GDS stream as (type, offset, end), checked for their order."""
    if len(data) < 4 or data[2] != HEADER:
        raise ValueError("no HEADER record at the start")
    position = 0
    state = "library"
    while True:
        if position + 4 > len(data):
            raise ValueError(f"stream ends at byte {position} before ENDLIB")
        length, kind = struct.unpack_from(">HB", data, position)
        end = position + length
        if length < 4 or length % 2 or end > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        if state == "library" and position and kind not in LIBRARY_HEADER | {BGNLIB, BGNSTR, ENDLIB}:
            raise ValueError(f"record 0x{kind:02X} in the library header at byte {position}")
        if state == "structure" and kind not in ELEMENT_STARTS | {STRNAME, ENDSTR, 0x34}:
            raise ValueError(f"record 0x{kind:02X} between elements at byte {position}")
        if state == "element" and kind not in ELEMENT_BODY | {ENDEL}:
            raise ValueError(f"record 0x{kind:02X} inside an element at byte {position}")
        yield kind, position, end
        if kind == ENDLIB:
            break
        state = {BGNSTR: "structure", ENDSTR: "library", ENDEL: "structure"}.get(kind, state)
        if kind in ELEMENT_STARTS:
            state = "element"
        position = end
    if any(data[end:]):
        raise ValueError(f"data after ENDLIB at byte {end}")


def gds_structures(path):
    """Every structure definition of a GDS file as (name, elements), the
    elements as raw records counted, in the order of the file."""
    data = Path(path).read_bytes()
    structures = []
    for kind, position, end in gds_records(data):
        if kind == BGNSTR:
            name, elements = None, Counter()
        elif kind == STRNAME:
            name = data[position + 4:end].rstrip(b"\0").decode("ascii")
        elif kind in ELEMENT_STARTS:
            start = position
        elif kind == ENDEL:
            elements[data[start:end]] += 1
        elif kind == ENDSTR:
            if name is None:
                raise ValueError(f"structure without STRNAME ending at byte {position}")
            structures.append((name, elements))
    return structures


def repeated_names(structures):
    """Structure names defined more than once, with their counts."""
    names = Counter(name for name, _elements in structures)
    return {name: count for name, count in names.items() if count > 1}


def layer_xor(layout_a, cell_a, layout_b, cell_b, threads, progress=None):
    """Polygons of the XOR of two flattened cells after merging, by layer."""
    import klayout.db as db

    layers = {}
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            layers[layout.get_info(index).to_s()] = layout.get_info(index)
    differences = {}
    for name, info in sorted(layers.items()):
        started = time.time()
        processor = db.TilingProcessor()
        processor.threads = threads
        processor.tile_size(SHAPE_TILE, SHAPE_TILE)
        processor.frame = cell_a.dbbox() + cell_b.dbbox()
        processor.input("a", layout_a, cell_a.cell_index(), layout_a.layer(info))
        processor.input("b", layout_b, cell_b.cell_index(), layout_b.layer(info))
        found = db.Region()
        processor.output("found", found)
        processor.queue("_output(found, (a ^ b) & _tile)")
        processor.execute(f"XOR of {name}")
        differences[name] = found.count()
        if progress:
            progress(name, differences[name], time.time() - started)
    return differences


def check_gds(args):
    import klayout.db as db

    results = check_gds_records(args)
    layout = db.Layout()
    layout.read(args.gds)
    partition_layout = db.Layout()
    partition_layout.read(args.partition_gds)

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
    shapes = 0
    compared = [own.cell_index()] + list(own.each_child_cell())
    for index in compared:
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
    results.append(report("partition layout merged", shapes > 0 and not differing,
                          f"{len(compared)} cells, {shapes} shapes" if not differing
                          else f"{len(differing)} cells differ: {', '.join(differing[:5])}"))

    # Flattened partition against its own GDS
    started = time.time()
    differences = layer_xor(layout, partition, partition_layout, own, args.threads)
    changed = [f"{layer} {count}" for layer, count in differences.items() if count]
    results.append(report("partition XOR", bool(differences) and not changed,
                          f"{len(differences)} layers, {sum(differences.values())} polygons differ"
                          f"{': ' + ', '.join(changed[:5]) if changed else ''} ({time.time() - started:.0f} s)"))
    return all(results)


def check_gds_records(args):
    """Structure names and shared cells, from the raw records."""
    results = []
    try:
        structures = gds_structures(args.gds)
        repeated = repeated_names(structures)
        results.append(report("structure names defined once", bool(structures) and not repeated,
                              f"{len(structures)} structures" if not repeated else
                              ", ".join(f"{name} {count} times" for name, count in sorted(repeated.items())[:5])))
    except (OSError, ValueError, UnicodeDecodeError) as error:
        results.append(report("structure names defined once", False, f"cannot read {args.gds}: {error}"))
        return results

    # A shared cell may hold no element more often than the partition's GDS.
    # That file has some shapes twice too, because the kit's own cells do.
    try:
        alone = {}
        for name, elements in gds_structures(args.partition_gds):
            alone.setdefault(name, Counter()).update(elements)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        results.append(report("shared cells hold each shape once", False, f"cannot read {args.partition_gds}: {error}"))
        return results
    merged = {}
    for name, elements in structures:
        merged.setdefault(name, Counter()).update(elements)
    shared = sorted(set(merged) & set(alone))
    doubled = [name for name in shared if merged[name] - alone[name]]
    results.append(report("shared cells hold each shape once", bool(shared) and not doubled,
                          f"{len(shared)} cells shared with the partition" if not doubled else
                          f"{len(doubled)} of {len(shared)} shared cells hold more than the partition's copy: "
                          f"{', '.join(doubled[:5])}"))
    return results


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

    # Outline of the top's macro against the routed DEF
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()]
    design = re.search(r"^DESIGN (\S+) ;", definition, re.M)
    macro = re.search(rf"^MACRO {re.escape(args.top)}\n(.*?)^END {re.escape(args.top)}", text, re.S | re.M)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1)) if macro else None
    width, height = die[2] - die[0], die[3] - die[1]
    if not design or design.group(1) != args.top:
        results.append(report("outline", False, f"{args.def_file} is not the DEF of {args.top}"))
    else:
        results.append(report("outline", size and abs(float(size.group(1)) - width) < 1e-3
                              and abs(float(size.group(2)) - height) < 1e-3,
                              f"SIZE {size.group(1)} BY {size.group(2)}" if size else f"no SIZE of MACRO {args.top}"))

    # Every DEF pin in the abstract
    pins, obstructions = lef_sections(text)
    def_pins = set(re.findall(r"^\s+- (\S+) \+ NET", definition.split("END PINS")[0].split("\nPINS ")[1], re.M))
    missing = sorted(def_pins - set(pins))
    extra = sorted(set(pins) - def_pins)
    results.append(report("pins", bool(def_pins) and not missing and not extra,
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
    gds.add_argument("--threads", type=int, default=4)
    lef = commands.add_parser("lef", help="abstract of the top")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("--keep-out", type=float, required=True)
    args = parser.parse_args()

    print(f"views check: {args.command} of {args.gds if args.command == 'gds' else args.lef}")
    checks = {"gds": check_gds, "lef": check_lef}
    try:
        passed = checks[args.command](args)
    except (OSError, RuntimeError, AttributeError, IndexError, ValueError) as error:
        passed = report(args.command, False, f"cannot read: {error}")
    print(f"views check: {TALLY['passed']} passed, {TALLY['failed']} failed")
    return 0 if passed and not TALLY["failed"] else 1


if __name__ == "__main__":
    sys.exit(main())
