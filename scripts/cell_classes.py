#!/usr/bin/env python3
"""Placed cells by class and step"""

import argparse
import collections
import json
import re
import time

import cell_table
from cell_table import clock_tree, connect, fail, figure, note, read_def, read_lef, read_liberty, read_text, \
    rst_table, unescape

cell_table.TITLE = 'cell classes'

GATE_CELL = 'sg13g2_slgcp_1'

# Spare groups that the floorplan places
SPARE_PREFIX = 'spare_'
REPAIR_PREFIXES = {
    'rebuffer': 'setup',
    'split': 'setup',
    'hold': 'hold',
    'fanout': 'fanout',
    'load_slew': 'slew',
    'max_cap': 'capacitance',
    'wire': 'wire length',
    'max_length': 'wire length',
    'input': 'port buffers',
    'output': 'port buffers',
    'remap': 'logic rebuilt',
}
REASONS = ('setup', 'hold', 'fanout', 'slew', 'capacitance', 'wire length', 'port buffers', 'band split')
REPAIR_NAME = re.compile(r'^([A-Za-z_]+?)(\d+)$')
SYNTHESIS_NAME = re.compile(r'^_\d+_$|[.$\[]')

CLASSES = (
    ('flops', 'flops'),
    ('scan', 'of which scan flops'),
    ('latches', 'latches'),
    ('ties', 'tie cells'),
    ('clock', 'clock tree cells'),
    ('gates', 'clock gates of the RTL'),
    ('copies', 'clock gate copies'),
    ('diodes', 'antenna diodes'),
    ('repair', 'repair buffers'),
    ('remap', 'logic rebuilt by repair'),
    ('logic', 'mapped logic'),
    ('spares', 'spare cells'),
)
STANDARD = ('flops', 'latches', 'ties', 'clock', 'gates', 'copies', 'diodes', 'repair', 'remap', 'logic', 'spares')
APART = (('macros', 'SRAM macros'), ('partitions', 'partitions'), ('fill', 'fill and tap cells'))
START_CLASSES = (
    ('macros', 'SRAM macros'),
    ('partitions', 'partitions'),
    ('flops', 'flops'),
    ('ties', 'tie cells'),
    ('gates', 'clock gates'),
    ('logic', 'logic'),
    ('spares', 'spare cells'),
)


def area_of(master):
    if master.width is None:
        fail(f"no LEF size for {master.name}")
    return master.width * master.height


def read_components(path):
    text = read_text(path)
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    names = set(re.findall(r'^\s*-\s+(\S+)\s+\S+', section.group(2), re.M))
    if len(names) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(names)}")
    return names


def first_stages(design, stages):
    found = {}
    for label, path in stages:
        started = time.time()
        names = read_components(path)
        added = 0
        for name in names:
            if name in design.instances and name not in found:
                found[name] = label
                added += 1
        note(f"{label}: {len(names)} components, {added} of the final layout first here ({time.time() - started:.1f} s)")
    return found


def tie_loads(design, names):
    loads = []
    for name in names:
        loads.append(sum(len(design.sinks.get(net, ())) for net in design.outputs[name]))
    if not loads:
        return {'ties': 0, 'loads': 0, 'mean': 0.0, 'max': 0}
    return {'ties': len(loads), 'loads': sum(loads), 'mean': sum(loads) / len(loads), 'max': max(loads)}


# Strip one _N for each clustering pass that copied the gate
def gate_of(name, design, stage_of, first_label):
    base = re.match(r'(.*)_\d+$', name)
    while base:
        if design.instances.get(base.group(1)) == GATE_CELL and stage_of.get(base.group(1)) == first_label:
            return base.group(1)
        base = re.match(r'(.*)_\d+$', base.group(1))
    return None


def classify(design, masters, partitions, stage_of, first_label):
    clocks = clock_tree(design, masters)
    classes = {}
    reasons = {}
    traced_repair = 0
    for name, master_name in design.instances.items():
        master = masters[master_name]
        plain = unescape(name)
        repair = REPAIR_NAME.match(plain)
        if master.physical:
            kind = 'fill'
        elif master.block:
            kind = 'partitions' if master_name in partitions else 'macros'
        elif plain.startswith(SPARE_PREFIX):
            kind = 'spares'
        elif master.flop:
            kind = 'flops'
        elif master.latch:
            kind = 'latches'
        elif master.diode or not master.outputs:
            kind = 'diodes'
        elif master.tie:
            kind = 'ties'
        elif master_name == GATE_CELL:
            if stage_of.get(name) == first_label:
                kind = 'gates'
            else:
                if gate_of(name, design, stage_of, first_label) is None:
                    fail(f"clock gate {plain} is neither in {first_label} nor a copy of a gate there")
                kind = 'copies'
        elif plain.startswith('band_split_'):
            kind = 'repair'
            reasons[name] = 'band split'
        elif repair:
            reason = REPAIR_PREFIXES.get(repair.group(1))
            if reason is None:
                fail(f"{plain} ({master_name}) has the unknown prefix '{repair.group(1)}'")
            if reason == 'logic rebuilt':
                kind = 'remap'
            elif not master.buffer:
                fail(f"{plain} has a repair name but {master_name} is no buffer")
            else:
                kind = 'repair'
                reasons[name] = reason
            traced_repair += name in clocks
        elif name in clocks or plain.startswith('clkbuf_'):
            kind = 'clock'
        elif SYNTHESIS_NAME.search(plain):
            kind = 'logic'
        else:
            fail(f"{plain} ({master_name}) fits no class")
        classes[name] = kind
    if traced_repair:
        note(f"{traced_repair} repair cells lie on clock paths and are counted as repair")
    return classes, reasons


def summarize(design, masters, classes, reasons, stage_of, final_label):
    counts = collections.Counter()
    areas = collections.Counter()
    by_stage = collections.defaultdict(collections.Counter)
    reason_counts = collections.Counter()
    reason_areas = collections.Counter()
    for name, kind in classes.items():
        master = masters[design.instances[name]]
        area = area_of(master)
        counts[kind] += 1
        areas[kind] += area
        if kind == 'flops' and master.scan:
            counts['scan'] += 1
            areas['scan'] += area
        if kind == 'fill':
            continue
        stage = stage_of.get(name, final_label)
        row = f'repair: {reasons[name]}' if kind == 'repair' else kind
        by_stage[row][stage] += 1
        if kind == 'repair':
            reason_counts[reasons[name]] += 1
            reason_areas[reasons[name]] += area
    counts['standard'] = sum(counts[kind] for kind in STANDARD)
    areas['standard'] = sum(areas[kind] for kind in STANDARD)
    return {
        'counts': dict(counts), 'areas': dict(areas),
        'by_stage': {row: dict(stages) for row, stages in by_stage.items()},
        'reason_counts': dict(reason_counts), 'reason_areas': dict(reason_areas),
    }


def read_core(path, sites):
    text = read_text(path)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', text, re.M)
    die = re.search(r'^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    rows = re.findall(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)',
                      text, re.M)
    if not rows:
        fail(f"{path} has no ROW")
    row_area = 0.0
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"no LEF size for the site {site}")
        width, height = sites[site]
        row_area += (int(across) * width) * (int(up) * height)
    return {'die': (x1 - x0) * (y1 - y0), 'core': row_area, 'rows': len(rows)}


def start_figures(path, masters, partitions, sites):
    design = read_def(path)
    connect(design, masters)
    counts = collections.Counter()
    areas = collections.Counter()
    ties = []
    for name, master_name in design.instances.items():
        master = masters[master_name]
        if master.physical:
            continue
        if master.block:
            kind = 'partitions' if master_name in partitions else 'macros'
        elif unescape(name).startswith(SPARE_PREFIX):
            kind = 'spares'
        elif master.flop or master.latch:
            kind = 'flops'
        elif master.tie:
            kind = 'ties'
            ties.append(name)
        elif master_name == GATE_CELL:
            kind = 'gates'
        else:
            kind = 'logic'
        counts[kind] += 1
        areas[kind] += area_of(master)
    core = read_core(path, sites)
    note(f"{path}: {len(design.instances)} components, {core['rows']} rows, core {core['core']:,.0f} um2")
    return {'counts': dict(counts), 'areas': dict(areas), 'core': core, 'ties': tie_loads(design, ties)}


def square(value):
    return f'{value:,.0f}'


def share(part, whole):
    return f'{100 * part / whole:.1f} %' if whole else ''


def class_table(level, figures):
    counts, areas = figures['counts'], figures['areas']
    rows = [('class', 'cells', 'area (um2)', 'share of cell area')]
    for kind, label in CLASSES:
        rows.append((label, figure(counts.get(kind, 0)), square(areas.get(kind, 0)),
                     share(areas.get(kind, 0), areas['standard'])))
    rows.append(('standard cells', figure(counts['standard']), square(areas['standard']), ''))
    for kind, label in APART:
        rows.append((label, figure(counts.get(kind, 0)), square(areas.get(kind, 0)), ''))
    return rst_table(f'Cells of {level} by class', rows)


def stage_table(level, figures, labels):
    by_stage = figures['by_stage']
    used = [label for label in labels if any(stage.get(label) for stage in by_stage.values())]
    rows = [('class', *used, 'cells', 'area (um2)')]
    order = [kind for kind in STANDARD if kind != 'repair']
    order[order.index('remap'):order.index('remap')] = [f'repair: {reason}' for reason in REASONS]
    names = dict(CLASSES) | {f'repair: {reason}': f'repair buffers, {reason}' for reason in REASONS}
    for row in order:
        stages = by_stage.get(row, {})
        if not stages and row.startswith('repair: '):
            continue
        if row.startswith('repair: '):
            area = figures['reason_areas'].get(row[8:], 0)
        else:
            area = figures['areas'].get(row, 0)
        rows.append((names[row], *(figure(stages.get(label, 0)) if stages.get(label) else '' for label in used),
                     figure(sum(stages.values())), square(area)))
    column = [sum(by_stage.get(row, {}).get(label, 0) for row in order) for label in used]
    rows.append(('standard cells', *(figure(number) for number in column), figure(figures['counts']['standard']),
                 square(figures['areas']['standard'])))
    return rst_table(f'Cells of {level} by the stage that first has them', rows)


def tie_table(level, final_ties, start_ties):
    rows = [('layout', 'tie cells', 'loads', 'loads a tie, mean', 'loads a tie, max')]
    for label, ties in (('start of placement', start_ties), ('final', final_ties)):
        rows.append((label, figure(ties['ties']), figure(ties['loads']), f"{ties['mean']:.2f}", figure(ties['max'])))
    return rst_table(f'Tie cells of {level}', rows)


def start_table(level, start):
    counts, areas, core = start['counts'], start['areas'], start['core']
    rows = [('class', 'cells', 'area (um2)', 'share of core')]
    for kind, label in START_CLASSES:
        rows.append((label, figure(counts.get(kind, 0)), square(areas.get(kind, 0)),
                     share(areas.get(kind, 0), core['core'])))
    cells = sum(areas.get(kind, 0) for kind, _ in START_CLASSES)
    blocks = areas.get('macros', 0) + areas.get('partitions', 0)
    rows.append(('all', figure(sum(counts.values())), square(cells), share(cells, core['core'])))
    rows.append(('core (rows)', '', square(core['core']), ''))
    rows.append(('die', '', square(core['die']), ''))
    rows.append(('standard cells over the core less macros', '', '', share(cells - blocks, core['core'] - blocks)))
    return rst_table(f'Start of placement of {level}', rows)


def block_table(level, own, parts):
    rows = [('class', *(f'{name}, one copy' for name, _, _ in parts), f'{level}, own',
             'block', *(f'{name}, one copy (um2)' for name, _, _ in parts), f'{level}, own (um2)', 'block (um2)')]
    keys = []
    for kind, label in CLASSES:
        keys.append((kind, label, 'counts', 'areas'))
        if kind == 'repair':
            keys += [(reason, f'repair buffers, {reason}', 'reason_counts', 'reason_areas') for reason in REASONS]
    keys.append(('standard', 'standard cells', 'counts', 'areas'))
    keys += [(kind, label, 'counts', 'areas') for kind, label in APART if kind != 'partitions']
    for key, label, count_key, area_key in keys:
        counts = [part[count_key].get(key, 0) for _, _, part in parts]
        areas = [part[area_key].get(key, 0) for _, _, part in parts]
        mine = own[count_key].get(key, 0)
        mine_area = own[area_key].get(key, 0)
        total = mine + sum(copies * count for (_, copies, _), count in zip(parts, counts))
        total_area = mine_area + sum(copies * area for (_, copies, _), area in zip(parts, areas))
        if not total and count_key == 'reason_counts':
            continue
        rows.append((label, *(figure(count) for count in counts), figure(mine), figure(total),
                     *(square(area) for area in areas), square(mine_area), square(total_area)))
    copies = ', '.join(f'{copies} copies of {name}' for name, copies, _ in parts)
    return rst_table(f'Cells of the block ({copies} and the top)', rows)


def main():
    parser = argparse.ArgumentParser(description='Placed cells of one level by class and by the stage that added them.')
    parser.add_argument('layout', help='final DEF of the level')
    parser.add_argument('--level', required=True, help='module name of the level')
    parser.add_argument('--stage', action='append', required=True,
                        help='LABEL=DEF of a stage, in flow order, the first one synthesis')
    parser.add_argument('--start', required=True, help='DEF at the start of placement')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of the kit, the SRAMs and the partitions')
    parser.add_argument('--lef', action='append', required=True, help='LEF of the cells, the SRAMs and the partitions')
    parser.add_argument('--partition', action='append', default=[], help='MODULE=FIGURES of a partition placed here')
    parser.add_argument('--figures', help='write the figures as JSON for the level above')
    parser.add_argument('--out', required=True, help='reStructuredText tables')
    parser.add_argument('--max', action='append', default=[],
                        help='REASON=COUNT, a limit on the repair buffers of one reason, such as hold=334')
    args = parser.parse_args()
    started = time.time()

    stages = []
    for item in args.stage:
        label, _, path = item.partition('=')
        if not label or not path:
            fail(f"--stage takes LABEL=DEF, not {item}")
        stages.append((label, path))
    labels = [label for label, _ in stages] + ['final']
    if len(set(labels)) != len(labels):
        fail("stage labels repeat")

    masters = {}
    sites = {}
    for path in args.liberty:
        read_liberty(path, masters)
    for path in args.lef:
        read_lef(path, masters, sites)

    parts = []
    for item in args.partition:
        name, _, path = item.partition('=')
        if name not in masters or not path:
            fail(f"--partition takes MODULE=FIGURES with a MODULE of the Liberty, not {item}")
        try:
            with open(path, encoding='utf-8') as stream:
                parts.append((name, json.load(stream)))
        except (OSError, ValueError) as error:
            fail(f"can't read the figures {path}: {error}")
    partitions = {name for name, _ in parts}

    # Read the final layout and trace its nets
    note(f"reading {args.layout}")
    design = read_def(args.layout)
    if design.unplaced:
        fail(f"{args.layout}: {design.unplaced} components are not placed")
    connect(design, masters)
    note(f"{len(design.instances)} instances, {len(design.drivers)} driven nets ({time.time() - started:.1f} s)")

    # Find the stage that first has each instance
    stage_of = first_stages(design, stages)
    classes, reasons = classify(design, masters, partitions, stage_of, stages[0][0])
    figures = summarize(design, masters, classes, reasons, stage_of, 'final')
    figures['ties'] = tie_loads(design, [name for name, kind in classes.items() if kind == 'ties'])
    note(f"classified {len(classes)} instances: " +
         ', '.join(f"{figures['counts'].get(kind, 0)} {kind}" for kind in STANDARD))

    # Take the start of placement
    figures['start'] = start_figures(args.start, masters, partitions, sites)
    figures['level'] = args.level

    copies = collections.Counter(design.instances[name] for name, kind in classes.items() if kind == 'partitions')
    for name, _ in parts:
        if not copies[name]:
            fail(f"{args.level} places no copy of {name}")

    tables = [
        class_table(args.level, figures),
        tie_table(args.level, figures['ties'], figures['start']['ties']),
        stage_table(args.level, figures, labels),
        start_table(args.level, figures['start']),
    ]
    if parts:
        tables.append(block_table(args.level, figures, [(name, copies[name], part) for name, part in parts]))
    title = f'{args.level}'
    with open(args.out, 'w', encoding='utf-8') as stream:
        stream.write(f"{title}\n{'-' * len(title)}\n\n" + '\n\n'.join(tables) + '\n')
    if args.figures:
        with open(args.figures, 'w', encoding='utf-8') as stream:
            json.dump(figures, stream, indent=1, sort_keys=True)
    # Hold each limited repair reason to its count
    over = []
    for item in args.max:
        reason, _, limit = item.partition('=')
        if reason not in REASONS or not limit.isdigit():
            fail(f"--max takes REASON=COUNT with a REASON of {', '.join(REASONS)}, not {item}")
        count = figures['reason_counts'].get(reason, 0)
        verdict = 'PASS' if count <= int(limit) else 'FAIL'
        print(f"cell classes: {args.level} {reason} buffers: {verdict} ({count:,}, at most {int(limit):,})", flush=True)
        if verdict == 'FAIL':
            over.append(reason)
    if over:
        fail(f"{args.level} has more {' and '.join(over)} buffers than allowed")
    note(f"PASS {args.level}: {len(classes)} instances in {args.out} ({time.time() - started:.1f} s)")


if __name__ == '__main__':
    main()
