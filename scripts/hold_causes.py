#!/usr/bin/env python3
"""Hold buffers of a routed level by cause, and scan clock offsets.

Reads the tables that scripts/hold_causes.tcl writes for each mode and
corner and counts every hold buffer once, under the scene in which its
chain is most needed: the scene where the hold slack of the worst path
through the chain, less the delay that the chain adds on that path, is
least. That figure is an estimate of the slack the path would have without
the chain; it leaves out the load the chain takes off its driver. The
counts are then split by endpoint group and by the pair of clock branches
that the chain sits between, in that scene.

For a top, the shift session's tables also give the scan_clk arrival at
every register clock pin, from which the offsets of clk_samp's launch,
capture and port registers from clk_core's registers and from the mean of
all registers are tabled at each corner.
"""

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOTS = {
    'u_scan_mux_core': 'clk_core',
    'u_scan_mux_samp': 'clk_samp',
    'u_scan_mux_sys': 'clk_sys',
    'u_scan_mux_fast': 'clk_fast',
    'u_scan_mux_safe': 'clk_safe',
}


class Failure(Exception):
    pass


def read_rows(path):
    if not path.exists():
        raise Failure(f"{path} is missing; run the sessions first")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


def branch(text, level):
    """Short name of a clock branch: its root, then its gates."""
    if text in ('-', ''):
        return 'untimed'
    if text == 'port':
        return 'port'
    parts = [part.strip() for part in text.split('>')]
    names = []
    for part in parts:
        if part in ROOTS:
            names.append(ROOTS[part])
        elif part.startswith('port '):
            names.append(part[5:])
        else:
            names.append(part)
    if level == 'partition' and names and names[0] == 'clk_core':
        names[0] = 'clk_core'
    return ' > '.join(names)


def group_of(load):
    """Endpoint group of a chain's load: the unit that owns it, or a port."""
    if '/' not in load:
        return 'ports'
    owner = load.rsplit('/', 1)[0]
    first = owner.split('.')[0]
    if '.' not in owner:
        return 'registers of the level\'s own top'
    if first.startswith('u_corr'):
        return 'partition pins'
    if 'u_macro' in owner:
        return f'{first} (SRAM)'
    if first.startswith('spare_'):
        return 'spares'
    return first


def load_scenes(folder, functional, corners):
    scenes = {}
    for mode in (functional, 'scan_shift'):
        for corner in corners:
            scenes[(mode, corner)] = read_rows(folder / f'{mode}_{corner}.tsv')
    return scenes


def chains_of(scenes):
    """Per chain: cells, and per scene the tightest row."""
    cells = {}
    tightest = defaultdict(dict)
    for scene, rows in scenes.items():
        for row in rows:
            chain = row['chain']
            count = int(row['cells'])
            if cells.setdefault(chain, count) != count:
                raise Failure(f"chain {chain} has {cells[chain]} and {count} cells in different scenes")
            if row['slack'] == '-' or row['chain_delay'] == '-':
                continue
            without = float(row['slack']) - float(row['chain_delay'])
            best = tightest[chain].get(scene)
            if best is None or without < best[0]:
                tightest[chain][scene] = (without, row)
    return cells, tightest


def table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append(f"   {'* -' if first else '  -'} {cell}")
            first = False
    return lines + ['']


def counts_report(level, cells, tightest, scenes, margin):
    lines = []
    total = sum(cells.values())
    binding = {}
    untimed = []
    for chain, count in cells.items():
        if not tightest[chain]:
            untimed.append(chain)
            continue
        scene = min(tightest[chain], key=lambda key: tightest[chain][key][0])
        binding[chain] = scene
    if untimed:
        raise Failure(f"{len(untimed)} chains have no timed path in any scene, such as {untimed[0]}")

    lines.append(f'{level}: {total} hold buffers in {len(cells)} chains.')
    lines.append('')

    # By the scene where the chain is most needed
    by_scene = Counter()
    needed = Counter()
    for chain, scene in binding.items():
        by_scene[scene] += cells[chain]
        for other, (without, _) in tightest[chain].items():
            if without < margin:
                needed[other] += cells[chain]
    rows = [[mode, corner, f'{by_scene[(mode, corner)]:,}', f'{needed[(mode, corner)]:,}']
            for mode, corner in scenes]
    lines += table(f'Hold buffers of {level} by mode and corner', ['mode', 'corner',
                   'buffers, scene most needed', f'buffers needed there (slack without the chain under {margin} ns)'],
                   rows)

    # By endpoint group and branch pair, in the scene most needed
    by_group = Counter()
    by_pair = Counter()
    by_group_mode = Counter()
    for chain, scene in binding.items():
        row = tightest[chain][scene][1]
        group = group_of(row['endpoint'])
        pair = f"{branch(row['start_branch'], level)} to {branch(row['end_branch'], level)}"
        by_group[group] += cells[chain]
        by_group_mode[(group, scene[0])] += cells[chain]
        by_pair[(pair, scene[0])] += cells[chain]
    modes = sorted({scene[0] for scene in scenes})
    rows = [[group, f'{count:,}'] + [f'{by_group_mode[(group, mode)]:,}' for mode in modes]
            for group, count in by_group.most_common()]
    lines += table(f'Hold buffers of {level} by endpoint group', ['endpoint group', 'buffers'] +
                   [f'of which {mode}' for mode in modes], rows)
    rows = [[pair, mode, f'{count:,}'] for (pair, mode), count in by_pair.most_common()]
    lines += table(f'Hold buffers of {level} by launch and capture clock branch', ['launch branch to capture branch',
                   'mode', 'buffers'], rows)

    # The longest chains
    longest = sorted(binding, key=lambda chain: -cells[chain])[:10]
    rows = []
    for chain in longest:
        scene = binding[chain]
        without, row = tightest[chain][scene]
        rows.append([chain, str(cells[chain]), f'{scene[0]} {scene[1]}', row['start'], row['endpoint'],
                     f"{float(row['slack']):+.3f}", f"{float(row['chain_delay']):.3f}", f'{without:+.3f}'])
    lines += table(f'Longest hold chains of {level}', ['chain', 'buffers', 'scene', 'launch', 'endpoint',
                   'hold slack (ns)', 'chain delay (ns)', 'slack without (ns)'], rows)
    return lines, by_scene, by_group, by_pair


def offsets_report(folder, corners):
    """scan_clk arrival of clk_samp's registers against clk_core's and the mean."""
    lines = []
    results = {}
    for corner in corners:
        arrivals = {}
        for row in csv.reader((folder / f'arrivals_{corner}.tsv').open(), delimiter='\t'):
            arrivals[row[0].rsplit('/', 1)[0]] = (float(row[1]), float(row[2]))
        domains = {}
        for row in csv.reader((folder / f'domains_{corner}.tsv').open(), delimiter='\t'):
            domains[row[0].rsplit('/', 1)[0]] = row[1]
        crossings = list(csv.reader((folder / f'crossings_{corner}.tsv').open(), delimiter='\t'))
        if not arrivals or not domains:
            raise Failure(f'no arrivals or domains at the {corner} corner')

        def owner(pin):
            return pin.rsplit('/', 1)[0] if '/' in pin else None

        groups = defaultdict(set)
        for kind, start, end, _ in crossings:
            if kind == 'launch':
                groups['clk_samp launch registers'].add(owner(start))
                if domains.get(owner(end)) == 'clk_core':
                    groups['clk_core registers that capture from clk_samp'].add(owner(end))
                elif domains.get(owner(end)) == 'clk_sys':
                    groups['clk_sys registers that capture from clk_samp'].add(owner(end))
            elif kind == 'capture':
                groups['clk_samp capture registers'].add(owner(end))
            elif kind == 'port_in' and owner(end):
                groups['clk_samp port registers, inputs'].add(owner(end))
            elif kind == 'port_out' and owner(start):
                groups['clk_samp port registers, outputs'].add(owner(start))
        for name, clock in domains.items():
            groups[f'all {clock} registers'].add(name)
        groups['all registers (scan_clk mean)'] = set(arrivals)

        def stats(names, index):
            values = [arrivals[name][index] for name in names if name in arrivals]
            if not values:
                return None
            return statistics.fmean(values), min(values), max(values), len(values)

        core = stats(groups['all clk_core registers'], 0)
        mean = stats(groups['all registers (scan_clk mean)'], 0)
        core_late = stats(groups['all clk_core registers'], 1)
        mean_late = stats(groups['all registers (scan_clk mean)'], 1)
        rows = []
        order = ['clk_samp launch registers', 'clk_samp capture registers', 'clk_samp port registers, inputs',
                 'clk_samp port registers, outputs', 'all clk_samp registers',
                 'clk_core registers that capture from clk_samp', 'clk_sys registers that capture from clk_samp',
                 'all clk_core registers', 'all clk_sys registers', 'all registers (scan_clk mean)']
        for name in order:
            early = stats(groups.get(name, ()), 0)
            late = stats(groups.get(name, ()), 1)
            if early is None:
                rows.append([name, '0', '-', '-', '-', '-', '-'])
                continue
            rows.append([name, f'{early[3]:,}', f'{early[0]:.3f}', f'{early[1]:.3f} to {early[2]:.3f}',
                         f'{early[0] - core[0]:+.3f}', f'{early[0] - mean[0]:+.3f}',
                         f'{late[0]:.3f} ({late[0] - core_late[0]:+.3f}, {late[0] - mean_late[0]:+.3f})'])
            results[(corner, name)] = (early[0] - core[0], early[0] - mean[0], early[1], early[2])
        lines += table(f'scan_clk arrival at the top registers, scan_shift, {corner} corner', [
            'registers', 'count', 'mean early (ns)', 'early range (ns)', 'from clk_core mean (ns)',
            'from scan_clk mean (ns)', 'mean late (ns), from clk_core and scan_clk means'], rows)
    return lines, results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--folder', required=True, type=Path, help='folder of the sessions\' tables')
    parser.add_argument('--level', required=True)
    parser.add_argument('--functional', default='full_rate')
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--margin', type=float, default=0.1, help='hold margin of the repair, ns')
    parser.add_argument('--offsets', action='store_true', help='table the clk_samp offsets too')
    parser.add_argument('--expect', type=int, help='hold buffers the level holds, from its cell classes')
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()

    try:
        scenes = load_scenes(args.folder, args.functional, args.corners)
        cells, tightest = chains_of(scenes)
        lines = [f'.. Generated by scripts/hold_causes.py from {args.folder}', '']
        report, _, _, _ = counts_report(args.level, cells, tightest, scenes, args.margin)
        lines += report
        if args.expect is not None and sum(cells.values()) != args.expect:
            raise Failure(f'{sum(cells.values())} hold buffers in the chains, {args.expect} in the cell classes')
        if args.offsets:
            offsets, _ = offsets_report(args.folder, args.corners)
            lines += offsets
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f'hold causes: FAIL, {error}')
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'hold causes: {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
