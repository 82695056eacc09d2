#!/usr/bin/env python3
"""DC electromigration check of the supply grid"""

import argparse
import csv
import pathlib
import re
import sys
import time

BUCKET = 20.0
TOLERANCE = 0.002


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    text = open(path).read()
    limits, kinds, widths = {}, {}, {}
    for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r'\bTYPE\s+(\w+)', body)
        density = re.search(r'^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;', body, re.M)
        width = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
        if kind:
            kinds[name] = kind.group(1)
        if density:
            limits[name] = float(density.group(1))
        if width:
            widths[name] = float(width.group(1))
    vias = {}
    for match in re.finditer(r'^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b', text, re.S | re.M | re.I):
        vias[match.group(1)] = via_shapes(match.group(2), kinds)
    return limits, kinds, widths, vias


def via_shapes(body, kinds):
    """Metal boxes and the cut count of a via defined by rectangles."""
    shapes = {'cuts': 0, 'boxes': {}}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == 'LAYER':
            layer = words[1]
        elif words and words[0].upper() == 'RECT' and layer:
            box = tuple(float(value) for value in words[1:5])
            if kinds.get(layer) == 'CUT':
                shapes['cuts'] += 1
                shapes['cut'] = layer
            else:
                shapes['boxes'][layer] = merge(shapes['boxes'].get(layer), box)
    return shapes


def merge(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def generated_via(text, units):
    words = text.replace(';', ' ').split()

    def values(key, count):
        start = words.index(key) + 1
        return words[start:start + count]

    bottom, cut_layer, top = values('LAYERS', 3)
    cut = [int(value) for value in values('CUTSIZE', 2)]
    spacing = [int(value) for value in values('CUTSPACING', 2)]
    enclosure = [int(value) for value in values('ENCLOSURE', 4)]
    rows, columns = (int(value) for value in values('ROWCOL', 2)) if 'ROWCOL' in words else (1, 1)
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    boxes = {}
    for layer, extra in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
        half_x, half_y = (width / 2 + extra[0]) / units, (height / 2 + extra[1]) / units
        boxes[layer] = (-half_x, -half_y, half_x, half_y)
    return {'cuts': rows * columns, 'cut': cut_layer, 'boxes': boxes}


class Grid:
    """Supply wires and vias of the routed DEF, bucketed by place."""

    def __init__(self, path, nets, vias):
        self.vias = dict(vias)
        self.wires = {}
        self.placed = {}
        self.units = 1000
        self.read(path, nets)

    def add(self, table, key, box, item):
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                table.setdefault(key + (column, row), []).append(item)

    def read(self, path, nets):
        section = None
        entry = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'UNITS' and section is None:
                    self.units = int(words[3])
                elif words[0] in ('VIAS', 'SPECIALNETS') and section is None:
                    section = words[0]
                elif words[0] == 'END' and words[1:2] == [section]:
                    if section == 'SPECIALNETS':
                        break
                    section = None
                elif section == 'VIAS':
                    entry.append(line)
                    if line.rstrip().endswith(';'):
                        text = ' '.join(entry)
                        name = text.split()[1]
                        if 'VIARULE' in text:
                            self.vias[name] = generated_via(text, self.units)
                        entry = []
                elif section == 'SPECIALNETS':
                    if words[0] == '-':
                        net = words[1]
                    if net in nets:
                        self.statement(net, line)

    def statement(self, net, line):
        found = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)', line)
        if not found:
            return
        layer, width, rest = found.group(1), int(found.group(2)) / self.units, found.group(3)
        points = [(int(x) / self.units if x != '*' else None, int(y) / self.units if y != '*' else None)
                  for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', rest)]
        for index in range(1, len(points)):
            previous = points[index - 1]
            points[index] = (points[index][0] if points[index][0] is not None else previous[0],
                             points[index][1] if points[index][1] is not None else previous[1])
        tail = rest.split(')')[-1].replace(';', ' ').split()
        if tail and tail[-1] in self.vias:
            via = self.vias[tail[-1]]
            x, y = points[-1]
            boxes = {name: (x + box[0], y + box[1], x + box[2], y + box[3]) for name, box in via['boxes'].items()}
            layers = tuple(sorted(boxes))
            self.add(self.placed, (net, layers), merge(*boxes.values()), (boxes, via['cuts'], tail[-1]))
            return
        for start, end in zip(points, points[1:]):
            half = width / 2
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            self.add(self.wires, (net, layer), box, (box, width))

    def wire_width(self, net, layer, start, end):
        """Width of the widest wire holding both ends of a segment, else None."""
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        key = (net, layer, int(middle[0] // BUCKET), int(middle[1] // BUCKET))
        widths = [width for box, width in self.wires.get(key, []) if inside(start, box) and inside(end, box)]
        return max(widths) if widths else None

    def via_cuts(self, net, lower, upper, start, end):
        """Cuts of the via joining two layers at a segment's nodes, else None."""
        best = None
        for point, layer in ((start, lower), (end, upper)):
            key = (net, tuple(sorted((lower, upper))), int(point[0] // BUCKET), int(point[1] // BUCKET))
            for boxes, cuts, _ in self.placed.get(key, []):
                if layer in boxes and inside(point, boxes[layer]):
                    best = max(best or 0, cuts)
        return best


def inside(point, box):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def cut_between(kinds, lower, upper):
    order = list(kinds)
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[low:high] if kinds[name] == 'CUT']
    return cuts[0] if len(cuts) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--currents', required=True, help='folder of NET.current.csv files, currents in amperes')
    parser.add_argument('--def', dest='routed', required=True, help='routed DEF the currents were solved on')
    parser.add_argument('--lef', required=True, help='technology LEF with DCCURRENTDENSITY')
    parser.add_argument('--level', default='', help='name printed with the results')
    args = parser.parse_args()

    began = time.time()
    passed = failed = 0

    def result(name, ok, detail):
        nonlocal passed, failed
        print(f"em check: {args.level} {name}: {'pass' if ok else 'FAIL'} ({detail})", flush=True)
        passed, failed = passed + ok, failed + (not ok)

    files = sorted(pathlib.Path(args.currents).glob('*.current.csv'))
    if not files:
        result('current files', False, f"no *.current.csv in {args.currents}")
        print(f"em check: {passed} passed, {failed} failed")
        sys.exit(1)
    limits, kinds, widths, vias = read_limits(args.lef)
    nets = {file.name[:-len('.current.csv')] for file in files}
    print(f"em check: reading the supply grid of {', '.join(sorted(nets))} from {args.routed}", flush=True)
    grid = Grid(args.routed, nets, vias)

    for file in files:
        net = file.name[:-len('.current.csv')]
        worst = {}
        guessed = {}
        count = 0
        with open(file) as stream:
            for row in csv.reader(stream):
                if not row or not re.match(r'-?[\d.]', row[1]):
                    continue
                count += 1
                lower, upper = row[0], row[3]
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                milliamps = abs(float(row[6])) * 1e3

                # Ratio to the limit, by width for a wire and by cut count for a via
                if lower == upper:
                    layer = lower
                    width = grid.wire_width(net, layer, start, end)
                    off_grid = width is None
                    if off_grid:
                        width = widths[layer]
                    ratio = milliamps / (limits[layer] * width)
                    where = f"{milliamps:.4g} mA in {width:g} um at ({start[0]:g}, {start[1]:g})"
                else:
                    layer = cut_between(kinds, lower, upper)
                    if layer is None:
                        raise SystemExit(f"em check: no single cut layer between {lower} and {upper}")
                    cuts = grid.via_cuts(net, lower, upper, start, end)
                    off_grid = cuts is None
                    if off_grid:
                        cuts = 1
                    ratio = milliamps / (limits[layer] * cuts)
                    where = f"{milliamps:.4g} mA over {cuts} cuts at ({end[0]:g}, {end[1]:g})"
                table = guessed if off_grid else worst
                if ratio > table.get(layer, (-1,))[0]:
                    table[layer] = (ratio, where, table.get(layer, (0, '', 0))[2] + 1)
                else:
                    table[layer] = table[layer][:2] + (table[layer][2] + 1,)

        print(f"em check: {args.level} {net}: {count} segments from {file}", flush=True)
        if not count:
            result(f'{net} currents', False, f"no segment in {file}")
        # Segments off the DEF's supply wires lie in cell or macro pins. They are
        # taken at the layer's minimum width or a single cut, so their ratio is an
        # upper bound, and the item fails on the larger of the two.
        for layer in sorted(set(worst) | set(guessed), key=list(kinds).index):
            ratio, where, _ = worst.get(layer, (0.0, 'none on the grid', 0))
            detail = f"grid worst {ratio:.3f} of the limit, {where}"
            if layer in guessed:
                pin_ratio, pin_where, pin_count = guessed[layer]
                detail += f"; {pin_count} in pins, worst {pin_ratio:.3f}, {pin_where}"
                ratio = max(ratio, pin_ratio)
            result(f'{net} {layer}', ratio <= 1.0, detail)

    print(f"em check: {passed} passed, {failed} failed, {time.time() - began:.0f} s")
    sys.exit(1 if failed or not passed else 0)


if __name__ == '__main__':
    main()
