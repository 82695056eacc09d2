#!/usr/bin/env python3
"""Partition supply feed points from the top's grid"""

import argparse
import re
import sys

FEED_VIA_LAYERS = ('TopMetal1', 'TopVia2', 'TopMetal2')
FEED_LAYER = 'TopMetal1'
NETS = ('VDD', 'VSS')


def fail(message):
    print(f'partition sources: {message}', file=sys.stderr)
    sys.exit(1)


def read_macro_size(lef_path, macro):
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f'cannot read {lef_path}: {error}')
    match = re.search(rf'MACRO {re.escape(macro)}\b.*?SIZE ([\d.]+) BY ([\d.]+)', text, re.S)
    if not match:
        fail(f'no SIZE of macro {macro} in {lef_path}')
    return float(match.group(1)), float(match.group(2))


def read_top(def_path, macro):
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f'cannot read {def_path}: {error}')
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        fail(f'no UNITS in {def_path}')
    scale = float(units.group(1))

    # Find the vias that join TopMetal1 to TopMetal2
    feed_vias = set()
    vias = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if vias:
        for name, body in re.findall(r'^\s*- (\S+)(.*?);', vias.group(1), re.S | re.M):
            layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', body)
            if layers and layers.groups() == FEED_VIA_LAYERS:
                feed_vias.add(name)
    if not feed_vias:
        fail(f'no {FEED_VIA_LAYERS[1]} via is defined in {def_path}')

    # Collect the copies of the partition
    copies = {}
    for name, x, y, orient in re.findall(
            rf'^\s*- (\S+) {re.escape(macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', text, re.M):
        copies[name] = (int(x) / scale, int(y) / scale, orient)
    if not copies:
        fail(f'no placed copy of {macro} in {def_path}')

    # Collect the feed vias of each supply net
    special = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.S | re.M)
    if not special:
        fail(f'no SPECIALNETS in {def_path}')
    points = {}
    for block in re.split(r'^\s*- ', special.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for x, y, via in re.findall(r'\( (-?\d+) (-?\d+) \) (\S+)', block):
            if via in feed_vias:
                points.setdefault(net, []).append((int(x) / scale, int(y) / scale))
    return copies, points


def to_local(point, copy, size):
    x0, y0, orient = copy
    width, height = size
    dx = point[0] - x0
    dy = point[1] - y0
    flip_x = orient in ('FN', 'S')
    flip_y = orient in ('FS', 'S')
    if orient not in ('N', 'FN', 'FS', 'S'):
        fail(f'orientation {orient} is not handled')
    local_x = width - dx if flip_x else dx
    local_y = height - dy if flip_y else dy
    return round(local_x, 3), round(local_y, 3)


def farthest_reach(points, height):
    """Longest stretch of a TopMetal1 strap from its nearest feed point"""
    columns = {}
    for x, y in points:
        columns.setdefault(x, []).append(y)
    reach = 0.0
    for ys in columns.values():
        ys.sort()
        reach = max(reach, ys[0], height - ys[-1])
        for low, high in zip(ys, ys[1:]):
            reach = max(reach, (high - low) / 2)
    return reach


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='routed top DEF')
    parser.add_argument('--lef', required=True, help='abstract of the partition')
    parser.add_argument('--macro', required=True)
    parser.add_argument('--copies', type=int, required=True, help='placements of the macro in the top')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    size = read_macro_size(args.lef, args.macro)
    copies, points = read_top(args.def_path, args.macro)
    print(f'partition sources: {len(copies)} copies of {args.macro}, {size[0]} x {size[1]} um')
    if len(copies) != args.copies:
        fail(f'{args.def_path} places {len(copies)} copies of {args.macro} ({" ".join(sorted(copies))}), '
             f'not {args.copies}')

    # Map each copy's feed vias into the partition's own coordinates
    chosen = {}
    for net in NETS:
        per_copy = {}
        for name, copy in sorted(copies.items()):
            x0, y0, _ = copy
            inside = [point for point in points.get(net, [])
                      if x0 <= point[0] <= x0 + size[0] and y0 <= point[1] <= y0 + size[1]]
            per_copy[name] = sorted(set(to_local(point, copy, size) for point in inside))
            print(f'partition sources: {net} {name} {copy[2]}: {len(per_copy[name])} feed points')
        for name, local in per_copy.items():
            if not local:
                fail(f'{net} has no feed point on {name}')
        worst = max(per_copy, key=lambda name: (-len(per_copy[name]), farthest_reach(per_copy[name], size[1]), name))
        chosen[net] = (worst, per_copy[worst])
        print(f'partition sources: {net} takes those of {worst}, fewest points and the longest strap '
              f'length to a feed ({farthest_reach(per_copy[worst], size[1]):.2f} um)')

    # Write the sign-off power sources
    with open(args.out, 'w') as out:
        out.write('# Partition supply feed points\n')
        out.write(f'# Generated by scripts/partition_sources.py from the routed top\'s DEF; do not edit.\n')
        out.write('# Each point is a TopMetal1 to TopMetal2 via of the top over the partition, in the\n')
        out.write('# partition\'s own coordinates, taken from the copy with the fewest and the farthest apart.\n\n')
        out.write('[power]\n')
        for net in NETS:
            worst, local = chosen[net]
            out.write(f'# {net}: {len(local)} points of {worst}\n')
            out.write(f'sources.{net} = [\n')
            for x, y in local:
                out.write(f'  ["{FEED_LAYER}", {x:.3f}, {y:.3f}],\n')
            out.write(']\n')
    print(f'partition sources: wrote {args.out}')


if __name__ == '__main__':
    main()
