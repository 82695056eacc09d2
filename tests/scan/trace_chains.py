#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_slgcp_\d+$")
LATCHES = re.compile(r"sg13g2_dlh\w*_\d+$")


def tokens(path):
    text = COMMENT.sub(" ", Path(path).read_text())
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}


def parse_range(stream, position):
    if stream[position] != "[":
        return None, position
    msb, lsb = int(stream[position + 1]), int(stream[position + 3])
    return (msb, lsb), position + 5


def bits(name, width_range):
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(stream, position, module):
    """Return the bit nets of one connection, most significant first."""
    token = stream[position]
    if token == "{":
        result = []
        position += 1
        while stream[position] != "}":
            part, position = parse_expression(stream, position, module)
            result.extend(part)
            if stream[position] == ",":
                position += 1
        return result, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        return [None], position + 1
    if stream[position + 1] == "[":
        return [f"{token}[{stream[position + 2]}]"], position + 4
    return bits(token, module.widths.get(token)), position + 1


def parse_netlist(path):
    """Read a flat structural netlist into modules of instances and nets."""
    stream = tokens(path)
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1])
        modules[module.name] = module
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                width_range, position = parse_range(stream, position + 1)
                while stream[position] != ";":
                    if stream[position] != ",":
                        module.widths[stream[position]] = width_range
                        if word != "wire":
                            module.ports[stream[position]] = (word, width_range)
                    position += 1
                position += 1
            elif word == "assign":
                end = stream.index(";", position)
                raise SystemExit(f"{path}: assign statements are not traced ({' '.join(stream[position:end])})")
            else:
                cell, name = word, stream[position + 1]
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1]
                    nets, position = parse_expression(stream, position + 3, module)
                    pins[pin] = nets
                    position += 1
                module.instances.append((cell, name, pins))
                position += 2
        position += 1
    return modules


def output_pins(paths):
    """Collect the output pins of every cell model in the given Verilog files."""
    outputs = {}
    for path in paths:
        current = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = outputs.setdefault(match.group(1), set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if match and current is not None:
                current.update(name.strip() for name in match.group(1).split(","))
    return outputs


def connect(module, outputs, blocks):
    """Index every instance pin bit as a load or a driver of its net."""
    for index, (cell, _name, pins) in enumerate(module.instances):
        cell_outputs = outputs.get(cell, set())
        block = blocks.get(cell)
        for pin, nets in pins.items():
            width = len(nets)
            for offset, net in enumerate(nets):
                if net is None:
                    continue
                pin_bit = pin if width == 1 and (block is None or block.ports.get(pin, (0, None))[1] is None) \
                    else f"{pin}[{width - 1 - offset}]"
                is_output = pin in cell_outputs or (block is not None and block.ports.get(pin, ("",))[0] == "output")
                if is_output:
                    module.drivers[net] = (index, pin_bit)
                else:
                    module.loads.setdefault(net, []).append((index, pin_bit))


def clock_of(module, net):
    """Follow a clock net back through buffers, inverters and clock gates,
    which scan_en holds open, to its root. An unnamed root net is named by the
    cell that drives it."""
    inverted = False
    while net in module.drivers:
        index, _pin = module.drivers[net]
        cell, name, pins = module.instances[index]
        if PASS_CELLS.match(cell):
            net = pins["A"][0]
        elif CLOCK_GATES.match(cell):
            net = pins["CLK"][0]
        elif INVERTERS.match(cell):
            inverted = not inverted
            net = pins["A"][0]
        else:
            return (name if net.startswith("_") else net), inverted
    return net, inverted


def next_sinks(module, net, blocks):
    """Find the scan inputs and ports that a scan net reaches through buffers."""
    sinks = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and module.ports.get("scan_out", ("",))[0] == "output":
            sinks.append(("port", current, None, inverted))
        for index, pin in module.loads.get(current, []):
            cell, name, pins = module.instances[index]
            if PASS_CELLS.match(cell) and pin == "A":
                pending.append((pins["X"][0], inverted))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((pins["Y"][0], not inverted))
            elif pin == "SCD" and "Q" in pins:
                sinks.append(("flop", name, index, inverted))
            elif pin == "D" and LATCHES.match(cell):
                sinks.append(("latch", name, index, inverted))
            elif cell in blocks and pin.startswith("scan_in["):
                sinks.append(("block", name, (index, pin), inverted))
    return sinks


def trace_chain(module, start, blocks, block_chains, visited):
    """Walk one chain from its scan input. Return its flops and where it ends."""
    flops = []
    net = start
    problems = []
    inverted_links = 0
    while True:
        sinks = next_sinks(module, net, blocks)
        if len(sinks) != 1:
            problems.append(f"net {net} reaches {len(sinks)} scan inputs"
                            + (": " + ", ".join(sink[1] for sink in sinks[:4]) if sinks else ""))
            return flops, None, problems
        kind, name, detail, inverted = sinks[0]
        inverted_links += inverted
        if kind == "port":
            if inverted_links:
                problems.append(f"{inverted_links} inverting links")
            return flops, name, problems
        if kind == "latch":
            _cell, _name, pins = module.instances[detail]
            root, inverted_gate = clock_of(module, pins["GATE"][0])
            flops.append((f"~{name}", root, inverted_gate))
            net = pins["Q"][0]
            continue
        if kind == "flop":
            if detail in visited:
                problems.append(f"{name} is reached a second time")
                return flops, None, problems
            visited.add(detail)
            _cell, _name, pins = module.instances[detail]
            root, falling = clock_of(module, pins["CLK"][0])
            flops.append((name, root, falling))
            net = pins["Q"][0]
            continue
        index, pin = detail
        cell, _name, pins = module.instances[index]
        chain_index = int(pin[len("scan_in["):-1])
        inner_flops, inner_end, inner_problems = block_chains[cell][chain_index]
        problems.extend(f"{name} chain {chain_index}: {problem}" for problem in inner_problems)
        if inner_end is None:
            return flops, None, problems
        block_root, block_falling = clock_of(module, pins["clk_core"][0])
        for flop_name, root, falling in inner_flops:
            if root != "clk_core":
                problems.append(f"{name}.{flop_name} is clocked from {root}")
            flops.append((f"{name}.{flop_name}", block_root, falling != block_falling))
        out_pin = inner_end
        out_bit = int(out_pin[len("scan_out["):-1])
        out_nets = pins["scan_out"]
        net = out_nets[len(out_nets) - 1 - out_bit]
        if out_bit != chain_index:
            problems.append(f"{name} chain {chain_index} leaves at scan_out[{out_bit}]")
        flops.append((f"@{name} chain {chain_index}", None, None))


def expected_shift(edges):
    """Cycles from scan_in to scan_out when scan_in changes and scan_out is
    sampled three quarters into the cycle, after the falling edge. A latch is
    open for the half cycle in which its gate is high and stores no bit."""
    time = 0.75
    for latch, falling in edges:
        phase = 0.5 if falling else 0.0
        if latch:
            if not phase <= time % 1 < phase + 0.5:
                time = (time - phase) // 1 + 1 + phase
        else:
            time = (time - phase) // 1 + 1 + phase
    return int((time - 0.75) // 1) + 1


def stitch_lengths(log_path):
    lengths = {}
    if log_path and Path(log_path).exists():
        for line in Path(log_path).read_text().splitlines():
            match = re.match(r"scan stitch: chain (\d+) has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="Verilog cell models, for pin directions")
    parser.add_argument("--stitch-log", action="append", default=[], help="MODULE=LOG of the chain stitch")
    parser.add_argument("--expect", required=True, help="write each chain's expected shift here")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the top module")
    parser.add_argument("--block-chains", type=int, help="scan chains of each block placed in the top")
    parser.add_argument("--copy", action="append", default=[],
                        help="block instance of the top, in the order of its chains")
    arguments = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in arguments.netlist:
        print(f"trace: reading {path}", flush=True)
        modules.update(parse_netlist(path))
    if arguments.top not in modules:
        raise SystemExit(f"trace: no module {arguments.top}")
    outputs = output_pins(arguments.cells)
    blocks = {name: module for name, module in modules.items() if name != arguments.top}
    logs = dict(item.split("=", 1) for item in arguments.stitch_log)

    # Take each chain count from the level, and check the netlists against it
    wanted_chains = {name: arguments.block_chains for name in blocks}
    wanted_chains[arguments.top] = arguments.chains
    for name, wanted in wanted_chains.items():
        ports = len(bits("scan_in", modules[name].ports["scan_in"][1])) if "scan_in" in modules[name].ports else 0
        if ports != wanted:
            raise SystemExit(f"trace: {name} has {ports} scan inputs, the level has {wanted} chains")
    placed = [name for cell, name, _pins in modules[arguments.top].instances if cell in blocks]
    if sorted(placed) != sorted(arguments.copy):
        raise SystemExit(f"trace: {arguments.top} places the blocks {', '.join(placed) or 'none'}, "
                         f"not {', '.join(arguments.copy) or 'none'}")
    own_chains = arguments.chains - len(arguments.copy) * (arguments.block_chains or 0)
    print(f"trace: {arguments.top}: {arguments.chains} chains, {own_chains} of its own"
          + (f" and {arguments.block_chains} in each of {', '.join(arguments.copy)}" if arguments.copy else ""),
          flush=True)

    # Trace the blocks' chains first, then the top's
    block_chains = {}
    order = [name for name in modules if name != arguments.top] + [arguments.top]
    results = {}
    unchained = []
    for name in order:
        module = modules[name]
        connect(module, outputs, {key: value for key, value in blocks.items() if key != name})
        chain_count = wanted_chains[name]
        chains = []
        visited = set()
        for chain in range(chain_count):
            chains.append(trace_chain(module, f"scan_in[{chain}]", blocks, block_chains, visited))
        block_chains[name] = chains
        results[name] = chains

        # Count the scan flops left off every chain
        flop_total = sum(1 for _cell, _name, pins in module.instances if "SCD" in pins and "Q" in pins)
        print(f"trace: {name}: {len(visited)} of {flop_total} scan flops on its chains", flush=True)
        if len(visited) != flop_total:
            unchained.append(name)

    # Judge the top's chains
    top_chains = results[arguments.top]
    stitched = stitch_lengths(logs.get(arguments.top))
    block_stitched = {name: stitch_lengths(logs.get(name)) for name in blocks}
    failures = 0
    expected = []
    for chain, (elements, end, problems) in enumerate(top_chains):
        stages = [element for element in elements if not element[0].startswith("@")]
        flops = [element for element in stages if not element[0].startswith("~")]
        latches = [element[0][1:] for element in stages if element[0].startswith("~")]
        notes = [element[0][1:] for element in elements if element[0].startswith("@")]
        edges = [(name.startswith("~"), falling) for name, _root, falling in stages]
        falling_count = sum(falling for _name, _root, falling in flops)
        roots = sorted({root for _name, root, _falling in flops})
        problems = list(problems)
        if end != f"scan_out[{chain}]":
            problems.append(f"ends at {end or 'no output'}")

        # Compare with the stitch reports
        stitch = stitched.get(chain, 0 if notes else None)
        for note in notes:
            instance, _word, inner = note.split()[:3]
            block = next(cell for cell, module_name, _pins in modules[arguments.top].instances if module_name == instance)
            inner_length = block_stitched.get(block, {}).get(int(inner))
            stitch = stitch + inner_length if inner_length is not None else None
            inner_count = arguments.block_chains or 1
            wanted = (chain - own_chains) % inner_count if chain >= own_chains else None
            wanted_instance = arguments.copy[(chain - own_chains) // inner_count] if chain >= own_chains else None
            if (instance, int(inner)) != (wanted_instance, wanted):
                problems.append(f"goes through {note}, not {wanted_instance} chain {wanted}")
        if stitch is None:
            problems.append("no stitch report")
        elif stitch != len(flops):
            problems.append(f"stitch report gives {stitch} flops")

        # A falling-edge flop after a rising-edge one shortens the shift
        shift = expected_shift(edges)
        if shift != len(flops):
            problems.append(f"shifts {shift} cycles for {len(flops)} flops")
        status = "ok" if not problems else "FAULT"
        where = f" via {', '.join(notes)}" if notes else ""
        where += f", lockup {', '.join(latches)}" if latches else ""
        print(f"trace: chain {chain}: {len(flops)} flops{where}, {falling_count} on the falling edge, "
              f"stitch report {stitch if stitch is not None else 'none'}, clock {' '.join(roots) or 'none'}, "
              f"expected shift {shift}: {status}", flush=True)
        for problem in problems:
            print(f"trace:   {problem}")
        if problems:
            failures += 1
            shift = 0
        expected.append(shift)

    Path(arguments.expect).write_text("".join(f"{value:04x}\n" for value in expected))
    print(f"trace: {len(expected) - failures} chains traced, {failures} with faults", flush=True)
    return 1 if failures or unchained else 0


if __name__ == "__main__":
    sys.exit(main())
