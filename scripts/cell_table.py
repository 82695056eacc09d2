#!/usr/bin/env python3
"""Placed cells by unit"""

import argparse
import collections
import re
import sys
import time

REPAIR_NAMES = re.compile(r'^(rebuffer|split|wire|hold|fanout|load_slew|max_length|max_cap|input|output)\d+$')
PHYSICAL_CLASSES = ('SPACER', 'WELLTAP', 'ENDCAP')
COLUMNS = ('cells', 'flops', 'scan', 'tie', 'clock', 'repair', 'diodes', 'logic')
HEADINGS = ('unit', 'cells', 'flops', 'of which scan', 'tie', 'clock tree', 'repair buffers', 'antenna diodes', 'logic')
TITLE = 'cell table'


def fail(message):
    sys.exit(f"{TITLE}: {message}")


def note(message):
    print(f"{TITLE}: {message}", file=sys.stderr, flush=True)


def read_text(path):
    try:
        with open(path, encoding='utf-8') as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"can't read {path}: {error}")


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.flop = False
        self.latch = False
        self.scan = False
        self.physical = False
        self.block = False
        self.diode = False
        self.width = None
        self.height = None

    def direction(self, pin):
        base = re.sub(r'\[\d+\]$', '', pin)
        if pin in self.outputs or base in self.outputs:
            return 'output'
        if pin in self.inputs or base in self.inputs:
            return 'input'
        return None

    @property
    def tie(self):
        return not self.inputs and bool(self.outputs) and all(
            self.functions.get(pin) in ('0', '1') for pin in self.outputs)

    @property
    def buffer(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        source = next(iter(self.inputs))
        function = re.sub(r'[\s()]', '', self.functions.get(next(iter(self.outputs)), ''))
        return function in (source, f'!{source}', f"{source}'")


LIBERTY_TOKENS = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<argument>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*)\s*;', re.S)


def read_liberty(path, masters):
    text = read_text(path)
    if not re.search(r'\blibrary\s*\(', text):
        fail(f"{path} is no Liberty library")

    stack = []
    found = 0
    for match in LIBERTY_TOKENS.finditer(text):
        if match.group('group'):
            kind = match.group('group')
            argument = match.group('argument').strip().strip('"')
            stack.append((kind, argument))
            if kind == 'cell' and len(stack) == 2:
                master = masters.setdefault(argument, Master(argument))
                found += 1
            elif len(stack) == 3 and stack[1][0] == 'cell':
                if kind == 'ff':
                    master.flop = True
                elif kind == 'latch':
                    master.latch = True
                elif kind == 'test_cell':
                    master.scan = True
                elif kind == 'memory':
                    master.block = True
            continue
        if match.group('close'):
            if not stack:
                fail(f"{path}: unbalanced braces near offset {match.start()}")
            stack.pop()
            continue
        if not match.group('key') or len(stack) < 2 or stack[1][0] != 'cell':
            continue
        key = match.group('key')
        value = match.group('value').strip().strip('"').strip()
        if len(stack) == 2:
            if key in ('is_filler_cell', 'is_decap_cell', 'is_tap_cell') and value == 'true':
                master.physical = True
            elif key == 'is_macro_cell' and value == 'true':
                master.block = True
            continue
        if len(stack) != 3:
            continue
        if stack[2][0] not in ('pin', 'bus', 'bundle'):
            continue
        pin = stack[2][1]
        if key == 'direction':
            (master.outputs if value == 'output' else master.inputs).add(pin)
        elif key == 'clock' and value == 'true':
            master.clocks.add(pin)
        elif key == 'function':
            master.functions[pin] = value

    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")
    if not found:
        fail(f"{path} holds no cell")
    note(f"{path}: {found} cells")


def read_lef(path, masters, sites=None):
    text = read_text(path)
    found = 0
    size_pattern = re.compile(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', re.M)
    if sites is not None:
        for match in re.finditer(r'^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b', text, re.S | re.M):
            size = size_pattern.search(match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r'^\s*CLASS\s+(\w+)(?:\s+(\w+))?', body, re.M)
        if not kind:
            continue
        master = masters.setdefault(name, Master(name))
        size = size_pattern.search(body)
        if size:
            master.width, master.height = float(size.group(1)), float(size.group(2))
        if kind.group(1) == 'BLOCK':
            master.block = True
        elif kind.group(2) in PHYSICAL_CLASSES:
            master.physical = True
        elif kind.group(2) == 'ANTENNACELL':
            master.diode = True
        found += 1
    if not found:
        fail(f"{path} holds no MACRO with a CLASS")
    note(f"{path}: {found} macros")


class Design:
    def __init__(self):
        self.instances = {}
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.unplaced = 0


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    text = read_text(path)
    design = Design()
    section = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for statement in section.group(1).split(';'):
        words = statement.split()
        if len(words) < 3 or words[0] != '-':
            continue
        design.instances[words[1]] = words[2]
        if 'PLACED' not in words and 'FIXED' not in words:
            design.unplaced += 1

    section = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for statement in section.group(1).split(';'):
        head = statement.split('+', 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != '-':
            continue
        net = words[1]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            if instance != 'PIN':
                design.sinks[net].append((instance, pin))
    return design


def read_verilog(path):
    text = read_text(path)
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
    modules = re.findall(r'\bmodule\s+(\S+?)\s*\((.*?)\bendmodule', text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; give one flat netlist")
    design = Design()
    body = modules[0][1]
    instance = re.compile(r'(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;', re.S)
    for master, name, ports in instance.findall(body):
        design.instances[name] = master
        for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', ports):
            nets = re.findall(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?', re.sub(r"\d+'[bhd]\w+", '', expression))
            width = len(nets)
            for index, net in enumerate(nets):
                bit = f'{pin}[{width - 1 - index}]' if width > 1 else pin
                design.sinks[net.strip()].append((name, bit))
    if not design.instances:
        fail(f"{path} holds no instance")
    return design


def connect(design, masters):
    missing = sorted({master for master in design.instances.values() if master not in masters})
    if missing:
        fail(f"no Liberty or LEF for {', '.join(missing[:5])}")
    connections = design.sinks
    design.sinks = collections.defaultdict(list)
    design.inputs = collections.defaultdict(set)
    design.outputs = collections.defaultdict(set)
    design.clock_nets = set()
    for net, pins in connections.items():
        for instance, pin in pins:
            master = masters[design.instances[instance]]
            direction = master.direction(pin)
            if direction == 'output':
                design.drivers[net].append(instance)
                design.outputs[instance].add(net)
            elif direction == 'input':
                design.sinks[net].append(instance)
                design.inputs[instance].add(net)
                if pin in master.clocks:
                    design.clock_nets.add(net)


def unit_of(name):
    name = unescape(name)
    if '.' not in name and '$' not in name:
        return None
    parts = [re.sub(r'\[\d+\]', '[*]', part) for part in name.split('.')]
    if '.' not in name:
        return 'own level'
    if parts[0].startswith('g_') and len(parts) > 2:
        return '.'.join(parts[:2])
    return parts[0]


def attribute(design, partitions):
    units = {}
    for name, master in design.instances.items():
        if master in partitions:
            continue
        unit = unit_of(name)
        if unit:
            units[name] = unit

    # Label unnamed cells from what they drive, nearest first
    labelled = set(units)
    while labelled:
        votes = collections.defaultdict(collections.Counter)
        for name in labelled:
            for net in design.inputs[name]:
                for driver in design.drivers.get(net, ()):
                    if driver not in units and design.instances[driver] not in partitions:
                        votes[driver][units[name]] += 1
        for name, counter in votes.items():
            units[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
        labelled = set(votes)

    # Label the rest from what drives them, then from the other loads of their nets
    for neighbours in (design.drivers, design.sinks):
        while True:
            votes = collections.defaultdict(collections.Counter)
            for name, master in design.instances.items():
                if name in units or master in partitions:
                    continue
                for net in design.inputs[name]:
                    for other in neighbours.get(net, ()):
                        if other in units:
                            votes[name][units[other]] += 1
            if not votes:
                break
            for name, counter in votes.items():
                units[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
    return units


def clock_tree(design, masters):
    found = set()
    nets = list(design.clock_nets)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for driver in design.drivers.get(net, ()):
            master = masters[design.instances[driver]]
            if not master.buffer or driver in found:
                continue
            if '.' in unescape(driver) or '$' in driver:
                continue
            found.add(driver)
            for source in design.inputs[driver]:
                if source not in seen:
                    seen.add(source)
                    nets.append(source)
    return found


def count(path, masters, partitions):
    started = time.time()
    note(f"reading {path}")
    design = read_verilog(path) if path.endswith('.v') else read_def(path)
    connect(design, masters)
    note(f"{len(design.instances)} instances, {len(design.drivers)} driven nets")
    units = attribute(design, partitions)
    clocks = clock_tree(design, masters)

    table = collections.defaultdict(collections.Counter)
    copies = collections.Counter()
    macros = collections.Counter()
    stray = collections.Counter()
    for name, master_name in design.instances.items():
        master = masters[master_name]
        if master_name in partitions:
            copies[master_name] += 1
            continue
        if master.block:
            macros[master_name] += 1
            continue
        if master.physical or not (master.inputs or master.outputs):
            continue
        row = table[units.get(name, 'between ports and partitions' if partitions else 'ports')]
        row['cells'] += 1
        plain = unescape(name)
        if master.flop:
            row['flops'] += 1
            row['scan'] += master.scan
        elif master.diode or not master.outputs:
            row['diodes'] += 1
        elif master.tie:
            row['tie'] += 1
        elif name in clocks:
            row['clock'] += 1
        elif REPAIR_NAMES.match(plain) and master.buffer:
            row['repair'] += 1
        else:
            if REPAIR_NAMES.match(plain):
                stray[f'{master_name} with a repair name'] += 1
            if master.latch:
                stray[f'latch {master_name}'] += 1
            row['logic'] += 1

    for kind, number in sorted(stray.items()):
        note(f"{number} x {kind} counted as logic")
    if design.unplaced:
        fail(f"{path}: {design.unplaced} components are not placed")
    for master_name, number in sorted(macros.items()):
        note(f"{number} x {master_name} left out as macros")
    note(f"{path} counted in {time.time() - started:.1f} s")
    return table, copies


def total(table):
    return sum(table.values(), collections.Counter())


def rst_table(title, rows):
    lines = [f'.. list-table:: {title}' if title else '.. list-table::', '   :header-rows: 1', '']
    for row in rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' if cell != '' else '     -' for cell in row[1:])
    return '\n'.join(lines)


def text_table(title, rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    lines = [title] if title else []
    for row in rows:
        lines.append('  '.join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                               for index, cell in enumerate(row)))
    return '\n'.join(lines)


def figure(value):
    return f'{value:,}'


def main():
    parser = argparse.ArgumentParser(description='Placed standard cells of a routed level by unit.')
    parser.add_argument('layout', help='routed DEF, or a flat Verilog netlist (.v), of the top level')
    parser.add_argument('--top', required=True, help='module name of the layout')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of the kit, the SRAMs and the partitions')
    parser.add_argument('--lef', action='append', default=[], help='LEF that marks fill, tap and antenna cells')
    parser.add_argument('--partition', action='append', default=[], help='MODULE=LAYOUT of a partition placed in the top')
    parser.add_argument('--plan-cells', action='append', default=[], help='MODULE=CELLS, the plan estimate of one copy')
    parser.add_argument('--plan-flops', action='append', default=[], help='MODULE=FLOPS, the plan estimate of one copy')
    parser.add_argument('--rst', action='store_true', help='print reStructuredText list-tables')
    args = parser.parse_args()

    masters = {}
    for path in args.liberty:
        read_liberty(path, masters)
    for path in args.lef:
        read_lef(path, masters)

    # Count each level
    levels = [(args.top, args.layout)]
    for item in args.partition:
        if '=' not in item:
            fail(f"--partition takes MODULE=LAYOUT, not {item}")
        levels.append(tuple(item.split('=', 1)))
    partitions = {module for module, _ in levels[1:]}
    for module in partitions:
        if module not in masters:
            fail(f"no Liberty for the partition {module}")
    results = {}
    for module, path in levels:
        results[module] = count(path, masters, partitions)

    copies = results[args.top][1]
    for module, _ in levels[1:]:
        if not copies.get(module):
            fail(f"{args.top} places no copy of {module}")

    def parse_plan(items):
        plan = {}
        for item in items:
            module, _, value = item.partition('=')
            if not value.isdigit():
                fail(f"plan figures take MODULE=NUMBER, not {item}")
            plan[module] = int(value)
        return plan

    plan_cells = parse_plan(args.plan_cells)
    plan_flops = parse_plan(args.plan_flops)
    show = rst_table if args.rst else text_table

    # Units of each level
    for module, _ in levels:
        table = results[module][0]
        rows = [HEADINGS]
        for unit in sorted(table, key=lambda name: (-table[name]['cells'], name)):
            rows.append((f'``{unit}``' if args.rst else unit, *(figure(table[unit][key]) for key in COLUMNS)))
        sums = total(table)
        rows.append((f'{module}, all', *(figure(sums[key]) for key in COLUMNS)))
        print(show('' if args.rst else f'{module}:', rows))
        print()

    # Whole design against the plan
    rows = [('level', 'copies', 'cells', 'flops', 'of which scan', 'tie', 'clock tree', 'repair buffers',
             'antenna diodes', 'logic', 'plan cells', 'plan flops')]
    grand = collections.Counter()
    planned_cells = 0
    planned_flops = 0
    every_cells = all(module in plan_cells for module, _ in levels)
    every_flops = all(module in plan_flops for module, _ in levels)
    for module, _ in levels:
        number = 1 if module == args.top else copies[module]
        sums = total(results[module][0])
        for key in COLUMNS:
            grand[key] += number * sums[key]
        cells = plan_cells.get(module)
        flops = plan_flops.get(module)
        planned_cells += number * (cells or 0)
        planned_flops += number * (flops or 0)
        rows.append((module, number, *(figure(number * sums[key]) for key in COLUMNS),
                     figure(number * cells) if cells else '', figure(number * flops) if flops else ''))
    rows.append(('all', '', *(figure(grand[key]) for key in COLUMNS),
                 figure(planned_cells) if every_cells else '', figure(planned_flops) if every_flops else ''))
    print(show('' if args.rst else 'design:', rows))


if __name__ == '__main__':
    main()
