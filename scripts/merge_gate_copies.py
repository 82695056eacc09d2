#!/usr/bin/env python3
"""Clock gate copies merged back into their gates"""

# The layout splits each clock gate of the RTL into copies named GATE_N, one
# for each leaf cluster. A copy with the same clock, enable and test enable
# as its gate, each traced back through buffers to one root net, gives the
# same gated clock, so the copy is dropped and its loads are moved onto the
# gate's output. Anything else stops the script.

import argparse
import re
import sys

GATE_CELL = 'sg13g2_slgcp_1'
BUFFER_CELL = re.compile(r'sg13g2_buf_\d+$')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def net_name(text):
    return text.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    args = parser.parse_args()

    text = open(args.source).read()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name.strip(), pins, match.span()))
    print(f"merge gate copies: {len(instances)} instances read")

    # Trace each net back through buffers
    buffer_input = {}
    for cell, name, pins, _ in instances:
        if BUFFER_CELL.match(cell):
            # A spare buffer drives nothing, so no net traces through it
            if not pins.get('X') and name.startswith('spare_'):
                continue
            if not pins.get('A') or not pins.get('X'):
                sys.exit(f"merge gate copies: buffer {name} without A or X")
            buffer_input[pins['X']] = pins['A']

    def root(net):
        seen = set()
        while net in buffer_input:
            if net in seen:
                sys.exit(f"merge gate copies: buffer loop at {net}")
            seen.add(net)
            net = buffer_input[net]
        return net

    gates = {}
    for cell, name, pins, span in instances:
        if cell == GATE_CELL:
            for pin in ('CLK', 'GATE', 'SCE', 'GCLK'):
                if pin not in pins:
                    sys.exit(f"merge gate copies: {name} has no {pin}")
            gates[name.lstrip('\\')] = (pins, span)

    # Pair each copy with its gate and check their inputs
    renames = {}
    drops = []
    for name, (pins, span) in gates.items():
        match = re.match(r'(.*)_(\d+)$', name)
        if not match or match.group(1) not in gates:
            continue
        base_pins = gates[match.group(1)][0]
        for pin in ('CLK', 'GATE', 'SCE'):
            if root(pins[pin]) != root(base_pins[pin]):
                sys.exit(f"merge gate copies: {name} takes {pin} from {root(pins[pin])}, "
                         f"its gate {match.group(1)} from {root(base_pins[pin])}")
        renames[pins['GCLK']] = base_pins['GCLK']
        drops.append(span)
    if not drops:
        sys.exit("merge gate copies: no gate copy found")

    # A copy of a copy goes to the first gate of its line
    for old in list(renames):
        new = renames[old]
        while new in renames:
            new = renames[new]
        renames[old] = new

    # Drop the copies and move their loads
    for start, end in sorted(drops, reverse=True):
        text = text[:start] + text[end:]
    for old, new in renames.items():
        # An escaped name ends at white space
        replacement = '(' + new + (' )' if new.startswith('\\') else ')')
        text, count = re.subn(r'\(\s*' + re.escape(old) + r'(?=[\s)])\s*\)', lambda _: replacement, text)
        if count == 0:
            sys.exit(f"merge gate copies: {old} drives nothing")
        text = re.sub(r'^\s*wire\s+' + re.escape(old) + r'\s*;\n', '', text, flags=re.M)
    open(args.target, 'w').write(text)
    print(f"merge gate copies: {len(drops)} copies of {len(gates) - len(drops)} gates merged")


if __name__ == '__main__':
    main()
