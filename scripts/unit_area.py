#!/usr/bin/env python3
"""Synthesized area by unit"""

import argparse
import collections
import re
import sys
import time

from cell_table import LIBERTY_TOKENS, rst_table, text_table

TITLE = 'unit area'

# Units of acq_corr by instance path, first match wins
UNIT_PATHS = (
    (r'g_lane\[\d+\]\.u_lane\.', 'corr_lane'),
    (r'g_group\[\d+\]\.u_nco\.', 'corr_nco'),
    (r'u_code_line\.', 'corr_code_line'),
    (r'u_dump\.', 'corr_dump'),
    (r'u_detect\.', 'corr_detect'),
    (r'u_sums_[iq]\.', 'acq_sram'),
    (r'g_shadow\[\d+\]\.u_gate_shadow\.', 'acq_corr'),
    (r'[^.]+$', 'acq_corr'),
)
UNITS = ('corr_lane', 'corr_nco', 'corr_code_line', 'corr_dump', 'corr_detect', 'acq_sram', 'acq_corr')
UNNAMED = re.compile(r'^_\d+_$')
LANE = re.compile(r'^g_lane\[(\d+)\]\.u_lane\.')

NAME = r'\\\S+|[A-Za-z_][\w$]*'
DECLARATION = re.compile(rf'^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;$')
INSTANCE = re.compile(rf'^({NAME})\s+({NAME})\s*\($')
PIN = re.compile(r'^\.(\w+)\s*\((.*)\)\s*(,?)$')
ASSIGN = re.compile(r'^assign\s+(.+?)\s*=\s*(.+?)\s*;$')
EXPRESSION = re.compile(r"\s*(?:(\\\S+)(?=\s|$)|([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?"
                        r"|(\d+)'[bBhHdDoO][0-9a-fA-F_xXzZ]+|([{},]))")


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


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.inputs = set()
        self.outputs = set()
        self.register = False
        self.gate = False
        self.macro = False

    @property
    def sequential(self):
        return self.register or self.gate or self.macro


def read_liberty(path, cells):
    text = read_text(path)
    if not re.search(r'\blibrary\s*\(', text):
        fail(f"{path} is no Liberty library")

    stack = []
    found = []
    for match in LIBERTY_TOKENS.finditer(text):
        if match.group('group'):
            kind = match.group('group')
            argument = match.group('argument').strip().strip('"')
            stack.append((kind, argument))
            if kind == 'cell' and len(stack) == 2:
                if argument in cells:
                    fail(f"{path}: cell {argument} is defined twice")
                cell = cells[argument] = Cell(argument)
                found.append(cell)
            elif len(stack) == 3 and stack[1][0] == 'cell':
                if kind in ('ff', 'latch', 'ff_bank', 'latch_bank'):
                    cell.register = True
                elif kind == 'memory':
                    cell.macro = True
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
            if key == 'area':
                try:
                    cell.area = float(value)
                except ValueError:
                    fail(f"{path}: cell {cell.name} has the area '{value}'")
            elif key == 'clock_gating_integrated_cell':
                cell.gate = True
            elif key == 'is_macro_cell' and value == 'true':
                cell.macro = True
        elif len(stack) == 3 and stack[2][0] in ('pin', 'bus') and key == 'direction':
            (cell.outputs if value == 'output' else cell.inputs).add(stack[2][1])

    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")
    if not found:
        fail(f"{path} holds no cell")
    for cell in found:
        if cell.area is None:
            fail(f"{path}: cell {cell.name} has no area")
    note(f"{path}: {len(found)} cells")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.pins = {}
        self.aliases = {}


def plain(name):
    return name[1:] if name.startswith('\\') else name


def bits(netlist, expression, where):
    """Nets of a connection, most significant first, None for a constant bit."""
    nets = []
    position = 0
    depth = 0
    expression = expression.strip()
    while position < len(expression):
        match = EXPRESSION.match(expression, position)
        if not match:
            fail(f"{where}: can't read the connection '{expression}'")
        position = match.end()
        escaped, name, high, low, width, symbol = match.groups()
        if symbol == '{':
            depth += 1
        elif symbol == '}':
            depth -= 1
        elif symbol == ',':
            if depth < 1:
                fail(f"{where}: comma outside braces in '{expression}'")
        elif escaped:
            nets.append(escaped)
        elif width:
            nets.extend([None] * int(width))
        elif high is not None:
            first, last = int(high), int(low if low is not None else high)
            step = -1 if first >= last else 1
            nets.extend(f'{name}[{index}]' for index in range(first, last + step, step))
        elif name in netlist.widths:
            first, last = netlist.widths[name]
            step = -1 if first >= last else 1
            nets.extend(f'{name}[{index}]' for index in range(first, last + step, step))
        else:
            nets.append(name)
    if depth:
        fail(f"{where}: unbalanced braces in '{expression}'")
    return nets


def read_netlist(path):
    started = time.time()
    note(f"reading {path}")
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    netlist = None
    header = None
    instance = None
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip() if '\\' in line else re.sub(r'(^|\s)//.*$', '', line).strip()
        where = f"{path}:{number}"
        if not line:
            continue
        if ended:
            fail(f"{where}: text after endmodule, give one flat netlist")
        if header is not None:
            header += ' ' + line
            if header.endswith(');'):
                netlist = start_module(header, where)
                header = None
            continue
        if instance is not None:
            if line == ');':
                instance = None
                continue
            match = PIN.match(line)
            if not match:
                fail(f"{where}: unparsed line '{line}'")
            pin, expression, _ = match.groups()
            netlist.pins[instance].append((pin, bits(netlist, expression, where)))
            continue
        if netlist is None:
            if not line.startswith('module'):
                fail(f"{where}: unparsed line '{line}'")
            header = line
            if header.endswith(');'):
                netlist = start_module(header, where)
                header = None
            continue
        if line == 'endmodule':
            ended = True
            continue
        match = DECLARATION.match(line)
        if match:
            kind, high, low, name = match.groups()
            if high is not None and not name.startswith('\\'):
                netlist.widths[name] = (int(high), int(low))
            if kind != 'wire':
                for net in bits(netlist, name, where):
                    netlist.ports[net] = kind
            continue
        match = INSTANCE.match(line)
        if match:
            master, name = match.groups()
            name = plain(name)
            if name in netlist.instances:
                fail(f"{where}: instance {name} appears twice")
            netlist.instances[name] = master
            netlist.pins[name] = []
            instance = name
            continue
        match = ASSIGN.match(line)
        if match:
            left = bits(netlist, match.group(1), where)
            right = bits(netlist, match.group(2), where)
            if len(left) != len(right):
                fail(f"{where}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        fail(f"{where}: unparsed line '{line}'")
    if netlist is None or not ended:
        fail(f"{path}: no complete module")
    if instance is not None:
        fail(f"{path}: instance {instance} is not closed")
    if not netlist.instances:
        fail(f"{path} holds no instance")
    note(f"{path}: module {netlist.module}, {len(netlist.instances)} instances ({time.time() - started:.1f} s)")
    return netlist


def start_module(header, where):
    match = re.match(rf'^module\s+({NAME})\s*\((.*)\)\s*;$', header)
    if not match:
        fail(f"{where}: can't read the module header")
    return Netlist(plain(match.group(1)))


class Graph:
    """Nets between the instances, by driver and by load."""

    def __init__(self, netlist, cells):
        missing = sorted({master for master in netlist.instances.values() if master not in cells})
        if missing:
            fail(f"no Liberty cell for {', '.join(missing[:5])}")
        self.netlist = netlist
        self.cells = cells
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(set)
        self.inputs = collections.defaultdict(set)

        def resolve(net):
            seen = set()
            while net in netlist.aliases:
                if net in seen:
                    fail(f"assign loop through {net}")
                seen.add(net)
                net = netlist.aliases[net]
            return net

        for name, connections in netlist.pins.items():
            cell = cells[netlist.instances[name]]
            for pin, nets in connections:
                if pin in cell.outputs:
                    direction = 'output'
                elif pin in cell.inputs:
                    direction = 'input'
                else:
                    fail(f"{name} ({cell.name}) has no pin {pin} in the Liberty")
                for net in nets:
                    if net is None:
                        continue
                    net = resolve(net)
                    if direction == 'output':
                        self.drivers[net].append(name)
                        self.outputs[name].add(net)
                    else:
                        self.loads[net].append(name)
                        self.inputs[name].add(net)
        self.output_ports = {resolve(net) for net, kind in netlist.ports.items() if kind == 'output'}
        for net, names in self.drivers.items():
            if len(names) > 1:
                fail(f"net {net} has {len(names)} drivers")

    def cones(self, key_of, label):
        """For each unnamed logic cell, the keys of the named cells and ports its outputs reach."""
        started = time.time()
        found = {}
        open_cells = set()
        for start in self.netlist.instances:
            if start in found or key_of(start) is not None:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in found or (name in open_cells and not expanded):
                    continue
                following = []
                for net in self.outputs[name]:
                    following.extend(self.loads[net])
                if not expanded:
                    open_cells.add(name)
                    stack.append((name, True))
                    for other in following:
                        if other in open_cells:
                            fail(f"logic loop through {name} and {other}")
                        if other not in found and key_of(other) is None:
                            stack.append((other, False))
                    continue
                open_cells.discard(name)
                keys = set()
                for net in self.outputs[name]:
                    if net in self.output_ports:
                        keys.add('port')
                for other in following:
                    key = key_of(other)
                    if key is not None:
                        keys.add(key)
                    elif other in found:
                        keys |= found[other]
                    else:
                        fail(f"logic loop through {name} and {other}")
                found[name] = frozenset(keys)
        note(f"traced the forward cones of {len(found)} logic cells to {label} ({time.time() - started:.1f} s)")
        return found

    def sources(self, start, key_of):
        """Keys of the named cells and ports that drive a cell through unnamed logic."""
        keys = set()
        seen = {start}
        stack = [start]
        while stack:
            name = stack.pop()
            for net in self.inputs[name]:
                drivers = self.drivers.get(net)
                if not drivers:
                    if self.netlist.ports.get(net) == 'input':
                        keys.add('port')
                    continue
                other = drivers[0]
                key = key_of(other)
                if key is not None:
                    keys.add(key)
                elif other not in seen:
                    seen.add(other)
                    stack.append(other)
        return keys


def unit_of_path(name):
    for pattern, unit in UNIT_PATHS:
        if re.match(pattern, name):
            return unit
    return None


def attribute(graph):
    """Unit of every instance, and how the unnamed ones were decided."""
    netlist, cells = graph.netlist, graph.cells
    units = {}
    for name, master in netlist.instances.items():
        if UNNAMED.match(name):
            if cells[master].sequential:
                fail(f"register {name} ({master}) has no name to place it in a unit")
            continue
        unit = unit_of_path(name)
        if unit is None:
            fail(f"{name} ({master}) lies in no unit of {netlist.module}")
        units[name] = unit

    # Take the one unit that the outputs reach. A cell that reaches several
    # is mostly a buffer or inverter that fans a register out, so it goes
    # with the unit of the registers that drive it.
    cones = graph.cones(units.get, 'named cells')
    how = collections.Counter()
    for name, keys in cones.items():
        keys = {netlist.module if key == 'port' else key for key in keys}
        if not keys:
            fail(f"{name} ({netlist.instances[name]}) reaches no register, gate, macro or port")
        if len(keys) == 1:
            units[name] = next(iter(keys))
            how['forward'] += 1
            continue
        sources = {netlist.module if key == 'port' else key for key in graph.sources(name, units.get)}
        if len(sources) == 1:
            units[name] = next(iter(sources))
            how['backward'] += 1
        else:
            units[name] = 'shared'
            how['shared'] += 1
    return units, how


def tally(netlist, cells, units):
    rows = collections.defaultdict(lambda: {'cells': 0, 'flops': 0, 'area': 0.0})
    for name, master in netlist.instances.items():
        cell = cells[master]
        row = 'SRAM macros' if cell.macro else units[name]
        rows[row]['cells'] += 1
        rows[row]['flops'] += cell.register
        rows[row]['area'] += cell.area
    return rows


def check_total(netlist, cells, rows, report=None):
    total = sum(cells[master].area for master in netlist.instances.values())
    summed = sum(row['area'] for row in rows.values())
    count = sum(row['cells'] for row in rows.values())
    if count != len(netlist.instances) or abs(summed - total) > 1e-6 * max(total, 1.0):
        fail(f"units hold {count} cells and {summed:.3f} um2, the netlist {len(netlist.instances)} and {total:.3f} um2")
    # Allow 1 ppm against the report, which sums in its own order and came
    # within 0.01 um2 of the Liberty sum on the partition
    if report:
        reported = report_area(report)
        if abs(reported - total) > 1e-6 * reported:
            fail(f"total {total:.3f} um2 disagrees with {reported:.3f} um2 in {report}")
        note(f"total {total:.3f} um2 matches {reported:.3f} um2 in {report} to within 1 ppm")
    return total


def report_area(path):
    match = re.search(r'^\s*area\s+([\d.]+)\s*$', read_text(path), re.M)
    if not match:
        fail(f"{path} gives no design area")
    return float(match.group(1))


def read_design(netlist_path, liberty_paths):
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    netlist = read_netlist(netlist_path)
    return netlist, cells, Graph(netlist, cells)


def main():
    parser = argparse.ArgumentParser(description='Cells, flops and area of a flat acq_corr netlist by unit.')
    parser.add_argument('netlist', help='flat synthesized netlist')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of the cells and of the SRAM')
    parser.add_argument('--area-report', help="synthesis area report whose design area the total must match")
    parser.add_argument('--label', default='', help='name of the source state for the title')
    parser.add_argument('--rst', action='store_true', help='print a reStructuredText list-table')
    args = parser.parse_args()
    started = time.time()

    netlist, cells, graph = read_design(args.netlist, args.liberty)
    if netlist.module != 'acq_corr':
        fail(f"{args.netlist} holds {netlist.module}, not acq_corr")

    # Attribute the logic
    units, how = attribute(graph)
    note(f"unnamed logic: {how['forward']} cells by the unit they feed, "
         f"{how['backward']} by the unit that drives them, {how['shared']} shared")
    rows = tally(netlist, cells, units)
    lanes = {LANE.match(name).group(1) for name in netlist.instances if LANE.match(name)}

    # Check the total
    total = check_total(netlist, cells, rows, args.area_report)
    count = len(netlist.instances)

    # Print the table
    labels = {'corr_detect': 'corr_detect with corr_square', 'acq_sram': 'acq_sram, own logic',
              'acq_corr': 'acq_corr, own logic', 'shared': 'logic of several units', 'SRAM macros': 'SRAM macros'}

    def line(label, row, divisor=1):
        digits = 0 if divisor == 1 else 1
        return (label, f"{row['cells'] / divisor:,.{digits}f}", f"{row['flops'] / divisor:,.{digits}f}",
                f"{row['area'] / divisor:,.0f}", f"{100 * row['area'] / divisor / total:.1f} %")

    lines = [('unit', 'cells', 'flops', 'area (um2)', 'share')]
    lines.append(line(f'corr_lane, {len(lanes)} together', rows['corr_lane']))
    if lanes:
        lines.append(line('corr_lane, one on average', rows['corr_lane'], len(lanes)))
    for unit in UNITS[1:]:
        lines.append(line(labels.get(unit, unit), rows[unit]))
    for extra in ('shared', 'SRAM macros'):
        if extra in rows:
            lines.append(line(labels[extra], rows[extra]))
    lines.append(('total', f"{count:,}", f"{sum(row['flops'] for row in rows.values()):,}", f"{total:,.0f}", ''))
    title = f"{netlist.module}{f' ({args.label})' if args.label else ''} by unit"
    print(rst_table(title, lines) if args.rst else text_table(title + ':', lines), flush=True)
    note(f"PASS {args.netlist}: {count} cells in {len(rows)} rows ({time.time() - started:.1f} s)")


if __name__ == '__main__':
    main()
