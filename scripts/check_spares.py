#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import collections
import re
import struct
import sys
import time
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_table import rst_table, unescape  # noqa: E402
from check_floorplan import CHAIN_LIMIT, KEEP_OUT, scan_chains  # noqa: E402

GROUP_CELLS = {
    'inv_0': 'sg13g2_inv_2', 'inv_1': 'sg13g2_inv_2',
    'nand2_0': 'sg13g2_nand2_2', 'nand2_1': 'sg13g2_nand2_2',
    'nor2_0': 'sg13g2_nor2_2', 'nor2_1': 'sg13g2_nor2_2',
    'a21oi_0': 'sg13g2_a21oi_2', 'a22oi_0': 'sg13g2_a22oi_1', 'o21ai_0': 'sg13g2_o21ai_1',
    'mux2_0': 'sg13g2_mux2_2', 'xnor2_0': 'sg13g2_xnor2_1', 'buf_0': 'sg13g2_buf_4',
    'flop': 'sg13g2_sdfrbpq_1',
}
SPARE_NAME = re.compile(r'spare_(\d+)_(?:(inv|nand2|nor2|a21oi|a22oi|o21ai|mux2|xnor2|buf)_(\d+)|flop)')
LEVELS = {'top': (300.0, 0.02), 'partition': (200.0, 0.01)}
TIE_OUTPUTS = {'sg13g2_tielo': 'L_LO', 'sg13g2_tiehi': 'L_HI'}
TIE_LIMIT = 8
CLOCK_GATES = ('sg13g2_slgcp_1', 'sg13g2_lgcp_1')
PHYSICAL_CLASSES = ('CORE SPACER', 'CORE WELLTAP', 'CORE ENDCAP')
NEIGHBOURS = 16
# A group between two domains' logic serves both, and placement moves that
# boundary by a few flops. A spare flop is off its area's tree when its root
# holds fewer than 4 of its 16 nearest flops, or another root holds 12.
OWN_LEAST = 4
OTHER_MOST = 12
SCAN_ENABLE = 'scan_en'
EXPECTED_ROOTS = {'sample strip': 'clk_samp', 'stream strip': 'clk_sys'}
CHAIN_PINS = ('SCD',)
CHAIN_CELLS = re.compile(r'sg13g2_(buf|dlygate|inv|dlh)')
TITLE = 'spares'


class Master:
    def __init__(self, name, kind, width, height):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height
        self.inputs = []
        self.outputs = []

    @property
    def standard(self):
        return self.kind.startswith('CORE')

    @property
    def filler(self):
        return self.kind in PHYSICAL_CLASSES

    @property
    def physical(self):
        return self.filler or self.kind == 'CORE ANTENNACELL' or not self.outputs

    @property
    def single_input(self):
        return self.inputs == ['A'] and len(self.outputs) == 1

    @property
    def flop(self):
        return 'CLK' in self.inputs and ('Q' in self.outputs or 'Q_N' in self.outputs)


def read_lef(path, masters):
    text = Path(path).read_text()
    found = 0
    for match in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r'^\s*CLASS\s+([^;]+?)\s*;', body, re.M)
        size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body, re.M)
        if not kind or not size:
            raise ValueError(f"{path}: macro {name} has no CLASS or SIZE")
        master = Master(name, ' '.join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
        for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
            use = re.search(r'^\s*USE\s+(\w+)', pin.group(2), re.M)
            if use and use.group(1) in ('POWER', 'GROUND'):
                continue
            direction = re.search(r'^\s*DIRECTION\s+(\w+)', pin.group(2), re.M)
            direction = direction.group(1) if direction else 'INOUT'
            if direction == 'INPUT':
                master.inputs.append(pin.group(1))
            elif direction == 'OUTPUT':
                master.outputs.append(pin.group(1))
        masters[name] = master
        found += 1
    if not found:
        raise ValueError(f"{path} holds no MACRO")
    return found


def section(text, name):
    match = re.search(rf'^{name}\s+(\d+)\s*;(.*?)^END {name}\b', text, re.S | re.M)
    if not match:
        return None, None, None
    return int(match.group(1)), match.group(2), match.span(2)


class Layout:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.problems = []
        text = self.text
        design = re.search(r'^DESIGN\s+(\S+)\s*;', text, re.M)
        self.design = design.group(1) if design else '?'
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
        die = re.search(r'^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text, re.M)
        if not units or not die:
            raise ValueError(f"{path} has no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())

        # Rows and regions
        self.rows = {}
        for match in re.finditer(r'^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s', text, re.M):
            self.rows.setdefault(int(match.group(3)) / self.units, match.group(1))
        self.regions = {}
        _, body, _ = section(text, 'REGIONS')
        for entry in (body or '').split(';'):
            match = re.match(r'\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)', entry)
            if match:
                numbers = [int(value) / self.units for value in re.findall(r'-?\d+', match.group(2))]
                self.regions[match.group(1)] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]

        # Components
        self.components = {}
        self.raw = {}
        count, body, _ = section(text, 'COMPONENTS')
        if body is None:
            raise ValueError(f"{path} has no COMPONENTS section")
        place = re.compile(r'\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
        for entry in body.split(';'):
            if not entry.strip():
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', entry)
            if not match:
                self.problems.append(f"component entry not parsed: {entry.strip()[:60]}")
                continue
            name = unescape(match.group(1))
            if name in self.components:
                self.problems.append(f"component {name} twice")
            placed = place.search(entry)
            self.raw[name] = match.group(1)
            self.components[name] = {
                'master': match.group(2),
                'status': placed.group(1) if placed else 'UNPLACED',
                'x': int(placed.group(2)) / self.units if placed else None,
                'y': int(placed.group(3)) / self.units if placed else None,
                'orient': placed.group(4) if placed else None,
            }
        if count != len(self.components):
            self.problems.append(f"COMPONENTS {count} but {len(self.components)} entries")

        # Ports
        self.pins = {}
        self.raw_pins = {}
        count, body, _ = section(text, 'PINS')
        for entry in (body or '').split(';'):
            if not entry.strip():
                continue
            match = re.match(r'\s*-\s+(\S+)', entry)
            if not match:
                self.problems.append(f"pin entry not parsed: {entry.strip()[:60]}")
                continue
            direction = re.search(r'\+\s*DIRECTION\s+(\w+)', entry)
            use = re.search(r'\+\s*USE\s+(\w+)', entry)
            name = unescape(match.group(1))
            self.raw_pins[name] = match.group(1)
            self.pins[name] = {'direction': direction.group(1) if direction else 'INOUT',
                               'use': use.group(1) if use else 'SIGNAL'}
        if body is not None and count != len(self.pins):
            self.problems.append(f"PINS {count} but {len(self.pins)} entries")

        # Nets
        self.nets = {}
        self.raw_nets = {}
        count, body, _ = section(text, 'NETS')
        if body is None:
            raise ValueError(f"{path} has no NETS section")
        connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
        for entry in body.split(';'):
            if not entry.strip():
                continue
            match = re.match(r'\s*-\s+(\S+)', entry)
            if not match:
                self.problems.append(f"net entry not parsed: {entry.strip()[:60]}")
                continue
            head = entry[match.end():].split('+', 1)[0]
            name = unescape(match.group(1))
            self.raw_nets[name] = match.group(1)
            self.nets[name] = [(unescape(component), pin) for component, pin in connection.findall(head)]
        if count != len(self.nets):
            self.problems.append(f"NETS {count} but {len(self.nets)} entries")
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                if pin in self.net_of:
                    self.problems.append(f"{pin[0]}/{pin[1]} on {self.net_of[pin]} and {net}")
                self.net_of[pin] = net


class Report:
    def __init__(self):
        self.lines = []
        self.results = {}

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def check(self, name, ok, detail):
        self.results[name] = bool(ok)
        self.say(f"{name}: {'PASS' if ok else 'FAIL'} {detail}")

    @property
    def failed(self):
        return sum(not ok for ok in self.results.values())


def pin_count(count):
    return f"{count} pin{'' if count == 1 else 's'}"


def examples(items, number=3):
    items = list(items)
    if not items:
        return ''
    return ', such as ' + '; '.join(str(item) for item in items[:number])


class Level:
    """Connectivity and geometry of one placed or routed level."""

    def __init__(self, layout, masters, level):
        self.layout = layout
        self.masters = masters
        self.level = level
        self.missing = sorted({component['master'] for component in layout.components.values()
                               if component['master'] not in masters})
        self.unplaced = sorted(name for name, component in layout.components.items() if component['x'] is None)

        # Drivers and loads of each net
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in layout.nets.items():
            for component, pin in pins:
                if component == 'PIN':
                    port = layout.pins.get(pin)
                    if port and port['direction'] == 'INPUT':
                        self.driver[net] = (component, pin)
                    else:
                        self.loads[net].append((component, pin))
                    continue
                master = self.master(component)
                if master and pin in master.outputs:
                    self.driver[net] = (component, pin)
                elif master and pin in master.inputs:
                    self.loads[net].append((component, pin))

        self.cells = [name for name, component in layout.components.items()
                      if self.master(name) and self.master(name).standard and component['x'] is not None]
        self.spares = [name for name in self.cells if name.startswith('spare_')]
        self.spare_set = set(self.spares)
        self.used = {}
        self.listing = False
        self.regions = self.find_regions()
        self.root_cache = {}

    def master(self, name):
        component = self.layout.components.get(name)
        return self.masters.get(component['master']) if component else None

    def box(self, name):
        component = self.layout.components[name]
        master = self.master(name)
        width, height = master.width, master.height
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return component['x'], component['y'], component['x'] + width, component['y'] + height

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def driver_master(self, net):
        component, pin = self.driver.get(net, (None, None))
        if component in (None, 'PIN'):
            return None, pin
        return self.master(component), pin

    def find_regions(self):
        if self.level != 'top':
            return []
        regions = []
        die = self.layout.die
        corners = {name: self.box(name) for name in ('u_corr1', 'u_corr2')
                   if name in self.layout.components and self.master(name)}
        if 'sample_strip' in self.layout.regions:
            regions.append(('sample strip', self.layout.regions['sample_strip'][0]))
        elif 'u_corr2' in corners:
            regions.append(('sample strip', (die[0], die[1], corners['u_corr2'][0], corners['u_corr2'][3])))
        if 'u_corr1' in corners:
            north = corners['u_corr1']
            regions.append(('stream strip', (north[2], north[1], die[2], die[3] - KEEP_OUT)))
        return regions

    def region(self, x, y):
        for name, (x0, y0, x1, y1) in self.regions:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        return 'core' if self.level == 'partition' else 'band and channels'

    def clock_root(self, net):
        """Root of a clock net and the clock gates on the way to it."""
        path = []
        seen = set()
        while True:
            if net in self.root_cache:
                root, gates = self.root_cache[net]
                break
            if net is None or net in seen:
                root, gates = ('no driver' if net is None else 'loop'), []
                break
            seen.add(net)
            component, pin = self.driver.get(net, (None, None))
            master = self.master(component) if component not in (None, 'PIN') else None
            if component is None:
                root, gates = 'no driver', []
            elif component == 'PIN':
                root, gates = pin, []
            elif master.name in CLOCK_GATES:
                path.append((net, component))
                net = self.layout.net_of.get((component, 'CLK'))
                continue
            elif master.single_input:
                path.append((net, None))
                net = self.layout.net_of.get((component, 'A'))
                continue
            else:
                root, gates = component, []
            self.root_cache[net] = (root, gates)
            break

        # Remember the root of every net on the way
        for net, gate in reversed(path):
            gates = ([gate] if gate else []) + gates
            self.root_cache[net] = (root, gates)
        return root, gates

    def trace_buffers(self, net):
        """Port or cell that drives a net through buffers and inverters, and whether it arrives inverted."""
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            component, pin = self.driver.get(net, (None, None))
            if component is None:
                return None, inverted
            if component == 'PIN':
                return f'PIN {pin}', inverted
            master = self.master(component)
            if not (master.single_input and re.match(r'sg13g2_(buf|dlygate|inv)_', master.name)):
                return component, inverted
            inverted ^= master.name.startswith('sg13g2_inv')
            net = self.layout.net_of.get((component, 'A'))
        return None, inverted


def read_clock_names(paths, pairs):
    """Clock names of the roots, from SPARE_CLOCKS in layout settings and from NAME=ROOT pairs."""
    names = {}
    for path in paths:
        text = re.sub(r'\\\n', ' ', Path(path).read_text())
        match = re.search(r'^\s*export\s+SPARE_CLOCKS\s*[:?]?=\s*(.*)$', text, re.M)
        if not match:
            raise ValueError(f"{path} sets no SPARE_CLOCKS")
        words = match.group(1).split()
        pairs = pairs + [f'{clock}={source}' for clock, source in zip(words[::2], words[1::2])]
    for pair in pairs:
        clock, _, source = pair.partition('=')
        if not source:
            raise ValueError(f"a clock takes NAME=ROOT, not {pair}")
        root = source[5:] if source.startswith('port:') else source.split('/')[0]
        names[root] = clock
    return names


def group_table(level):
    """Spare cells by group, with the faults of each group."""
    groups = collections.defaultdict(dict)
    unknown = []
    for name in level.spares:
        match = SPARE_NAME.fullmatch(name)
        kind = None
        if match:
            kind = f'{match.group(2)}_{match.group(3)}' if match.group(2) else 'flop'
        if kind not in GROUP_CELLS:
            unknown.append(name)
            continue
        groups[int(match.group(1))][kind] = name

    faults = [f'{name} is no spare cell name' for name in unknown]
    for number, cells in sorted(groups.items()):
        missing = [kind for kind in GROUP_CELLS if kind not in cells]
        if missing:
            faults.append(f'group {number} lacks {", ".join(missing)}')
        for kind, name in cells.items():
            master = level.layout.components[name]['master']
            if master != GROUP_CELLS[kind]:
                faults.append(f'{name} is {master}, not {GROUP_CELLS[kind]}')
            status = level.layout.components[name]['status']
            if status not in ('FIXED', 'FIRM'):
                faults.append(f'{name} is {status}')
        boxes = sorted(level.box(name) for name in cells.values())
        if len({round(box[1], 3) for box in boxes}) != 1:
            faults.append(f'group {number} spans {len({box[1] for box in boxes})} rows')
        elif round(boxes[0][1], 3) not in {round(y, 3) for y in level.layout.rows}:
            faults.append(f'group {number} at y {boxes[0][1]:.2f} is on no row')
        gaps = [round(after[0] - before[2], 3) for before, after in zip(boxes, boxes[1:])]
        if any(gaps):
            faults.append(f'group {number} has gaps of {max(gaps, key=abs):.2f} um between its cells')
    return groups, faults


def check_groups(level, report):
    groups, faults = group_table(level)
    complete = {number: cells for number, cells in groups.items() if len(cells) == len(GROUP_CELLS)}
    report.check('groups', groups and not faults,
                 f"{len(groups)} groups, {len(complete)} complete, {len(level.spares)} spare cells, "
                 f"{len(faults)} faults{examples(faults)}")
    return groups, complete


def combinational(groups, level=None):
    """Combinational spares, without the used ones when a level is given."""
    for number, cells in sorted(groups.items()):
        for kind, name in cells.items():
            if kind != 'flop' and not (level and name in level.used):
                yield name


def unlisted(level):
    return ', not listed as used' if level.listing else ''


def on_tie(level, net, wanted):
    master, pin = level.driver_master(net) if net else (None, None)
    return bool(master) and master.name == wanted and TIE_OUTPUTS[wanted] == pin


def chain_extra_loads(level, name):
    """Loads of a flop's Q other than scan inputs, ports and the chain's buffers."""
    net = level.layout.net_of.get((name, 'Q'))
    extra = []
    for component, pin in level.layout.nets.get(net, ()):
        if (component, pin) == (name, 'Q') or component == 'PIN' or pin in CHAIN_PINS:
            continue
        master = level.master(component)
        chain_cell = master and component not in level.spare_set and (
            master.single_input and CHAIN_CELLS.match(master.name)
            or master.name.startswith('sg13g2_dlh') and pin == 'D')
        if not chain_cell:
            extra.append(f'{component} {pin}')
    return net, extra


def check_ties(level, groups, report):
    faults = []
    inputs = 0
    for name in combinational(groups, level):
        for pin in level.master(name).inputs:
            inputs += 1
            net = level.layout.net_of.get((name, pin))
            if net is None:
                faults.append(f'{name}/{pin} is unconnected{unlisted(level)}')
            elif not on_tie(level, net, 'sg13g2_tielo'):
                faults.append(f'{name}/{pin} is on {net}, driven by {level.driver.get(net, ("nothing",))[0]}'
                              f'{unlisted(level)}')
    report.check('tied inputs', not faults and groups,
                 f"{inputs} inputs, {len(faults)} not tied low{examples(faults)}")

    # Fanout of every tie net of the level
    fanout = {}
    for net, (component, pin) in level.driver.items():
        master = level.master(component) if component != 'PIN' else None
        if master and TIE_OUTPUTS.get(master.name) == pin:
            fanout[net] = len(level.layout.nets[net]) - 1
    worst = max(fanout, key=fanout.get, default=None)
    over = sorted(net for net, loads in fanout.items() if loads > TIE_LIMIT)
    report.check('tie fanout', fanout and not over,
                 f"{len(fanout)} tie nets, at most {fanout.get(worst, 0)} loads ({worst}), limit {TIE_LIMIT}, "
                 f"{len(over)} over{examples(over)}")


def check_outputs(level, groups, report):
    faults = []
    outputs = 0
    for name in combinational(groups, level):
        for pin in level.master(name).outputs:
            outputs += 1
            net = level.layout.net_of.get((name, pin))
            others = [f'{component} {other}' for component, other in level.layout.nets.get(net, ())
                      if (component, other) != (name, pin)]
            if others:
                faults.append(f'{name}/{pin} on {net} with {", ".join(others[:2])}{unlisted(level)}')
    report.check('open outputs', not faults and outputs,
                 f"{outputs} outputs, {len(faults)} loaded{examples(faults)}")


def check_flop_pins(level, groups, report):
    faults = []
    flops = [cells['flop'] for cells in groups.values() if 'flop' in cells]
    if SCAN_ENABLE not in level.layout.pins:
        faults.append(f'the level has no {SCAN_ENABLE} port')
    for name in flops:
        # Check the unused state of an unlisted flop
        if name not in level.used:
            for pin, wanted in (('D', 'sg13g2_tielo'), ('RESET_B', 'sg13g2_tiehi')):
                net = level.layout.net_of.get((name, pin))
                if not on_tie(level, net, wanted):
                    faults.append(f'{name}/{pin} on {net}, not a {wanted} net{unlisted(level)}')
            net, extra = chain_extra_loads(level, name)
            if extra:
                faults.append(f'{name}/Q on {net} with {", ".join(extra[:2])}{unlisted(level)}')
        # The repair buffers scan_en with inverter pairs as well as buffers
        source, inverted = level.trace_buffers(level.layout.net_of.get((name, 'SCE')))
        if source != f'PIN {SCAN_ENABLE}' or inverted:
            faults.append(f"{name}/SCE from {source}{' inverted' if inverted else ''}, not {SCAN_ENABLE}")
    report.check('flop pins', flops and not faults,
                 f"{len(flops)} flops, {len([name for name in flops if name in level.used])} used, "
                 f"D tied low, RESET_B tied high, Q on the chain alone, SCE from {SCAN_ENABLE}: "
                 f"{len(faults)} faults{examples(faults)}")


def read_used(path):
    """Used spares of a list with one INSTANCE and an optional role on a line."""
    used = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split('#', 1)[0].split(None, 1)
        if not words:
            continue
        name = unescape(words[0])
        if name in used:
            faults.append(f'{name} listed twice, again on line {number}')
        used[name] = words[1].strip() if len(words) > 1 else ''
    return used, faults


def changes(level, name, kind):
    """Connections of a spare that differ from an unused one."""
    found = []
    master = level.master(name)
    if kind == 'flop':
        for pin, wanted in (('D', 'sg13g2_tielo'), ('RESET_B', 'sg13g2_tiehi')):
            net = level.layout.net_of.get((name, pin))
            if not on_tie(level, net, wanted):
                found.append(f'{pin} on {net}' if net else f'{pin} open')
        net, extra = chain_extra_loads(level, name)
        if extra:
            found.append(f'Q drives {pin_count(len(extra))} beside the chain')
        return found
    for pin in master.inputs:
        net = level.layout.net_of.get((name, pin))
        if not on_tie(level, net, 'sg13g2_tielo'):
            found.append(f'{pin} on {net}' if net else f'{pin} open')
    for pin in master.outputs:
        net = level.layout.net_of.get((name, pin))
        loads = len(level.layout.nets.get(net, ())) - 1 if net else 0
        if loads > 0:
            found.append(f'{pin} drives {pin_count(loads)}')
    return found


def check_used(level, groups, used, list_faults, report):
    """Listed spares: each a spare that the change wired in, with no open input or shared output."""
    member = {name: (number, kind) for number, cells in groups.items() for kind, name in cells.items()}
    faults = list(list_faults) + ([] if used else ['the list names no spare'])
    wired = 0
    for name, role in used.items():
        if name not in level.layout.components:
            faults.append(f'{name} is not in the layout')
            continue
        if name not in member:
            faults.append(f'{name} is no spare cell of a group')
            continue
        number, kind = member[name]
        found = changes(level, name, kind)
        if not found:
            faults.append(f'{name} is listed but keeps every unused connection')
        else:
            wired += 1
        master = level.master(name)
        for pin in master.inputs:
            net = level.layout.net_of.get((name, pin))
            if net is None:
                faults.append(f'{name}/{pin} is unconnected')
            elif net not in level.driver:
                faults.append(f'{name}/{pin} is on {net}, which nothing drives')
        for pin in master.outputs:
            net = level.layout.net_of.get((name, pin))
            driver = level.driver.get(net)
            if net and driver and driver != (name, pin):
                faults.append(f'{name}/{pin} shares {net} with {driver[0]} {driver[1]}')
            elif net:
                others = [item for item in level.layout.nets[net] if item != (name, pin)
                          and (item[0] == 'PIN' and level.layout.pins[item[1]]['direction'] == 'INPUT'
                               or item[0] != 'PIN' and item[1] in level.master(item[0]).outputs)]
                if others:
                    faults.append(f'{name}/{pin} shares {net} with {others[0][0]} {others[0][1]}')
        report.say(f"{TITLE}: used {name}, group {number}, {', '.join(found) or 'no change'}"
                   f"{': ' + role if role else ''}")
    report.check('used spares', not faults,
                 f"{len(used)} listed, {wired} wired in, {len(faults)} faults{examples(faults)}")


def usage(level, groups, centres):
    """Spare cells used and left in each region, in the order of the group numbers."""
    regions = {}
    for number, cells in sorted(groups.items()):
        x, y = centres.get(number) or group_centre(level, cells)
        counts = regions.setdefault(level.region(x, y), collections.Counter())
        counts['groups'] += 1
        counts['cells'] += len(cells)
        counts['used'] += sum(name in level.used for name in cells.values())
        counts['flops left'] += 'flop' in cells and cells['flop'] not in level.used
    rows = [('region', 'groups', 'spare cells', 'used', 'left', 'flops left')]
    for region, counts in regions.items():
        rows.append((region, counts['groups'], counts['cells'], counts['used'],
                     counts['cells'] - counts['used'], counts['flops left']))
    total = [sum(row[index] for row in rows[1:]) for index in range(1, 6)]
    rows.append(('all', *total))
    return rows


def check_chains(level, groups, chain_count, report):
    flops = {cells['flop'] for cells in groups.values() if 'flop' in cells}
    _, chains = scan_chains(level.layout)
    faults = []
    seen = collections.Counter()
    lengths = []
    for index in range(chain_count):
        if f'scan_in[{index}]' not in level.layout.pins or f'scan_out[{index}]' not in level.layout.pins:
            faults.append(f'no port scan_in[{index}] or scan_out[{index}]')
            continue
        order, ended = chains.get(index, ([], False))
        lengths.append(len(order))
        if not ended:
            faults.append(f'chain {index} stops after {len(order)} flops, short of scan_out[{index}]')
        if len(order) > CHAIN_LIMIT:
            faults.append(f'chain {index} has {len(order)} flops')
        seen.update(name for name in order if name in flops)
    outside = sorted(name for name in flops if seen[name] != 1)
    faults.extend(f'{name} is in {seen[name]} chains' for name in outside)
    report.check('scan chains', flops and not faults,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops "
                 f"(limit {CHAIN_LIMIT}), {len(flops) - len(outside)} of {len(flops)} spare flops stitched"
                 f"{examples(faults)}")


def check_clocks(level, groups, clock_names, centres, report):
    label = lambda root: clock_names.get(root, root)
    flops = [name for name in level.cells if name not in level.spare_set and level.master(name).flop]
    report.say(f"{TITLE}: {len(flops)} flops beside the spares")
    positions = np.array([level.centre(name) for name in flops]).reshape(-1, 2)
    faults = []
    agree = 0
    boundary = 0
    rows = []
    for number, cells in sorted(groups.items()):
        if 'flop' not in cells:
            continue
        name = cells['flop']
        root, gates = level.clock_root(level.layout.net_of.get((name, 'CLK')))
        x, y = centres.get(number, level.centre(name))
        region = level.region(x, y)
        expected = EXPECTED_ROOTS.get(region, 'clk_core')
        counts = collections.Counter()
        if len(flops):
            distance = np.abs(positions[:, 0] - x) + np.abs(positions[:, 1] - y)
            for index in np.argsort(distance, kind='stable')[:NEIGHBOURS]:
                counts[label(level.clock_root(level.layout.net_of.get((flops[index], 'CLK')))[0])] += 1
        best = max(counts.values(), default=0)
        spare = label(root)
        agree += spare == expected
        if gates:
            faults.append(f'{name} is gated by {gates[0]}')
        if not counts:
            faults.append(f'{name} has no flop beside it')
        elif counts[spare] < OWN_LEAST or any(count >= OTHER_MOST for clock, count in counts.items() if clock != spare):
            faults.append(f'{name} on {spare}, its neighbours on {counts.most_common(1)[0][0]}')
        elif counts[spare] != best:
            boundary += 1
        if root in ('no driver', 'loop'):
            faults.append(f'{name} clock has {root}')
        neighbours = ', '.join(f'{clock} {count}' for clock, count in counts.most_common())
        report.say(f"{TITLE}: group {number}: {region}, expected {expected}, spare on {spare}"
                   f"{' through a gate' if gates else ''}, nearest {sum(counts.values())} flops: {neighbours}")
        rows.append((number, spare))
    report.check('spare clocks', rows and not faults,
                 f"{len(rows)} spare flops, {len(faults)} off their neighbours' free-running root, "
                 f"{boundary} on the smaller share at a domain boundary, "
                 f"{agree} on their region's root{examples(faults)}")
    return dict(rows)


def distance_map(level, complete, radius, report):
    logic = [name for name in level.cells if name not in level.spare_set and not level.master(name).physical]
    centres = {number: group_centre(level, cells) for number, cells in complete.items()}
    numbers = sorted(centres)
    if not logic or not numbers:
        report.check('distance', False, f"{len(logic)} logic cells, {len(numbers)} complete groups")
        return logic, None, numbers, centres
    cells = np.array([level.centre(name) for name in logic])
    groups = np.array([centres[number] for number in numbers])
    distance = np.abs(cells[:, None, 0] - groups[None, :, 0]) + np.abs(cells[:, None, 1] - groups[None, :, 1])
    nearest = distance.min(axis=1)
    worst = int(np.argmax(nearest))
    beyond = int((nearest > radius).sum())
    report.check('distance', beyond == 0,
                 f"{len(logic)} logic cells, {len(numbers)} complete groups, worst {nearest[worst]:.1f} um "
                 f"({logic[worst]}), {beyond} beyond {radius:g} um")
    return logic, distance, numbers, centres


def group_centre(level, cells):
    boxes = [level.box(name) for name in cells.values()]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def check_count(level, share, report):
    cells = [name for name in level.cells if not level.master(name).filler]
    ratio = len(level.spares) / len(cells) if cells else 0
    report.check('count', cells and ratio >= share,
                 f"{len(cells)} placed cells, {len(level.spares) // len(GROUP_CELLS)} groups, "
                 f"{len(level.spares)} spares, {100 * ratio:.2f}% (at least {100 * share:g}%)")
    return len(cells)


# Picture of the distance map
def colour(fraction):
    stops = np.array([[0.0, 30, 150, 60], [0.5, 230, 200, 40], [1.0, 210, 40, 30]])
    fraction = np.clip(fraction, 0, 1)
    return np.stack([np.interp(fraction, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), pixels.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header)
                           + chunk(b'IDAT', zlib.compress(rows.tobytes(), 6)) + chunk(b'IEND', b''))


def draw_map(level, logic, distance, numbers, centres, radius, path):
    x0, y0, x1, y1 = level.layout.die
    scale = 1600 / max(x1 - x0, y1 - y0)
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = np.full((height, width, 3), 255, np.uint8)

    def span(box):
        left, bottom, right, top = ((value - origin) * scale for value, origin in zip(box, (x0, y0, x0, y0)))
        first_row, first_column = min(max(int(height - top), 0), height - 1), min(max(int(left), 0), width - 1)
        return (slice(first_row, min(max(int(height - bottom), first_row + 1), height)),
                slice(first_column, min(max(int(right), first_column + 1), width)))

    # Draw macros and partitions, then the logic cells by distance
    for name, component in level.layout.components.items():
        master = level.master(name)
        if master and not master.standard and component['x'] is not None:
            rows, columns = span(level.box(name))
            pixels[rows, columns] = (205, 205, 205)
            pixels[rows.start, columns] = pixels[rows.stop - 1, columns] = (120, 120, 120)
            pixels[rows, columns.start] = pixels[rows, columns.stop - 1] = (120, 120, 120)
    if distance is not None:
        nearest = distance.min(axis=1)
        colours = colour(nearest / radius).astype(np.uint8)
        colours[nearest > radius] = (200, 0, 200)
        for name, shade in zip(logic, colours):
            pixels[span(level.box(name))] = shade

    # Mark each group and the edge of its reach
    for number in numbers:
        cx, cy = centres[number]
        steps = np.linspace(0, 1, 400)
        for dx, dy in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
            xs = ((cx + dx * radius * steps - x0) * scale).astype(int)
            ys = (height - (cy + dy * radius * (1 - steps) - y0) * scale).astype(int)
            keep = (xs >= 0) & (xs < width) & (ys >= 0) & (ys < height)
            pixels[ys[keep], xs[keep]] = (170, 195, 235)
    for number in numbers:
        cx, cy = centres[number]
        column, row = int((cx - x0) * scale), int(height - (cy - y0) * scale)
        pixels[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = (0, 0, 0)
        pixels[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (255, 255, 255)

    # Outline the level
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = (0, 0, 0)
    write_png(path, pixels)


# Layouts with one fault each
def replace_section(text, name, edit):
    count, body, (start, end) = section(text, name)
    entries = body.split(';')
    kept, removed = edit(entries)
    body = ';'.join(kept)
    head = re.compile(rf'^{name}\s+\d+\s*;', re.M)
    header = head.search(text, 0, start)
    text = text[:header.start()] + f'{name} {count - removed} ;' + text[header.end():start] + body + text[end:]
    return text


def entry_name(entry):
    match = re.match(r'\s*-\s+(\S+)', entry)
    return unescape(match.group(1)) if match else None


def write_connections(layout, pins):
    return ' '.join(f"( {'PIN ' + layout.raw_pins[pin] if component == 'PIN' else layout.raw[component] + ' ' + pin} )"
                    for component, pin in pins)


def edit_layout(layout, removed, nets, added):
    """Layout text without the removed components, with new pin lists for some nets and new nets."""
    text = layout.text

    def drop_components(entries):
        kept = [entry for entry in entries if entry_name(entry) not in removed]
        return kept, len(entries) - len(kept)

    def rewrite_nets(entries):
        kept = []
        for entry in entries:
            name = entry_name(entry)
            if name in nets:
                pins = [pin for pin in nets[name] if pin[0] not in removed]
                if not pins:
                    continue
                match = re.match(r'(\s*-\s+\S+)([^+]*)(.*)', entry, re.S)
                rest = match.group(3).strip()
                entry = f"{match.group(1)} {write_connections(layout, pins)}" + (f"\n      {rest} " if rest else ' ')
            kept.append(entry)
        for name, pins in added:
            kept.insert(len(kept) - 1, f"\n    - {name} {write_connections(layout, pins)} + USE SIGNAL ")
        return kept, len(entries) - len(kept)

    if removed:
        text = replace_section(text, 'COMPONENTS', drop_components)
    return replace_section(text, 'NETS', rewrite_nets)


def bypass(layout, flop, nets):
    """Pin lists that take a flop out of its chain, its SCD and Q left open."""
    before = layout.net_of.get((flop, 'SCD'))
    after = layout.net_of.get((flop, 'Q'))
    if before is None or after is None:
        raise ValueError(f"{flop} has no scan input or output net")
    pins = {net: list(nets.get(net, layout.nets[net])) for net in (before, after)}
    ports = [net for net in (before, after) if any(component == 'PIN' for component, _ in pins[net])]
    if len(ports) == 2:
        raise ValueError(f"{flop} is a chain of its own between two ports")
    keep = ports[0] if ports else before
    lose = after if keep == before else before
    merged = [pin for pin in pins[before] + pins[after] if pin not in ((flop, 'SCD'), (flop, 'Q'))]
    nets[keep] = list(dict.fromkeys(merged))
    nets[lose] = []
    return nets


def make_bad(level, kind, groups, complete, coverage, cells_total, share, report, path):
    layout = level.layout
    removed = set()
    nets = {}
    added = []

    # Take each fault to an unused spare, so that the used ones keep their wiring
    free = {number: cells for number, cells in complete.items() if not set(cells.values()) & set(level.used)}
    if not free:
        raise ValueError("every complete group holds a used spare")
    if kind == 'group':
        logic, distance, numbers, radius = coverage
        if distance is None:
            raise ValueError("no distance map to choose a group from")
        within = distance <= radius
        sole = within.sum(axis=1) == 1
        spares_left = len(level.spares) - len(GROUP_CELLS)
        candidates = collections.Counter(numbers[index] for index in within[sole].argmax(axis=1)
                                         if numbers[index] in free)
        if not candidates:
            raise ValueError("no group is the only complete one within reach of any logic cell")
        if spares_left / (cells_total - len(GROUP_CELLS)) < share:
            raise ValueError("removing a group would also break the spare count")
        number, count = candidates.most_common(1)[0]
        report.say(f"{TITLE}: bad case: remove group {number}, the only one within {radius:g} um of {count} logic cells")
        cells = complete[number]
        removed = set(cells.values())
        nets = bypass(layout, cells['flop'], nets)
        for (name, _), net in layout.net_of.items():
            if name in removed:
                nets.setdefault(net, list(layout.nets[net]))
    elif kind == 'load':
        number = min(free)
        spare = complete[number]['nand2_0']
        output = level.master(spare).outputs[0]
        x, y = level.centre(spare)
        victim = None
        for name in sorted(level.cells, key=lambda name: sum(abs(a - b) for a, b in zip(level.centre(name), (x, y)))):
            master = level.master(name)
            if (name in level.spare_set or master.physical or master.flop or master.single_input
                    or master.name in CLOCK_GATES or master.name.startswith('sg13g2_dl') or not master.inputs):
                continue
            pin = master.inputs[0]
            net = layout.net_of.get((name, pin))
            driver, _ = level.driver.get(net, (None, None))
            if driver in (None, 'PIN') or driver in level.spare_set or level.master(driver).name in TIE_OUTPUTS:
                continue
            if any(other in ('CLK', 'SCD', 'SCE', 'GATE') for _, other in layout.nets[net]):
                continue
            victim = (name, pin, net)
            break
        if victim is None:
            raise ValueError(f"no logic input near {spare} to load it with")
        name, pin, net = victim
        report.say(f"{TITLE}: bad case: move {name}/{pin} from {net} onto the output of {spare}")
        nets[net] = [item for item in layout.nets[net] if item != (name, pin)]
        spare_net = layout.net_of.get((spare, output))
        if spare_net:
            nets[spare_net] = layout.nets[spare_net] + [(name, pin)]
        else:
            added.append((f'{spare}_load', [(spare, output), (name, pin)]))
    elif kind == 'chain':
        number = min(free)
        flop = complete[number]['flop']
        report.say(f"{TITLE}: bad case: take {flop} out of its chain")
        nets = bypass(layout, flop, nets)
    elif kind == 'clock':
        number = min(free)
        flop = complete[number]['flop']
        x, y = level.centre(flop)
        gated = None
        for name in sorted(level.cells, key=lambda name: sum(abs(a - b) for a, b in zip(level.centre(name), (x, y)))):
            if level.master(name).name in CLOCK_GATES:
                output = level.master(name).outputs[0]
                if layout.net_of.get((name, output)):
                    gated = layout.net_of[(name, output)]
                    break
        if gated is None:
            raise ValueError("no clock gate drives a branch to move a spare flop onto")
        clock = layout.net_of.get((flop, 'CLK'))
        if clock is None:
            raise ValueError(f"{flop} has no clock net")
        report.say(f"{TITLE}: bad case: move {flop}/CLK from {clock} onto the gated branch {gated}")
        nets[clock] = [item for item in layout.nets[clock] if item != (flop, 'CLK')]
        nets[gated] = layout.nets[gated] + [(flop, 'CLK')]
    elif kind == 'unlisted':
        number = min(free)
        spare = complete[number]['nand2_0']
        tie = layout.net_of.get((spare, 'A'))
        x, y = level.centre(spare)
        victim = None
        for name in sorted(level.cells, key=lambda name: sum(abs(a - b) for a, b in zip(level.centre(name), (x, y)))):
            master = level.master(name)
            if name in level.spare_set or master.physical or master.flop or master.name in CLOCK_GATES \
                    or master.name in TIE_OUTPUTS or len(master.outputs) != 1:
                continue
            net = layout.net_of.get((name, master.outputs[0]))
            if net and not any(other in ('CLK', 'SCD', 'SCE', 'GATE') for _, other in layout.nets[net]):
                victim = net
                break
        if tie is None or victim is None:
            raise ValueError(f"no logic net near {spare} to wire its input A to")
        report.say(f"{TITLE}: bad case: move {spare}/A from {tie} onto {victim}, and leave it off the used list")
        nets[tie] = [item for item in layout.nets[tie] if item != (spare, 'A')]
        nets[victim] = layout.nets[victim] + [(spare, 'A')]
    Path(path).write_text(edit_layout(layout, removed, nets, added))
    report.say(f"{TITLE}: bad case {kind} written to {path}")


def main():
    parser = argparse.ArgumentParser(description='Check the spare cell groups of a placed or routed level.')
    parser.add_argument('--def', dest='layout', required=True, help='placed or routed DEF')
    parser.add_argument('--lef', action='append', default=[], help='LEF of the cells, SRAMs and partitions')
    parser.add_argument('--level', choices=sorted(LEVELS), required=True)
    parser.add_argument('--chains', type=int, required=True, help="scan chains of the level's own flops")
    parser.add_argument('--radius', type=float, help='distance limit in um, instead of the level\'s')
    parser.add_argument('--share', type=float, help='least share of spare cells, instead of the level\'s')
    parser.add_argument('--config', action='append', default=[], help='layout settings with SPARE_CLOCKS')
    parser.add_argument('--clock', action='append', default=[], help='NAME=ROOT, a clock name for a root')
    parser.add_argument('--image', help='PNG of the distance map')
    parser.add_argument('--table', help='reStructuredText table of the groups')
    parser.add_argument('--out', help='report file')
    parser.add_argument('--used', help='spares that a metal change wired in, an INSTANCE and its role on each line; '
                        'every listed spare must differ from an unused one, and every other spare must not')
    parser.add_argument('--usage', help='reStructuredText table of the spares used and left in each region')
    parser.add_argument('--make-bad', choices=('group', 'load', 'chain', 'clock', 'unlisted'),
                        help='write a layout with this fault')
    parser.add_argument('--bad-def', help='where --make-bad writes')
    args = parser.parse_args()
    if args.make_bad and not args.bad_def:
        parser.error('--make-bad needs --bad-def')

    radius, share = LEVELS[args.level]
    radius = args.radius if args.radius is not None else radius
    share = args.share if args.share is not None else share
    report = Report()
    started = time.time()
    report.say(f"{TITLE}: {args.level} {args.layout}, reach {radius:g} um, share {100 * share:g}%")

    # Read the views
    masters = {}
    try:
        for path in args.lef:
            report.say(f"{TITLE}: {path}: {read_lef(path, masters)} macros")
        clock_names = read_clock_names(args.config, args.clock)
        used, list_faults = read_used(args.used) if args.used else ({}, [])
        if args.used:
            report.say(f"{TITLE}: {args.used}: {len(used)} used spares listed")
        layout = Layout(args.layout)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        report.check('read', False, str(error))
        finish(report, args, started)
    level = Level(layout, masters, args.level)
    level.used = used
    level.listing = bool(args.used)
    problems = layout.problems + [f'no LEF for {name}' for name in level.missing] + \
        [f'{name} is not placed' for name in level.unplaced]
    report.check('read', not problems and args.lef,
                 f"{layout.design}: {len(layout.components)} components, {len(layout.nets)} nets, "
                 f"{len(layout.pins)} pins in {time.time() - started:.1f} s{examples(problems)}")
    if problems:
        finish(report, args, started)

    # Check the groups and their connections
    groups, complete = check_groups(level, report)
    if args.used:
        check_used(level, groups, used, list_faults, report)
    check_ties(level, groups, report)
    check_outputs(level, groups, report)
    check_flop_pins(level, groups, report)
    check_chains(level, groups, args.chains, report)
    logic, distance, numbers, centres = distance_map(level, complete, radius, report)
    roots = check_clocks(level, groups, clock_names, centres, report)
    cells_total = check_count(level, share, report)

    # Table and picture
    rows = [('group', 'centre x (um)', 'centre y (um)', 'row', 'region', 'clock')]
    for number in sorted(groups):
        x, y = centres.get(number) or group_centre(level, groups[number])
        y_row = min(layout.components[name]['y'] for name in groups[number].values())
        rows.append((f'spare_{number}', f'{x:.2f}', f'{y:.2f}', layout.rows.get(y_row, '?'),
                     level.region(x, y), roots.get(number, '')))
    if args.table:
        Path(args.table).write_text(rst_table(f'Spare groups of {layout.design}', rows) + '\n')
        report.say(f"{TITLE}: table {args.table}")
    if args.image:
        draw_map(level, logic, distance, numbers, centres, radius, args.image)
        report.say(f"{TITLE}: distance map {args.image}")

    # Spares used and left by region
    rows = usage(level, groups, centres)
    for region, number, cells, spent, left, flops in rows[1:]:
        report.say(f"{TITLE}: {region}: {number} groups, {cells} spares, {spent} used, {left} left, {flops} flops left")
    if args.usage:
        Path(args.usage).write_text(rst_table(f'Spare use of {layout.design}', rows) + '\n')
        report.say(f"{TITLE}: use table {args.usage}")

    if args.make_bad:
        try:
            make_bad(level, args.make_bad, groups, complete, (logic, distance, numbers, radius),
                     cells_total, share, report, args.bad_def)
        except (ValueError, KeyError) as error:
            report.say(f"{TITLE}: can't make the bad case {args.make_bad}: {error}")
            finish(report, args, started, 2)
    finish(report, args, started)


def finish(report, args, started, status=None):
    passed = len(report.results) - report.failed
    report.say(f"{TITLE}: {passed} passed, {report.failed} failed in {time.time() - started:.1f} s")
    report.say(f"verdict: {'FAIL' if report.failed else 'PASS'}")
    if args.out:
        Path(args.out).write_text('\n'.join(report.lines) + '\n')
    sys.exit(status if status is not None else 1 if report.failed else 0)


if __name__ == '__main__':
    main()
