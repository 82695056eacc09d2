#!/usr/bin/env python3
"""Routed layout against the start of its ECO"""

import argparse
import re
import sys

LOCATION = re.compile(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)')


def read_def(path):
    cells = {}
    nets = {}
    section = None
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith('COMPONENTS '):
                section = 'cells'
                continue
            if text.startswith('NETS '):
                section = 'nets'
                continue
            if text.startswith('END COMPONENTS') or text.startswith('END NETS'):
                section = None
                continue
            if section == 'cells' and text.startswith('- '):
                words = text.split()
                place = LOCATION.search(text)
                cells[words[1]] = (words[2], place.groups() if place else None)
            elif section == 'nets':
                if text.startswith('- '):
                    name = text.split()[1]
                    lines = []
                lines.append(text)
                if text.endswith(';') and name is not None:
                    nets[name] = ' '.join(lines)
                    name = None
    if not cells or not nets:
        sys.exit(f"compare: no components or nets in {path}")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF that the ECO started from')
    parser.add_argument('final', help='DEF after the ECO')
    parser.add_argument('--figures', required=True, help="ECO's figures, with its moved cells and rerouted nets")
    parser.add_argument('--fill', default='sg13g2_fill_', help='master prefix of fill cells, which may change')
    args = parser.parse_args()

    # Read what the ECO says that it changed
    moved = set()
    rerouted = set()
    with open(args.figures) as stream:
        for line in stream:
            if line.startswith('moved '):
                moved.add(line.split()[1])
            elif line.startswith('rerouted '):
                rerouted.update(line.split(':', 1)[1].split())
    print(f"compare: the ECO lists {len(moved)} moved cells and {len(rerouted)} rerouted nets")

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    print(f"compare: {len(start_cells)} and {len(final_cells)} cells, {len(start_nets)} and {len(final_nets)} nets")
    failures = []

    # Compare the cells, fill aside
    def logic(cells):
        return {name: cell for name, cell in cells.items() if not cell[0].startswith(args.fill)}
    start_logic = logic(start_cells)
    final_logic = logic(final_cells)
    for name in sorted(set(start_logic) ^ set(final_logic)):
        failures.append(f"cell {name} is only in the {'start' if name in start_logic else 'final'} layout")
    changed_cells = set()
    for name in sorted(set(start_logic) & set(final_logic)):
        if start_logic[name] != final_logic[name]:
            changed_cells.add(name)
            if name not in moved or start_logic[name][0] != final_logic[name][0]:
                failures.append(f"cell {name} changed from {start_logic[name]} to {final_logic[name]}")
    fill_changed = sum(1 for name in set(start_cells) ^ set(final_cells)) \
        + sum(1 for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
    print(f"compare: {len(changed_cells)} cells moved, {fill_changed} fill cells added, removed or changed")

    # Compare the nets' connections and wires
    for name in sorted(set(start_nets) ^ set(final_nets)):
        failures.append(f"net {name} is only in the {'start' if name in start_nets else 'final'} layout")
    changed_nets = {name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name]}
    for name in sorted(changed_nets - rerouted):
        failures.append(f"net {name} has other wires or pins, and the ECO does not list it")
    print(f"compare: {len(changed_nets)} nets have other wires: {' '.join(sorted(changed_nets))}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"compare: {len(failures)} changes beyond the ECO's own")
        sys.exit(1)
    print("compare: PASS, only the listed cells moved and only the listed nets were routed again")


if __name__ == '__main__':
    main()
