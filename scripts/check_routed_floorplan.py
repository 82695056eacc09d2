#!/usr/bin/env python3
"""Routed floorplan check"""

import argparse
import re
import sys
import time

TOP_ASPECT = (1.25, 1.35)
KEEP_OUT = 300
CHANNEL_LIMIT = 30
PARTITION_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
PARTITIONS = {'u_corr0': 'N', 'u_corr1': 'FN', 'u_corr2': 'FS', 'u_corr3': 'S'}
ROWS = (('north', 'u_corr0', 'u_corr1'), ('south', 'u_corr2', 'u_corr3'))
KEEP_OUT_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5')
PARTITION_LAYERS = KEEP_OUT_LAYERS
PARTITION_GRID = ('Metal5', 'TopMetal1')
TOP_SIGNAL_LAYERS = KEEP_OUT_LAYERS + ('TopMetal1',)
TOP_POWER_LAYER = 'TopMetal2'


class Technology:
    def __init__(self, paths):
        self.layers = []
        self.kind = {}
        self.width = {}
        self.vias = {}
        self.rules = {}
        self.sizes = {}
        self.macro_layers = {}
        for path in paths:
            self.read(open(path).read())

    def read(self, text):
        for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r'\bTYPE\s+(\w+)', body)
            if not kind or name in self.kind:
                continue
            self.layers.append(name)
            self.kind[name] = kind.group(1)
            width = re.search(r'^\s*WIDTH\s+([\d.]+)\s*;', body, re.M)
            if width:
                self.width[name] = float(width.group(1))
        for match in re.finditer(r'^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\b', text, re.S | re.M | re.I):
            self.vias[match.group(1)] = shapes_of(match.group(2))
        for match in re.finditer(r'^\s*VIARULE\s+(\S+)\s+GENERATE.*?\n(.*?)^\s*END\s+\1\b', text, re.S | re.M | re.I):
            self.rules[match.group(1)] = [layer for layer in re.findall(r'^\s*LAYER\s+(\S+)\s*;', match.group(2), re.M)]
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                self.sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            self.macro_layers[match.group(1)] = set(re.findall(r'^\s*LAYER\s+(\S+)\s*;', match.group(2), re.M))

    def index(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


def shapes_of(body):
    """Bounding box of each layer of a via, in um around its origin."""
    shapes = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == 'LAYER':
            layer = words[1]
        elif words and words[0].upper() == 'RECT' and layer:
            values = [float(value) for value in words[1:5]]
            shapes[layer] = merge(shapes.get(layer), tuple(values))
    return shapes


def merge(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def generated_via(line, units):
    """Layers of a DEF via made from a rule, centred on its origin."""
    words = line.replace(';', ' ').split()
    layers = words[words.index('LAYERS') + 1:words.index('LAYERS') + 4]
    cut = [int(value) for value in words[words.index('CUTSIZE') + 1:words.index('CUTSIZE') + 3]]
    spacing = [int(value) for value in words[words.index('CUTSPACING') + 1:words.index('CUTSPACING') + 3]]
    enclosure = [int(value) for value in words[words.index('ENCLOSURE') + 1:words.index('ENCLOSURE') + 5]]
    rows, columns = (int(value) for value in words[words.index('ROWCOL') + 1:words.index('ROWCOL') + 3]) \
        if 'ROWCOL' in words else (1, 1)
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    shapes = {}
    for layer, extra in ((layers[0], enclosure[0:2]), (layers[1], (0, 0)), (layers[2], enclosure[2:4])):
        half_x, half_y = (width / 2 + extra[0]) / units, (height / 2 + extra[1]) / units
        shapes[layer] = (-half_x, -half_y, half_x, half_y)
    return shapes


class RoutedDef:
    """Reads a routed DEF once and keeps what the checks need."""

    def __init__(self, path, technology, watch=None):
        self.technology = technology
        self.watch = watch
        self.units = 1000
        self.die = None
        self.vias = dict(technology.vias)
        self.rules = {}
        self.components = {}
        self.pin_layers = {}
        self.layer_shapes = {}
        self.special_layers = {}
        self.stripe_layers = {}
        self.signal_nets = {}
        self.intruders = []
        self.read(path)

    def note(self, layer, rect, owner):
        if self.watch and layer in KEEP_OUT_LAYERS and overlaps(rect, self.watch):
            self.intruders.append((layer, owner, rect))

    def note_via(self, name, x, y, owner):
        shapes = self.vias.get(name)
        if shapes is None:
            raise ValueError(f'via {name} is not defined')
        for layer, box in shapes.items():
            self.note(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), owner)
        return shapes

    def read(self, path):
        section = None
        entry = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == 'UNITS':
                        self.units = int(words[3])
                    elif words[0] == 'DIEAREA':
                        values = [int(value) / self.units for value in re.findall(r'-?\d+', line)]
                        self.die = tuple(values[:4])
                    elif words[0] in ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'FILLS'):
                        section = words[0]
                    continue
                if words[0] == 'END' and len(words) > 1 and words[1] == section:
                    if entry:
                        self.entry(section, entry)
                    section, entry = None, []
                    continue
                if words[0] == '-' and entry:
                    self.entry(section, entry)
                    entry = []
                entry.append(line)
                if line.rstrip().endswith(';'):
                    self.entry(section, entry)
                    entry = []

    def entry(self, section, lines):
        if section == 'VIAS':
            self.via_entry(' '.join(lines))
        elif section == 'NONDEFAULTRULES':
            text = ' '.join(lines)
            self.rules[text.split()[1]] = {layer: int(width) / self.units
                                           for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', text)}
        elif section == 'COMPONENTS':
            self.component_entry(' '.join(lines))
        elif section == 'PINS':
            self.pin_entry(' '.join(lines))
        elif section == 'SPECIALNETS':
            self.net_entry(lines, special=True)
        elif section == 'NETS':
            self.net_entry(lines, special=False)
        elif section == 'FILLS':
            self.fill_entry(' '.join(lines))

    def via_entry(self, text):
        name = text.split()[1]
        if 'VIARULE' in text:
            self.vias[name] = generated_via(text, self.units)
            return
        shapes = {}
        for layer, *values in re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
            shapes[layer] = merge(shapes.get(layer), tuple(int(value) / self.units for value in values))
        self.vias[name] = shapes

    def component_entry(self, text):
        words = text.split()
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
        if not place:
            self.components[words[1]] = {'master': words[2], 'x': None}
            return
        self.components[words[1].replace('\\', '')] = {
            'master': words[2], 'status': place.group(1),
            'x': int(place.group(2)) / self.units, 'y': int(place.group(3)) / self.units, 'orient': place.group(4)}

    def pin_entry(self, text):
        name = text.split()[1].replace('\\', '')
        use = re.search(r'\+ USE (\w+)', text)
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
        layers = []
        for layer, *values in re.findall(r'\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
            layers.append(layer)
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(value) for value in values]
                rect = orient_box(box, place.group(3))
                self.note(layer, tuple(value / self.units for value in
                                       (x + rect[0], y + rect[1], x + rect[2], y + rect[3])), f'pin {name}')
        self.pin_layers[name] = (use.group(1) if use else 'SIGNAL', layers)

    def fill_entry(self, text):
        layer = re.search(r'- LAYER (\S+)', text)
        for values in re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
            rect = tuple(int(value) / self.units for value in values)
            self.layer_shapes.setdefault(layer.group(1), set()).add('fill')
            self.note(layer.group(1), rect, 'fill')

    def net_entry(self, lines, special):
        text = ' '.join(lines)
        name = text.split()[1].replace('\\', '')
        rule = re.search(r'\+ NONDEFAULTRULE (\S+)', text)
        owner = ('special net ' if special else 'net ') + name
        # Split the routing into statements
        body = re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b', text, maxsplit=1)
        if len(body) < 2:
            return
        for statement in re.split(r'\bNEW\b|\+ (?:ROUTED|FIXED|COVER)\b', body[1]):
            self.statement(statement, special, owner, name, rule.group(1) if rule else None)

    def statement(self, text, special, owner, name, rule):
        text = re.sub(r'\+ (SOURCE|USE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE)\b.*', '', text)
        tokens = text.replace(';', ' ').split()
        if not tokens:
            return
        layer = tokens[0]
        position = 1

        # A tapered piece takes the layer's default width
        if len(tokens) > 1 and tokens[1] in ('TAPER', 'TAPERRULE'):
            rule = None
            position = 2 if tokens[1] == 'TAPER' else 3
        width = None
        shape = None
        if special:
            width = int(tokens[1]) / self.units
            position = 2
            found = re.search(r'\+ SHAPE (\w+)', text)
            shape = found.group(1) if found else None
        else:
            width = self.rules.get(rule, {}).get(layer) or self.technology.width.get(layer, 0.2)
        tokens = [token for token in tokens[position:] if token not in ('+', 'SHAPE', 'MASK') and token != shape]
        points = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                end = tokens.index(')', index)
                values = tokens[index + 1:end]
                x = int(values[0]) / self.units if values[0] != '*' else points[-1][0]
                y = int(values[1]) / self.units if values[1] != '*' else points[-1][1]
                points.append((x, y))
                if len(points) > 1:
                    self.wire(layer, points[-2], points[-1], width, owner, name, special, shape)
                index = end + 1
            elif token == 'RECT':
                values = [int(value) / self.units for value in tokens[index + 2:index + 6]]
                x, y = points[-1]
                self.record(layer, name, special, shape)
                self.note(layer, (x + values[0], y + values[1], x + values[2], y + values[3]), owner)
                index += 7
            elif token == 'VIRTUAL':
                points.append(None)
                index += 4
            elif re.fullmatch(r'\d+', token):
                index += 1
            else:
                shapes = self.note_via(token, points[-1][0], points[-1][1], owner)
                for via_layer in shapes:
                    self.record(via_layer, name, special, shape or 'VIA')
                routing = [via_layer for via_layer in shapes if self.technology.kind.get(via_layer) == 'ROUTING']
                if routing:
                    layer = routing[-1] if routing[0] == layer else routing[0]
                index += 1
        if len(points) == 1 and not any(token == 'RECT' for token in tokens) and \
                not any(token in self.vias for token in tokens):
            self.wire(layer, points[0], points[0], width, owner, name, special, shape)

    def wire(self, layer, start, end, width, owner, name, special, shape):
        if start is None or end is None:
            return
        half = width / 2
        rect = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        self.record(layer, name, special, shape)
        if special and shape == 'STRIPE' and width > 0:
            self.stripe_layers.setdefault(layer, set()).add(name)
        self.note(layer, rect, owner)

    def record(self, layer, name, special, shape):
        if special:
            self.special_layers.setdefault(layer, set()).add(name)
        else:
            self.signal_nets.setdefault(layer, set()).add(name)


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    turned = {'N': (x1, y1, x2, y2), 'S': (-x2, -y2, -x1, -y1), 'FN': (-x2, y1, -x1, y2), 'FS': (x1, -y2, x2, -y1),
              'E': (y1, -x2, y2, -x1), 'W': (-y2, x1, -y1, x2), 'FE': (y1, x1, y2, x2), 'FW': (-y2, -x2, -y1, -x1)}
    return turned.get(orient, box)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r'\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"routed floorplan check: {name}: {'pass' if ok else 'FAIL'} ({detail})", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def cell_box(design, technology, name):
    component = design.components[name]
    width, height = technology.sizes[component['master']]
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def layer_span(technology, layers):
    ordered = sorted(layers, key=technology.index)
    return f"{ordered[0]} to {ordered[-1]}" if ordered else 'none'


def check_partition(design, start, config, technology, block, report):
    # Utilization at the start of placement
    core = [float(value) for value in config['CORE_AREA'].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(technology.sizes[component['master']][0] * technology.sizes[component['master']][1]
               for component in start.components.values())
    utilization = area / core_area
    report.check('utilization at start', abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.2f}% of {core_area:.0f} um2, target {100 * PARTITION_UTILIZATION:.0f}%")

    # Signal routing layers
    used = {layer for layer, nets in design.signal_nets.items() if technology.kind.get(layer) == 'ROUTING'}
    above = sorted(used - set(PARTITION_LAYERS), key=technology.index)
    nets = sorted({net for layer in above for net in design.signal_nets[layer]})
    report.check('signal routing on Metal1 to Metal5', used and not above,
                 f"{layer_span(technology, used)}, {len(nets)} nets above Metal5, such as {nets[:3]}")
    pins = {layer for use, layers in design.pin_layers.values() if use not in ('POWER', 'GROUND') for layer in layers}
    report.check('signal pins on Metal1 to Metal5', pins and pins <= set(PARTITION_LAYERS), f"{sorted(pins)}")

    # Grid: Metal1 rails, stripes on Metal5 and TopMetal1 only
    stripes = set(design.stripe_layers)
    report.check('grid stripes on Metal5 and TopMetal1', stripes == set(PARTITION_GRID),
                 f"stripes on {sorted(stripes, key=technology.index)}")
    supply = {layer for layer in design.special_layers if technology.kind.get(layer) == 'ROUTING'}
    report.check('supply wiring up to TopMetal1', supply and technology.index(max(supply, key=technology.index))
                 <= technology.index('TopMetal1'), f"{layer_span(technology, supply)}")
    supply_pins = {layer for use, layers in design.pin_layers.values() if use in ('POWER', 'GROUND') for layer in layers}
    report.check('supply pins on TopMetal1', supply_pins == {'TopMetal1'}, f"{sorted(supply_pins)}")

    # Abstract: nothing on TopMetal2, which the top's grid crosses
    if block not in technology.macro_layers:
        report.check('abstract clear of TopMetal2', False, f"no LEF defines {block}")
        return
    layers = technology.macro_layers[block]
    report.check('abstract clear of TopMetal2', 'TopMetal2' not in layers and 'TopVia2' not in layers,
                 f"{layer_span(technology, [layer for layer in layers if layer in technology.kind])}")


def check_top(design, config, technology, block, report):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check('aspect ratio', TOP_ASPECT[0] <= width / height <= TOP_ASPECT[1],
                 f"{width:.2f} x {height:.2f} um, {width / height:.3f}, {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")

    # Partitions and the channels between the copies of a row
    boxes = {}
    for name, orient in PARTITIONS.items():
        component = design.components.get(name)
        if not component or component.get('x') is None:
            report.check(f'{name} orientation', False, 'not placed')
            continue
        if component['master'] != block:
            report.check(f'{name} orientation', False, f"a copy of {component['master']}, not of {block}")
            continue
        boxes[name] = cell_box(design, technology, name)
        report.check(f'{name} orientation', component['orient'] == orient and component['status'] in ('FIXED', 'FIRM'),
                     f"{component['orient']} {component['status']}, {orient} wanted")
    for row, west, east in ROWS:
        if west in boxes and east in boxes:
            channel = boxes[east][0] - boxes[west][2]
            report.check(f'{row} channel', 0 < channel <= CHANNEL_LIMIT,
                         f"{channel:.2f} um between {west} and {east}, {CHANNEL_LIMIT} um at most")
        else:
            report.check(f'{row} channel', False, f"{west} or {east} missing")

    # Keep-out: no cell and no shape on Metal1 to Metal5
    keep_out = (die[2] - KEEP_OUT, die[3] - KEEP_OUT, die[2], die[3])
    inside = [name for name, component in design.components.items() if component.get('x') is not None
              and overlaps(cell_box(design, technology, name), keep_out)]
    report.check('keep-out free of cells', not inside, f"{len(inside)} cells, such as {inside[:3]}")
    owners = sorted({owner for _, owner, _ in design.intruders})
    layers = sorted({layer for layer, _, _ in design.intruders}, key=technology.index)
    report.check('keep-out free of Metal1 to Metal5', not design.intruders,
                 f"{len(design.intruders)} shapes on {layers or 'no layer'} from {len(owners)} owners, such as {owners[:3]}")

    # Signals up to TopMetal1, power on TopMetal2
    used = {layer for layer in design.signal_nets if technology.kind.get(layer) == 'ROUTING'}
    above = sorted(used - set(TOP_SIGNAL_LAYERS), key=technology.index)
    nets = sorted({net for layer in above for net in design.signal_nets[layer]})
    report.check('signal routing up to TopMetal1', used and not above,
                 f"{layer_span(technology, used)}, {len(nets)} nets above TopMetal1, such as {nets[:3]}")
    power = design.stripe_layers.get(TOP_POWER_LAYER, set())
    report.check('supply stripes on TopMetal2', {'VDD', 'VSS'} <= power,
                 f"TopMetal2 stripes of {sorted(power)}, stripes on {sorted(design.stripe_layers, key=technology.index)}")
    supply_pins = {layer for use, layers in design.pin_layers.values() if use in ('POWER', 'GROUND') for layer in layers}
    report.check('supply pins on TopMetal2', supply_pins == {TOP_POWER_LAYER}, f"{sorted(supply_pins)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='routed', required=True, help='routed DEF')
    parser.add_argument('--start', help='DEF of the floorplan stage, for the start utilization')
    parser.add_argument('--config', required=True, help="the level's layout settings")
    parser.add_argument('--lef', action='append', default=[], help='technology LEF first, then cells and blocks')
    parser.add_argument('--level', choices=['partition', 'top'], required=True)
    parser.add_argument('--block', required=True, help="the partition's module, the macro of its abstract")
    args = parser.parse_args()

    began = time.time()
    print(f"routed floorplan check: reading {args.routed}", flush=True)
    report = Report()
    try:
        technology = Technology(args.lef)
        config = settings(args.config)
        die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', open(args.routed).read(4000000))
        units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', open(args.routed).read(4000)).group(1))
        corner = [int(value) / units for value in die.groups()]
        watch = (corner[2] - KEEP_OUT, corner[3] - KEEP_OUT, corner[2], corner[3]) if args.level == 'top' else None
        design = RoutedDef(args.routed, technology, watch)
        print(f"routed floorplan check: {len(design.components)} components read in {time.time() - began:.0f} s",
              flush=True)
        if args.level == 'partition':
            if not args.start:
                sys.exit('routed floorplan check: a partition needs --start')
            start = RoutedDef(args.start, technology)
            check_partition(design, start, config, technology, args.block, report)
        else:
            check_top(design, config, technology, args.block, report)
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        report.check('inputs readable', False, f"{type(error).__name__}: {error}")
    print(f"routed floorplan check: {report.passed} passed, {report.failed} failed, {time.time() - began:.0f} s")
    sys.exit(1 if report.failed or not report.passed else 0)


if __name__ == '__main__':
    main()
