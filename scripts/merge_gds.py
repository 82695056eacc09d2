#!/usr/bin/env python3
"""Hand-off GDS with each cell once"""

import argparse
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import layer_xor  # noqa: E402


def own_shapes(layout, cell):
    """Shapes of a cell as text, counted by layer."""
    found = {}
    for index in layout.layer_indexes():
        shapes = Counter(shape.to_s() for shape in cell.shapes(index).each())
        if shapes:
            found[layout.get_info(index).to_s()] = shapes
    return found


def instances(cell):
    """Placements of a cell's children by child name, transformation and properties."""
    return Counter(f"{inst.cell.name} {inst.to_s().split(' ', 1)[1]} {inst.properties()}" for inst in cell.each_inst())


def copies_held(merged, alone):
    """Number of whole copies of the partition's shapes that a cell holds, or 0."""
    if not alone:
        return 0 if merged else 1
    if merged.keys() != alone.keys():
        return 0
    ratios = set()
    for layer, shapes in alone.items():
        if shapes.keys() != merged[layer].keys():
            return 0
        ratios.update(merged[layer][shape] / count for shape, count in shapes.items())
    if len(ratios) != 1:
        return 0
    ratio = ratios.pop()
    return int(ratio) if ratio == int(ratio) else 0


def remove_surplus(layout, cell, alone):
    """Delete the shapes of a cell beyond their count in the partition's copy."""
    removed = 0
    for index in layout.layer_indexes():
        wanted = alone.get(layout.get_info(index).to_s(), Counter())
        seen = Counter()
        surplus = []
        for shape in cell.shapes(index).each():
            key = shape.to_s()
            seen[key] += 1
            if seen[key] > wanted[key]:
                surplus.append(shape)
        for shape in surplus:
            cell.shapes(index).erase(shape)
        removed += len(surplus)
    return removed


def distinct_content(layout):
    """Distinct shapes, labels and placements of every cell."""
    return {cell.name: ({layer: set(shapes) for layer, shapes in own_shapes(layout, cell).items()}, set(instances(cell)))
            for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the flow's merged GDS")
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True, help="cell of the partition's GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    partition = db.Layout()
    partition.read(args.partition_gds)
    print(f"merge: {layout.cells()} cells in {args.gds}, {partition.cells()} in {args.partition_gds}")

    # Refuse files of other blocks, and a top without the partition
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"merge: no cell {args.top} in {args.gds}")
    partition_tops = [cell.name for cell in partition.top_cells()]
    if partition_tops != [args.partition]:
        raise SystemExit(f"merge: {args.partition_gds} has the top cells {partition_tops}, not {args.partition}")
    copies = sum(1 for inst in top.each_inst() if inst.cell.name == args.partition)
    if copies == 0:
        raise SystemExit(f"merge: {args.top} places no {args.partition}")
    print(f"merge: {args.top} places {copies} copies of {args.partition}")

    # Cut each shared cell back to the partition's copy. The flow's stream-out
    # reads the kit's, the SRAM's and the partition's GDS into one layout, and
    # KLayout adds a cell's shapes to the cell of that name already read, so
    # every cell of the partition's GDS holds its shapes twice.
    resolved = 0
    removed = 0
    for alone_cell in partition.each_cell():
        cell = layout.cell(alone_cell.name)
        if cell is None:
            raise SystemExit(f"merge: {alone_cell.name} of the partition is not in {args.gds}")
        if instances(cell) != instances(alone_cell):
            raise SystemExit(f"merge: {alone_cell.name} places other cells than the partition's copy")
        alone = own_shapes(partition, alone_cell)
        copies = copies_held(own_shapes(layout, cell), alone)
        if copies == 0:
            raise SystemExit(f"merge: {alone_cell.name} holds shapes that the partition's copy has not")
        if copies > 1:
            removed += remove_surplus(layout, cell, alone)
            resolved += 1
    print(f"merge: {resolved} shared cells cut back to one copy, {removed} shapes removed")

    # Write, then compare cells and masks with the flow's file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    written = db.Layout()
    written.read(args.out)
    flow = db.Layout()
    flow.read(args.gds)
    same_cells = distinct_content(flow) == distinct_content(written)
    if same_cells:
        print("merge: every cell has the shapes, labels and placements of the flow's GDS")
    else:
        print("merge: cells differ from the flow's GDS in their shapes, labels or placements")
    checked = time.time()
    differences = layer_xor(flow, flow.cell(args.top), written, written.cell(args.top), args.threads,
                            lambda layer, count, seconds: print(f"merge: XOR of {layer}: {count} polygons ({seconds:.0f} s)",
                                                                flush=True))
    print(f"merge: {len(differences)} layers of {args.top} compared, {sum(differences.values())} differences "
          f"({time.time() - checked:.0f} s)")
    if any(differences.values()) or not same_cells:
        Path(args.out).unlink()
        return 1
    print(f"merge: {args.out} written ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
