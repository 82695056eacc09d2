#!/usr/bin/env python3
"""Layout with one long Metal2 antenna"""

import argparse
import sys

import klayout.db as db

# Kit layers, as layer and datatype
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Via1 size and Metal2 enclosure of it, in um
VIA_SIZE = 0.19
METAL2_ENCLOSURE = 0.005


def fail(message):
    print(f'antenna bad layout: {message}', file=sys.stderr)
    sys.exit(1)


def pin_shape(layout, cell, pin):
    """Metal1 box of a cell that holds the pin's label."""
    labels = [shape.text for shape in cell.shapes(layout.layer(*METAL1_TEXT)).each()
              if shape.is_text() and shape.text.string == pin]
    if len(labels) != 1:
        fail(f'{cell.name} has {len(labels)} Metal1 labels {pin}, not 1')
    point = labels[0].trans.disp
    shapes = [shape.bbox() for shape in cell.shapes(layout.layer(*METAL1)).each()
              if shape.is_box() and shape.bbox().contains(point)]
    if len(shapes) != 1:
        fail(f'{len(shapes)} Metal1 boxes of {cell.name} hold the label {pin}, not 1')
    return shapes[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--library', required=True, help='kit standard cell GDS')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--pin', required=True, help='input pin that the wire joins')
    parser.add_argument('--length', type=float, required=True, help='Metal2 wire length in um')
    parser.add_argument('--width', type=float, required=True, help='Metal2 wire width in um')
    parser.add_argument('--top', required=True, help='top cell name')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Copy the cell from the kit
    library = db.Layout()
    library.read(args.library)
    if not library.has_cell(args.cell):
        fail(f'{args.library} has no cell {args.cell}')
    layout = db.Layout()
    layout.dbu = library.dbu
    cell = layout.create_cell(args.cell)
    cell.copy_tree(library.cell(args.cell))
    top = layout.create_cell(args.top)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    print(f'antenna bad layout: {args.cell} from {args.library}')

    # Land Via1 on the pin's Metal1 box
    pin = pin_shape(layout, cell, args.pin)
    scale = 1 / layout.dbu
    half = round(VIA_SIZE * scale / 2)
    centre = pin.center()
    via = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    if not pin.contains(via.p1) or not pin.contains(via.p2):
        fail(f'Via1 {via} does not fit in the Metal1 box {pin} of pin {args.pin}')
    top.shapes(layout.layer(*METAL1)).insert(pin)
    top.shapes(layout.layer(*VIA1)).insert(via)

    # Run the wire from the via
    enclosure = round(METAL2_ENCLOSURE * scale)
    width = round(args.width * scale)
    wire = db.Box(via.left - enclosure, centre.y - width // 2,
                  via.left - enclosure + round(args.length * scale), centre.y - width // 2 + width)
    if not wire.contains(via.p1) or not wire.contains(via.p2):
        fail(f'the wire {wire} does not cover Via1 {via}')
    top.shapes(layout.layer(*METAL2)).insert(wire)

    # Check the joint on the flat layers
    metal1 = db.Region(top.begin_shapes_rec(layout.layer(*METAL1)))
    metal2 = db.Region(top.begin_shapes_rec(layout.layer(*METAL2)))
    vias = db.Region(top.begin_shapes_rec(layout.layer(*VIA1)))
    joints = vias.inside(metal1.interacting(db.Region(pin))).inside(metal2)
    if joints.is_empty():
        fail(f'the wire does not reach pin {args.pin} through Via1')
    area = wire.area() * layout.dbu ** 2
    print(f'antenna bad layout: Metal2 wire {args.length:g} x {args.width:g} um, {area:.1f} um2, '
          f'joined to {args.cell} pin {args.pin} at {centre.to_dtype(layout.dbu)} um')

    layout.write(args.out)
    print(f'antenna bad layout: {args.out}, top cell {args.top}')


if __name__ == '__main__':
    main()
