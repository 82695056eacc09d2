#!/usr/bin/env python3
"""Cell count by kind"""

import argparse
import re
import sys

KINDS = ('logic', 'inverter', 'tie', 'flop', 'buffer', 'sram')


def liberty_areas(paths):
    areas = {}
    cell = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    area = re.compile(r'\barea\s*:\s*([\d.]+)')
    for path in paths:
        text = open(path).read()
        starts = list(cell.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            found = area.search(text, match.end(), end)
            if found:
                areas[match.group(1)] = float(found.group(1))
    return areas


def instances(path, top):
    text = open(path).read()
    module = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f"count: no module {top} in {path}")
    for match in re.finditer(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', module.group(1), re.M):
        master = match.group(1)
        if master not in ('input', 'output', 'inout', 'wire', 'reg', 'assign', 'module'):
            yield master


def kind(master):
    if re.match(r'sg13g2_(s?df|dl[hl])', master):
        return 'flop'
    if re.match(r'sg13g2_(buf|dlygate)', master):
        return 'buffer'
    if master.startswith('sg13g2_inv_'):
        return 'inverter'
    if master.startswith('sg13g2_tie'):
        return 'tie'
    if master.startswith('sg13g2_'):
        return 'logic'
    if master.startswith('RM_IHPSG13'):
        return 'sram'
    return None


def count(netlist, top, areas, blocks):
    counts = {name: [0, 0.0] for name in KINDS}
    copies = {}
    for master in instances(netlist, top):
        group = kind(master)
        if group is None:
            if master not in blocks:
                sys.exit(f"count: {master} is neither a kit cell nor a block given with --block")
            copies[master] = copies.get(master, 0) + 1
            continue
        if master not in areas:
            sys.exit(f"count: no Liberty area for {master}")
        counts[group][0] += 1
        counts[group][1] += areas[master]
    return counts, copies


def rows(counts):
    def total(groups):
        return (sum(counts[group][0] for group in groups), sum(counts[group][1] for group in groups))
    return [
        ('logic cells without buffers', *total(('logic', 'inverter', 'tie', 'flop'))),
        ('buffers', *total(('buffer',))),
        ('flops', *total(('flop',))),
        ('all standard cells', *total(('logic', 'inverter', 'tie', 'flop', 'buffer'))),
        ('SRAMs', *total(('sram',))),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--block', action='append', default=[], help='MODULE=NETLIST of a hardened block')
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    blocks = dict(item.split('=', 1) for item in args.block)
    own, copies = count(args.netlist, args.top, areas, blocks)

    columns = [(args.top, own, 1)]
    for name, number in sorted(copies.items()):
        block_counts, nested = count(blocks[name], name, areas, blocks)
        if nested:
            sys.exit(f"count: {name} holds blocks of its own")
        columns.append((f"{number} x {name}", block_counts, number))

    header = f"{'kind':<30}" + ''.join(f"{title:>24}" for title, _, _ in columns)
    if len(columns) > 1:
        header += f"{'all':>24}"
    print(header)
    table = [rows(block_counts) for _, block_counts, _ in columns]
    for index, (label, _, _) in enumerate(table[0]):
        line = f"{label:<30}"
        all_cells = 0
        all_area = 0.0
        for (_, _, number), column in zip(columns, table):
            cells, area = column[index][1], column[index][2]
            line += f"{cells * number:>10} {area * number:>12.0f} um2"
            all_cells += cells * number
            all_area += area * number
        if len(columns) > 1:
            line += f"{all_cells:>10} {all_area:>12.0f} um2"
        print(line)


if __name__ == '__main__':
    main()
