#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : scan shift simulation of a level's netlist
# ==========================================================================
# scan_shift.py LEVEL --input LEVEL=DIR [--input PARTITION=DIR ...] --work DIR
#   [--netlist 6_final.v] [--jobs 4] [--seed 1] [--selftest]
# Exits with 1 when a chain fails, and with 2 when the check cannot run.

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, bit_names, read_netlist, read_ports  # noqa: E402

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(SCRIPT_DIR))
LEVELS = ("fbwc_slice", "fbwc_ingress", "fbwc_top")
PARTITIONS = ("fbwc_ingress", "fbwc_slice")

FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RESET = re.compile(r"rst_n$")

# A delay is accepted only on at least this many compared cycles.
MINIMUM_OVERLAP = 32
SNAPSHOTS = 8


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, stream, path):
        self.stream = stream
        self.file = open(path, "w")

    def write(self, text):
        self.stream.write(text)
        self.file.write(text)

    def flush(self):
        self.stream.flush()
        self.file.flush()


def elapsed(start):
    return f"{time.monotonic() - start:.1f} s"


# --------------------------------------------------------------------------
# Chain lists
# --------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
FLOP_LINE = re.compile(r"^\s+(\S+)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or (number == 1 and line.startswith("#")):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                current = int(match.group(1))
                if current in chains:
                    raise CannotRun(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {
                    "clock": match.group(2),
                    "length": int(match.group(3)),
                    "first": unescape(match.group(4)),
                    "last": unescape(match.group(5)),
                    "flops": [],
                }
                continue
            match = FLOP_LINE.match(line)
            if match and current is not None:
                chains[current]["flops"].append(unescape(match.group(1)))
                continue
            raise CannotRun(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if not chains:
        raise CannotRun(f"{path}: no chains")
    for index, chain in chains.items():
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            raise CannotRun(f"{path}: chain {index} lists {len(flops)} flops against length {chain['length']}")
        if flops and (flops[0] != chain["first"] or flops[-1] != chain["last"]):
            raise CannotRun(f"{path}: chain {index} first or last flop differs from its list")
    return chains


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def build_cell_models(work):
    models = os.path.join(work, "cells.v")
    log = os.path.join(work, "cells.log")
    command = ["yosys", "-q", "-l", log, "-c", os.path.join(SCRIPT_DIR, "cell_models.tcl")]
    environment = dict(os.environ, CELL_MODELS=models)
    if os.path.exists(models):
        os.remove(models)
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
    except OSError as error:
        raise CannotRun(f"cannot start yosys: {error}")
    if result.returncode != 0 or not os.path.isfile(models):
        raise CannotRun(f"yosys could not write the cell models (see {log})")

    # Only the clock gates may lack a function; they get the bench's model.
    with open(log) as handle:
        for line in handle:
            match = re.search(r"Ignoring cell (\S+)", line)
            if match and not CLOCK_GATE.match(match.group(1)):
                raise CannotRun(f"Liberty cell {match.group(1)} has no function: {line.strip()}")
    return models


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

class Connectivity:
    def __init__(self, module, library, path):
        self.module = module
        self.path = path
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CannotRun(f"{path}: assign of {len(right)} bits to {len(left)} bits")
            for a, b in zip(left, right):
                self.join(a, b)

        self.port_net = {}
        self.output_ports = {}
        self.input_ports = {}
        for name in module.port_order:
            if name not in module.ports:
                raise CannotRun(f"{path}: port {name} of {module.name} is not declared")
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                net = self.find(bit)
                self.port_net[bit] = net
                side = self.output_ports if direction == "output" else self.input_ports
                side.setdefault(net, []).append(bit)

        self.loads = {}
        self.drivers = {}
        self.instances = {}
        self.stubs = set()
        for instance in module.instances:
            self.instances[instance.name] = instance
            instance.pins = {}
            pins = library.get(instance.master)
            if pins is None:
                if PHYSICAL.match(instance.master) and not instance.connections:
                    self.stubs.add(instance.master)
                    continue
                raise CannotRun(f"{path}: no model for {instance.master} ({instance.name})")
            for pin, bits in instance.connections.items():
                if not bits:
                    continue
                if pin not in pins:
                    raise CannotRun(f"{path}: {instance.master} has no pin {pin} ({instance.name})")
                direction, msb, lsb = pins[pin]
                names = bit_names(pin, msb, lsb)
                if len(names) != len(bits):
                    raise CannotRun(f"{path}: {instance.name}.{pin} takes {len(names)} bits, given {len(bits)}")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    instance.pins[name] = net
                    side = self.drivers if direction == "output" else self.loads
                    side.setdefault(net, []).append((instance, name))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    # Scan terminals reached from a net across buffers and inverters, each
    # with the number of inversions (mod 2) on the way
    def follow(self, net, partitions):
        terminals = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    terminals.append(("port", port, None, parity))
            for instance, pin in self.loads.get(net, []):
                master = instance.master
                if FLOP.match(master) and pin == "SI":
                    terminals.append(("flop", instance.name, instance, parity))
                elif master in partitions and pin.startswith("scan_in["):
                    terminals.append(("block", f"{instance.name}.{pin}", instance, parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in instance.pins:
                    pending.append((instance.pins["Y"], parity ^ bool(INVERTER.match(master))))
        return terminals

    # Stages of chain INDEX in shift order, as (path, output pin, inversions
    # ahead of the stage's SI), and the inversions from scan_in to scan_out
    def walk(self, index, partitions):
        stages = []
        segments = []
        notes = []
        parity = 0

        def result(error):
            return {"error": error, "stages": stages, "segments": segments, "notes": notes, "parity": parity}

        start = f"scan_in[{index}]"
        if start not in self.port_net or f"scan_out[{index}]" not in self.port_net:
            return result(f"no port {start} or scan_out[{index}]")
        net = self.port_net[start]
        visited = set()
        while True:
            terminals = self.follow(net, partitions)
            where = f"after {len(stages)} stages" + (f" ({'/'.join(stages[-1][0])})" if stages else "")
            if not terminals:
                return result(f"scan path ends {where}")
            if len(terminals) > 1:
                names = ", ".join(terminal[1] for terminal in terminals[:4])
                return result(f"scan path forks {where} into {names}")
            kind, name, instance, inversions = terminals[0]
            parity ^= inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return result(f"scan path reaches {name} {where}")
                return result(None)
            if instance.name in visited:
                return result(f"scan path loops back to {instance.name}")
            visited.add(instance.name)
            if kind == "flop":
                output = "QN" if "QN" in instance.pins else "Q"
                if output not in instance.pins:
                    return result(f"{instance.name} drives no scan output")
                stages.append(((instance.name,), output, parity))
                parity ^= output == "QN"
                net = instance.pins[output]
                continue
            port = int(re.match(r"scan_in\[(\d+)\]", name.split(".")[-1]).group(1))
            segment = partitions[instance.master].get(port)
            if segment is None:
                return result(f"{instance.name} ({instance.master}) has no chain {port}")
            if segment["error"] is not None:
                notes.append(f"{instance.name} chain {port}: {segment['error']}")
            segments.append((instance.name, instance.master, port))
            for path, output, inner in segment["stages"]:
                stages.append(((instance.name,) + path, output, parity ^ inner))
            parity ^= segment["parity"]
            net = instance.pins.get(f"scan_out[{port}]")
            if net is None:
                return result(f"{instance.name}.scan_out[{port}] is not connected")

    # Port that drives a net, across buffers, inverters and clock gates
    def source_port(self, net):
        for _ in range(256):
            if net in self.input_ports:
                return self.input_ports[net][0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance = drivers[0][0]
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = instance.pins.get("A")
            elif CLOCK_GATE.match(instance.master):
                net = instance.pins.get("CLK")
            else:
                return None
        return None


# --------------------------------------------------------------------------
# Expected chains
# --------------------------------------------------------------------------

def expected_chains(level, designs, chain_files, partitions, intended):
    top = designs[level]
    ports = top.module.ports
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CannotRun(f"{level} has no scan_in or scan_out port")
    indices = sorted(int(bit[8:-1]) for bit in top.module.port_bits("scan_in"))
    own = chain_files[level]
    unknown = sorted(set(own) - set(indices))
    if unknown:
        raise CannotRun(f"scan_chains.txt of {level} lists chains {unknown} without scan ports")

    chains = {}
    for index in indices:
        trace = top.walk(index, partitions)
        problems = []
        expected = None
        clock = None
        if index in own:
            expected = [((name,), "QN") for name in own[index]["flops"]]
            clock = own[index]["clock"]
        elif (trace["segments"] and trace["error"] is None) or index in intended:
            # A path broken in the top is expected along the RTL connection.
            segments = trace["segments"] if trace["error"] is None else intended[index]
            expected = []
            clocks = set()
            for instance_name, master, port in segments:
                entry = chain_files[master].get(port)
                if entry is None or instance_name not in top.instances:
                    problems.append(f"{instance_name} ({master}) has no chain {port}")
                    expected, clocks = None, set()
                    break
                expected += [((instance_name, name), "QN") for name in entry["flops"]]
                pin = top.instances[instance_name].pins.get(entry["clock"])
                source = top.source_port(pin) if pin else None
                if source is None:
                    problems.append(f"{instance_name}.{entry['clock']} is not driven from a clock port")
                clocks.add(source)
            if len(clocks) == 1:
                clock = clocks.pop()
            elif clocks:
                problems.append(f"partition segments on clocks {sorted(map(str, clocks))}")
        else:
            problems.append("no scan_chains.txt entry and no traced path through a partition")

        if trace["error"] is not None:
            problems.append(trace["error"])
        elif intended and trace["segments"] != intended.get(index, []):
            wanted = ", ".join(f"{instance} chain {port}" for instance, _, port in intended.get(index, []))
            problems.append(f"rtl/fbwc_top.v connects this chain to {wanted or 'own stages'}")
        problems += trace["notes"]
        if clock is not None and clock not in ports:
            problems.append(f"clock {clock} is not a port of {level}")
            clock = None

        # Stage inversions come from the trace when it follows the list,
        # otherwise every stage is taken as one inverting flop.
        traced = [(stage[0], stage[1]) for stage in trace["stages"]]
        if expected is not None and trace["error"] is None and traced == expected:
            stages = trace["stages"]
            parity = trace["parity"]
        elif expected is not None:
            if trace["error"] is None:
                problems.append(f"traced order differs from scan_chains.txt at stage {first_difference(traced, expected) + 1}")
            stages = [(path, output, position % 2) for position, (path, output) in enumerate(expected)]
            parity = len(expected) % 2
        else:
            stages, parity = None, None

        chains[index] = {
            "clock": clock,
            "stages": stages,
            "length": None if stages is None else len(stages),
            "parity": parity,
            "segments": trace["segments"] if trace["error"] is None else [],
            "problems": problems,
        }
    return chains


# Partition chain behind each top chain, as connected in the RTL
def rtl_partition_ports(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"^\s*(fbwc_ingress|fbwc_slice)\s+(\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        master, instance, body = match.groups()
        scan_in = re.search(r"\.scan_in\s*\(\s*scan_in\[(\d+):(\d+)\]\s*\)", body)
        scan_out = re.search(r"\.scan_out\s*\(\s*scan_out\[(\d+):(\d+)\]\s*\)", body)
        if scan_in is None or scan_out is None or scan_in.groups() != scan_out.groups():
            raise CannotRun(f"{path}: cannot read the scan ports of {instance}")
        high, low = int(scan_in.group(1)), int(scan_in.group(2))
        for port in range(high - low + 1):
            ports[low + port] = [(instance, master, port)]
    if not ports:
        raise CannotRun(f"{path}: no partition instances found")
    return ports


def first_difference(a, b):
    for position, (x, y) in enumerate(zip(a, b)):
        if x != y:
            return position
    return min(len(a), len(b))


def check_stage_names(level, designs, chains):
    for chain in chains.values():
        if chain["stages"] is None:
            continue
        missing = []
        for path, _, _ in chain["stages"]:
            design = designs[level]
            for part in path[:-1]:
                design = designs[design.instances[part].master]
            instance = design.instances.get(path[-1])
            if instance is None or not FLOP.match(instance.master):
                missing.append("/".join(path))
        if missing:
            chain["problems"].append(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
            chain["stages"] = None


# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------

def escape(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def write_bench(path, level, module, chains, phases, cycles):
    width = len(module.port_bits("scan_in"))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_bench;",
        f"  reg [{width - 1}:0] pattern [0:{max(cycles.values()) - 1}];",
        f"  reg [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        "  reg scan_en;",
    ]
    clocks = [clock for clock in phases]
    for clock in clocks:
        lines.append(f"  reg {clock};")
    lines += ["  integer cycle;", "  integer response;", ""]

    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if name in ("scan_in", "scan_out", "scan_en") or name in clocks:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            bits = 1 if msb is None else abs(msb - lsb) + 1
            value = "1'b1" if RESET.search(name) and bits == 1 else f"{bits}'d0"
            connections.append(f"    .{name}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    for clock, indices in phases.items():
        lines.append(f"  task automatic snapshot_{clock};")
        for index in indices:
            stages = chains[index]["stages"]
            if not stages:
                continue
            references = [
                "dut." + ".".join(escape(part) for part in stage_path) + "." + output
                for stage_path, output, _ in stages
            ]
            lines.append(f"    $fwrite(response, \"S {clock} %0d {index} %b\\n\", cycle, {{")
            lines.append(",\n".join("      " + reference for reference in references))
            lines.append("    });")
        lines += ["  endtask", ""]

    lines += [
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    response = $fopen(\"response.txt\", \"w\");",
        "    scan_en = 1'b0;",
        "    scan_in = '0;",
    ]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += ["    #10 scan_en = 1'b1;", "    #10;"]
    for clock in clocks:
        count = cycles[clock]
        lines += [
            f"    for (cycle = 0; cycle < {count}; cycle = cycle + 1) begin",
            "      scan_in = pattern[cycle];",
            f"      #5 $fwrite(response, \"R {clock} %0d %b\\n\", cycle, scan_out);",
            f"      {clock} = 1'b1;",
            f"      #1 if (cycle >= {count - SNAPSHOTS}) snapshot_{clock}();",
            f"      #4 {clock} = 1'b0;",
            "    end",
        ]
    lines += [
        "    $fwrite(response, \"E\\n\");",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# The register files are black boxes with their read data held low. The
# behavioural models would stop the run, since the shifted addresses read
# and write one word on the same edge.
def write_macro_stubs(path, macros):
    with open(path, "w") as handle:
        for name, pins in sorted(macros.items()):
            declarations = []
            for pin, (direction, msb, lsb) in pins.items():
                span = "" if msb is None else f"[{msb}:{lsb}] "
                declarations.append(f"  {direction} wire {span}{pin}")
            handle.write(f"module {name} (\n" + ",\n".join(declarations) + "\n);\n")
            for pin, (direction, msb, lsb) in pins.items():
                if direction == "output":
                    handle.write(f"  assign {pin} = '0;\n")
            handle.write("endmodule\n\n")


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s (see {log})")
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} failed with code {result.returncode} (see {log})")


# --------------------------------------------------------------------------
# Response check
# --------------------------------------------------------------------------

def read_response(path, width, cycles):
    if not os.path.isfile(path):
        raise CannotRun(f"the simulation wrote no {path}")
    streams = {clock: [None] * count for clock, count in cycles.items()}
    snapshots = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["R"] and len(fields) == 4 and len(fields[3]) == width:
                streams[fields[1]][int(fields[2])] = fields[3]
            elif fields[:1] == ["S"] and len(fields) == 5:
                snapshots.setdefault((fields[1], int(fields[3])), []).append((int(fields[2]), fields[4]))
            elif fields == ["E"]:
                complete = True
            else:
                raise CannotRun(f"{path}: cannot parse '{line.rstrip()}'")
    if not complete:
        raise CannotRun(f"{path}: the simulation did not finish")
    for clock, stream in streams.items():
        if None in stream:
            raise CannotRun(f"{path}: missing cycles on {clock}")
        if any(re.search(r"[^01]", value) for value in stream):
            raise CannotRun(f"{path}: unknown scan_out values on {clock}")
    return streams, snapshots


def bit_stream(values, position, width):
    number = 0
    for cycle, value in enumerate(values):
        if value[width - 1 - position] == "1":
            number |= 1 << cycle
    return number


def measure(source, sink, count):
    for delay in range(0, count - MINIMUM_OVERLAP + 1):
        window = count - delay
        mask = (1 << window) - 1
        difference = ((sink >> delay) ^ source) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


def check_chain(index, chain, pattern, streams, snapshots, cycles, width):
    clock = chain["clock"]
    count = cycles[clock]
    source = bit_stream(pattern[:count], index, width)
    sink = bit_stream(streams[clock], index, width)
    length, parity = measure(source, sink, count)
    problems = list(chain["problems"])
    if chain["length"] is not None:
        if length is None:
            expected = ((sink >> chain["length"]) ^ source) & ((1 << (count - chain["length"])) - 1)
            if chain["parity"]:
                expected ^= (1 << (count - chain["length"])) - 1
            errors = bin(expected).count("1")
            problems.append(f"scan_out matches no delayed scan_in ({errors} of {count - chain['length']} cycles "
                            f"wrong at the expected delay)")
        elif length != chain["length"]:
            problems.append(f"shift length {length}, expected {chain['length']}")
        elif parity != chain["parity"]:
            problems.append("inversion parity differs from the netlist")

    # Stage contents after the last edges, against the listed order
    if chain["stages"]:
        wrong = []
        for cycle, bits in snapshots.get((clock, index), []):
            if len(bits) != len(chain["stages"]):
                raise CannotRun(f"snapshot of chain {index} has {len(bits)} bits")
            for position, (path, output, inversions) in enumerate(chain["stages"]):
                entry = cycle - position
                if entry < 0:
                    continue
                value = (source >> entry) & 1
                value ^= inversions ^ (output == "QN")
                if int(bits[position]) != value and "/".join(path) not in wrong:
                    wrong.append("/".join(path))
        if not snapshots.get((clock, index)):
            problems.append("no stage snapshot recorded")
        elif wrong:
            problems.append(f"{len(wrong)} stages hold unexpected data, first {wrong[0]}")
    return length, parity, problems


# --------------------------------------------------------------------------
# Level run
# --------------------------------------------------------------------------

def check_level(level, inputs, work, netlist_name, jobs, seed):
    start = time.monotonic()
    os.makedirs(work, exist_ok=True)
    needed = [level] + (list(PARTITIONS) if level == "fbwc_top" else [])
    for name in needed:
        for file_name in (netlist_name, "scan_chains.txt"):
            path = os.path.join(inputs[name], file_name)
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")

    # Library ports: Liberty models, clock gate, register files, partitions
    step = time.monotonic()
    models = build_cell_models(work)
    library = read_ports(models)
    clock_gate = os.path.join(SCRIPT_DIR, "clock_gate.v")
    library.update(read_ports(clock_gate))
    macros = {}
    for path in sorted(os.listdir(os.path.join(REPOSITORY, "rtl", "macros"))):
        if path.endswith(".v"):
            macros.update(read_ports(os.path.join(REPOSITORY, "rtl", "macros", path)))
    library.update(macros)
    print(f"cell models: {len(library)} masters ({elapsed(step)})")

    step = time.monotonic()
    designs = {}
    chain_files = {}
    netlists = []
    for name in reversed(needed):
        path = os.path.join(inputs[name], netlist_name)
        try:
            modules = read_netlist(path)
        except NetlistError as error:
            raise CannotRun(str(error))
        if name not in modules or len(modules) != 1:
            raise CannotRun(f"{path} must hold exactly module {name}, found {sorted(modules)}")
        designs[name] = Connectivity(modules[name], library, path)
        library[name] = modules[name].ports
        chain_files[name] = read_chains(os.path.join(inputs[name], "scan_chains.txt"))
        netlists.append(path)
        print(f"netlist {name}: {len(modules[name].instances)} instances, "
              f"{len(chain_files[name])} chains listed ({path})")
    print(f"netlists read ({elapsed(step)})")

    partitions = {}
    if level == "fbwc_top":
        for name in PARTITIONS:
            partitions[name] = {}
            for index, entry in chain_files[name].items():
                trace = designs[name].walk(index, {})
                listed = [((flop,), "QN") for flop in entry["flops"]]
                if trace["error"] is None and [stage[:2] for stage in trace["stages"]] != listed:
                    trace["error"] = "traced order differs from scan_chains.txt"
                if trace["error"] is not None:
                    trace["stages"] = [(path, output, position % 2) for position, (path, output) in enumerate(listed)]
                    trace["parity"] = len(listed) % 2
                partitions[name][index] = trace
    intended = {}
    if level == "fbwc_top":
        intended = rtl_partition_ports(os.path.join(REPOSITORY, "rtl", "fbwc_top.v"))
    chains = expected_chains(level, designs, chain_files, partitions, intended)
    check_stage_names(level, designs, chains)

    # Phases by clock port, with a pattern twice the longest chain
    module = designs[level].module
    width = len(module.port_bits("scan_in"))
    if "scan_en" not in module.ports:
        raise CannotRun(f"{level} has no scan_en port")
    clocks = []
    for index, chain in chains.items():
        if chain["clock"] is not None and chain["clock"] not in clocks:
            clocks.append(chain["clock"])
    if not clocks:
        raise CannotRun(f"no chain of {level} has a known clock")
    phases = {clock: [] for clock in clocks}
    for index, chain in chains.items():
        phases[chain["clock"] or clocks[0]].append(index)
        chain["clock"] = chain["clock"] or clocks[0]
    cycles = {}
    for clock, indices in phases.items():
        longest = max((chains[index]["length"] or 0) for index in indices)
        cycles[clock] = 2 * longest + 2 * MINIMUM_OVERLAP

    generator = random.Random(seed)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(max(cycles.values()))]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        handle.write("\n".join(pattern) + "\n")
    write_bench(os.path.join(work, "scan_bench.sv"), level, module, chains, phases, cycles)

    stubs = set()
    for design in designs.values():
        stubs |= design.stubs
    with open(os.path.join(work, "physical_cells.v"), "w") as handle:
        for name in sorted(stubs):
            handle.write(f"module {name} ();\nendmodule\n")
    used = set()
    for design in designs.values():
        used |= {instance.master for instance in design.module.instances}
    write_macro_stubs(os.path.join(work, "macro_stubs.v"), {name: macros[name] for name in used & set(macros)})
    sources = [os.path.join(work, name) for name in ("scan_bench.sv", "physical_cells.v", "macro_stubs.v")]
    sources += [models, clock_gate] + netlists

    # Verilator build and run
    step = time.monotonic()
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    for stale in ("response.txt", "simulation.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    run(["verilator", "--binary", "-j", str(jobs), "--threads", "1", "--timescale", "1ns/1ps",
         "--top-module", "scan_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", objects,
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-o", "scan_bench"] + sources,
        os.path.join(work, "build.log"), work, 3600)
    build_time = time.monotonic() - step
    print(f"verilator build: {build_time:.1f} s")

    step = time.monotonic()
    run([os.path.join(objects, "scan_bench")], os.path.join(work, "simulation.log"), work, 3600)
    simulation_time = time.monotonic() - step
    print(f"simulation: {simulation_time:.1f} s, "
          + ", ".join(f"{count} cycles on {clock}" for clock, count in cycles.items()))

    streams, snapshots = read_response(os.path.join(work, "response.txt"), width, cycles)
    failures = []
    for index in sorted(chains):
        chain = chains[index]
        length, parity, problems = check_chain(index, chain, pattern, streams, snapshots, cycles, width)
        route = ", ".join(f"{instance} chain {port}" for instance, _, port in chain["segments"]) or "own stages"
        measured = "-" if length is None else str(length)
        expected = "-" if chain["length"] is None else str(chain["length"])
        sense = {None: "-", 0: "non-inverting", 1: "inverting"}[parity]
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict}  chain {index:<3d} {chain['clock']:<9s} length {measured:>5s} / {expected:<5s} "
              f"{sense:<13s} {route}")
        for problem in problems:
            print(f"        {problem}")
        if problems:
            failures.append(index)

    total = time.monotonic() - start
    print(f"scan_shift {level}: {len(chains)} chains, {len(chains) - len(failures)} passed, "
          f"{len(failures)} failed (build {build_time:.0f} s, simulation {simulation_time:.0f} s, "
          f"total {total:.0f} s)")
    return failures


# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------
# Chain 1 skips one stage, chain 2 has two stages swapped and chain 3 has
# one SI tied low. Chain 0 is left intact.

def instance_span(text, name):
    token = re.escape(name) + r"\s" if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else re.escape("\\" + name + " ")
    match = re.search(r"\s" + token + r"\s*\(", text)
    if match is None:
        raise CannotRun(f"self-test: instance {name} not found")
    return match.start(), text.index(";", match.end())


def scan_input(text, name):
    begin, end = instance_span(text, name)
    match = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, begin, end)
    if match is None:
        raise CannotRun(f"self-test: no SI connection on {name}")
    return match.start(1), match.end(1), match.group(1)


def plant_faults(source_dir, target_dir, netlist_name):
    chains = read_chains(os.path.join(source_dir, "scan_chains.txt"))
    if not all(index in chains and chains[index]["length"] > 8 for index in range(4)):
        raise CannotRun("self-test needs chains 0 to 3 of more than 8 stages")
    with open(os.path.join(source_dir, netlist_name)) as handle:
        text = handle.read()

    edits = {}
    flops = chains[1]["flops"]
    middle = len(flops) // 2
    edits[flops[middle]] = scan_input(text, flops[middle - 1])[2]

    flops = chains[2]["flops"]
    middle = len(flops) // 2
    first, second, after = flops[middle], flops[middle + 1], flops[middle + 2]
    edits[second] = scan_input(text, first)[2]
    edits[first] = scan_input(text, after)[2]
    edits[after] = scan_input(text, second)[2]

    flops = chains[3]["flops"]
    edits[flops[len(flops) // 2]] = "1'b0"

    spans = []
    for name, net in edits.items():
        begin, end, _ = scan_input(text, name)
        spans.append((begin, end, net))
    for begin, end, net in sorted(spans, reverse=True):
        text = text[:begin] + net + text[end:]

    os.makedirs(target_dir, exist_ok=True)
    with open(os.path.join(target_dir, netlist_name), "w") as handle:
        handle.write(text)
    shutil.copy(os.path.join(source_dir, "scan_chains.txt"), target_dir)
    print(f"self-test: chain 1 skips {chains[1]['flops'][len(chains[1]['flops']) // 2 - 1]}")
    print(f"self-test: chain 2 swaps {first} and {second}")
    print(f"self-test: chain 3 has the SI of {flops[len(flops) // 2]} tied low")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's netlist")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--input", action="append", default=[], metavar="LEVEL=DIR",
                        help="folder with the netlist and scan_chains.txt of a level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", default="6_final.v")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true",
                        help="plant scan faults in a copy of a partition netlist and expect them found")
    arguments = parser.parse_args()

    inputs = {name: os.path.join(REPOSITORY, "build", name) for name in LEVELS}
    for entry in arguments.input:
        name, _, folder = entry.partition("=")
        if name not in LEVELS or not folder:
            parser.error(f"bad --input {entry}")
        inputs[name] = os.path.abspath(folder)
    work = os.path.abspath(arguments.work)
    jobs = max(1, min(arguments.jobs, 4))
    os.makedirs(work, exist_ok=True)
    sys.stdout = Report(sys.stdout, os.path.join(work, "scan_shift.rpt"))

    try:
        if not arguments.selftest:
            failures = check_level(arguments.level, inputs, work, arguments.netlist, jobs, arguments.seed)
            return 1 if failures else 0

        if arguments.level == "fbwc_top":
            raise CannotRun("the self-test runs on a partition")
        faulty = os.path.join(work, "faulty_input")
        plant_faults(inputs[arguments.level], faulty, arguments.netlist)
        inputs[arguments.level] = faulty
        failures = check_level(arguments.level, inputs, work, arguments.netlist, jobs, arguments.seed)
        if failures == [1, 2, 3]:
            print("self-test passed: the faults on chains 1, 2 and 3 were found, chain 0 passed")
            return 0
        print(f"self-test FAILED: failing chains {failures}, expected [1, 2, 3]")
        return 1
    except CannotRun as error:
        message = str(error)
    except (OSError, ValueError, KeyError, IndexError) as error:
        message = f"{type(error).__name__}: {error}"
    print(f"ERROR: {message}")
    print(f"scan_shift {arguments.level}: FAIL, the check could not run")
    return 2


if __name__ == "__main__":
    sys.exit(main())
