#!/usr/bin/env python3
"""Netlist difference for a functional ECO."""

import argparse
import random
import re
import sys
from collections import defaultdict, deque

PATTERN_BITS = 4096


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
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text):
        if token not in pins:
            raise ValueError(f"unknown pin {token} in {expression}")
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v[{m.group(0)!r}]", text)
    if text.strip() in ("0", "1"):
        text = "0" if text.strip() == "0" else "-1"
    return eval(f"lambda v: ({text})")


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.read()

    def read(self):
        text = open(self.path).read()
        body = text[text.index(");") + 2:]
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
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
                    width = len(bits)
                    for index, net in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = normal(net)
                elif nets:
                    connections[pin] = normal(nets)
            self.cells[normal(name)] = (master, connections)


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def base_name(instance):
    """Register name without the synthesis suffix."""
    return instance.split("$")[0]


# Evaluation

class Evaluator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.functions, self.sequential, self.inputs, self.directions = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, (master, connections) in netlist.cells.items():
            outputs = self.outputs_of(master, connections)
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.mask = (1 << PATTERN_BITS) - 1

    def outputs_of(self, master, connections):
        if master not in self.directions:
            raise ValueError(f"no Liberty view of {master}")
        directions = self.directions[master]
        return {pin for pin in connections if directions.get(pin.split("[")[0]) == "output"}

    def leaf_key(self, net):
        """Name of a net's source that both netlists share."""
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
        return ("pin", base_name(name), pin)

    def structure(self, net, table):
        """Interned id of the logic that drives a net, equal only for equal structure."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.shapes[current] = table.setdefault(key, len(table))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.netlist.cells[name]
            pending = [connections[p] for p in self.inputs[master] if p in connections
                       and connections[p] not in self.shapes]
            if pending:
                stack.extend(pending)
                continue
            shape = (self.functions[master][pin],
                     tuple((p, self.shapes[connections[p]]) for p in self.inputs[master] if p in connections))
            self.shapes[current] = table.setdefault(shape, len(table))
            stack.pop()
        return self.shapes[net]

    shapes = None

    def value(self, net, chunk):
        if self.values_chunk != chunk:
            self.values = {}
            self.values_chunk = chunk
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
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

    values_chunk = None


# Each chunk of patterns gives every source its own probability of a one, so
# that wide conditions (a counter at one value, pointers equal) occur too
BIASES = (1, 4, 8, 12, 15)
CHUNKS = 48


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


def observed_points(evaluator):
    """Register, block and output-port inputs, keyed by names both netlists share."""
    netlist = evaluator.netlist
    points = {}
    for name, (master, connections) in netlist.cells.items():
        combinational = master in evaluator.functions and not evaluator.sequential.get(master)
        if combinational:
            continue
        outputs = evaluator.outputs_of(master, connections)
        for pin, net in connections.items():
            if pin not in outputs:
                points[("pin", base_name(name), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and port in evaluator.driver:
            points[("port", port)] = port
    return points


# Cone of a changed point in the new netlist

def new_cone(evaluator, net, reusable):
    """Combinational cells that drive a net, back to shared sources or to
    logic that the released netlist already holds."""
    cells = []
    seen = set()
    queue = deque([net])
    while queue:
        current = queue.popleft()
        if evaluator.leaf_key(current) is not None or current in reusable:
            continue
        name, _ = evaluator.driver[current]
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        master, connections = evaluator.netlist.cells[name]
        for pin in evaluator.inputs[master]:
            if pin in connections:
                queue.append(connections[pin])
    return cells


def tcl_word(text):
    return "{" + text + "}"


def layout_nets(path):
    """Net names of the routed netlist."""
    names = set()
    for match in re.finditer(r"\.\w+\s*\(\s*(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\)", open(path).read()):
        names.add(normal(match.group(1)))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database that the ECO edits")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scope", required=True, help="instance prefix that may change, such as u_decision.")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_edge_")
    args = parser.parse_args()

    # Read both netlists
    library = read_liberty(args.liberty)
    print(f"eco_patch: reading {args.old}", flush=True)
    old = Evaluator(Netlist(args.old), library)
    print(f"eco_patch: reading {args.new}", flush=True)
    new = Evaluator(Netlist(args.new), library)
    print(f"eco_patch: reading {args.layout}", flush=True)
    routed = layout_nets(args.layout)
    lines = []
    errors = []

    # Pair the registers, blocks and output ports
    old_points = observed_points(old)
    new_points = observed_points(new)
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    lines.append(f"old netlist {args.old}: {len(old.netlist.cells)} cells, {len(old_points)} observed points")
    lines.append(f"new netlist {args.new}: {len(new.netlist.cells)} cells, {len(new_points)} observed points")
    # Registers, clock gates and latches of both netlists
    for label, evaluator in (("old", old), ("new", new)):
        sequential = sorted(name for name, (master, _) in evaluator.netlist.cells.items()
                            if evaluator.sequential.get(master))
        lines.append(f"sequential cells of the {label} netlist: {len(sequential)}")
        if label == "old":
            old_sequential = {base_name(name) for name in sequential}
        elif {base_name(name) for name in sequential} != old_sequential:
            errors.append("the netlists' sequential cells differ in name")
        else:
            lines.append("sequential cells: the same names in both netlists")
    for key in only_old:
        errors.append(f"point only in the old netlist: {'/'.join(key[1:])}")
    for key in only_new:
        errors.append(f"point only in the new netlist: {'/'.join(key[1:])}")

    # Compare structure first: equal structure over the same sources is equal logic
    shared = sorted(set(old_points) & set(new_points))
    table = {}
    old.shapes = {}
    new.shapes = {}
    candidates = [key for key in shared
                  if old.structure(old_points[key], table) != new.structure(new_points[key], table)]
    lines.append(f"points of equal structure: {len(shared) - len(candidates)} of {len(shared)}")
    print(f"eco_patch: {len(candidates)} points differ in structure, simulating them", flush=True)

    # Simulate the rest over biased random sources until they differ
    changed = []
    undecided = list(candidates)
    for chunk in range(CHUNKS):
        still = []
        for key in undecided:
            if old.value(old_points[key], chunk) != new.value(new_points[key], chunk):
                changed.append(key)
            else:
                still.append(key)
        undecided = still
    changed.sort()
    lines.append(f"points that differ in simulation: {len(changed)}")
    for key in changed:
        lines.append(f"  {'/'.join(key[1:])}")
        if key[0] != "pin" or not key[1].startswith(args.scope):
            errors.append(f"changed point outside {args.scope}: {'/'.join(key[1:])}")
    lines.append(f"points of other structure that no pattern told apart ({CHUNKS} x {PATTERN_BITS} patterns): "
                 f"{len(undecided)}")
    for key in undecided[:20]:
        lines.append(f"  {'/'.join(key[1:])}")
    if len(undecided) > 20:
        lines.append(f"  and {len(undecided) - 20} more")

    # Nets of the new cones, down to shared sources
    cone_nets = set()
    for key in changed:
        for name in new_cone(new, new_points[key], {}):
            master, connections = new.netlist.cells[name]
            cone_nets.update(connections[pin] for pin in new.functions[master] if pin in connections)
    cone_nets -= {new_points[key] for key in changed}

    # Match them to nets of the released logic that the routed database still
    # holds, by their values over every pattern. A match is not a proof: the
    # equivalence check of the edited netlist is.
    print(f"eco_patch: matching {len(cone_nets)} new nets to the released logic", flush=True)
    candidates_old = sorted(net for net in old.shapes if old.leaf_key(net) is None and net in routed)
    old_signatures = defaultdict(list)
    new_signatures = defaultdict(list)
    for chunk in range(CHUNKS):
        for net in candidates_old:
            old_signatures[net].append(old.value(net, chunk))
        for net in cone_nets:
            new_signatures[net].append(new.value(net, chunk))
    constant = {tuple([0] * CHUNKS), tuple([old.mask] * CHUNKS)}
    by_signature = {}
    for net in candidates_old:
        signature = tuple(old_signatures[net])
        if signature not in constant:
            by_signature.setdefault(signature, net)
    reusable = {}
    for net in cone_nets:
        signature = tuple(new_signatures[net])
        if signature in by_signature:
            reusable[net] = by_signature[signature]

    # Collect the new cells
    cone_cells = []
    for key in changed:
        for name in new_cone(new, new_points[key], reusable):
            if name not in cone_cells:
                cone_cells.append(name)

    # Released cells that only the changed points read, unless reused
    reused_old = {reusable[net] for name in cone_cells for net in new.netlist.cells[name][1].values()
                  if net in reusable}
    old_cone = []
    for key in changed:
        for name in new_cone(old, old_points[key], {}):
            if name not in old_cone:
                old_cone.append(name)
    dead = set()
    changed_loads = {(key[1], key[2]) for key in changed}
    grown = True
    while grown:
        grown = False
        for name in old_cone:
            if name in dead:
                continue
            master, connections = old.netlist.cells[name]
            live = False
            for pin in old.functions[master]:
                net = connections.get(pin)
                if net is None:
                    continue
                if net in old.netlist.ports or net in reused_old:
                    live = True
                for load, load_pin in old.loads[net]:
                    if load in dead or (base_name(load), load_pin) in changed_loads:
                        continue
                    live = True
            if not live:
                dead.add(name)
                grown = True
    lines.append(f"cells to add: {len(cone_cells)}, reusing {len(reused_old)} nets of the released logic")
    lines.append(f"released cells that only the changed points read: {len(dead)} of {len(old_cone)}")
    counts = defaultdict(int)
    for name in cone_cells:
        counts[new.netlist.cells[name][0]] += 1
    for master in sorted(counts):
        lines.append(f"  add {master}: {counts[master]}")
    added_sequential = [master for master in counts if new.sequential.get(master)]
    lines.append(f"sequential cells to add: {len(added_sequential)}")
    if added_sequential:
        errors.append(f"the patch adds sequential cells: {added_sequential}")
    counts = defaultdict(int)
    for name in dead:
        counts[old.netlist.cells[name][0]] += 1
    for master in sorted(counts):
        lines.append(f"  released {master}: {counts[master]}")

    # Name the new cells and nets
    cell_names = {name: f"{args.prefix}{index}" for index, name in enumerate(cone_cells)}
    net_names = {}
    sources = {}
    cells_tcl = []
    for name in cone_cells:
        master, connections = new.netlist.cells[name]
        pins = []
        for pin, net in sorted(connections.items()):
            key = new.leaf_key(net)
            if net in reusable:
                key = ("net", reusable[net])
            if key is None:
                net_names.setdefault(net, f"{args.prefix}net_{len(net_names)}")
                pins.append(f"{pin} {net_names[net]}")
            elif key[0] in ("pin", "port", "net"):
                sources.setdefault(net, (f"{args.prefix}source_{len(sources)}", key))
                pins.append(f"{pin} {sources[net][0]}")
            else:
                errors.append(f"{name} pin {pin} reads {key}")
        cells_tcl.append(f"  {{{cell_names[name]} {master} {{{' '.join(pins)}}}}}")

    # Points that the new logic drives
    targets_tcl = []
    for key in changed:
        net = new_points[key]
        if key[0] == "pin" and net in net_names:
            targets_tcl.append(f"  {{{tcl_word(key[1])} {key[2]} {net_names[net]}}}")
        else:
            errors.append(f"changed point {'/'.join(key[1:])} is not driven by a new cell")
    sources_tcl = []
    for net, (source, key) in sources.items():
        if key[0] == "pin":
            sources_tcl.append(f"  {{{source} pin {tcl_word(key[1])} {key[2]}}}")
        else:
            sources_tcl.append(f"  {{{source} {key[0]} {tcl_word(key[1])} {{}}}}")

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_patch.py from {args.old} and {args.new}\n")
        handle.write(f"set eco_prefix {args.prefix}\n")
        handle.write(f"set eco_synthesized_cells {len(cone_cells)}\n")
        handle.write(f"set eco_released_cells {len(dead)}\n")
        handle.write("set eco_sources {\n" + "\n".join(sources_tcl) + "\n}\n")
        handle.write("set eco_cells {\n" + "\n".join(cells_tcl) + "\n}\n")
        handle.write("set eco_targets {\n" + "\n".join(targets_tcl) + "\n}\n")

    for error in errors:
        lines.append(f"ERROR: {error}")
    lines.append("netlist difference: " + ("FAIL" if errors else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
