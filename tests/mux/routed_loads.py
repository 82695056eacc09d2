#!/usr/bin/env python3
"""Routed loads of the clock mux nets"""

import argparse
import re
import sys

# Gates whose output nets the mux check loads
DRIVERS = [
    'u_scan_mux_fast.u_gate_func/Y', 'u_scan_mux_fast.u_gate_out/Y',
    'u_scan_mux_safe.u_gate_func/Y', 'u_scan_mux_safe.u_gate_out/Y',
    'u_clock_mux.u_gate_fast/Y', 'u_clock_mux.u_gate_safe/Y', 'u_clock_mux.u_gate_out/Y',
    'u_scan_mux_core.u_gate_func/Y', 'u_scan_mux_core.u_gate_out/Y',
]

# Source pins, whose wires run from the die edge up to the test muxes
PORTS = ['clk_fast', 'clk_safe']


def read_spef(path, wanted):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map' and re.fullmatch(r'\*\d+', words[0]):
                names[words[0]] = words[1].replace('\\', '')
                continue
            if words[0] == '*D_NET':
                section = 'net'
                net = {'name': names.get(words[1], words[1]), 'total': float(words[2]), 'pins': [],
                       'resistance': 0.0}
                continue
            if words[0] in ('*CONN', '*CAP', '*RES'):
                section = words[0]
                continue
            if words[0] == '*END':
                if any(pin in wanted for pin, _, _ in net['pins']):
                    nets[net['name']] = net
                section = None
                continue
            if section == '*CONN' and words[0] in ('*I', '*P'):
                node = words[1]
                if words[0] == '*I':
                    instance, pin = node.rsplit(':', 1)
                    node = f"{names.get(instance, instance)}/{pin}"
                    cell = words[words.index('*D') + 1] if '*D' in words else ''
                    net['pins'].append((node, words[2], cell))
                else:
                    # An input pin drives its net, an output pin loads it
                    node = names.get(node, node)
                    direction = 'O' if words[2] == 'I' else 'I'
                    net['pins'].append((f"port/{node}", direction, 'port'))
            elif section == '*RES' and len(words) == 4:
                net['resistance'] += float(words[3])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spef', required=True, help="routed top's extracted parasitics")
    parser.add_argument('--out', required=True, help='load file for the mux check')
    args = parser.parse_args()

    print(f"routed loads: reading {args.spef}", flush=True)
    drivers = DRIVERS + [f"port/{port}" for port in PORTS]
    nets = read_spef(args.spef, set(drivers))
    missing = [driver for driver in drivers
               if not any(pin == driver and direction == 'O' for net in nets.values() for pin, direction, _ in net['pins'])]
    if missing:
        sys.exit(f"routed loads: no routed net driven by {', '.join(missing)}")

    # Write one line a driver: wire pF, series ohms, then the routed load
    # pins; and one line a gate with its routed cell
    with open(args.out, 'w') as stream:
        stream.write(f"# Written by tests/mux/routed_loads.py from {args.spef}\n")
        for driver in drivers:
            net = next(net for net in nets.values()
                       if any(pin == driver and direction == 'O' for pin, direction, _ in net['pins']))
            loads = [f"{cell}/{pin.rsplit('/', 1)[1]}" if cell != 'port' else pin
                     for pin, direction, cell in net['pins'] if direction != 'O']
            stream.write(f"{driver} {net['total']:.6g} {net['resistance']:.4g} {' '.join(loads)}\n")
            if not driver.startswith('port/'):
                cell = next(cell for pin, direction, cell in net['pins'] if pin == driver and direction == 'O')
                stream.write(f"cell {driver.rsplit('/', 1)[0]} {cell}\n")
            print(f"routed loads: {net['name']} from {driver}: wire {1000 * net['total']:.2f} fF, "
                  f"{net['resistance']:.1f} ohm, loads {' '.join(pin for pin, direction, _ in net['pins'] if direction != 'O')}")
    print(f"routed loads: {len(drivers)} nets written to {args.out}")


if __name__ == '__main__':
    main()
