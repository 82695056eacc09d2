#!/usr/bin/env python3
"""Nets changed by a routed ECO"""

import argparse
import re
import sys
import time
from collections import Counter

CLOCK_PINS = {'CLK', 'GCLK'}
TIE_CELLS = {'sg13g2_tiehi', 'sg13g2_tielo'}
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
ROUTING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
OPTIONS = {'USE', 'NONDEFAULTRULE', 'SOURCE', 'WEIGHT', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'FIXEDBUMP',
           'FREQUENCY', 'SHIELDNET', 'XTALK', 'VOLTAGE', 'PROPERTY'}
SHAPE_KINDS = ('segment', 'via', 'rect', 'polygon', 'point', 'virtual')

# One Metal2 track, for the made-up bad case
MOVE = 480


class DefError(Exception):
    pass


def is_clock_pin(pin):
    return pin in CLOCK_PINS or pin.endswith('_CLK')


def section(text, keyword, path, required=True):
    """Declared count and body of one DEF section."""
    match = re.search(rf'^\s*{keyword}\s+(\d+)\s*;', text, re.M)
    if not match:
        if required:
            raise DefError(f"{path}: no {keyword} section")
        return 0, ''
    end = re.compile(rf'^\s*END\s+{keyword}\b', re.M).search(text, match.end())
    if not end:
        raise DefError(f"{path}: {keyword} section has no END")
    return int(match.group(1)), text[match.end():end.start()]


def statements(body):
    """Token lists of the statements of a section, split at ';'."""
    if '"' not in body:
        return [chunk.split() for chunk in body.split(';') if chunk.strip()]

    # Keep quoted property values whole, since they can hold ';'
    result, current = [], []
    for token in re.findall(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+', body):
        if token == ';':
            result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        result.append(current)
    return result


def point(tokens, index, previous):
    """Point at tokens[index] == '(' as (x, y, extension) and the next index."""
    close = index + 3 if tokens[index + 3] == ')' else index + 4
    if tokens[index] != '(' or tokens[close] != ')':
        raise DefError(f"unreadable point {' '.join(tokens[index:index + 5])}")
    x, y = tokens[index + 1], tokens[index + 2]
    if previous is None and '*' in (x, y):
        raise DefError(f"point ( {x} {y} ) repeats a coordinate of no point")
    x = previous[0] if x == '*' else int(x)
    y = previous[1] if y == '*' else int(y)
    extension = int(tokens[index + 3]) if close == index + 4 else None
    return (x, y, extension), close + 1


class Net:
    __slots__ = ('name', 'pins', 'shapes', 'options', 'special')

    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.pins = Counter()
        self.shapes = Counter()
        self.options = []

    @property
    def use(self):
        for option in self.options:
            if option[0] == 'USE':
                return option[1]
        return 'SIGNAL'

    def clock_reason(self):
        if self.use == 'CLOCK':
            return 'USE CLOCK'
        for pin in self.pins:
            if len(pin) >= 2 and is_clock_pin(pin[1]):
                return f"pin {pin[0]} {pin[1]}"
        return None


def read_wire(tokens, index, net, special):
    """Shapes of one wire from its layer name on, and the index after it."""
    layer = tokens[index]
    index += 1
    attributes = []
    if special:
        attributes.append(('width', int(tokens[index])))
        index += 1
        while tokens[index] == '+' and tokens[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
            attributes.append((tokens[index + 1], tokens[index + 2]))
            index += 3
    while tokens[index] in ('TAPER', 'TAPERRULE', 'STYLE'):
        if tokens[index] == 'TAPER':
            attributes.append(('TAPER',))
            index += 1
        else:
            attributes.append((tokens[index], tokens[index + 1]))
            index += 2
    attributes = tuple(attributes)

    previous = None
    current = layer
    mask = None
    drawn = False
    length = len(tokens)
    while index < length:
        token = tokens[index]
        if token == '(':
            if current is None:
                raise DefError(f"net {net.name}: wire goes on after a via, which this check does not read")
            here, index = point(tokens, index, previous)
            if previous is not None:
                ends = sorted((previous, here), key=lambda item: (item[0], item[1], item[2] or 0))
                net.shapes[('segment', current, attributes, mask, ends[0], ends[1])] += 1
                drawn = True
            previous, mask = here, None
        elif token == 'MASK':
            mask = tokens[index + 1]
            index += 2
        elif token == 'RECT':
            if current is None or previous is None or tokens[index + 1] != '(' or tokens[index + 6] != ')':
                raise DefError(f"net {net.name}: unreadable RECT")
            offsets = [int(value) for value in tokens[index + 2:index + 6]]
            x, y = previous[0], previous[1]
            box = (x + min(offsets[0], offsets[2]), y + min(offsets[1], offsets[3]),
                   x + max(offsets[0], offsets[2]), y + max(offsets[1], offsets[3]))
            net.shapes[('rect', current, attributes, mask, box)] += 1
            drawn, mask = True, None
            index += 7
        elif token == 'VIRTUAL':
            here, index = point(tokens, index + 1, previous)
            net.shapes[('virtual', current, previous, here)] += 1
            previous, drawn = here, True
        elif token in ('NEW', '+'):
            break
        else:
            if previous is None:
                raise DefError(f"net {net.name}: via {token} before any point")
            index += 1
            orient = None
            if index < length and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            array = None
            if index < length and tokens[index] == 'DO':
                array = tuple(tokens[index + 1:index + 8])
                index += 8
            net.shapes[('via', token, orient, array, mask, (previous[0], previous[1]))] += 1
            drawn, mask, current = True, None, None
    if not drawn:
        if previous is None:
            raise DefError(f"net {net.name}: wire on {layer} without points")
        net.shapes[('point', layer, attributes, previous)] += 1
    return index


def read_routing(tokens, index, net, special):
    """Wires after ROUTED and the like, up to the next net option."""
    length = len(tokens)
    while index < length:
        index = read_wire(tokens, index, net, special)
        if index < length and tokens[index] == 'NEW':
            index += 1
            continue
        break
    return index


def read_net(tokens, special):
    if len(tokens) < 2 or tokens[0] != '-':
        raise DefError(f"unreadable net statement starting {' '.join(tokens[:6])}")
    net = Net(tokens[1], special)
    index = 2
    length = len(tokens)

    # Read the connections
    while index < length and tokens[index] == '(':
        close = tokens.index(')', index)
        inner = tokens[index + 1:close]
        if len(inner) < 2:
            raise DefError(f"net {net.name}: unreadable connection {' '.join(inner)}")
        net.pins[tuple(inner)] += 1
        index = close + 1

    # Read the options and the routing
    while index < length:
        if tokens[index] != '+' or index + 1 >= length:
            raise DefError(f"net {net.name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ROUTING:
            index = read_routing(tokens, index, net, special)
        elif keyword == 'SHIELD' and special:
            net.options.append(('SHIELD', tokens[index]))
            index = read_routing(tokens, index + 1, net, special)
        elif keyword in ('RECT', 'POLYGON', 'VIA') and special:
            index = read_special_shape(tokens, index, net, keyword)
        elif keyword in OPTIONS:
            start = index
            while index < length and tokens[index] != '+':
                index += 1
            net.options.append((keyword,) + tuple(tokens[start:index]))
        else:
            raise DefError(f"net {net.name}: option + {keyword} is not read by this check")
    return net


def read_special_shape(tokens, index, net, keyword):
    """RECT, POLYGON and VIA statements of a special net."""
    name = tokens[index]
    index += 1
    mask = None
    if tokens[index:index + 2] == ['+', 'MASK']:
        mask = tokens[index + 2]
        index += 3
    orient = None
    if keyword == 'VIA' and tokens[index] in ORIENTS:
        orient = tokens[index]
        index += 1
    points = []
    previous = None
    while index < len(tokens) and tokens[index] == '(':
        previous, index = point(tokens, index, previous)
        points.append(previous[:2])
    if keyword == 'RECT':
        if len(points) != 2:
            raise DefError(f"net {net.name}: RECT with {len(points)} points")
        (x1, y1), (x2, y2) = points
        net.shapes[('rect', name, (), mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))] += 1
    elif keyword == 'POLYGON':
        start = points.index(min(points))
        net.shapes[('polygon', name, mask, tuple(points[start:] + points[:start]))] += 1
    else:
        for place in points:
            net.shapes[('via', name, orient, None, mask, place)] += 1
    return index


def read_components(text, path):
    """Master of every tie cell instance."""
    count, body = section(text, 'COMPONENTS', path, required=False)
    masters = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)', body, re.M):
        if match.group(2) in TIE_CELLS:
            masters[match.group(1)] = match.group(2)
    return masters


def read_def(path):
    began = time.time()
    text = open(path).read()
    nets = {}
    for keyword, special in (('NETS', False), ('SPECIALNETS', True)):
        count, body = section(text, keyword, path, required=not special)
        found = 0
        for tokens in statements(body):
            try:
                net = read_net(tokens, special)
            except (DefError, IndexError, ValueError) as error:
                raise DefError(f"{path}: {keyword}: {error}")
            key = ('special ' if special else '') + net.name
            if key in nets:
                raise DefError(f"{path}: net {net.name} appears twice in {keyword}")
            nets[key] = net
            found += 1
        if found != count:
            raise DefError(f"{path}: {keyword} declares {count} nets, {found} were read")
        print(f"eco net diff: {path}: {keyword} {found} nets", flush=True)
    ties = read_components(text, path)
    print(f"eco net diff: {path}: read in {time.time() - began:.1f} s", flush=True)
    return nets, ties


def layer_list(shapes):
    layers = sorted({shape[1] for shape in shapes if shape[0] != 'via'})
    vias = sorted({shape[1] for shape in shapes if shape[0] == 'via'})
    return ' '.join(layers + vias) or 'none'


def shape_counts(added, removed):
    """Added and removed shapes of each kind, segments and vias always."""
    plus = Counter(shape[0] for shape in added.elements())
    minus = Counter(shape[0] for shape in removed.elements())
    kinds = [kind for kind in SHAPE_KINDS if kind in ('segment', 'via') or plus[kind] or minus[kind]]
    return ', '.join(f"{kind}s +{plus[kind]} -{minus[kind]}" for kind in kinds)


def describe(old, new, ties):
    """Kind of change and its figures for one net, or None when it is equal."""
    if old is None:
        return {'kind': 'added', 'pins_added': sum(new.pins.values()), 'pins_removed': 0,
                'added': new.shapes, 'removed': Counter()}
    if new is None:
        return {'kind': 'removed', 'pins_added': 0, 'pins_removed': sum(old.pins.values()),
                'added': Counter(), 'removed': old.shapes}
    if old.pins == new.pins and old.shapes == new.shapes and sorted(old.options) == sorted(new.options):
        return None
    pins_added = new.pins - old.pins
    pins_removed = old.pins - new.pins
    added = new.shapes - old.shapes
    removed = old.shapes - new.shapes
    kinds = []
    if pins_added or pins_removed:
        kinds.append('connections')
    if added or removed:
        kinds.append('routing')
    if sorted(old.options) != sorted(new.options):
        kinds.append('options')
    kind = ' and '.join(kinds) + ' changed'
    tie = any(pin[0] in ties for pin in old.pins)
    if tie and pins_removed and not pins_added and not added and 'options' not in kinds:
        kind = 'tie net lost a pin'
    return {'kind': kind, 'pins_added': sum(pins_added.values()), 'pins_removed': sum(pins_removed.values()),
            'added': added, 'removed': removed, 'lost': sorted(pins_removed), 'gained': sorted(pins_added)}


def make_bad(path, kind, out):
    """Copy of a DEF with one vertical segment of a clock leaf net or a plain signal net moved by a track."""
    segment = re.compile(r'^(\s*(?:NEW|\+ ROUTED) Metal\d \( )(\d+)( \d+ \) \( \* \d+ \)\s*)$')
    pin = re.compile(r'\( \S+ (\S+) \)')
    lines = open(path).readlines()
    inside = False
    name, pins, use, routed = None, [], None, False
    for number, line in enumerate(lines):
        if re.match(r'^NETS \d+ ;', line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith('END NETS'):
            break
        if line.startswith('    - '):
            name, pins, use, routed = line.split()[1], [], None, False
        if not routed:
            pins += pin.findall(line)
            found = re.search(r'\+ USE (\w+)', line)
            use = found.group(1) if found else use
            routed = '+ ROUTED' in line
        if not routed:
            continue
        if kind == 'clock':
            wanted = use == 'CLOCK' and 'CLK' in pins
        else:
            wanted = use == 'SIGNAL' and not any(is_clock_pin(item) or item in ('L_HI', 'L_LO') for item in pins)
        match = segment.match(line)
        if wanted and match:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + MOVE}{match.group(3)}"
            with open(out, 'w') as stream:
                stream.writelines(lines)
            print(f"eco net diff: moved a segment of {kind} net {name} by {MOVE} at line {number + 1}, wrote {out}")
            print(f"eco net diff: before: {line.strip()}")
            print(f"eco net diff: after: {lines[number].strip()}")
            return True
    print(f"eco net diff: no {kind} net with a vertical segment in {path}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='routed DEF the ECO starts from')
    parser.add_argument('--eco', help='routed DEF after the ECO')
    parser.add_argument('--report', help='file that takes a copy of the output')
    parser.add_argument('--max', type=int, help='largest number of changed nets that passes')
    parser.add_argument('--make-bad', choices=('clock', 'signal'),
                        help='write a copy of --start with one segment of such a net moved, then stop')
    parser.add_argument('--bad-def', help='output of --make-bad')
    args = parser.parse_args()

    if args.make_bad:
        if not args.bad_def:
            parser.error('--make-bad needs --bad-def')
        sys.exit(0 if make_bad(args.start, args.make_bad, args.bad_def) else 1)
    if not args.eco:
        parser.error('--eco is required')

    began = time.time()
    lines = []

    def say(text):
        print(f"eco net diff: {text}", flush=True)
        lines.append(text)

    def finish(ok):
        say(f"verdict: {'PASS' if ok else 'FAIL'} ({time.time() - began:.1f} s)")
        if args.report:
            with open(args.report, 'w') as stream:
                stream.write('\n'.join(lines) + '\n')
        sys.exit(0 if ok else 1)

    try:
        start, start_ties = read_def(args.start)
        eco, eco_ties = read_def(args.eco)
    except (OSError, DefError, UnicodeDecodeError) as error:
        say(f"cannot read the layouts: {error}")
        finish(False)
    ties = {**start_ties, **eco_ties}

    say(f"start {args.start}, {len(start)} nets")
    say(f"eco {args.eco}, {len(eco)} nets")
    say("routing is compared as a set of segments, vias and patches, so a new order of the same shapes is no change")
    say(f"clock nets are USE CLOCK or connect a pin named {', '.join(sorted(CLOCK_PINS))} or *_CLK")
    clocks = sum(1 for net in start.values() if net.clock_reason())
    say(f"clock nets in the start: {clocks}, tie cells: {len(start_ties)}")

    # Compare every net of either layout
    changed = []
    for name in sorted(set(start) | set(eco)):
        old, new = start.get(name), eco.get(name)
        change = describe(old, new, ties)
        if change is None:
            continue
        reasons = [net.clock_reason() for net in (old, new) if net is not None]
        change['clock'] = next((reason for reason in reasons if reason), None)
        change['name'] = name
        changed.append(change)

    # List each changed net
    for change in changed:
        clock = f", CLOCK NET ({change['clock']})" if change['clock'] else ''
        say(f"net {change['name']}: {change['kind']}{clock}, pins +{change['pins_added']} -{change['pins_removed']}, "
            f"{shape_counts(change['added'], change['removed'])}, "
            f"layers added {layer_list(change['added'])}, removed {layer_list(change['removed'])}")
        for pin in change.get('lost', []):
            say(f"  pin removed: {' '.join(pin)}")
        for pin in change.get('gained', []):
            say(f"  pin added: {' '.join(pin)}")

    # Judge the clock nets and the count
    ok = True
    clock_changes = [change for change in changed if change['clock']]
    for change in clock_changes:
        say(f"clock net changed: {change['name']} ({change['clock']}): FAIL")
        ok = False
    ties_lost = sum(1 for change in changed if change['kind'] == 'tie net lost a pin')
    if args.max is None:
        say(f"changed nets: {len(changed)}, of them {ties_lost} tie nets that lost a pin, no limit given")
    else:
        within = len(changed) <= args.max
        say(f"changed nets: {len(changed)}, of them {ties_lost} tie nets that lost a pin, limit {args.max}: "
            f"{'within' if within else 'OVER'}")
        ok = ok and within
    say(f"clock nets changed: {len(clock_changes)}")
    finish(ok)


if __name__ == '__main__':
    main()
