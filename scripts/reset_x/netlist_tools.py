#!/usr/bin/env python3
# ==========================================================================
# netlist_tools.py : cell models, pessimism proofs and mutation for reset_x
# ==========================================================================
"""Extra cell models, X pessimism proofs and the self-test mutation.

  netlist_tools.py models --liberty LIB... --lef LEF... --output FILE
  netlist_tools.py mutate --netlist IN --cells CELLS_V --port PORT --output OUT
  netlist_tools.py resolve --list FILE --netlist LEVEL=FILE... --cells CELLS_V...
                           --liberty LIB... --work DIR --output FILE
"""

import argparse
import gzip
import os
import re
import subprocess
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# --------------------------------------------------------------------------
# Models left out by read_liberty
# --------------------------------------------------------------------------

def clock_gate_names(liberty_files):
    names = set()
    for path in liberty_files:
        names.update(re.findall(r"\bcell\s*\(\s*\"?(ICG\w+)\"?\s*\)", read_text(path)))
    return sorted(names)


def physical_cell_names(lef_files):
    """LEF macros whose every pin is a supply pin (taps, fillers, decaps)."""
    names = []
    for path in lef_files:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
            signal_pins = [name for name, pin in pins
                           if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin)]
            if not signal_pins:
                names.append(match.group(1))
    return sorted(set(names))


def write_models(arguments):
    gates = clock_gate_names(arguments.liberty)
    physical = physical_cell_names(arguments.lef)
    if not gates:
        sys.exit("netlist_tools: no ICG cell in the Liberty files")
    with open(arguments.output, "w") as output:
        output.write("// clock gates and physical cells, written by netlist_tools.py\n")
        output.write("`timescale 1ns / 1ps\n\n")
        for name in gates:
            output.write(f"module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);\n"
                         "  reset_x_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n\n")
        for name in physical:
            output.write(f"module {name} ();\nendmodule\n\n")
    print(f"netlist_tools: {len(gates)} clock gates, {len(physical)} physical cells")


# --------------------------------------------------------------------------
# Self-test mutation
# --------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip()


def cell_library(cell_files):
    """Output pins of every cell model, and the cells without storage."""
    outputs = {}
    combinational = set()
    for path in cell_files:
        text = read_text(path)
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
            name, body = match.groups()
            outputs[name] = set(re.findall(r"\boutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            if "reset_x_" not in body and not name.startswith("ICG"):
                combinational.add(name)
    return outputs, combinational


class Netlist:
    """Instances, drivers and aliases of one flat gate netlist."""

    def __init__(self, path, outputs):
        self.text = read_text(path)
        self.outputs = outputs
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (cell, pins, match)
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.drivers[net] = (name, pin)
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(self.text)}

    def inputs_of(self, name):
        cell, pins, _ = self.instances[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[cell]}


def mutate(arguments):
    """Cut the reset of the flop behind a port: its D takes its own QN.

    The flop then never leaves X, like a flop whose reset is missing.
    """
    outputs, _ = cell_library(arguments.cells)
    netlist = Netlist(arguments.netlist, outputs)
    text, drivers, instances, aliases = netlist.text, netlist.drivers, netlist.instances, netlist.aliases

    net = arguments.port
    trace = [net]
    for _ in range(16):
        if net in aliases:
            net = aliases[net]
            trace.append(net)
            continue
        if net not in drivers:
            sys.exit(f"netlist_tools: no driver of {net} (trace {' <- '.join(trace)})")
        name, pin = drivers[net]
        cell, pins, match = instances[name]
        trace.append(f"{name} ({cell}.{pin})")
        if pin == "QN" and "D" in pins:
            break
        inputs = [pin_net for pin_name, pin_net in pins.items() if pin_name not in outputs[cell]]
        if len(inputs) != 1:
            sys.exit(f"netlist_tools: {name} ({cell}) is neither a buffer nor a flop "
                     f"(trace {' <- '.join(trace)})")
        net = inputs[0]
    else:
        sys.exit(f"netlist_tools: no flop found behind {arguments.port}")

    body = match.group(0)
    mutated, count = re.subn(r"\.D\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".D({pins['QN']} )", body)
    if count != 1:
        sys.exit(f"netlist_tools: cannot rewrite the D pin of {name}")
    with open(arguments.output, "w") as output:
        output.write(text[:match.start()] + mutated + text[match.end():])
    print(f"netlist_tools: {arguments.port} traced to {' <- '.join(trace)}")
    print(f"netlist_tools: D of {name} now {pins['QN']}, was {pins['D']}")


# --------------------------------------------------------------------------
# Resolution of proven X pessimism
# --------------------------------------------------------------------------

# testbench paths of every instance of a level
LEVEL_PATHS = {
    "fbwc_top":     ["reset_x_tb.dut"],
    "fbwc_ingress": ["reset_x_tb.dut.u_ingress"],
    "fbwc_slice":   [f"reset_x_tb.dut.u_slice{index}" for index in range(4)],
}
CONE_LIMIT = 5000


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def extract_cone(netlist, combinational, root):
    """Combinational fan-in of a net, stopping at storage, macros and ports."""
    cells = []
    leaves = []
    aliases = []
    seen = set()
    pending = [root]
    while pending:
        net = pending.pop()
        if net in seen or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", net):
            continue
        seen.add(net)
        if net in netlist.aliases:
            aliases.append((net, netlist.aliases[net]))
            pending.append(netlist.aliases[net])
        elif net in netlist.drivers and netlist.instances[netlist.drivers[net][0]][0] in combinational:
            name = netlist.drivers[net][0]
            cells.append(name)
            pending.extend(netlist.inputs_of(name).values())
            if len(cells) > CONE_LIMIT:
                sys.exit(f"netlist_tools: cone of {root} exceeds {CONE_LIMIT} cells")
        else:
            leaves.append(net)
    return sorted(set(cells)), sorted(leaves), aliases


def write_cone(path, module, netlist, cells, leaves, aliases, root):
    """The cone as a module whose nets are renamed n0, n1, ..."""
    names = {}

    def local(net):
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", net):
            return net
        return names.setdefault(net, f"n{len(names)}")

    lines = []
    for name in cells:
        cell, pins, _ = netlist.instances[name]
        connections = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} c{len(lines)} ({connections});")
    for left, right in aliases:
        lines.append(f"  assign {local(left)} = {local(right)};")
    ports = [local(net) for net in leaves]
    with open(path, "w") as output:
        output.write(f"module {module} ({', '.join(ports + ['root'])});\n")
        for port in ports:
            output.write(f"  input {port};\n")
        output.write("  output root;\n")
        for net in sorted(set(names.values()) - set(ports)):
            output.write(f"  wire {net};\n")
        output.write("\n".join(lines) + "\n")
        output.write(f"  assign root = {local(root)};\nendmodule\n")
    return names


def resolve(arguments):
    """Prove each listed flop's D constant under its reset, then force it.

    Every entry must match, and its proof must hold, on the netlists given;
    otherwise the run stops. The force is held exactly while the reset net
    is at its asserted value in simulation.
    """
    outputs, combinational = cell_library(arguments.cells)
    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    entries = []
    with open(arguments.list) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 5 or fields[0] not in LEVEL_PATHS or fields[3] not in "01" or fields[4] not in "01":
                sys.exit(f"netlist_tools: {arguments.list}:{number}: malformed entry")
            entries.append(fields)

    os.makedirs(arguments.work, exist_ok=True)
    parsed = {}
    forces = []
    for index, (level, flop, reset_net, asserted, value) in enumerate(entries):
        if level not in netlists:
            sys.exit(f"netlist_tools: no netlist for {level}")
        if level not in parsed:
            parsed[level] = Netlist(netlists[level], outputs)
        netlist = parsed[level]
        if flop not in netlist.instances or "D" not in netlist.instances[flop][1]:
            sys.exit(f"netlist_tools: {level}: no flop {flop}")
        d_net = netlist.instances[flop][1]["D"]
        cells, leaves, aliases = extract_cone(netlist, combinational, d_net)
        module = f"reset_x_cone_{index}"
        cone_file = os.path.join(arguments.work, module + ".v")
        names = write_cone(cone_file, module, netlist, cells, leaves, aliases, d_net)
        if reset_net not in names:
            sys.exit(f"netlist_tools: {level}: {reset_net} is not in the fan-in of {flop}.D")

        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in arguments.liberty)
        script += (f"read_verilog {cone_file}\nhierarchy -top {module}\nflatten\n"
                   f"sat -set {names[reset_net]} 1'b{asserted} -prove root 1'b{value}\n")
        script_file = os.path.join(arguments.work, module + ".ys")
        with open(script_file, "w") as output:
            output.write(script)
        log_file = os.path.join(arguments.work, module + ".log")
        result = subprocess.run(["yosys", "-q", "-l", log_file, "-s", script_file],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        proven = result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in read_text(log_file)
        if not proven:
            sys.exit(f"netlist_tools: {level}: {flop}.D = {value} while {reset_net} = {asserted} "
                     f"not proven, see {log_file}")
        print(f"netlist_tools: {level}: {flop}.D ({d_net}) = {value} proven while {reset_net} = {asserted}, "
              f"cone of {len(cells)} cells and {len(leaves)} inputs")
        for path in LEVEL_PATHS[level]:
            reset_path = f"{path}.{verilog_name(reset_net)}"
            d_path = f"{path}.{verilog_name(d_net)}"
            forces.append(f"  always @({reset_path}) begin\n"
                          f"    if ({reset_path} === 1'b{asserted}) force {d_path} = 1'b{value};\n"
                          f"    else release {d_path};\n"
                          f"  end\n")

    with open(arguments.output, "w") as output:
        output.write("// proven X pessimism, written by netlist_tools.py\n")
        output.write("`timescale 1ns / 1ps\n\nmodule reset_x_resolve;\n")
        output.write("\n".join(forces))
        output.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--lef", nargs="+", required=True)
    models.add_argument("--output", required=True)
    mutation = commands.add_parser("mutate")
    mutation.add_argument("--netlist", required=True)
    mutation.add_argument("--cells", nargs="+", required=True)
    mutation.add_argument("--port", required=True)
    mutation.add_argument("--output", required=True)
    resolution = commands.add_parser("resolve")
    resolution.add_argument("--list", required=True)
    resolution.add_argument("--netlist", nargs="+", required=True, metavar="LEVEL=FILE")
    resolution.add_argument("--cells", nargs="+", required=True)
    resolution.add_argument("--liberty", nargs="+", required=True)
    resolution.add_argument("--work", required=True)
    resolution.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"models": write_models, "mutate": mutate, "resolve": resolve}[arguments.command](arguments)


if __name__ == "__main__":
    main()
