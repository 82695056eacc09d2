#!/usr/bin/env python3
"""Detector area by stage"""

import argparse
import collections
import re
import time

import unit_area
from cell_table import rst_table, text_table
from unit_area import fail, note

unit_area.TITLE = 'stage area'

STAGES = ('product', 'square', 'mag', 'pair', 'best', 'rank')
GROUPS = (
    (r'u_detect\.(product|square|mag|pair|best|rank)(?=[_\[$])', None),
    (r'u_detect\.(in_search|sweeping|sweep_address|read_tag_\w+|zone_\w+|cell_limit)[\[$]', 'sweep and zone'),
    (r'u_detect\.(peak_found|det_peak_\w+|det_runner_\w+)[\[$]', 'peak and runner-up'),
    (r'u_detect\.g_stage\[\d+\]\.u_gate_stage\.u_cell$', 'clock gates'),
)
ORDER = STAGES + ('sweep and zone', 'peak and runner-up', 'clock gates', 'shared')


def group_of(name):
    for pattern, group in GROUPS:
        match = re.match(pattern, name)
        if match:
            return group or match.group(1)
    return None


def product_bits(items):
    bits = {}
    for item in items:
        stage, _, expression = item.partition('=')
        terms = expression.split('+')
        if stage not in STAGES or not all(term.strip().isdigit() for term in terms):
            fail(f"--product-bits takes STAGE=N[+N..] with a STAGE of {', '.join(STAGES)}, not {item}")
        bits[stage] = (expression.replace('+', ' + '), sum(int(term) for term in terms))
    return bits


def main():
    parser = argparse.ArgumentParser(description="Flops, logic and area of acq_corr's detector by pipeline stage.")
    parser.add_argument('netlist', help='flat synthesized netlist of acq_corr')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of the cells and of the SRAM')
    parser.add_argument('--product-bits', action='append', default=[],
                        help='STAGE=N[+N..], partial-product bits of one square in that stage, from the RTL')
    parser.add_argument('--area-report', help="synthesis area report whose design area the netlist must match")
    parser.add_argument('--label', default='', help='name of the source state for the title')
    parser.add_argument('--rst', action='store_true', help='print a reStructuredText list-table')
    args = parser.parse_args()
    started = time.time()
    bits = product_bits(args.product_bits)

    netlist, cells, graph = unit_area.read_design(args.netlist, args.liberty)
    units, _ = unit_area.attribute(graph)
    unit_rows = unit_area.tally(netlist, cells, units)
    unit_area.check_total(netlist, cells, unit_rows, args.area_report)
    detector = [name for name, unit in units.items() if unit == 'corr_detect']
    if not detector:
        fail(f"{args.netlist} holds no corr_detect cell")

    # Group the detector's named cells
    groups = {}
    for name in detector:
        if unit_area.UNNAMED.match(name):
            continue
        group = group_of(name)
        if group is None:
            fail(f"{name} ({netlist.instances[name]}) fits no stage or group of the detector")
        groups[name] = group
    for stage in bits:
        if stage not in groups.values():
            fail(f"--product-bits names {stage}, which has no register")

    # Take the logic by the groups it feeds
    def key_of(name):
        if name in groups:
            return groups[name]
        return None if unit_area.UNNAMED.match(name) else 'other units'

    cones = graph.cones(key_of, 'detector registers')
    for name in detector:
        if name in groups:
            continue
        keys = cones[name]
        if not keys:
            fail(f"{name} ({netlist.instances[name]}) reaches no register")
        groups[name] = next(iter(keys)) if len(keys) == 1 and 'other units' not in keys else 'shared'

    # Count flops and logic by group
    rows = collections.defaultdict(lambda: {'flops': 0, 'flop_area': 0.0, 'logic': 0, 'logic_area': 0.0})
    for name, group in groups.items():
        cell = cells[netlist.instances[name]]
        row = rows[group]
        if cell.register:
            row['flops'] += 1
            row['flop_area'] += cell.area
        else:
            row['logic'] += 1
            row['logic_area'] += cell.area
    unknown = set(rows) - set(ORDER)
    if unknown:
        fail(f"groups {', '.join(sorted(unknown))} are not in the table")
    shared = rows['shared']['logic'] if 'shared' in rows else 0
    note(f"{len(groups)} detector cells in {len(rows)} groups, of which {shared} shared")

    # Print the table
    lines = [('stage', 'flops', 'logic cells', 'logic area (um2)', 'flop area (um2)', 'product bits a square')]
    for group in ORDER:
        if group not in rows:
            continue
        row = rows[group]
        product = ''
        if group in bits:
            terms, total_bits = bits[group]
            product = terms if terms == str(total_bits) else f'{terms} = {total_bits}'
        lines.append((group, f"{row['flops']:,}", f"{row['logic']:,}", f"{row['logic_area']:,.0f}",
                      f"{row['flop_area']:,.0f}", product))
    total = {key: sum(row[key] for row in rows.values()) for key in ('flops', 'flop_area', 'logic', 'logic_area')}
    detector_area = unit_rows['corr_detect']['area']
    if total['flops'] + total['logic'] != len(detector) or \
            abs(total['flop_area'] + total['logic_area'] - detector_area) > 1e-6 * detector_area:
        fail(f"groups hold {total['flops'] + total['logic']} cells, the detector {len(detector)}")
    lines.append(('corr_detect', f"{total['flops']:,}", f"{total['logic']:,}", f"{total['logic_area']:,.0f}",
                  f"{total['flop_area']:,.0f}", ''))
    title = f"corr_detect{f' ({args.label})' if args.label else ''} by stage"
    print(rst_table(title, lines) if args.rst else text_table(title + ':', lines), flush=True)
    note(f"PASS {args.netlist}: {len(detector)} cells, "
         f"{total['logic_area'] + total['flop_area']:,.0f} um2 ({time.time() - started:.1f} s)")


if __name__ == '__main__':
    main()
