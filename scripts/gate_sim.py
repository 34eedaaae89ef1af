import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "checks")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "dbe", "base")
REPORTS = os.path.join(ROOT, "build", "flow", "reports", "asap7", "dbe", "base")
PLACED_DB = os.path.join(RESULTS, "3_3_place.odb")
SRAM_MODELS = sorted(glob.glob(os.path.join(ROOT, "sim", "*.sv")))
FLAVOURS = ("R", "L", "SL")


def fail(check, message):
    print(f"{check} FAIL: {message}")
    sys.exit(1)


def run(check, command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(check, f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(check, f"{os.path.basename(command[0])} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        fail(check, f"{os.path.basename(command[0])} exited with {result.returncode} (log {log})")


def write_netlist(check, db, netlist):
    if not os.path.isfile(db):
        fail(check, f"no database {db}")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)

    # Taps, fill and decap have no function and no model, so they stay out of the netlist.
    partial = f"{netlist}.{os.getpid()}"
    script = partial + ".tcl"
    with open(script, "w") as out:
        out.write(
            "read_db {%s}\n"
            "set physical {}\n"
            "foreach lib [[ord::get_db] getLibs] {\n"
            "  foreach master [$lib getMasters] {\n"
            "    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {\n"
            "      lappend physical [$master getName]\n"
            "    }\n"
            "  }\n"
            "}\n"
            "write_verilog -remove_cells $physical {%s}\n" % (db, partial))
    run(check, ["openroad", "-no_init", "-no_splash", "-exit", script], partial + ".log", 600)
    os.replace(partial, netlist)
    os.remove(script)
    os.remove(partial + ".log")


def cell_library(check, path):
    # The kit ships RVT models only. Each module is copied under the L and SL names too, and
    # the primitive tables, which every file repeats, are kept once.
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) != 5:
        fail(check, f"the kit's five RVT cell models are not in {kit}")
    primitives = {}
    modules = []
    for name in files:
        text = open(name).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s.*?^endmodule", text, re.S | re.M)

    # The sequential models read each pin through a delayed_ net that only their timing
    # checks drive, which some Icarus releases leave floating. The checks serve nothing in a
    # zero-delay simulation, so they are dropped and each delayed_ net follows its pin.
    # A flop's output gets 10 ps, so that a register behind a clock gate, which sees its
    # edge a few delta cycles late, still takes the old value of its neighbour.
    outputs = {}
    lines = ["`timescale 1ns/1ps"] + list(primitives.values())
    for module in modules:
        module = re.sub(r"\bspecify\b.*?\bendspecify\b", "", module, flags=re.S)
        for group in re.findall(r"^\s*input\s+([^;]+);", module, re.M):
            for pin in group.split(","):
                if re.search(rf"\bdelayed_{pin.strip()}\b", module):
                    module = module.replace("endmodule", f"\tassign delayed_{pin.strip()} = {pin.strip()};\nendmodule")
        if re.search(r"altos_dff", module):
            module = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", module)
        header = re.match(r"module\s+(\w+)_R\s", module).group(1)
        pins = set()
        for group in re.findall(r"^\s*output\s+([^;]+);", module, re.M):
            pins |= {pin.strip() for pin in group.split(",")}
        for flavour in FLAVOURS:
            outputs[f"{header}_{flavour}"] = pins
            lines.append("`celldefine\n" + module.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour) + "\n`endcelldefine")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    # checks that run side by side each write their own copy and rename it
    partial = f"{path}.{os.getpid()}"
    with open(partial, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(partial, path)
    for macro in ("fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32"):
        outputs[macro] = {"rd_out"}
    return outputs


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_ports(check, path):
    text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
    match = re.search(r"\bmodule\s+dbe\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(check, f"no module dbe in {path}")
    ports = {}
    for statement in match.group(2).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            ports[bare(name)] = (direction, int(high) if high else None, int(low) if low else None)
    return ports, match.group(2)


def parse_netlist(check, path):
    # instances of a flat netlist with their pin nets, and the assigns that alias one net to another
    ports, body = read_ports(check, path)
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[bare(assign.group(1))] = bare(assign.group(2))
            continue
        cell = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            fail(check, f"cannot read the netlist statement '{statement[:80]}'")
        pins = {pin: bare(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", cell.group(3))}
        instances[bare(cell.group(2))] = (cell.group(1), pins)
    return ports, instances, aliases


def drivers(instances, outputs):
    found = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                found[net] = (name, pin)
    return found


def resolve(aliases, net):
    while net in aliases:
        net = aliases[net]
    return net


def is_buffer(cell):
    return re.match(r"(BUF|HB|INV)", cell) is not None


def tie_pin(check, text, instance, pin, value):
    # one pin of one instance of a flat netlist's text tied to a constant
    name = re.escape("\\" + instance + " ") if re.search(r"\W", instance) else re.escape(instance)
    text, count = re.subn(r"(\s" + name + r"\s*\([^;]*?\." + pin + r"\()[^)]*\)", rf"\g<1>1'b{value})", text)
    if count != 1:
        fail(check, f"cannot tie pin {pin} of {instance}")
    return text


def port_connections(ports, values):
    # every input port tied to its given value or 0, outputs to wires of their own name
    connections = []
    for name, (direction, high, low) in ports.items():
        width = 1 if high is None else abs(high - low) + 1
        zero = f"{width}'b0"
        if direction == "input":
            connections.append(f"    .{name}({values.get(name, zero)})")
        else:
            connections.append(f"    .{name}({name})")
    return ",\n".join(connections)


def wires(ports):
    lines = []
    for name, (direction, high, low) in ports.items():
        if direction != "input":
            lines.append(f"  wire {'' if high is None else f'[{high}:{low}] '}{name};")
    return "\n".join(lines)


def simulate(check, folder, bench, netlist, cells, timeout):
    binary = os.path.join(folder, "bench.vvp")
    run(check, ["iverilog", "-g2012", "-o", binary, bench, netlist, cells] + SRAM_MODELS,
        os.path.join(folder, "compile.log"), timeout)
    log = os.path.join(folder, "sim.log")
    run(check, ["vvp", "-n", binary], log, timeout)
    return open(log).read()
