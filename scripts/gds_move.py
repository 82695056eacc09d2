#!/usr/bin/env python3
"""Copy of a GDS with one cell instance or one shape moved"""

import argparse
import sys
import time

import klayout.db as db

# One placement site of the standard cells
STEP = 0.48


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--in', dest='source', required=True)
    parser.add_argument('--out', required=True)
    what = parser.add_mutually_exclusive_group(required=True)
    what.add_argument('--instance', metavar='PREFIX',
                      help='move the first instance in the top cell of a cell named PREFIX... with GatPoly inside')
    what.add_argument('--shape', metavar='L/D', help='move the first shape of the top cell on this layer')
    parser.add_argument('--dx', type=float, default=STEP, help='move in um')
    args = parser.parse_args()

    began = time.time()
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    shift = db.Trans(db.Vector(round(args.dx / layout.dbu), 0))
    print(f"gds move: read {args.source}, top {top.name} ({time.time() - began:.1f} s)", flush=True)

    # Move one standard cell, picking one with a gate so the base layers change
    if args.instance:
        gate = layout.find_layer(5, 0)
        if gate is None:
            sys.exit("gds move: the layout has no GatPoly (5/0)")
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if cell.name.startswith(args.instance) and not cell.bbox(gate).empty():
                before = str(instance.trans)
                instance.transform(shift)
                print(f"gds move: moved instance of {cell.name} from {before} to {instance.trans}")
                break
        else:
            sys.exit(f"gds move: no instance of a {args.instance}* cell with GatPoly in {top.name}")

    # Move one shape of the top cell
    else:
        layer, datatype = (int(value) for value in args.shape.split('/'))
        index = layout.find_layer(layer, datatype)
        shapes = top.shapes(index) if index is not None else None
        if shapes is None or shapes.is_empty():
            sys.exit(f"gds move: {top.name} has no shapes on {args.shape}")
        shape = next(iter(shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths)))
        before = str(shape)
        shape.transform(shift)
        print(f"gds move: moved {before} on {args.shape} to {shape}")

    options = db.SaveLayoutOptions()
    options.format = 'GDS2'
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"gds move: wrote {args.out} ({time.time() - began:.1f} s)")


if __name__ == '__main__':
    main()
