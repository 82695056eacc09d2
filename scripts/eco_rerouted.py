#!/usr/bin/env python3
"""Nets whose wires differ between two routed DEF files."""

import argparse
import re
import sys


def net_wires(path):
    """Return {net: routing text} of the NETS section."""
    wires = {}
    inside = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                parts = []
            elif name is not None:
                stripped = line.strip()
                if stripped.startswith(("+ ROUTED", "+ FIXED", "NEW ")) or parts and not stripped.startswith("+"):
                    parts.append(stripped.rstrip(";").strip())
            if line.rstrip().endswith(";") and name is not None:
                wires[name] = "\n".join(parts)
                name = None
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", help="file that lists the nets the ECO script routed again")
    args = parser.parse_args()

    # Compare the wires of every net in both files
    print(f"eco_rerouted: reading {args.start} and {args.final}", flush=True)
    start = net_wires(args.start)
    final = net_wires(args.final)
    if not start or not final:
        print("eco_rerouted: no NETS section read")
        return 1
    differ = sorted(net for net in final if net in start and final[net] != start[net])
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    print(f"nets in both: {len(set(start) & set(final))}, wires changed: {len(differ)}")
    print(f"nets added: {len(added)}, nets removed: {len(removed)}")

    # Split them by whether the script asked for them
    if args.changed:
        asked = set()
        with open(args.changed) as handle:
            for line in handle:
                if line.startswith("  ") and len(line.split()) == 1:
                    asked.add(line.strip().replace("\\", ""))
        plain = {net.replace("\\", ""): net for net in differ}
        others = sorted(net for key, net in plain.items() if key not in asked)
        print(f"changed wires of nets the script routed again: {len(differ) - len(others)}")
        print(f"changed wires of other nets: {len(others)}")
        for net in others:
            print(f"  {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
