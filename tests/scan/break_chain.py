#!/usr/bin/env python3
"""Scan chain breaker"""

import argparse
import re
import sys
from pathlib import Path

# Keep the source folder free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan input of one flop left open.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True, help="module of the partition")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the partition level")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=200, help="flop on the chain, counted from scan_in")
    parser.add_argument("--cells", action="append", default=[])
    arguments = parser.parse_args()

    # Find the flop on the chain
    modules = trace_chains.parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {arguments.netlist}")
    module = modules[arguments.top]
    ports = len(trace_chains.bits("scan_in", module.ports["scan_in"][1])) if "scan_in" in module.ports else 0
    if ports != arguments.chains or not 0 <= arguments.chain < ports:
        raise SystemExit(f"{arguments.top} of {arguments.netlist} has {ports} scan inputs, the level has "
                         f"{arguments.chains} chains, and chain {arguments.chain} must be one of them")
    trace_chains.connect(module, trace_chains.output_pins(arguments.cells), {})
    flops, _end, problems = trace_chains.trace_chain(module, f"scan_in[{arguments.chain}]", {}, {}, set())
    if problems or len(flops) <= arguments.position:
        raise SystemExit(f"chain {arguments.chain} of {arguments.netlist} is not whole: {problems}")
    flop = flops[arguments.position][0]

    # Open its SCD pin in a copy
    text = Path(arguments.netlist).read_text()
    start = re.search(r"(?m)^\s*\w+\s+\\?" + re.escape(flop) + r"\s+\(", text)
    if start is None:
        raise SystemExit(f"no instance {flop} in {arguments.netlist}")
    end = text.index(";", start.end())
    instance, count = re.subn(r"\.SCD\([^)]*\)", ".SCD()", text[start.start():end])
    if count != 1:
        raise SystemExit(f"{flop} has {count} SCD connections")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text[:start.start()] + instance + text[end:])
    print(f"break: opened the scan input of {flop}, flop {arguments.position} of chain {arguments.chain}, "
          f"in {arguments.output}")


if __name__ == "__main__":
    main()
