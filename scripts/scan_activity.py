#!/usr/bin/env python3
"""Activity of the scan shift simulation for the power measurement."""

import argparse
import json
import re
import subprocess
import sys

SHIFTING = re.compile(r"^shifting (\d+) chains for (\d+) cycles of ([0-9.]+) ns")


# ---------------------------------------------------------------- simulate

def simulate(args):
    command = args.command
    if command and command[0] == "--":
        command = command[1:]
    if not command:
        sys.exit("scan_activity.py simulate: no simulator command after --")
    expect = [word[len("+expect="):] for word in command if word.startswith("+expect=")]
    if len(expect) != 1:
        sys.exit("scan_activity.py simulate: the command holds no single +expect=FILE")
    lengths = []
    with open(expect[0]) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                lengths.append(int(line, 16))
    if not lengths:
        sys.exit("scan_activity.py simulate: %s holds no chain length" % expect[0])
    longest = max(lengths)
    start_ns = args.drive_ns + args.period_ns * (longest + args.settle)
    start_ticks = int(round(start_ns * 1000.0 / args.tick_ps))
    fields = {"saif": args.saif, "scope": args.scope, "from": str(start_ticks)}
    try:
        added = [word.format(**fields) for word in args.options.split(",") if word]
    except KeyError as error:
        sys.exit("scan_activity.py simulate: --options names no field %s" % error)
    if not any(str(start_ticks) in word for word in added):
        sys.exit("scan_activity.py simulate: --options must hold {from}")
    full = command + added
    window = {"saif": args.saif, "scope": args.scope, "longest_chain": longest,
              "settle_cycles": args.settle, "drive_ns": args.drive_ns,
              "from_ns": start_ns, "tick_ps": args.tick_ps}
    process = subprocess.Popen(full, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, bufsize=1)
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        match = SHIFTING.match(line)
        if match:
            window["chains"] = int(match.group(1))
            window["cycles"] = int(match.group(2))
            window["period_ns"] = float(match.group(3))
    status = process.wait()
    if "cycles" in window:
        window["to_ns"] = args.drive_ns + window["period_ns"] * window["cycles"]
        window["window_cycles"] = window["cycles"] - longest - args.settle
    with open(args.saif + ".window", "w") as handle:
        json.dump(window, handle, indent=1)
        handle.write("\n")
    return status


# ---------------------------------------------------------------- SAIF

SAIF_TOKEN = re.compile(r'\s*(?:(\()|(\))|"([^"]*)"|((?:\\.|[^\s()\\])+))')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def saif_tokens(text):
    position = 0
    size = len(text)
    while position < size:
        match = SAIF_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError("unreadable activity text at %d" % position)
            return
        position = match.end()
        if match.group(1):
            yield "("
        elif match.group(2):
            yield ")"
        elif match.group(3) is not None:
            yield '"' + match.group(3)
        elif match.group(4) is not None:
            yield match.group(4)


def read_saif(path):
    """Returns (header, instance tree); the tree is {"nets": {}, "children": {}}."""
    with open(path) as handle:
        text = handle.read()
    tokens = saif_tokens(text)
    stack = []
    root = None
    header = {}
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            item = stack.pop()
            if stack:
                stack[-1].append(item)
            else:
                root = item
        else:
            stack[-1].append(token)
    if root is None or not root or root[0] != "SAIFILE":
        raise ValueError("%s is no SAIF file" % path)

    def instance(node):
        tree = {"nets": {}, "children": {}}
        for entry in node[2:]:
            if not isinstance(entry, list) or not entry:
                continue
            if entry[0] in ("NET", "PORT"):
                for net in entry[1:]:
                    if isinstance(net, list) and net:
                        values = {}
                        for state in net[1:]:
                            if isinstance(state, list) and len(state) >= 2:
                                values[state[0]] = int(state[1])
                        tree["nets"][unescape(net[0])] = values
            elif entry[0] == "INSTANCE":
                tree["children"][unescape(entry[1])] = instance(entry)
        return tree

    top = {"nets": {}, "children": {}}
    for entry in root[1:]:
        if not isinstance(entry, list) or not entry:
            continue
        key = entry[0]
        if key == "INSTANCE":
            top["children"][unescape(entry[1])] = instance(entry)
        elif key == "TIMESCALE":
            header["timescale"] = " ".join(entry[1:])
        elif key == "DURATION":
            header["duration"] = int(entry[1])
        elif key == "DIVIDER":
            header["divider"] = entry[1] if len(entry) > 1 else "/"
    return header, top


def find_scope(tree, scope):
    node = tree
    for name in [part for part in re.split(r"[./]", scope) if part]:
        if name not in node["children"]:
            raise KeyError("scope %s: no instance %s in the activity file" % (scope, name))
        node = node["children"][name]
    return node


# ---------------------------------------------------------------- netlist

VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
    r"(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.))", re.S)


def verilog_tokens(text):
    position = 0
    size = len(text)
    while position < size:
        match = VERILOG_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield ("id", match.group(2)[1:])
        elif match.group(3):
            yield ("id", match.group(3))
        elif match.group(4):
            yield ("num", match.group(4))
        elif match.group(5) and not match.group(5).isspace():
            yield ("sym", match.group(5))


def constant_bits(text):
    """Bits of a sized constant, MSB first, as '0', '1' or 'x'."""
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    width = int(width)
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    per = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    for digit in digits:
        if digit in "xz":
            bits += ["x"] * per
        else:
            bits += list(format(int(digit, 16), "0%db" % per))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}      # declared vectors: name -> (msb, lsb)
        self.ports = []       # port names in declaration order
        self.instances = []   # (cell, name, [(pin, [bit, ...])])


def read_netlist(path):
    with open(path) as handle:
        tokens = list(verilog_tokens(handle.read()))
    modules = {}
    index = 0
    count = len(tokens)

    def expression(position):
        """Parses one connection expression; returns (bits MSB first, position)."""
        kind, value = tokens[position]
        if kind == "sym" and value == "{":
            bits = []
            position += 1
            while not (tokens[position] == ("sym", "}")):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = expression(position)
                bits += part
            return bits, position + 1
        if kind == "num":
            return [("const", bit) for bit in constant_bits(value)], position + 1
        if kind == "id":
            position += 1
            if position < count and tokens[position] == ("sym", "["):
                msb = int(tokens[position + 1][1])
                if tokens[position + 2] == ("sym", ":"):
                    lsb = int(tokens[position + 3][1])
                    position += 5
                else:
                    lsb = msb
                    position += 3
                step = -1 if msb >= lsb else 1
                return [("net", "%s[%d]" % (value, bit)) for bit in range(msb, lsb + step, step)], position
            ranges = module.ranges.get(value)
            if ranges:
                msb, lsb = ranges
                step = -1 if msb >= lsb else 1
                return [("net", "%s[%d]" % (value, bit)) for bit in range(msb, lsb + step, step)], position
            return [("net", value)], position
        raise ValueError("%s: unexpected %s in a connection" % (path, value))

    module = None
    while index < count:
        kind, value = tokens[index]
        if kind == "id" and value == "module":
            module = Module(tokens[index + 1][1])
            modules[module.name] = module
            while tokens[index] != ("sym", ";"):
                index += 1
            index += 1
            continue
        if module is None:
            index += 1
            continue
        if kind == "id" and value == "endmodule":
            module = None
            index += 1
            continue
        if kind == "id" and value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            index += 1
            msb = lsb = None
            if tokens[index] == ("sym", "["):
                msb = int(tokens[index + 1][1])
                lsb = int(tokens[index + 3][1])
                index += 5
            while tokens[index] != ("sym", ";"):
                if tokens[index][0] == "id":
                    name = tokens[index][1]
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if value in ("input", "output", "inout"):
                        module.ports.append(name)
                index += 1
            index += 1
            continue
        if kind == "id" and value == "assign":
            raise ValueError("%s: assign statements are not read" % path)
        if kind == "id":
            # cell instance: CELL [#(...)] NAME ( .PIN(expr), ... );
            cell = value
            index += 1
            if tokens[index] == ("sym", "#"):
                depth = 0
                while True:
                    index += 1
                    if tokens[index] == ("sym", "("):
                        depth += 1
                    elif tokens[index] == ("sym", ")"):
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
            name = tokens[index][1]
            index += 1
            if tokens[index] != ("sym", "("):
                raise ValueError("%s: cannot read instance %s" % (path, name))
            index += 1
            connections = []
            while tokens[index] != ("sym", ")"):
                if tokens[index] == ("sym", ","):
                    index += 1
                    continue
                if tokens[index] != ("sym", "."):
                    raise ValueError("%s: instance %s connects by order" % (path, name))
                pin = tokens[index + 1][1]
                index += 3
                if tokens[index] == ("sym", ")"):
                    index += 1
                    continue
                bits, index = expression(index)
                index += 1
                connections.append((pin, bits))
            index += 1
            if tokens[index] == ("sym", ";"):
                index += 1
            module.instances.append((cell, name, connections))
            continue
        index += 1
    return modules


# ---------------------------------------------------------------- pins

def write_pins(args):
    header, tree = read_saif(args.saif)
    if header.get("timescale", "").replace(" ", "") not in ("1ps",):
        sys.exit("%s: timescale %s, expected 1 ps" % (args.saif, header.get("timescale")))
    duration = header["duration"]
    scope = find_scope(tree, args.scope)
    modules = read_netlist(args.netlist)
    if args.module not in modules:
        sys.exit("%s holds no module %s" % (args.netlist, args.module))
    module = modules[args.module]
    nets = scope["nets"]

    if args.window:
        with open(args.window) as handle:
            window = json.load(handle)
        expected = (window["to_ns"] - window["from_ns"]) * 1000.0
        if abs(duration - expected) > window["period_ns"] * 1000.0:
            sys.exit("%s lasts %d ps, but the shift after the chains filled lasts %.0f ps"
                     % (args.saif, duration, expected))

    def states(bit):
        kind, value = bit
        if kind == "const":
            if value == "1":
                return {"T0": 0, "T1": duration, "TX": 0, "TC": 0}
            if value == "0":
                return {"T0": duration, "T1": 0, "TX": 0, "TC": 0}
            return {"T0": 0, "T1": 0, "TX": duration, "TC": 0}
        return nets.get(value)

    used = set()
    missing = set()
    found_pins = 0
    missing_pins = 0
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
             '(PROGRAM_NAME "scan_activity.py")', '(DIVIDER / )', '(TIMESCALE 1 ps)',
             '(DURATION %d)' % duration, '(INSTANCE %s' % escape(args.module)]

    def entry(name, values):
        toggles = int(round(values.get("TC", 0) * args.toggle_scale))
        return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (
            escape(name), values.get("T0", 0), values.get("T1", 0), values.get("TX", 0), toggles)

    port_lines = []
    for port in module.ports:
        ranges = module.ranges.get(port)
        names = [port] if not ranges else [
            "%s[%d]" % (port, bit) for bit in range(min(ranges), max(ranges) + 1)]
        for name in names:
            if name in nets:
                port_lines.append(entry(name, nets[name]))
    if port_lines:
        lines.append("(NET")
        lines += port_lines
        lines.append(")")
    skipped = set(args.skip_cell or [])
    high_x = 0
    for cell, name, connections in module.instances:
        if cell in skipped:
            continue
        pins = []
        for pin, bits in connections:
            for position, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - position)
                values = states(bit)
                if values is None:
                    missing.add(bit[1])
                    missing_pins += 1
                    continue
                if bit[0] == "net":
                    used.add(bit[1])
                found_pins += 1
                if values.get("TX", 0) > duration / 2:
                    high_x += 1
                pins.append(entry(pin_name, values))
        if pins:
            lines.append("(INSTANCE %s (NET" % escape(name))
            lines += pins
            lines.append("))")
    lines += [")", ")"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    connected = len(used) + len(missing)
    share = 100.0 * len(used) / connected if connected else 0.0
    print("%s: %d of %d connected nets of %s have activity (%.2f%%), %d cell pins written, "
          "%d without, %d pins unknown over half the window, %.3f us counted%s"
          % (args.out, len(used), connected, args.module, share, found_pins, missing_pins,
             high_x, duration / 1e6,
             "" if args.toggle_scale == 1.0 else ", toggles scaled by %g" % args.toggle_scale))
    for name in sorted(missing)[:10]:
        print("  no activity for net %s" % name)
    if share < args.min_share:
        print("FAIL: fewer than %.1f%% of the nets have activity" % args.min_share)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    run = steps.add_parser("simulate", help="run the simulator with the activity count of the shift")
    run.add_argument("--saif", required=True, help="activity file the simulator writes")
    run.add_argument("--scope", required=True, help="instance whose nets are counted, e.g. scan_tb.dut")
    run.add_argument("--period-ns", type=float, default=40.0, help="the bench's shift period")
    run.add_argument("--drive-ns", type=float, default=50.0, help="time of the bench's first shift")
    run.add_argument("--settle", type=int, default=2, help="cycles after the longest chain is full")
    run.add_argument("--tick-ps", type=float, default=1.0, help="the simulation's time step")
    run.add_argument("--options", required=True,
                     help="the simulator's options of the activity count, comma separated (the runner "
                          "splits its command line at blanks), with the fields {saif}, {scope} and "
                          "{from} (the count's start in time steps); give it as --options=...")
    run.add_argument("command", nargs=argparse.REMAINDER, help="-- the simulator's command line")

    pins = steps.add_parser("pins", help="write the activity of every cell pin")
    pins.add_argument("--saif", required=True, help="the simulator's activity file")
    pins.add_argument("--scope", required=True, help="path of the level in it, e.g. scan_tb/dut/u_corr0")
    pins.add_argument("--netlist", required=True, help="routed netlist of the level")
    pins.add_argument("--module", required=True, help="module of the level")
    pins.add_argument("--out", required=True, help="activity file of the pins")
    pins.add_argument("--window", help="window file of the simulate step, to check the duration")
    pins.add_argument("--skip-cell", action="append", help="cells left to their own figures")
    pins.add_argument("--toggle-scale", type=float, default=1.0,
                      help="multiplies every toggle count, for a bad input")
    pins.add_argument("--min-share", type=float, default=95.0,
                      help="least share of connected nets with activity, in %%")
    args = parser.parse_args()
    if args.step == "simulate":
        return simulate(args)
    return write_pins(args)


if __name__ == "__main__":
    sys.exit(main())
