#!/usr/bin/env python3
"""Density table of a kit density run"""

import argparse
import ast
import re
import sys
import xml.etree.ElementTree as ET
from decimal import Decimal
from pathlib import Path

DECK_END = 'KLayout DRC run for density table completed in'
RUNNER_END = 'Completed running Density checks.'
RUNNER_PASSED = 'KLayout DRC Check Passed'
RUNNER_VIOLATED = re.compile(r'Violated rules are : (\{.*\})')
HEADERS = {'Global Density Violation': 'global', 'Local Density Window Violation': 'window'}
FIGURES = ('ratio_percent', 'limit_percent')
WINDOW = re.compile(r'for any [\d.]+ x [\d.]+ µm2 chip area')
MODE = re.compile(r'\b(Min|Max)\.')
LIMIT = re.compile(r'(\d+(?:\.\d+)?)\.?\s*$')
PLAIN_MARKERS = ('Slt.', 'DEN.')


def fail(message):
    print(f'density: FAIL, {message}')
    sys.exit(1)


def one_file(folder, pattern, what):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        fail(f'{folder} holds {len(found)} {what} ({pattern}), not 1')
    return found[0]


def plural(count, noun):
    return f'{count} {noun}' if count == 1 else f'{count} {noun}s'


def read_runner_log(path):
    """Rules that the runner's log names as violated."""
    text = path.read_text(errors='replace')
    if RUNNER_END not in text:
        fail(f"the runner's log {path} has no line '{RUNNER_END}', so the deck did not finish")
    match = RUNNER_VIOLATED.search(text)
    if match:
        try:
            return set(ast.literal_eval(match.group(1)))
        except (ValueError, SyntaxError):
            fail(f"the violated rules in {path} cannot be parsed: {match.group(1)}")
    if RUNNER_PASSED not in text:
        fail(f"the runner's log {path} gives no verdict")
    return set()


def item_texts(item, rule, number):
    """Header and figures of one marker."""
    texts = []
    for value in item.iter('value'):
        content = value.text or ''
        if content.startswith('text: '):
            texts.append(content[len('text: '):].strip("'"))
    if not texts:
        return None, {}
    header = texts[0]
    if header not in HEADERS:
        fail(f'{rule}: marker {number} begins with {header!r}, no density header')
    figures = {}
    for text in texts[1:]:
        key, _, value = text.partition(':')
        figures[key.strip()] = value.strip()
    for key in FIGURES:
        if key not in figures:
            fail(f'{rule}: marker {number} has no {key}')
    if not re.fullmatch(r'\d+\.\d+', figures['ratio_percent']):
        fail(f"{rule}: marker {number} has ratio_percent {figures['ratio_percent']!r}")
    limit = re.fullmatch(r'(\d+\.\d+) \((min|max)\)', figures['limit_percent'])
    if not limit:
        fail(f"{rule}: marker {number} has limit_percent {figures['limit_percent']!r}")
    return HEADERS[header], {'ratio': figures['ratio_percent'], 'limit': limit.group(1), 'mode': limit.group(2)}


def read_rule(rule, description, items):
    """Table row of one rule."""
    window = WINDOW.search(description)
    kind = 'window' if window else 'global' if 'global' in description else 'other'
    mode = MODE.search(description)
    limit = LIMIT.search(description)
    if not mode or not limit:
        fail(f'{rule}: no limit in its description {description!r}')
    mode = mode.group(1).lower()
    limit = limit.group(1)
    row = {'rule': rule, 'description': description, 'limit': f'{limit} ({mode})',
           'measured': 'no marker', 'windows': '0' if kind == 'window' else '', 'markers': len(items)}
    if not items:
        return row

    # Markers without figures are allowed for the slit and boundary rules only
    markers = [item_texts(item, rule, number) for number, item in enumerate(items, 1)]
    kinds = {marker_kind for marker_kind, _ in markers}
    if kinds == {None}:
        if not rule.startswith(PLAIN_MARKERS):
            fail(f'{rule}: {plural(len(items), "marker")} without density figures ({", ".join(FIGURES)})')
        row['measured'] = f'{plural(len(items), "marker")}, no figure'
        return row
    if len(kinds) != 1:
        fail(f'{rule}: some markers have density figures and some have none')
    if kinds != {kind}:
        fail(f'{rule}: {kinds.pop()} markers, but its description is of a {kind} rule')

    # Check the limit that each marker gives against the description
    for number, (_, figures) in enumerate(markers, 1):
        if figures['mode'] != mode or abs(Decimal(figures['limit']) - Decimal(limit)) > Decimal('0.01'):
            fail(f"{rule}: marker {number} gives the limit {figures['limit']} ({figures['mode']}), "
                 f'the description {limit} ({mode})')

    ratios = [figures['ratio'] for _, figures in markers]
    if kind == 'global':
        if len(items) != 1:
            fail(f'{rule}: {plural(len(items), "marker")} of a global rule, not 1')
        row['measured'] = ratios[0]
    else:
        worst = min(ratios, key=Decimal) if mode == 'min' else max(ratios, key=Decimal)
        row['measured'] = f"{worst} ({'lowest' if mode == 'min' else 'highest'} window)"
        row['windows'] = str(len(items))
    return row


def read_report(path):
    """Rows of every rule that the report holds, in its order."""
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f'the report {path} cannot be parsed: {error}')
    categories = root.find('categories')
    items = root.find('items')
    if root.tag != 'report-database' or categories is None or items is None:
        fail(f'{path} is no report database with categories and items')

    by_rule = {}
    descriptions = {}
    for category in categories.findall('category'):
        name = category.findtext('name')
        if not name:
            fail(f'{path} has a category without a name')
        descriptions[name] = category.findtext('description') or ''
        by_rule[name] = []
    for item in items.findall('item'):
        rule = (item.findtext('category') or '').strip("'")
        if rule not in by_rule:
            fail(f'{path} has a marker of an unknown rule {rule!r}')
        by_rule[rule].append(item)
    if not by_rule:
        fail(f'{path} has no rule')
    return [read_rule(rule, descriptions[rule], by_rule[rule]) for rule in by_rule]


def cell(text):
    return text.replace('\\', '\\\\').replace('*', '\\*').replace('`', '\\`')


def table(rows, top, run, report):
    lines = [f'.. Generated by scripts/density_table.py from the kit\'s density run {run}',
             f'.. of {top} ({report}). Do not edit.', '',
             f'.. list-table:: Kit density rules on {top}', '   :header-rows: 1', '',
             '   * - Rule', '     - Description', '     - Limit (%)', '     - Density (%)', '     - Failing windows']
    for row in rows:
        lines.append(f"   * - {row['rule']}")
        for key in ('description', 'limit', 'measured', 'windows'):
            lines.append(f'     - {cell(row[key])}'.rstrip())
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run-dir', required=True, help="run folder of the kit's runner")
    parser.add_argument('--top', required=True, help='top name for the table')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Find the run's files
    folder = Path(args.run_dir)
    if not folder.is_dir():
        fail(f'no run folder {folder}')
    report = one_file(folder, '*_density.lyrdb', 'density reports')
    deck_log = one_file(folder, '*_density.log', 'deck logs')
    runner_log = one_file(folder, 'drc_run_*.log', "runner's logs")
    print(f'density: reading {report}')

    # Check that the deck ran to its end
    if DECK_END not in deck_log.read_text(errors='replace'):
        fail(f"the deck log {deck_log} has no line '{DECK_END}', so the deck did not finish")
    violated = read_runner_log(runner_log)

    # Read every rule, then match the runner's verdict
    rows = read_report(report)
    marked = {row['rule'] for row in rows if row['markers']}
    for rule in sorted(violated - marked):
        fail(f"{rule}: the runner's log names it as violated, but the report has no marker of it")
    for rule in sorted(marked - violated):
        fail(f"{rule}: the report has markers of it, but the runner's log does not name it as violated")

    width = max(len(row['rule']) for row in rows)
    for row in rows:
        windows = f", {row['windows']} windows" if row['windows'] else ''
        print(f"  {row['rule']:<{width}}  limit {row['limit']}, density {row['measured']}{windows}")

    Path(args.out).write_text(table(rows, args.top, runner_log.stem, report.name), encoding='utf-8')
    print(f'density: {len(rows)} rules, {len(marked)} with markers, table {args.out}')


if __name__ == '__main__':
    main()
