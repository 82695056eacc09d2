#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys

CHAIN_LIMIT = 500
CHAIN_AIM = 450
PARTITION_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
SRAM = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
SIGNAL_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5')
TOP_ASPECT = 1.3
ASPECT_TOLERANCE = 0.05
TOP_MARGIN = 40
CHANNEL_LIMIT = 30
KEEP_OUT = 300
PARTITIONS = {'u_corr0': 'N', 'u_corr1': 'FN', 'u_corr2': 'FS', 'u_corr3': 'S'}
PIN_SIDES = {
    'west': r'clk_samp|samp_[iq]\[',
    'east': r'cfg_|res_|slot_strobe',
    'south': r'clk_fast|clk_safe|clk_sys|scan_clk|rst_n|sys_rst_n|scan_',
}


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
            x, y = int(match.group(2)) / self.units, int(match.group(3)) / self.units
            step = int(match.group(6)) / self.units
            self.rows.append((x, y, x + int(match.group(4)) * step, y + 3.78))
        self.obstructions = []
        section = re.search(r'^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES', text, re.S | re.M)
        for match in re.finditer(r'- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)',
                                 section.group(1) if section else '', re.S):
            self.obstructions.append((match.group(1), tuple(int(value) / self.units for value in match.groups()[1:])))
        self.components = {}
        section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
        for entry in section.group(1).split(';'):
            match = re.search(r'-\s+(\S+)\s+(\S+)', entry)
            if not match:
                continue
            place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry)
            self.components[match.group(1).replace('\\', '')] = {
                'master': match.group(2),
                'status': place.group(1) if place else 'UNPLACED',
                'x': int(place.group(2)) / self.units if place else None,
                'y': int(place.group(3)) / self.units if place else None,
                'orient': place.group(4) if place else None,
            }
        self.pins = {}
        section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M)
        for entry in re.split(r'\n\s*- ', '\n' + section.group(1)):
            name = entry.split(None, 1)[0] if entry.strip() else None
            if not name:
                continue
            use = re.search(r'\+ USE (\w+)', entry)
            layers = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
            self.pins[name.replace('\\', '')] = {
                'use': use.group(1) if use else 'SIGNAL',
                'layers': [layer[0] for layer in layers],
                'x': int(place.group(1)) / self.units if place else None,
                'y': int(place.group(2)) / self.units if place else None,
            }
        self.nets = {}
        section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
        for entry in section.group(1).split(';'):
            match = re.search(r'-\s+(\S+)', entry)
            if not match:
                continue
            head = entry.split('+', 1)[0]
            pins = [(component.replace('\\', ''), pin) for component, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
            self.nets[match.group(1).replace('\\', '')] = pins
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def settings(path):
    # Read included settings first, from the project's root, so that a
    # derivative level's own settings win
    values = {}
    for line in open(path):
        included = re.match(r'\s*include\s+\$\(PROJECT_DIR\)/(\S+)\s*$', line)
        if included:
            values.update(settings(included.group(1)))
            continue
        match = re.match(r'\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"floorplan check: {name}: {'pass' if ok else 'FAIL'} ({detail})")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box(design, sizes, name):
    component = design.components[name]
    width, height = sizes[component['master']]
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def scan_loads(design, net, index):
    """Scan inputs and the scan_out port that a net reaches through buffers and inverters."""
    flops = []
    reaches_port = False
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, pin in design.nets[net]:
            if component == 'PIN':
                if pin == f'scan_out[{index}]' and not inverted:
                    reaches_port = True
                continue
            master = design.components[component]['master']
            if pin == 'SCD':
                flops.append((component, inverted))
            elif pin == 'A' and re.match(r'sg13g2_(buf|dlygate)', master):
                pending.append((design.net_of.get((component, 'X')), inverted))
            elif pin == 'A' and master.startswith('sg13g2_inv'):
                pending.append((design.net_of.get((component, 'Y')), not inverted))
            elif pin == 'D' and master.startswith('sg13g2_dlh'):
                # Lockup latches hold no bit of their own
                pending.append((design.net_of.get((component, 'Q')), inverted))
    return flops, reaches_port


def scan_chains(design):
    """Follows each chain from scan_in[k] to scan_out[k]."""
    flops = {name for name, component in design.components.items() if component['master'].startswith('sg13g2_sdf')}
    chains = {}
    for port in sorted(design.pins):
        match = re.fullmatch(r'scan_in\[(\d+)\]', port)
        if not match:
            continue
        index = int(match.group(1))
        order = []
        net = design.net_of.get(('PIN', port))
        ended = False
        while net and len(order) <= len(flops):
            loads, reaches_port = scan_loads(design, net, index)
            if len(loads) == 1 and not loads[0][1] and not reaches_port:
                order.append(loads[0][0])
                net = design.net_of.get((loads[0][0], 'Q'))
            else:
                ended = reaches_port and not loads
                break
        chains[index] = (order, ended)
    return flops, chains


def check_partition(design, start, config, sizes, report):
    core = [float(value) for value in config['CORE_AREA'].split()]
    die = [float(value) for value in config['DIE_AREA'].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the start of placement
    area = sum(sizes[component['master']][0] * sizes[component['master']][1]
               for component in start.components.values())
    utilization = area / core_area
    report.check('utilization at start', abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.2f}% of {core_area:.0f} um2, target {100 * PARTITION_UTILIZATION:.0f}%")
    report.check('die matches the settings', tuple(design.die) == tuple(die), f"{design.die}")

    # Routing layers
    report.check('routing layers', config.get('MAX_ROUTING_LAYER') == 'Metal5' and
                 config.get('MIN_ROUTING_LAYER') in SIGNAL_LAYERS,
                 f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, Metal5 at most")
    supply_layers = {layer for pin in design.pins.values() if pin['use'] in ('POWER', 'GROUND') for layer in pin['layers']}
    report.check('supply pins on TopMetal1', supply_layers == {'TopMetal1'}, f"{sorted(supply_layers)}")

    # SRAM placement and orientation: I along the north edge, Q along the south
    srams = {name: component for name, component in design.components.items() if component['master'] == SRAM}
    report.check('two SRAMs', len(srams) == 2, f"{sorted(srams)}")
    halo = [float(value) for value in config.get('MACRO_PLACE_HALO', '0 0').split()]
    sram_boxes = {}
    for name, component in srams.items():
        outline = box(design, sizes, name)
        sram_boxes[name] = outline
        fixed = component['status'] in ('FIXED', 'FIRM')
        if name.startswith('u_sums_i'):
            ok = fixed and component['orient'] == 'N' and abs(outline[3] - core[3]) < 0.01
            report.check(f'{name} on the north edge, pins facing in', ok,
                         f"{component['orient']} at {outline[0]:.2f} {outline[1]:.2f}, top {outline[3]:.2f} of core {core[3]:.2f}")
        elif name.startswith('u_sums_q'):
            ok = fixed and component['orient'] == 'FS' and abs(outline[1] - core[1]) < 0.01
            report.check(f'{name} on the south edge, pins facing in', ok,
                         f"{component['orient']} at {outline[0]:.2f} {outline[1]:.2f}, core bottom {core[1]:.2f}")
        else:
            report.check(f'{name} is a known SRAM', False, 'neither u_sums_i nor u_sums_q')

    # Keep-out around each SRAM
    intruders = 0
    for name, component in design.components.items():
        if component['master'] == SRAM or component['x'] is None:
            continue
        width, height = sizes[component['master']]
        cell = (component['x'], component['y'], component['x'] + width, component['y'] + height)
        for outline in sram_boxes.values():
            keep_out = (outline[0] - halo[0], outline[1] - halo[1], outline[2] + halo[0], outline[3] + halo[1])
            if overlaps(cell, keep_out):
                intruders += 1
    report.check('no cell in the SRAM keep-outs', intruders == 0, f"{intruders} cells within {halo} um")

    # Pins: one cluster at the east end of the south edge, clear of the Q SRAM
    length = float(config['PIN_CLUSTER_LENGTH'])
    signal_pins = {name: pin for name, pin in design.pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    q_east = max((outline[2] for name, outline in sram_boxes.items() if name.startswith('u_sums_q')), default=0)
    stray = [name for name, pin in signal_pins.items()
             if pin['y'] is None or pin['y'] > 1.0 or pin['x'] < die[2] - length - 10 or pin['x'] < q_east + 40]
    report.check('signal pins in the south-east cluster', not stray and signal_pins,
                 f"{len(signal_pins)} pins, {len(stray)} outside, such as {stray[:3]}")
    pin_layers = {layer for pin in signal_pins.values() for layer in pin['layers']}
    report.check('signal pin layers', pin_layers <= set(SIGNAL_LAYERS), f"{sorted(pin_layers)}")

    # Scan chains
    check_chains(design, config, report)


def check_chains(design, config, report):
    """The level's own chains are scan_in[0] to scan_in[SCAN_CHAINS - 1]; higher ones belong to blocks."""
    flops, chains = scan_chains(design)
    count = int(config.get('SCAN_CHAINS', 0))
    report.check('chain count', count > 0 and all(index in chains for index in range(count)),
                 f"SCAN_CHAINS {count}, scan_in ports {len(chains)}")
    chains = {index: chain for index, chain in chains.items() if index < count}
    report.check('chain limit setting', int(config.get('SCAN_CHAIN_LIMIT', 0)) <= CHAIN_LIMIT,
                 f"SCAN_CHAIN_LIMIT {config.get('SCAN_CHAIN_LIMIT')}")
    stitched = set()
    for index, (order, ended) in sorted(chains.items()):
        stitched.update(order)
        last = order[-1] if order else None
        ok = ended and len(order) <= CHAIN_LIMIT and last and not re.search(r'\.stages\[0\]', last)
        report.check(f'chain {index}', ok, f"{len(order)} flops (limit {CHAIN_LIMIT}, aim {CHAIN_AIM}), "
                     f"{'ends at scan_out' if ended else 'does not reach scan_out'}, last {last}")
    report.check('every scan flop in a chain', stitched == flops, f"{len(stitched)} of {len(flops)}")


def check_top(design, config, sizes, report):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check('aspect ratio', abs(width / height - TOP_ASPECT) <= ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, {width / height:.3f}")
    report.check('routing layers', config.get('MAX_ROUTING_LAYER') == 'TopMetal1',
                 f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")

    # Partitions: orientation, rows, channels, shift and margin
    boxes = {}
    for name, orient in PARTITIONS.items():
        component = design.components.get(name)
        if not component:
            report.check(f'{name} placed', False, 'missing')
            continue
        boxes[name] = box(design, sizes, name)
        report.check(f'{name} orientation', component['orient'] == orient and component['status'] in ('FIXED', 'FIRM'),
                     f"{component['orient']} {component['status']}, {orient} wanted")
    if len(boxes) == 4:
        north_west, north_east, south_west, south_east = (boxes[name] for name in PARTITIONS)
        north_channel = north_east[0] - north_west[2]
        south_channel = south_east[0] - south_west[2]
        report.check('channels between partitions', 0 < north_channel <= CHANNEL_LIMIT and 0 < south_channel <= CHANNEL_LIMIT,
                     f"north {north_channel:.2f} um, south {south_channel:.2f} um, {CHANNEL_LIMIT} um at most")
        shift = south_west[0] - north_west[0]
        report.check('south row shift', abs(shift - KEEP_OUT) < 1, f"{shift:.2f} um")
        margin = min(north_west[0] - die[0], die[3] - north_west[3], south_west[1] - die[1], die[2] - south_east[2])
        report.check('die margin', margin >= TOP_MARGIN, f"{margin:.2f} um, {TOP_MARGIN} um at least")
        report.check('north row ends at the keep-out', abs(die[2] - KEEP_OUT - TOP_MARGIN - north_east[2]) < 1,
                     f"north-east copy ends at {north_east[2]:.2f} um")

    # Band SRAMs face their channels: top and bottom ones down, middle ones up
    srams = sorted((box(design, sizes, name), design.components[name]['orient'], name)
                   for name, component in design.components.items() if component['master'] == SRAM)
    report.check('six band SRAMs', len(srams) == 6, f"{len(srams)}")
    for column in (srams[:3], srams[3:]):
        ordered = sorted(column, key=lambda item: -item[0][1])
        wanted = ['N', 'FS', 'N']
        got = [item[1] for item in ordered]
        report.check('SRAM stack ' + ' '.join(item[2].split('.')[-2] for item in ordered), got == wanted,
                     f"{got} from north to south, {wanted} wanted")

    # Keep-out: no cell, no row rail, blocked on Metal1 to Metal5
    keep_out = (die[2] - KEEP_OUT, die[3] - KEEP_OUT, die[2], die[3])
    inside = [name for name, component in design.components.items() if component['x'] is not None
              and overlaps(box(design, sizes, name), keep_out)]
    report.check('keep-out free of cells', not inside, f"{len(inside)} cells, such as {inside[:3]}")
    rows = [row for row in design.rows if row[1] < keep_out[3] and row[3] > keep_out[1] and row[2] > keep_out[0] + 0.001]
    report.check('keep-out free of rows', not rows, f"{len(rows)} rows reach it")
    blocked = {layer for layer, rect in design.obstructions if rect[0] <= keep_out[0] + 0.01 and rect[1] <= keep_out[1] + 0.01}
    report.check('keep-out blocked on Metal1 to Metal5', set(SIGNAL_LAYERS) <= blocked, f"{sorted(blocked)}")

    # Pin sides
    for side, pattern in PIN_SIDES.items():
        pins = {name: pin for name, pin in design.pins.items() if re.match(pattern, name)}
        wrong = []
        for name, pin in pins.items():
            if pin['x'] is None:
                wrong.append(name)
            elif side == 'west' and pin['x'] > die[0] + 1:
                wrong.append(name)
            elif side == 'east' and (pin['x'] < die[2] - 1 or pin['y'] > keep_out[1]):
                wrong.append(name)
            elif side == 'south' and pin['y'] > die[1] + 1:
                wrong.append(name)
        report.check(f'{side} pins', pins and not wrong, f"{len(pins)} pins, {len(wrong)} elsewhere, such as {wrong[:3]}")

    check_chains(design, config, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='placed', required=True, help='placed DEF')
    parser.add_argument('--start', help='DEF at the start of placement, after the scan swap')
    parser.add_argument('--config', required=True, help='the level\'s layout settings')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--level', choices=['partition', 'top'], required=True)
    args = parser.parse_args()

    print(f"floorplan check: {args.placed}")
    design = Def(args.placed)
    sizes = lef_sizes(args.lef)
    config = settings(args.config)
    report = Report()
    if args.level == 'partition':
        if not args.start:
            sys.exit('floorplan check: a partition needs --start')
        check_partition(design, Def(args.start), config, sizes, report)
    else:
        check_top(design, config, sizes, report)
    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
