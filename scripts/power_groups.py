#!/usr/bin/env python3
"""Power by register group"""

import argparse
import json
import re
import sys
import time
import tomllib
from collections import Counter
from pathlib import Path

TOLERANCE = 0.005
OUTPUT_PINS = {'X', 'Y', 'Z', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
REGISTER_CLOCK_PINS = {'CLK', 'GATE', 'GATE_N'}
REGISTER = re.compile(r'sg13g2_(s?df|dl[hl])\w*$')
CLOCK_GATE = re.compile(r'sg13g2_slgcp_\d+$')
TIE = re.compile(r'sg13g2_tie\w*$')
PHYSICAL = re.compile(r'sg13g2_(fill|decap|antenna|tap)\w*$')
KIT = 'sg13g2_'

SHARED = 'shared clock tree'
OTHER = 'combinational, other'
MACROS = 'macros'


class Refused(Exception):
    pass


started = time.time()


def progress(text):
    print(f"[{time.time() - started:6.1f} s] {text}", file=sys.stderr, flush=True)


def need(path, what):
    if not path or not Path(path).is_file():
        raise Refused(f"{what} {path} is missing")
    return Path(path)


# Sign-off power per instance

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise Refused(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Refused(f"{path}:{number}: cannot read '{line.strip()}'") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Refused(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Refused(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Refused(f"{path} lists no instance")
    return rows


# Pin activity of the power window

def read_activity(path):
    entry = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}$')
    toggles = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue

            # The loop that applies the entries ends the file, so a file without it was cut short
            if line.startswith('foreach '):
                applied = True
                break
            match = entry.match(line)
            try:
                if not match:
                    raise ValueError
                toggles[re.sub(r'\\(.)', r'\1', match.group(1))] = float(match.group(2))
                float(match.group(3))
            except ValueError:
                raise Refused(f"{path}:{number}: cannot read '{line[:80]}'") from None
    if not toggles:
        raise Refused(f"{path} holds no activity")
    if not applied:
        raise Refused(f"{path} ends before the loop that applies its entries")
    return toggles


# Structural Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise Refused(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group()
        if kind == 'escaped':
            kind, value = 'name', value[1:]
        found.append((kind, value))
    found.append(('end', ''))
    return found


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at][1]

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if kind == 'end' or (expected is not None and value != expected):
            raise Refused(f"{self.path}: expected '{expected or 'more'}' near '{value}' (token {self.at})")
        self.at += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise Refused(f"{self.path}: expected a number near '{value}'")
        return int(value)

    def span(self):
        self.take('[')
        high = self.number()
        low = high
        if self.peek() == ':':
            self.take(':')
            low = self.number()
        self.take(']')
        return high, low


def bits(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def expression(reader, netlist):
    """The nets of a connection, most significant bit first; None for a constant bit."""
    value = reader.peek()
    if value == '{':
        reader.take('{')
        nets = []
        while True:
            nets += expression(reader, netlist)
            if reader.take() == '}':
                return nets
    if value == ')':
        return []
    kind = reader.items[reader.at][0]
    name = reader.take()
    if kind == 'number':
        width = int(name.split("'")[0]) if "'" in name and name.split("'")[0] else 1
        return [None] * width
    if reader.peek() == '[':
        high, low = reader.span()
        return [f"{name}[{bit}]" for bit in bits(high, low)]
    if name in netlist.ranges:
        return [f"{name}[{bit}]" for bit in bits(*netlist.ranges[name])]
    return [name]


def read_netlist(path, top):
    items = tokens(Path(path).read_text(), path)
    reader = Reader(items, path)
    modules = []
    chosen = None
    while reader.items[reader.at][0] != 'end':
        reader.take('module')
        netlist = Netlist()
        netlist.module = reader.take()
        modules.append(netlist.module)
        if reader.peek() == '(':
            reader.take('(')
            while reader.take() != ')':
                pass
        reader.take(';')
        module_items(reader, netlist)
        if netlist.module == top:
            chosen = netlist
    if chosen is None:
        raise Refused(f"{path} holds no module {top} (modules: {', '.join(modules)})")
    if len(modules) > 1:
        raise Refused(f"{path} holds {len(modules)} modules, and only a flat netlist can be matched to the instances")
    return chosen


def module_items(reader, netlist):
    while True:
        word = reader.take()
        if word == 'endmodule':
            return
        if word in ('input', 'output', 'inout', 'wire', 'tri'):
            span = reader.span() if reader.peek() == '[' else None
            while True:
                name = reader.take()
                if span:
                    netlist.ranges[name] = span
                names = [f"{name}[{bit}]" for bit in bits(*span)] if span else [name]
                if word == 'input':
                    netlist.inputs += names
                elif word == 'output':
                    netlist.outputs += names
                if reader.take() == ';':
                    break
        elif word == 'assign':
            left = expression(reader, netlist)
            reader.take('=')
            right = expression(reader, netlist)
            reader.take(';')
            if len(left) != len(right):
                raise Refused(f"{reader.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            instance(reader, netlist, word)


def instance(reader, netlist, cell):
    if reader.peek() == '#':
        reader.take('#')
        reader.take('(')
        depth = 1
        while depth:
            value = reader.take()
            depth += {'(': 1, ')': -1}.get(value, 0)
    name = reader.take()
    if name in netlist.cells:
        raise Refused(f"{reader.path}: instance {name} is defined twice")
    reader.take('(')
    pins = {}
    while reader.peek() != ')':
        reader.take('.')
        pin = reader.take()
        reader.take('(')
        pins[pin] = expression(reader, netlist)
        reader.take(')')
        if reader.peek() == ',':
            reader.take(',')
    reader.take(')')
    reader.take(';')
    netlist.cells[name] = cell
    netlist.pins[name] = pins


# Connectivity

def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


def is_macro(cell):
    return not cell.startswith(KIT)


def connect(netlist):
    drivers = {}
    loads = {}
    for port in netlist.inputs:
        drivers[port] = ('', port)
    for name, pins in netlist.pins.items():
        cell = netlist.cells[name]
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                net = resolve(netlist, net)
                if not is_macro(cell) and pin in OUTPUT_PINS:
                    if net in drivers:
                        raise Refused(f"net {net} has two drivers: {drivers[net]} and {(name, pin)}")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for port in netlist.outputs:
        loads.setdefault(resolve(netlist, port), []).append(('', port))
    return drivers, loads


def single(netlist, name, pin):
    nets = netlist.pins[name].get(pin) or [None]
    return resolve(netlist, nets[0]) if nets[0] is not None else None


# Clock tree

def clock_inputs(netlist, name):
    """The input pins through which a clock can pass a cell."""
    cell = netlist.cells[name]
    if is_macro(cell) or REGISTER.match(cell) or TIE.match(cell):
        return []
    if CLOCK_GATE.match(cell):
        return ['CLK']
    return [pin for pin in netlist.pins[name] if pin not in OUTPUT_PINS]


def trace_tree(netlist, drivers, loads):
    """Cells that carry a clock from an input to the registers' clock pins."""
    reached = set()
    pending = []
    for name, cell in netlist.cells.items():
        if REGISTER.match(cell):
            for pin in REGISTER_CLOCK_PINS & netlist.pins[name].keys():
                pending.append(single(netlist, name, pin))
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if net is None or not driver or not driver[0] or driver[0] in reached:
            continue
        passes = clock_inputs(netlist, driver[0])
        if not passes:
            continue
        reached.add(driver[0])
        pending += [single(netlist, driver[0], pin) for pin in passes]

    # Keep only cells that a clock reaches from an input. Buffers after a
    # register output (the clock mux enables) are logic, not tree.
    tree = set()
    changed = True
    while changed:
        changed = False
        for name in reached - tree:
            for pin in clock_inputs(netlist, name):
                source = drivers.get(single(netlist, name, pin))
                if source and (not source[0] or source[0] in tree):
                    tree.add(name)
                    changed = True
                    break

    # Add the tree's buffers that end in no register (balancing loads)
    pending = list(tree)
    while pending:
        for pin, nets in netlist.pins[pending.pop()].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, load_pin in loads.get(resolve(netlist, net), []):
                    if load and load not in tree and clock_inputs(netlist, load) == [load_pin]:
                        tree.add(load)
                        pending.append(load)
    return tree


def clock_root(netlist, drivers, tree, net):
    """The net above a register's buffers, inverters and clock gates: the running clock."""
    for _ in range(1000):
        driver = drivers.get(net)
        if not driver or not driver[0] or driver[0] not in tree:
            return net
        passes = clock_inputs(netlist, driver[0])
        if len(passes) != 1:
            return net
        net = single(netlist, driver[0], passes[0])
    raise Refused(f"the clock tree loops at {net}")


def net_toggles(drivers, toggles, net):
    driver = drivers.get(net)
    if not driver:
        return None
    return toggles.get(f"{driver[0]}.{driver[1]}" if driver[0] else driver[1])


def tree_sinks(netlist, loads, tree, group_of):
    """Clock pins below each tree cell, counted by group."""
    below = {}

    def visit(name, path):
        if name in below:
            return below[name]
        if name in path:
            raise Refused(f"the clock tree loops through {name}")
        path.add(name)
        found = Counter()
        for pin, nets in netlist.pins[name].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, load_pin in loads.get(resolve(netlist, net), []):
                    cell = netlist.cells.get(load, '')
                    if load in tree:
                        found += visit(load, path)
                    elif REGISTER.match(cell) and load_pin in REGISTER_CLOCK_PINS:
                        found[group_of[load]] += 1
                    elif load and is_macro(cell):
                        found[MACROS] += 1
                    else:
                        found[OTHER] += 1
        path.discard(name)
        below[name] = found
        return found

    for name in sorted(tree):
        visit(name, set())
    return below


# Group table

def read_groups(path, level):
    try:
        table = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Refused(f"{path}: {error}") from None
    entries = table.get(level, {}).get('group')
    if not entries:
        raise Refused(f"{path} has no [[{level}.group]] entries")
    groups = []
    for entry in entries:
        name, patterns = entry.get('name'), entry.get('match')
        if not isinstance(name, str) or not isinstance(patterns, list) or not patterns:
            raise Refused(f"{path}: each [[{level}.group]] needs a name and a list of match patterns")
        if name in (SHARED, OTHER, MACROS) or name in (group[0] for group in groups):
            raise Refused(f"{path}: the group name '{name}' is taken")
        try:
            groups.append((name, [re.compile(pattern) for pattern in patterns]))
        except re.error as error:
            raise Refused(f"{path}: group '{name}': {error}") from None
    return groups


def classify(registers, groups):
    group_of = {}
    unmatched = []
    for name in registers:
        for group, patterns in groups:
            if any(pattern.search(name) for pattern in patterns):
                group_of[name] = group
                break
        else:
            unmatched.append(name)
    return group_of, unmatched


# Report of the sign-off run

def report_power(path):
    try:
        figures = json.loads(Path(path).read_text())['figures']
        return figures, float(figures['power_mw'])
    except (ValueError, KeyError, TypeError) as error:
        raise Refused(f"{path}: no power_mw figure ({error})") from None


def block_power(items):
    blocks = {}
    for item in items:
        name, _, path = item.partition('=')
        if not path:
            raise Refused(f"--block takes MODULE=REPORT, not {item}")
        blocks[name] = report_power(need(path, f"report of {name}"))[1]
    return blocks


# Table

class Row:
    def __init__(self, name):
        self.name = name
        self.registers = 0
        self.gates = 0
        self.tree_cells = 0
        self.clock_pin = 0.0
        self.data = 0.0
        self.tree = 0.0
        self.other = 0.0
        self.spread = 0.0
        self.holds = []

    def total(self):
        return self.clock_pin + self.data + self.tree + self.other

    def hold(self):
        return sum(self.holds) / len(self.holds) if self.holds else None


def split(args):
    instances = read_instances(need(args.instances, 'instance power'))
    progress(f"read {len(instances)} instances from {args.instances}")
    toggles = read_activity(need(args.activity, 'activity'))
    progress(f"read {len(toggles)} pin activities from {args.activity}")
    figures, signed_off = report_power(need(args.report, 'sign-off report'))
    level = args.level or json.loads(Path(args.report).read_text()).get('top')
    groups = read_groups(need(args.groups, 'group table'), level)
    blocks = block_power(args.block)
    netlist = read_netlist(need(args.netlist, 'netlist'), level)
    progress(f"read {len(netlist.cells)} cells of {level} from {args.netlist}")

    # Match the netlist to the instance list
    missing = sorted(set(netlist.cells) - set(instances))
    unknown = sorted(name for name, row in instances.items() if name not in netlist.cells and not PHYSICAL.match(row[0]))
    wrong = sorted(name for name, cell in netlist.cells.items() if name in instances and instances[name][0] != cell)
    for text, names in (('without sign-off power', missing), ('not in the netlist', unknown), ('of another cell', wrong)):
        if names:
            raise Refused(f"{len(names)} instances {text}: {', '.join(names[:5])}")

    drivers, loads = connect(netlist)
    registers = sorted(name for name, cell in netlist.cells.items() if REGISTER.match(cell))
    group_of, unmatched = classify(registers, groups)
    if unmatched:
        raise Refused(f"{len(unmatched)} registers match no group: {', '.join(unmatched[:8])}")
    progress(f"put {len(registers)} registers in {len(groups)} groups")

    tree = trace_tree(netlist, drivers, loads)
    below = tree_sinks(netlist, loads, tree, group_of)
    progress(f"traced {len(tree)} clock tree cells drawing {sum(instances[name][4] for name in tree) * 1e3:.3f} mW")

    rows = {name: Row(name) for name, _ in groups}
    for name in (SHARED, MACROS, OTHER):
        rows[name] = Row(name)

    # Add up the registers by group
    roots = Counter()
    for name in registers:
        _, internal, switching, leakage, _ = instances[name]
        row = rows[group_of[name]]
        row.registers += 1
        row.clock_pin += internal
        row.data += switching + leakage
        clock = single(netlist, name, next(iter(REGISTER_CLOCK_PINS & netlist.pins[name].keys())))
        root = clock_root(netlist, drivers, tree, clock)
        rate = net_toggles(drivers, toggles, root)
        if rate is None:
            raise Refused(f"no activity for the clock of {name}")
        roots[(root, rate)] += 1
        changes = toggles.get(f"{name}.Q")
        if changes is None:
            if single(netlist, name, 'Q') is not None:
                raise Refused(f"no activity for {name}.Q")
            continue
        if rate > 0:
            row.holds.append(1.0 - changes / (rate / 2.0))

    for (root, rate), number in sorted(roots.items()):
        progress(f"clock root {root} (driven by {drivers[root][0] or 'the port'}): {rate / 2e6:.3f} MHz, {number} registers")

    # Charge each tree cell to the groups below it
    for name in tree:
        sinks = below[name]
        power = instances[name][4]
        owner = next(iter(sinks)) if len(sinks) == 1 and OTHER not in sinks else SHARED
        row = rows[owner]
        row.tree_cells += 1
        row.tree += power
        if CLOCK_GATE.match(netlist.cells[name]):
            row.gates += 1

        # Spread a shared cell over the clock pins below it
        if owner == SHARED:
            count = sum(sinks.values())
            for group, number in sinks.items():
                rows[SHARED if group == OTHER else group].spread += power * number / count
            if not count:
                rows[SHARED].spread += power

    # Put the macros and the remaining cells in their rows
    copies = {}
    for name, (cell, _, _, _, total) in instances.items():
        if name in tree or name in group_of:
            continue
        if is_macro(cell) and not PHYSICAL.match(cell):
            if total == 0.0:
                if cell not in blocks:
                    raise Refused(f"{name} is a {cell} with no power of its own; give its run with --block {cell}=REPORT")
                total = blocks[cell] / 1e3
                copies[cell] = copies.get(cell, 0) + 1
            rows[MACROS].other += total
        else:
            rows[OTHER].other += total

    table = [rows[name] for name, _ in groups] + [rows[SHARED], rows[OTHER], rows[MACROS]]
    total = sum(row.total() for row in table)
    return level, table, total, signed_off, figures, copies, blocks


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def list_table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines + ['']


def render(level, table, total, signed_off, figures, copies, blocks):
    def shown(value, present):
        return milliwatts(value) if present else ''

    power = []
    for row in table:
        hold = row.hold()
        power.append([row.name, row.registers or '', row.gates or '', shown(row.clock_pin, row.registers),
                      shown(row.data, row.registers), shown(row.tree, row.tree_cells), shown(row.other, row.other),
                      milliwatts(row.total()), f"{100 * row.total() / total:.1f} %",
                      f"{hold:.4f}" if hold is not None else ''])
    power.append(['total', sum(row.registers for row in table), sum(row.gates for row in table),
                  milliwatts(sum(row.clock_pin for row in table)), milliwatts(sum(row.data for row in table)),
                  milliwatts(sum(row.tree for row in table)), milliwatts(sum(row.other for row in table)),
                  milliwatts(total), '100.0 %', ''])
    lines = list_table(['group', 'registers', 'clock gates', 'clock pin mW', 'data mW', 'own tree mW', 'other mW',
                        'total mW', 'share', 'hold fraction'], power)

    held = [f"{number} x {name} at {blocks[name]:.3f} mW each" for name, number in sorted(copies.items())]
    lines.append(f"The sign-off gives {level} {signed_off:.3f} mW, and the rows add up to {total * 1e3:.3f} mW"
                 f" ({100 * (total * 1e3 - signed_off) / signed_off:+.3f} %)."
                 + (f" The macros row holds {', '.join(held)}." if held else ''))
    if 'clock_power_mw' in figures:
        lines.append(f"The traced clock tree draws {sum(row.tree for row in table) * 1e3:.3f} mW, and the sign-off's"
                     f" clock_power_mw is {figures['clock_power_mw']:.3f} mW.")
    lines.append('')

    # The shared row keeps only what feeds no register or macro
    def following(row):
        return row.spread if row.name == SHARED else row.clock_pin + row.tree + row.spread

    clock = []
    for row in table:
        if row.tree_cells or row.spread or row.registers:
            clock.append([row.name, row.tree_cells or '', shown(row.tree, row.tree_cells),
                          milliwatts(row.spread), milliwatts(following(row))])
    clock.append(['total', sum(row.tree_cells for row in table), milliwatts(sum(row.tree for row in table)),
                  milliwatts(sum(row.spread for row in table)), milliwatts(sum(following(row) for row in table))])
    lines += list_table(['group', 'own tree cells', 'own tree mW', 'shared tree by clock pins mW',
                         'clock pins and tree mW'], clock)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Split the sign-off power of a level by register group.')
    parser.add_argument('--instances', required=True, help='power/instances.tsv of the sign-off run')
    parser.add_argument('--activity', required=True, help='activity/activity.tcl of the sign-off run')
    parser.add_argument('--netlist', required=True, help='final netlist of the level')
    parser.add_argument('--report', required=True, help='report.json of the sign-off run')
    parser.add_argument('--groups', required=True, help='group table (TOML)')
    parser.add_argument('--level', help='section of the group table and module name (the report\'s top)')
    parser.add_argument('--block', action='append', default=[], help='MODULE=REPORT of a hardened block')
    parser.add_argument('--out', help='RST file to write instead of stdout')
    args = parser.parse_args()

    try:
        level, table, total, signed_off, figures, copies, blocks = split(args)
    except (Refused, OSError) as error:
        print(f"power_groups: FAIL {error}", file=sys.stderr)
        return 1

    off = abs(total * 1e3 - signed_off) / signed_off
    if off > TOLERANCE:
        print(f"power_groups: FAIL the rows add up to {total * 1e3:.3f} mW, {100 * off:.2f} % off the sign-off's "
              f"{signed_off:.3f} mW (at most {100 * TOLERANCE:.1f} %)", file=sys.stderr)
        return 1

    text = render(level, table, total, signed_off, figures, copies, blocks)
    if args.out:
        Path(args.out).write_text(text)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(text)
    progress(f"PASS {level}: {total * 1e3:.3f} mW against the sign-off's {signed_off:.3f} mW")
    return 0


if __name__ == '__main__':
    sys.exit(main())
