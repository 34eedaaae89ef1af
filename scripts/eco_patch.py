#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the block.

Each register input and output port of the new netlist gets a structural signature of its
fan-in cone, down to registers, macros, clock gates, input ports and constants. Where the
signature differs from the old netlist's, or the register is new, the cone of the new
netlist enters the patch. The patch is written as Tcl lists for flow/eco_patch.tcl.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|\$_(S?DFF|DFFE|SDFFC?E)[A-Z0-9_]*_$)")
TIE = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}
CLOCK_PINS = {"CLK", "C"}
COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_"}


def read_directions(platform):
    directions = {}
    for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        pin = None
        with open(lef) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions


def is_output(directions, master, pin):
    if master.startswith("$_"):
        return pin in ("Y", "Q")
    return directions[master].get(pin) == "OUTPUT"


def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.alias = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = re.sub(r"\(\*.*?\*\)", "", statement).strip()
            if not statement or statement.startswith("endmodule"):
                continue
            match = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if match:
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = name_of(name)
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind in ("input", "output", "inout"):
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                left_bits = self.bits(left)
                right_bits = self.bits(right)
                if len(left_bits) != len(right_bits):
                    raise SystemExit(f"unequal assign ({len(left_bits)} and {len(right_bits)} bits): {statement[:200]}")
                for target, source in zip(left_bits, right_bits):
                    self.alias[target] = source
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"unparsed statement: {statement[:200]}")
            master, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", pins):
                net = net.strip()
                if net:
                    bits = self.bits(net)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        # a macro's bus, most significant bit first
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
            self.cells[name_of(name)] = (name_of(master), connections)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            parts = re.findall(r"\\\S+\s|[^,\s][^,]*", inner)
            return [bit for part in parts for bit in self.bits(part)]
        match = re.match(r"^(\d+)'d(\d+)$", expression)
        if match:
            width, value = int(match.group(1)), int(match.group(2))
            return [f"const:{(value >> index) & 1}" for index in reversed(range(width))]
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if match:
            width, base, digits = match.groups()
            bits = []
            for digit in digits.lower():
                size = 4 if base == "h" else 1
                if digit in "xz":
                    bits += ["x"] * size
                else:
                    bits += list(format(int(digit, 16), f"0{size}b"))
            bits = (["0"] * int(width) + bits)[-int(width):]
            return [f"const:{bit}" for bit in bits]
        if expression.startswith("\\"):
            expression = name_of(expression)
            if expression in self.widths:
                high, low = self.widths[expression]
                step = -1 if high >= low else 1
                return [f"{expression}[{index}]" for index in range(high, low + step, step)]
            return [expression]
        match = re.match(r"^([\w$.]+)\[(\d+):(\d+)\]$", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise SystemExit(f"alias loop at {net}")
        return net

    def index(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            if master not in directions and not master.startswith("$_"):
                raise SystemExit(f"no LEF for {master}")
            for pin, net in connections.items():
                net = self.resolve(net)
                connections[pin] = net
                if is_output(directions, master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.inputs = set()
        for port, kind in self.ports.items():
            for bit in self.bits(port):
                if kind == "input":
                    self.inputs.add(bit)

    def outputs(self):
        return [bit for port, kind in sorted(self.ports.items()) if kind == "output" for bit in self.bits(port)]


class Signatures:
    def __init__(self):
        self.table = {}

    def key(self, netlist, net, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            boundary = self.boundary(netlist, current)
            if boundary is not None:
                cache[current] = self.table.setdefault(boundary, len(self.table))
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, connections = netlist.cells[cell]
            inputs = sorted((p, n) for p, n in connections.items() if n != current or p != pin)
            missing = [n for p, n in inputs if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            if master in COMMUTATIVE:
                # operand order is not kept by the steps before the flop mapping
                signature = (master, pin, tuple(sorted(cache[n] for p, n in inputs)))
            else:
                signature = (master, pin, tuple((p, cache[n]) for p, n in inputs))
            cache[current] = self.table.setdefault(signature, len(self.table))
            stack.pop()
        return cache[net]

    @staticmethod
    def boundary(netlist, net):
        if net.startswith("const:"):
            return ("const", net)
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if master in TIE:
            return ("const", TIE[master])
        if SEQUENTIAL.match(master):
            return ("register", cell, pin)
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="gate netlist of the base RTL, from flow/synth_structure.tcl")
    parser.add_argument("new", help="gate netlist of the new RTL, from flow/synth_structure.tcl")
    parser.add_argument("synthesized", help="synthesized netlist of the new RTL, whose cones are copied")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="patch for flow/eco_patch.tcl")
    parser.add_argument("--summary", required=True, help="register and output list of the patch")
    args = parser.parse_args()

    directions = read_directions(args.platform)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old.index(directions)
    new.index(directions)
    final = Netlist(args.synthesized)
    final.index(directions)
    signatures = Signatures()
    old_cache = {}
    new_cache = {}

    # endpoints whose cone differs or is new
    changed = []
    new_registers = []
    for name in sorted(new.cells):
        master, connections = new.cells[name]
        if not SEQUENTIAL.match(master):
            continue
        if name not in old.cells:
            if not master.startswith("$_"):
                raise SystemExit(f"new sequential cell {name} ({master}) is not a flop")
            new_registers.append(name)
            continue
        old_master, old_connections = old.cells[name]
        for pin, net in sorted(connections.items()):
            if is_output(directions, master, pin):
                continue
            if pin not in old_connections:
                raise SystemExit(f"{name}/{pin} is not connected in the base")
            if signatures.key(new, net, new_cache) != signatures.key(old, old_connections[pin], old_cache):
                if pin in CLOCK_PINS:
                    raise SystemExit(f"the clock of {name} changes")
                changed.append((name, pin, net))
    outputs = []
    old_outputs = set(old.outputs())
    for port in new.outputs():
        if port not in old_outputs:
            raise SystemExit(f"new output port {port}")
        net = new.resolve(port)
        if signatures.key(new, net, new_cache) != signatures.key(old, old.resolve(port), old_cache):
            outputs.append((port, net))
    removed = sorted(name for name, (master, _) in old.cells.items() if SEQUENTIAL.match(master) and name not in new.cells)
    if removed:
        raise SystemExit(f"registers of the base missing from the new netlist: {removed[:10]}")

    # the same endpoints in the synthesized netlist
    for name in new_registers + [name for name, _, _ in changed]:
        if name not in final.cells or not final.cells[name][0].startswith("DFF"):
            raise SystemExit(f"{name} is no flop of the synthesized netlist")
    changed_registers = sorted(set(name for name, _, _ in changed))
    changed = [(name, "D", final.cells[name][1]["D"]) for name in changed_registers]
    outputs = [(port, final.resolve(port)) for port, _ in outputs]
    new = final

    # cones
    cone = set()
    roots = [net for _, _, net in changed] + [net for _, net in outputs]
    roots += [new.cells[name][1]["D"] for name in new_registers]
    stack = list(roots)
    while stack:
        net = stack.pop()
        if Signatures.boundary(new, net) is not None:
            continue
        cell, _ = new.driver[net]
        if cell in cone:
            continue
        cone.add(cell)
        stack.extend(new.cells[cell][1].values())

    # names: new cells and nets take the prefix, new registers their synthesized names
    cell_names = {cell: f"patch_cell_{index}" for index, cell in enumerate(sorted(cone))}
    net_names = {}

    def reference(net):
        boundary = Signatures.boundary(new, net)
        if boundary is None:
            if net not in net_names:
                net_names[net] = f"patch_net_{len(net_names)}"
            return ["new", net_names[net]]
        if boundary[0] == "const":
            return ["tie", str(boundary[1]).replace("const:", "")]
        if boundary[0] == "port":
            return ["port", net]
        if boundary[0] == "register":
            return ["pin", boundary[1], boundary[2]]
        raise SystemExit(f"cone reaches the undriven net {net}")

    def tcl(items):
        return " ".join("{" + str(item) + "}" if isinstance(item, str) else "{" + tcl(item) + "}" for item in items)

    lines = []
    for cell in sorted(cone, key=lambda c: int(cell_names[c].split("_")[-1])):
        master, connections = new.cells[cell]
        pins = []
        for pin, net in sorted(connections.items()):
            pins += [pin, reference(net)]
        lines.append(tcl(["cell", cell_names[cell], master, pins]))
    for name in new_registers:
        master, connections = new.cells[name]
        clock = new.resolve(connections["CLK"])
        lines.append(tcl(["register", name, master, ["D", reference(connections["D"]), "CLK", reference(clock)]]))
    for name, pin, net in changed:
        lines.append(tcl(["endpoint", name, pin, reference(net)]))
    for port, net in outputs:
        lines.append(tcl(["output", port, reference(net)]))
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    # register list
    with open(args.summary, "w") as channel:
        channel.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            channel.write(f"  new {name}\n")
        channel.write(f"registers with a new cone {len(set(n for n, _, _ in changed))}\n")
        for name, pin, _ in changed:
            channel.write(f"  changed {name}/{pin}\n")
        channel.write(f"outputs with a new cone {len(outputs)}\n")
        for port, _ in outputs:
            channel.write(f"  output {port}\n")
        channel.write(f"cells copied in {len(cone)}\n")
        counts = defaultdict(int)
        for cell in cone:
            counts[new.cells[cell][0]] += 1
        for master in sorted(counts):
            channel.write(f"  {master} {counts[master]}\n")
    print(f"patch: {len(new_registers)} new registers, {len(set(n for n, _, _ in changed))} registers and {len(outputs)} outputs with new cones, {len(cone)} cells")


if __name__ == "__main__":
    main()
