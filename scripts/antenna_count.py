#!/usr/bin/env python3
"""Antenna markers by rule"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

STEP = re.compile(r'Executing (?:rule )?(Ant\.\S+)$')


def fail(message):
    print(f'antenna: FAIL, {message}')
    sys.exit(1)


def read_report(path):
    """Rule names in report order and marker counts by rule."""
    try:
        root = ET.parse(path).getroot()
    except FileNotFoundError:
        fail(f'the report {path} is missing')
    except (OSError, ET.ParseError) as error:
        fail(f'the report {path} cannot be parsed: {error}')
    categories = root.find('categories')
    items = root.find('items')
    if root.tag != 'report-database' or categories is None or items is None:
        fail(f'{path} is no report database with categories and items')

    rules = []
    for category in categories.findall('category'):
        name = category.findtext('name')
        if not name or not name.startswith('Ant.'):
            fail(f'{path} has a category {name!r} that is no antenna rule')
        rules.append(name)
    if not rules:
        fail(f'{path} has no rule')

    counts = dict.fromkeys(rules, 0)
    for item in items.findall('item'):
        rule = (item.findtext('category') or '').strip("'")
        if rule not in counts:
            fail(f'{path} has a marker of an unknown rule {rule!r}')
        counts[rule] += 1
    return rules, counts


def read_log(path, last_step):
    """Rules that the deck's log shows as run, when the log ends on the last step."""
    try:
        lines = [line.rstrip() for line in open(path, errors='replace') if line.strip()]
    except OSError as error:
        fail(f'the deck log cannot be read: {error}')
    if not lines or not lines[-1].endswith(last_step):
        ending = lines[-1] if lines else 'nothing'
        fail(f'the deck log {path} does not end normally: its last line is {ending!r}, '
             f'and the deck ends with {last_step!r}')
    return [match.group(1) for match in map(STEP.search, lines) if match]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help='lyrdb of the antenna deck')
    parser.add_argument('--log', required=True, help="the deck's log")
    parser.add_argument('--last-step', required=True, help="the deck's last log message")
    args = parser.parse_args()

    # Check that the deck ran to its end
    run = read_log(args.log, args.last_step)
    rules, counts = read_report(args.report)
    missing = [rule for rule in run if rule not in counts]
    if missing:
        fail(f'the deck log shows {", ".join(missing)} as run, but {args.report} has no such rule')

    # Count the markers
    print(f'antenna report: {args.report}')
    width = max(len(rule) for rule in rules)
    for rule in rules:
        print(f'  {rule:<{width}}  {counts[rule]}')
    total = sum(counts.values())
    failing = sum(1 for count in counts.values() if count)
    if total:
        print(f'antenna: FAIL, {total} markers in {failing} of {len(rules)} rules')
        sys.exit(1)
    print(f'antenna: 0 markers in {len(rules)} rules: PASS')


if __name__ == '__main__':
    main()
