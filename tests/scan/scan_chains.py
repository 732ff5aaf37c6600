#!/usr/bin/env python3
"""Traces the scan chains of gate-level netlists and writes the testbench's chain include."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")
CLOCK_PASS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "ICG": ("CLK", "GCLK")}
PIN = re.compile(r"\.\s*(\w+)\s*\(")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.alias = {}
        self.loads = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top(text, separator):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def expand(expression, width, module):
    """Bit nets of an expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for item in split_top(expression[1:-1], ","):
            bits.extend(expand(item, None, module))
        return bits
    key = net_key(expression)
    if width and width > 1 and not key.startswith("\\") and "[" not in key:
        declared = module.widths.get(key, width)
        return [f"{key}[{bit}]" for bit in range(declared - 1, -1, -1)]
    return [key]


def parse_connections(text):
    connections = []
    index = 0
    while True:
        match = PIN.search(text, index)
        if not match:
            break
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        connections.append((match.group(1), text[match.end():position - 1]))
        index = position
    return connections


def parse(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            statements = split_top(match.group(3), ";")
            for statement in statements:
                statement = statement.strip()
                declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
                if declaration:
                    width = 1
                    if declaration.group(2):
                        width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                    for name in declaration.group(5).split(","):
                        name = net_key(name)
                        module.ports.append(name)
                        module.widths[name] = width
                        module.directions[name] = declaration.group(1)
                    continue
                if re.match(r"^(wire|reg|supply0|supply1)\b", statement):
                    continue
                assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if assignment:
                    left = module.canonical(net_key(assignment.group(1)))
                    right = module.canonical(net_key(assignment.group(2)))
                    if left != right:
                        module.alias[left] = right
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise NetlistError(f"{path}: module {module.name}: unparsed statement: {statement[:80]}")
                module.instances.append((instance.group(1), net_key(instance.group(2)),
                                         parse_connections(instance.group(3))))
            modules[module.name] = module
    if not modules:
        raise NetlistError("no module found in " + " ".join(paths))
    for module in modules.values():
        resolved = []
        for cell, name, connections in module.instances:
            pins = {}
            child = modules.get(cell)
            for pin, expression in connections:
                if not expression.strip():
                    continue
                width = child.widths.get(pin, 1) if child else None
                bits = expand(expression, width, module)
                if child and width > 1:
                    if len(bits) != width:
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(bits)} of {width} bits")
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = module.canonical(bit)
                elif len(bits) == 1:
                    pins[pin] = module.canonical(bits[0])
                else:
                    pins[pin] = [module.canonical(bit) for bit in bits]
            resolved.append((cell, name, pins))
            for pin, net in pins.items():
                if isinstance(net, str):
                    module.loads.setdefault(net, []).append((cell, name, pin))
        module.instances = resolved
    return modules


def closure(module, pins_of, net):
    """Nets that a net reaches through buffers and inverters, with their inversion."""
    reached = {net: 0}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for cell, name, pin in module.loads.get(current, []):
            if pin == "A" and cell.startswith(("BUF", "HB", "INV")):
                output = pins_of[name].get("Y")
                if isinstance(output, str) and output not in reached:
                    reached[output] = reached[current] ^ cell.startswith("INV")
                    frontier.append(output)
    return reached


def trace(modules, module, chain, path=""):
    """Flops, lockup latches, inversion and segments of one chain from scan_in to scan_out.

    Buffers and inverters that repair or the clock tree steps put on a chain
    net are passed, so a chain element may sit behind a buffer tree. A
    segment is a run of flops of one level, named by its instance path.
    """
    end = module.canonical(f"scan_out[{chain}]")
    net = module.canonical(f"scan_in[{chain}]")
    flops = 0
    latches = 0
    inverts = 0
    first = last = None
    segments = []
    level = path.rstrip("/").replace("\\", "") or "top"
    pins_of = {name: pins for _, name, pins in module.instances}
    limit = len(module.instances) + 2
    while True:
        reached = closure(module, pins_of, net)
        steps = [(cell, name, pin, reached[candidate]) for candidate in reached
                 for cell, name, pin in module.loads.get(candidate, [])
                 if (pin == "SI" and SCAN_FLOP.match(cell)) or (pin == "D" and LATCH.match(cell))
                 or (cell in modules and pin == f"scan_in[{chain}]")]
        if end in reached and not steps:
            inverts ^= reached[end]
            break
        if len(steps) != 1:
            what = "ends" if not steps else "forks"
            raise NetlistError(f"chain {chain} {what} at net {path}{net} after {flops} flops")
        cell, name, pin, inversion = steps[0]
        inverts ^= inversion
        if pin == "SI":
            flops += 1
            if segments and segments[-1][0] == level:
                segments[-1][1] += 1
            else:
                segments.append([level, 1])
            inverts ^= 1
            first = first or path + name
            last = path + name
            net = pins_of[name].get("QN")
        elif pin == "D":
            latches += 1
            net = pins_of[name].get("Q")
        else:
            inner = trace(modules, modules[cell], chain, f"{path}{name}/")
            flops += inner["length"]
            latches += inner["latches"]
            segments += inner["segments"]
            inverts ^= inner["inverts"]
            first = first or inner["first"]
            last = inner["last"] or last
            net = pins_of[name].get(f"scan_out[{chain}]")
        if not isinstance(net, str):
            raise NetlistError(f"chain {chain}: output of {path}{name} is open")
        limit -= 1
        if limit < 0:
            raise NetlistError(f"chain {chain} loops")
    return {"length": flops, "latches": latches, "inverts": inverts, "first": first, "last": last,
            "segments": segments}


def clock_ports(modules, module, memo):
    """Input ports that reach a clock pin, through buffers, inverters and clock gates."""
    if module.name in memo:
        return memo[module.name]
    memo[module.name] = set()
    found = set()
    pins_of = {name: pins for _, name, pins in module.instances}
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        widths = module.widths[port]
        nets = [port] if widths == 1 else [f"{port}[{bit}]" for bit in range(widths)]
        frontier = [module.canonical(net) for net in nets]
        seen = set()
        while frontier and port not in found:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in module.loads.get(net, []):
                child = modules.get(cell)
                if child:
                    base = pin.split("[")[0]
                    if base in clock_ports(modules, child, memo):
                        found.add(port)
                    continue
                if pin == "CLK" and not cell.startswith("ICG"):
                    found.add(port)
                    continue
                for prefix, (entry, exit) in CLOCK_PASS.items():
                    if cell.startswith(prefix) and pin == entry:
                        if isinstance(pins_of[name].get(exit), str):
                            frontier.append(pins_of[name][exit])
    memo[module.name] = found
    return found


def read_report(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(\d+)\s+(\d+)\s+\d+\s+\d+\s+(yes|no)\s+(\d+)\s", line)
                if match:
                    rows[int(match.group(1))] = (int(match.group(2)), match.group(3) == "yes")
    except OSError as error:
        raise NetlistError(f"cannot read chain report {path}: {error}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", action="append", default=[],
                        help="chain report whose lengths and inversions must match the netlist")
    parser.add_argument("--include", required=True, help="testbench include to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"top module {arguments.top} not in the netlists")
        top = modules[arguments.top]
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in top.widths:
                raise NetlistError(f"top module has no port {port}")
        if top.widths["scan_in"] != arguments.chains or top.widths["scan_out"] != arguments.chains:
            raise NetlistError(f"scan ports are not {arguments.chains} bits wide")

        chains = [trace(modules, top, chain) for chain in range(arguments.chains)]
        blocks = sorted(name.replace("\\", "") for cell, name, _ in top.instances if cell in modules)
        for chain, figures in enumerate(chains):
            route = " > ".join(f"{level} {count}" for level, count in figures["segments"])
            print(f"chain {chain:2d}: {figures['length']} flops, {figures['latches']} lockup latches, "
                  f"{'inverting' if figures['inverts'] else 'not inverting'}, {figures['first']} .. {figures['last']}"
                  + (f", {route}" if blocks else ""))

        # Every chain passes each block copy once, whole
        for chain, figures in enumerate(chains):
            passed = sorted(level.split("/")[0] for level, _ in figures["segments"] if level != "top")
            if passed != blocks:
                raise NetlistError(f"chain {chain} passes {', '.join(passed) or 'no block'}, "
                                   f"not each of {', '.join(blocks)} once")
        for path in arguments.report:
            rows = read_report(path)
            if sorted(rows) != list(range(arguments.chains)):
                raise NetlistError(f"chain report {path} lists chains {sorted(rows)}")
            for chain, (length, inverts) in rows.items():
                if (length, inverts) != (chains[chain]["length"], bool(chains[chain]["inverts"])):
                    raise NetlistError(f"chain {chain}: report {path} gives {length} flops "
                                       f"(inverting {inverts}), the netlist {chains[chain]['length']}")
            print(f"chain report {path} agrees")

        clocks = sorted(clock_ports(modules, top, {}))
        if not clocks:
            raise NetlistError("no clock port found")
        print("clock ports driven by scan_clk: " + " ".join(clocks))
    except NetlistError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    lines = [f"localparam integer CHAINS = {arguments.chains};",
             f"localparam integer LONGEST = {max(chain['length'] for chain in chains)};",
             "integer chain_length [0:CHAINS-1];",
             "reg chain_inverts [0:CHAINS-1];",
             "initial begin"]
    for chain, figures in enumerate(chains):
        lines.append(f"    chain_length[{chain}] = {figures['length']};")
        lines.append(f"    chain_inverts[{chain}] = 1'b{figures['inverts']};")
    lines.append("end")
    lines.append("")
    connections = []
    for port in top.ports:
        width = top.widths[port]
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in clocks:
            connections.append(f"    .{port}(scan_clk)")
        elif top.directions[port] == "input":
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(f"{arguments.top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(arguments.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    return 0


if __name__ == "__main__":
    sys.exit(main())
