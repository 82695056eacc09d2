#!/usr/bin/env python3
"""Default-threshold flag on release 1.6's spare cells."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 2048
CHUNKS = 32
BIASES = (1, 4, 8, 12, 15)
FANOUT_LIMIT = 8
SPARE_KINDS = ("inv_0", "inv_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "a21oi_0", "a22oi_0",
               "o21ai_0", "mux2_0", "xnor2_0", "buf_0", "flop")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


# Liberty functions

def read_liberty(paths):
    """Return functions {cell: {pin: expression}}, sequential outputs, inputs and directions."""
    functions = defaultdict(dict)
    sequential = defaultdict(set)
    inputs = defaultdict(list)
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    if match.group(1) == "pin" and pin is not None and "[" not in match.group(2) \
                            and directions[cell].get(pin, "") == "bus":
                        continue
                    pin = match.group(2)
                    if match.group(1) == "bus":
                        directions[cell][pin] = "bus"
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    if directions[cell].get(pin) in (None, "bus"):
                        directions[cell][pin] = match.group(1)
                        directions[cell].setdefault(pin.split("[")[0], match.group(1))
                        if match.group(1) == "input":
                            inputs[cell].append(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin and directions[cell].get(pin) == "output":
                    expression = match.group(1)
                    if re.search(r'\bI?QN?\b|int_', expression):
                        sequential[cell].add(pin)
                    else:
                        functions[cell][pin] = expression
    return functions, sequential, inputs, directions


def compile_function(expression, pins):
    """Turn a Liberty expression into a Python function over bit-parallel ints."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text):
        if token not in pins:
            raise ValueError(f"unknown pin {token} in {expression}")
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v[{m.group(0)!r}]", text)
    if text.strip() in ("0", "1"):
        text = "0" if text.strip() == "0" else "-1"
    return eval(f"lambda v: ({text})")


# Netlist

def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def base_name(instance):
    """Register name without the synthesis suffix."""
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = normal(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
        for master, name, pins in statement.findall(body):
            if master in ("wire", "input", "output", "module", "assign"):
                continue
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
                nets = nets.strip()
                if nets.startswith("{"):
                    bits = [bit.strip() for bit in nets.strip("{} ").split(",")]
                    for index, net in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = normal(net)
                elif nets:
                    connections[pin] = normal(nets)
            self.cells[normal(name)] = (master, connections)


# Evaluation over random patterns

def leaf_value(key, chunk, mask):
    if key[0] == "constant":
        return mask if key[1] == "1" else 0
    generator = random.Random("/".join(key) + f"/{chunk}")
    sixteenths = BIASES[generator.randrange(len(BIASES))] if chunk else 8
    words = [generator.getrandbits(PATTERN_BITS) for _ in range(4)]
    value = 0
    for index in range(sixteenths):
        match = mask
        for bit, word in enumerate(words):
            match &= ~(word ^ (mask if index >> bit & 1 else 0))
        value |= match
    return value & mask


class Evaluator:
    def __init__(self, netlist, library, aliases=None):
        self.netlist = netlist
        self.functions, self.sequential, self.inputs, self.directions = library
        self.aliases = aliases or {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        self.mask = (1 << PATTERN_BITS) - 1
        self.cache_key = None
        self.values = {}
        for name, (master, connections) in netlist.cells.items():
            if master not in self.directions:
                raise ValueError(f"no Liberty view of {master}")
            directions = self.directions[master]
            for pin, net in connections.items():
                if directions.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def leaf_key(self, net):
        if net in self.netlist.ports:
            return ("port", net)
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            return ("constant", net[-1])
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if master in self.functions and pin in self.functions[master]:
            return None
        key = ("pin", base_name(name), pin)
        return self.aliases.get(key, key)

    def value(self, net, chunk, overrides=()):
        overrides = tuple(sorted(overrides))
        if self.cache_key != (chunk, overrides):
            self.values = {}
            self.cache_key = (chunk, overrides)
        forced = dict(overrides)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key in forced:
                    self.values[current] = self.mask if forced[key] else 0
                else:
                    self.values[current] = leaf_value(key, chunk, self.mask)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.netlist.cells[name]
            pending = [connections[p] for p in self.inputs[master] if p in connections
                       and connections[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            arguments = {p: self.values[connections[p]] for p in self.inputs[master] if p in connections}
            function = self.compiled.get((master, pin))
            if function is None:
                function = compile_function(self.functions[master][pin], self.inputs[master])
                self.compiled[(master, pin)] = function
            self.values[current] = function(arguments) & self.mask
            stack.pop()
        return self.values[net]


def find_register(netlist, register):
    """Instance of a register by its RTL name."""
    names = [name for name in netlist.cells if base_name(name) == register]
    if len(names) != 1:
        raise SystemExit(f"eco_spare_map: {len(names)} cells for register {register} in {netlist.path}")
    return names[0]


# Placement

def read_placement(path):
    """Instance origins and die of a DEF, in database units."""
    places = {}
    units = 1000
    section = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
            pending = ""
    return places


def read_wire_layers(path):
    """Routing layers and vias that each net's wiring uses."""
    layers = defaultdict(set)
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
            for word in words:
                if re.fullmatch(r"(Metal\d|TopMetal\d|Via\d\w*|TopVia\d\w*)", word):
                    layers[net].add(word)
    return layers


def above_via2(layers):
    return any(re.match(r"(Via[3-9]|Metal[4-9]|Top)", layer) for layer in layers)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Spare groups and their clocks

def spare_groups(netlist):
    groups = defaultdict(dict)
    for name in netlist.cells:
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match and match.group(2) in SPARE_KINDS:
            groups[int(match.group(1))][match.group(2)] = name
    return groups


def clock_root(evaluator, instance, pin="CLK"):
    """First driver upstream of a clock pin that is not a buffer or inverter."""
    netlist = evaluator.netlist
    net = netlist.cells[instance][1][pin]
    for _ in range(64):
        if net not in evaluator.driver:
            return net
        name, output = evaluator.driver[net]
        master, connections = netlist.cells[name]
        function = evaluator.functions.get(master, {}).get(output, "")
        inputs = [p for p in evaluator.inputs[master] if p in connections]
        if len(inputs) != 1 or function.replace("!", "").replace("(", "").replace(")", "").strip() != inputs[0]:
            return name
        net = connections[inputs[0]]
    return net


def net_pins(evaluator, net, places):
    """Places of a net's driver and loads."""
    names = [name for name, _ in evaluator.loads.get(net, [])]
    if net in evaluator.driver:
        names.append(evaluator.driver[net][0])
    return [places[name] for name in names if name in places]


def reach(evaluator, net, places, point):
    pins = net_pins(evaluator, net, places)
    return min((distance(point, pin) for pin in pins), default=math.inf)


def search(evaluator, targets_of, nets, chunks):
    """Nets whose value equals each target, or its complement, on every chunk."""
    found = None
    for chunk in range(chunks):
        targets = targets_of(chunk)
        matches = defaultdict(set)
        for net in nets:
            value = evaluator.value(net, chunk)
            for key, target in targets.items():
                if value == target:
                    matches[key].add((net, 1))
                elif value == evaluator.mask & ~target:
                    matches[key].add((net, 0))
        if found is None:
            found = matches
        else:
            for key in list(found):
                found[key] &= matches[key]
    return found


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed top that the ECO edits")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same routed top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--flag", default="u_config.thr_applied", help="register that the patch adds")
    parser.add_argument("--word", default="u_decision.res_word[5]", help="register whose next state changes")
    parser.add_argument("--reference-clock", default="u_decision.packet_due",
                        help="register on the free-running clock that the spare flop must share")
    parser.add_argument("--reset-like", default="u_config.thr_peak[0]",
                        help="register whose reset the new register shares")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="list of the spare cells that the patch uses")
    args = parser.parse_args()
    lines = []
    errors = []

    def say(text):
        print(f"eco_spare_map: {text}", flush=True)
        lines.append(text)

    # Read the libraries, both netlists and the placement
    library = read_liberty(args.liberty)
    say(f"reading {args.layout}")
    layout = Netlist(args.layout)
    say(f"reading {args.new}")
    patched = Netlist(args.new)
    places = read_placement(args.def_file)
    wire_layers = read_wire_layers(args.def_file)
    flag_key = ("pin", args.flag, "Q")
    word_key = ("pin", args.word, "Q")

    # Pick the spare groups whose flop is a sink of the free-running clock
    probe = Evaluator(layout, library)
    groups = spare_groups(layout)
    reference = find_register(layout, args.reference_clock)
    root = clock_root(probe, reference)
    free = [index for index, cells in sorted(groups.items())
            if set(cells) == set(SPARE_KINDS) and clock_root(probe, cells["flop"]) == root]
    say(f"spare groups: {len(groups)}, complete with a flop under {root} (the root of {args.reference_clock}): {len(free)}")
    if not free:
        raise SystemExit("eco_spare_map: no spare group has a flop on the reference clock")

    # Registers and nets that the patch reads
    word_layout = find_register(layout, args.word)
    word_patched = find_register(patched, args.word)
    flag_patched = find_register(patched, args.flag)
    reset_layout = find_register(layout, args.reset_like)
    old_next = layout.cells[word_layout][1]["D"]
    new_next = patched.cells[word_patched][1]["D"]
    flag_next = patched.cells[flag_patched][1]["D"]
    flag_reset = patched.cells[flag_patched][1]["RESET_B"]
    reset_net = layout.cells[reset_layout][1]["RESET_B"]
    say(f"{args.word}: next state {old_next} in the layout, {new_next} in the patched netlist")
    say(f"{args.flag}: next state {flag_next}, reset {flag_reset} in the patched netlist")

    # Literals of the new term, found by their values over random patterns
    layout_eval = Evaluator(layout, library)
    patched_eval = Evaluator(patched, library)
    mask = layout_eval.mask

    def targets_of(chunk):
        held = layout_eval.value(old_next, chunk, ((word_key, 1),))
        loaded = layout_eval.value(old_next, chunk, ((word_key, 0),))
        word = lambda name: leaf_value(("pin", name, "Q"), chunk, mask)
        prefix = args.word.split(".")[0]
        word_zero = word(f"{prefix}.writing_result")
        for bit in range(3):
            word_zero &= ~word(f"{prefix}.word_index[{bit}]")
        for bit in range(4):
            word_zero &= ~word(f"{prefix}.report_status[{bit}]")
        return {
            "hold": held ^ loaded,
            "word zero": word_zero & mask,
            "commit": patched_eval.value(flag_next, chunk, ((flag_key, 0),)),
            "reset": layout_eval.value(reset_net, chunk),
        }

    nets = [net for net in set(layout_eval.driver) | set(layout.ports)
            if layout_eval.leaf_key(net) is None or net in layout.ports
            or layout_eval.leaf_key(net)[0] == "pin"]
    say(f"searching {len(nets)} nets of the layout over {CHUNKS} x {PATTERN_BITS} patterns")
    found = search(layout_eval, targets_of, nets, CHUNKS)
    for key in ("hold", "word zero", "commit", "reset"):
        say(f"  {key}: {len(found[key])} nets")
    literals = {"hold": 1, "word zero": 1, "commit": 0, "reset": 1}

    # Place the patch in the complete group nearest to what it joins
    def candidates(key, point, extra=1):
        choices = []
        for net, polarity in found[key]:
            if polarity != literals[key] or net.startswith("sg13g2_tie"):
                continue
            if above_via2(wire_layers.get(net, ())):
                continue
            loads = len(layout_eval.loads.get(net, []))
            if loads + extra > FANOUT_LIMIT:
                continue
            choices.append((reach(layout_eval, net, places, point), net, loads))
        return sorted(choices)

    word_place = places[word_layout]
    old_driver = layout_eval.driver[old_next][0]

    def centre_of(index):
        cells = groups[index]
        return (sum(places[name][0] for name in cells.values()) / len(cells),
                sum(places[name][1] for name in cells.values()) / len(cells))

    # Put the register and its set logic in the group with a free-running
    # flop nearest to the commit and the reset, and the term of bit 5 in the
    # complete group nearest to the register that it loads
    flag_costs = []
    for index in free:
        centre = centre_of(index)
        picks = {key: candidates(key, centre) for key in ("commit", "reset")}
        if all(picks.values()):
            flag_costs.append((sum(picks[key][0][0] for key in picks), index, centre, picks))
    word_costs = []
    for index, cells in sorted(groups.items()):
        if set(cells) != set(SPARE_KINDS):
            continue
        centre = centre_of(index)
        picks = {key: candidates(key, centre) for key in ("hold", "word zero")}
        if all(picks.values()):
            cost = sum(picks[key][0][0] for key in picks) + distance(centre, word_place) \
                + distance(centre, places[old_driver])
            word_costs.append((cost, index, centre, picks))
    if not flag_costs or not word_costs:
        raise SystemExit("eco_spare_map: no group reaches every literal within the fanout limit")
    flag_costs.sort()
    word_costs.sort()
    nets_used = {}
    for label, costs in (("register", flag_costs), ("term", word_costs)):
        cost, index, centre, picks = costs[0]
        say(f"{label} group spare_{index} at ({centre[0]:.1f}, {centre[1]:.1f}) um, summed reach {cost:.1f} um; "
            f"next: " + ", ".join(f"spare_{i} {c:.1f}" for c, i, _, _ in costs[1:4]))
        for key in picks:
            reach_um, net, loads = picks[key][0]
            nets_used[key] = net
            say(f"  {key}: {net} ({loads} loads, {reach_um:.1f} um from the group)")
    flag_cells = groups[flag_costs[0][1]]
    word_cells = groups[word_costs[0][1]]
    say(f"register group to term group: {distance(flag_costs[0][2], word_costs[0][2]):.1f} um")

    # Map the term onto the groups' cells
    flop = flag_cells["flop"]
    prefix = "eco_thr_"
    flag = layout.cells[flop][1]["Q"]
    mapping = [
        (flag_cells["inv_0"], "A", flag, "applied_n"),
        (flag_cells["o21ai_0"], "A1", nets_used["commit"], None),
        (flag_cells["o21ai_0"], "B1", prefix + "applied_n", "applied_next"),
        (flop, "D", prefix + "applied_next", None),
        (flop, "RESET_B", nets_used["reset"], None),
        (word_cells["nor2_0"], "A", nets_used["hold"], None),
        (word_cells["nor2_0"], "B", flag, "load_default"),
        (word_cells["nand2_0"], "A", prefix + "load_default", None),
        (word_cells["nand2_0"], "B", nets_used["word zero"], "set_n"),
        (word_cells["inv_1"], "A", old_next, "word_n"),
        (word_cells["nand2_1"], "A", prefix + "set_n", None),
        (word_cells["nand2_1"], "B", prefix + "word_n", "word_next"),
        (word_layout, "D", prefix + "word_next", None),
    ]
    outputs = {cell: prefix + name for cell, _, _, name in mapping if name}
    roles = {flag_cells["inv_0"]: "inverts the flag", flag_cells["o21ai_0"]: "the flag's next state",
             flop: "the flag register", word_cells["nor2_0"]: "load of word 0 with the flag clear",
             word_cells["nand2_0"]: "set term of bit 5, inverted", word_cells["inv_1"]: "inverts the old next state",
             word_cells["nand2_1"]: "bit 5's new next state"}

    # Check the mapped term against the patched netlist
    aliased = Evaluator(layout, library, aliases={("pin", flop, "Q"): flag_key})
    mismatches = 0
    for chunk in range(CHUNKS):
        value = lambda net: aliased.value(net, chunk)
        applied = value(flag)
        applied_next = mask & ~(value(nets_used["commit"]) & ~applied)
        load_default = mask & ~(value(nets_used["hold"]) | applied)
        set_n = mask & ~(load_default & value(nets_used["word zero"]))
        word_next = mask & ~(set_n & ~value(old_next))
        if applied_next != patched_eval.value(flag_next, chunk):
            mismatches += 1
            errors.append(f"chunk {chunk}: the flag's next state differs from the patched netlist")
        if word_next != patched_eval.value(new_next, chunk):
            mismatches += 1
            errors.append(f"chunk {chunk}: {args.word}'s next state differs from the patched netlist")
        if aliased.value(nets_used["reset"], chunk) != patched_eval.value(flag_reset, chunk):
            mismatches += 1
            errors.append(f"chunk {chunk}: the flag's reset differs from the patched netlist")
    say(f"mapped term against the patched netlist over {CHUNKS} x {PATTERN_BITS} patterns: "
        f"{'equal' if not mismatches else f'{mismatches} differences'}")

    # Write the connections for the layout script
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_spare_map.py from the patched synthesis and the routed top\n")
        handle.write("set eco_spares {" + " ".join(sorted({cell for cell, _, _, _ in mapping if cell.startswith("spare_")})) + "}\n")
        handle.write("set eco_outputs {\n")
        for cell, net in outputs.items():
            pin = "Y"
            handle.write(f"  {tcl_name(cell)} {pin} {tcl_name(net)}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for cell, pin, net, _ in mapping:
            handle.write(f"  {tcl_name(cell)} {pin} {tcl_name(net)}\n")
        handle.write("}\n")
    with open(args.used, "w") as handle:
        handle.write("# Generated by scripts/eco_spare_map.py: spare cells that the default-threshold ECO uses\n")
        for cell, role in roles.items():
            handle.write(f"{cell}  {role}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("connections:\n")
        for cell, pin, net, _ in mapping:
            handle.write(f"  {cell}/{pin} <- {net}\n")
        for cell, net in outputs.items():
            handle.write(f"  {cell}/Y -> {net}\n")
        handle.write("\n".join(errors) + ("\n" if errors else ""))
        handle.write(f"spare mapping: {'PASS' if not errors else 'FAIL'}\n")
    for error in errors[:10]:
        print(f"eco_spare_map: {error}")
    print(f"spare mapping: {'PASS' if not errors else 'FAIL'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
