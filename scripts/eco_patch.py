#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py : functional ECO patch of a routed netlist
# ==========================================================================
import argparse
import fnmatch
import gzip
import hashlib
import itertools
import random
import re
import sys
import time
from collections import defaultdict

PORT = "<port>"
CONST = "<const>"
SCAN_PINS = {"SE", "SI", "SCE", "SCD", "TE", "TI"}


def log(message):
    print(f"eco_patch: {message}", flush=True)


def fail(message):
    print(f"eco_patch: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# ==========================================================================
# Liberty
# ==========================================================================

class Expression:
    """Liberty boolean function compiled to a Python expression on ints."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if match is None:
                if text[position:].strip() == "":
                    break
                raise ValueError(f"cannot parse function '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.names = []
        self.code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"trailing tokens in function '{self.text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            left = f"({left} | {self.parse_and()})"
        return left

    def parse_and(self):
        left = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return left
            left = f"({left} & {self.parse_xor()})"

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == "^":
            self.take()
            left = f"({left} ^ {self.parse_unary()})"
        return left

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            value = f"(~{self.parse_unary()})"
        else:
            value = self.parse_primary()
        while self.peek() == "'":
            self.take()
            value = f"(~{value})"
        return value

    def parse_primary(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced function '{self.text}'")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "(-1)"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}' in function '{self.text}'")
        if token not in self.names:
            self.names.append(token)
        return f"v_{token}"


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.bus_types = {}
        self.ff = None
        self.latch = None
        self.gate = {}
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.evaluate = None
        self.compare_inputs = []
        self.compare = None
        self.state_names = []

    def bus_bits(self, bus, types):
        if bus not in self.bus_types:
            return None
        bit_from, bit_to = types[self.bus_types[bus]]
        step = -1 if bit_from >= bit_to else 1
        return [f"{bus}[{index}]" for index in range(bit_from, bit_to + step, step)]

    def finish(self):
        """Sort the cell into a kind and compile its functions."""
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction in ("output", "inout"))
        if self.gate:
            self.kind = "gate"
            enable = [self.gate[role] for role in ("enable", "test") if role in self.gate]
            self.compare_inputs = enable
            self.compare = compile_function(" + ".join(enable), enable)
            self.clock_pins.add(self.gate.get("clock"))
        elif self.ff or self.latch:
            self.kind = "flop" if self.ff else "latch"
            state, complement, next_state, clocked_on = self.ff or self.latch
            complement = complement or "unused_complement"
            self.state_names = [state, complement]
            if clocked_on:
                self.clock_pins.update(Expression(clocked_on).names)
            expression = Expression(next_state)
            self.compare_inputs = [pin for pin in expression.names]
            self.compare = compile_function(next_state, self.compare_inputs)
            self.evaluate = compile_outputs(self, [state, complement])
        elif self.outputs and all(pin in self.functions for pin in self.outputs):
            used = set()
            for pin in self.outputs:
                used.update(Expression(self.functions[pin]).names)
            if used - set(self.inputs):
                self.kind = "macro"
            else:
                self.kind = "comb"
                self.evaluate = compile_outputs(self, self.inputs)
        elif self.outputs or self.inputs:
            self.kind = "macro"
        else:
            self.kind = "physical"

    def is_buffer(self):
        return (self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1
                and Expression(self.functions[self.outputs[0]]).code == f"v_{self.inputs[0]}")

    def is_inverter(self):
        return (self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1
                and Expression(self.functions[self.outputs[0]]).code == f"(~v_{self.inputs[0]})")

    def constant(self):
        if self.kind == "comb" and not self.inputs and len(self.outputs) == 1:
            code = Expression(self.functions[self.outputs[0]]).code
            return {"0": 0, "(-1)": 1}.get(code)
        return None


def compile_function(text, variables):
    expression = Expression(text)
    arguments = ", ".join(f"v_{name}" for name in variables)
    return eval(f"lambda {arguments}: {expression.code}")


def compile_outputs(cell, variables):
    codes = [Expression(cell.functions[pin]).code for pin in cell.outputs]
    arguments = ", ".join(f"v_{name}" for name in variables)
    return eval(f"lambda {arguments}: ({', '.join(codes)},)")


class Library:
    GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
    SKIPPED = {"timing", "internal_power", "leakage_power", "cell_rise", "cell_fall",
               "rise_transition", "fall_transition", "rise_power", "fall_power",
               "rise_constraint", "fall_constraint", "receiver_capacitance",
               "output_current_rise", "output_current_fall", "pg_pin", "statetable"}

    def __init__(self, paths, wanted):
        self.cells = {}
        self.types = {}
        for path in paths:
            self.read(path, wanted)
        for cell in self.cells.values():
            cell.finish()

    def read(self, path, wanted):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            stack = []
            cell = None
            pin = None
            skip_depth = 0
            pending_type = None
            for line in stream:
                opens = line.count("{")
                closes = line.count("}")
                if skip_depth:
                    skip_depth += opens - closes
                    continue
                group = self.GROUP.match(line) if opens else None
                if group:
                    kind = group.group(1)
                    name = group.group(2).strip().strip('"').strip()
                    if kind in self.SKIPPED or (kind == "cell" and name not in wanted):
                        skip_depth = opens - closes
                        continue
                    if kind == "cell":
                        cell = Cell(name)
                        self.cells.setdefault(name, cell)
                    elif kind in ("pin", "bus") and cell is not None and stack and stack[-1][0] == "cell":
                        pin = name
                        cell.directions.setdefault(pin, None)
                    elif kind in ("ff", "latch") and cell is not None:
                        names = [part.strip() for part in name.split(",")]
                        entry = [names[0], names[1] if len(names) > 1 else None, None, None]
                        if kind == "ff":
                            cell.ff = entry
                        else:
                            cell.latch = entry
                    elif kind == "type":
                        pending_type = [name, None, None]
                    stack.append((kind, name))
                    opens -= 1
                else:
                    attribute = self.ATTRIBUTE.match(line)
                    if attribute and stack:
                        self.attribute(stack, cell, pin, pending_type, attribute.group(1), attribute.group(2).strip())
                for _ in range(opens):
                    stack.append(("", ""))
                for _ in range(closes):
                    if not stack:
                        break
                    kind, name = stack.pop()
                    if kind in ("pin", "bus") and len(stack) >= 1 and stack[-1][0] == "cell":
                        pin = None
                    elif kind == "cell":
                        cell = None
                    elif kind == "type" and pending_type is not None:
                        if pending_type[1] is not None and pending_type[2] is not None:
                            self.types[pending_type[0]] = (pending_type[1], pending_type[2])
                        pending_type = None

    @staticmethod
    def attribute(stack, cell, pin, pending_type, key, value):
        context = stack[-1][0]
        if context in ("pin", "bus") and cell is not None and pin is not None \
                and len(stack) >= 2 and stack[-2][0] == "cell":
            if key == "direction":
                cell.directions[pin] = value
            elif key == "function":
                cell.functions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key == "bus_type":
                cell.bus_types[pin] = value
            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                role = key[len("clock_gate_"):-len("_pin")]
                cell.gate[role] = pin
        elif context == "ff" and cell is not None and cell.ff:
            if key == "next_state":
                cell.ff[2] = value
            elif key == "clocked_on":
                cell.ff[3] = value
        elif context == "latch" and cell is not None and cell.latch:
            if key == "data_in":
                cell.latch[2] = value
            elif key == "enable":
                cell.latch[3] = value
        elif context == "type" and pending_type is not None:
            if key == "bit_from":
                pending_type[1] = int(value)
            elif key == "bit_to":
                pending_type[2] = int(value)


# ==========================================================================
# Verilog
# ==========================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def name_key(token, escaped):
    """Internal name: escaped identifiers keep a leading backslash."""
    if escaped and not SIMPLE.match(token):
        return "\\" + token
    return token


def odb_name(key):
    """Name as OpenROAD stores it: escaped brackets inside escaped names."""
    if key.startswith("\\"):
        return key[1:].replace("[", "\\[").replace("]", "\\]")
    return key


def verilog_name(key):
    if key.startswith("\\"):
        return key + " "
    return key


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []
        with open(path) as stream:
            text = stream.read()
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "escaped":
                self.tokens.append(("identifier", name_key(value[1:], True)))
            else:
                self.tokens.append((kind, value))
        self.index = 0
        self.parse()
        del self.tokens

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            fail(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            fail(f"{self.path}: expected '{value}', found '{token[1]}' (token {self.index})")
        self.index += 1
        return token[1]

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.peek()[1] != ")":
            self.port_order.append(self.take())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range()
                while True:
                    name = self.take()
                    if bounds:
                        self.vectors[name] = bounds
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            else:
                master = self.take()
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append((master, name, connections))

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d+)'([bBdDhHoO])([0-9a-fA-F_xXzZ]+)$", value)
            if match is None:
                fail(f"{self.path}: unsized constant {value}")
            width = int(match.group(1))
            digits = match.group(3).replace("_", "").lower().replace("x", "0").replace("z", "0")
            number = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[match.group(2).lower()])
            return [f"{CONST}{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        bits = {}
        for name, direction in self.ports.items():
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
        return bits


# ==========================================================================
# Design graph
# ==========================================================================

class Design:
    def __init__(self, netlist, library):
        self.name = netlist.module
        self.netlist = netlist
        self.library = library
        self.cells = {}
        self.conns = {}
        self.driver = {}
        self.loads = defaultdict(set)
        self.ports = netlist.port_bits()
        self.port_net = {}
        self.physical = 0
        self.new_insts = set()
        self.new_nets = set()
        self.removed = set()
        self.journal = None

        # aliases from assign statements, a port's net named after the
        # other side where one exists
        parent = {}

        def find(name):
            root = name
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(name, name) != root:
                parent[name], name = root, parent[name]
            return root

        for left, right in netlist.assigns:
            a, b = find(left), find(right)
            if a != b:
                if b.startswith(CONST) or (a in self.ports and b not in self.ports):
                    parent[a] = b
                else:
                    parent[b] = a
        self.find = find

        for port, direction in self.ports.items():
            net = find(port)
            self.port_net[port] = net
            if direction == "input":
                self.driver[net] = (PORT, port)
            elif direction == "output":
                self.loads[net].add((PORT, port))

        for master, name, connections in netlist.instances:
            if not connections:
                self.physical += 1
                continue
            cell = library.cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: no Liberty model for {master} ({name})")
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if len(bits) == 1 and pin in cell.directions:
                    pins[pin] = find(bits[0])
                    continue
                names = cell.bus_bits(pin, library.types)
                if names is None or len(names) != len(bits):
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for bit_pin, bit in zip(names, bits):
                    pins[bit_pin] = find(bit)
            self.cells[name] = cell
            self.conns[name] = pins
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.driver and not net.startswith(CONST):
                        fail(f"{netlist.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))
        for net in list(self.loads):
            if net.startswith(CONST):
                self.driver[net] = (CONST, int(net[-1]))

    @staticmethod
    def direction(cell, pin):
        if pin in cell.directions:
            return cell.directions[pin]
        return cell.directions.get(pin.split("[")[0], "input")

    # edits, journalled while a trial runs
    def add_net(self, name):
        self.new_nets.add(name)
        if self.journal is not None:
            self.journal.append(("net", name))

    def add_inst(self, name, cell):
        if name in self.cells:
            fail(f"instance name {name} is taken")
        self.cells[name] = cell
        self.conns[name] = {}
        self.new_insts.add(name)
        if self.journal is not None:
            self.journal.append(("inst", name))

    def connect(self, inst, pin, net):
        old = self.conns[inst].get(pin)
        if old == net:
            return
        if self.journal is not None:
            self.journal.append(("pin", inst, pin, old))
        output = self.direction(self.cells[inst], pin) == "output"
        if old is not None:
            if output:
                self.driver.pop(old, None)
            else:
                self.loads[old].discard((inst, pin))
        if net is None:
            self.conns[inst].pop(pin, None)
            return
        self.conns[inst][pin] = net
        if output:
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].add((inst, pin))

    def connect_port(self, port, net):
        old = self.port_net[port]
        if self.journal is not None:
            self.journal.append(("port", port, old))
        self.loads[old].discard((PORT, port))
        self.port_net[port] = net
        self.loads[net].add((PORT, port))

    def remove_inst(self, inst):
        for pin in list(self.conns[inst]):
            self.connect(inst, pin, None)
        self.removed.add(inst)

    def undo(self, journal):
        saved, self.journal = self.journal, None
        for entry in reversed(journal):
            if entry[0] == "pin":
                self.connect(entry[1], entry[2], entry[3])
            elif entry[0] == "port":
                self.connect_port(entry[1], entry[2])
            elif entry[0] == "inst":
                for pin in list(self.conns[entry[1]]):
                    self.connect(entry[1], pin, None)
                del self.cells[entry[1]]
                del self.conns[entry[1]]
                self.new_insts.discard(entry[1])
            elif entry[0] == "net":
                self.new_nets.discard(entry[1])
        self.journal = saved

    # queries
    def live(self, inst):
        return inst not in self.removed

    def comb(self, inst):
        return self.cells[inst].kind == "comb"

    def anchors(self):
        return [inst for inst, cell in self.cells.items()
                if cell.kind in ("flop", "latch", "gate", "macro") and inst not in self.removed]

    def output_nets(self, inst):
        cell = self.cells[inst]
        return [net for pin, net in self.conns[inst].items() if self.direction(cell, pin) == "output"]

    def input_nets(self, inst):
        cell = self.cells[inst]
        return [net for pin, net in self.conns[inst].items() if self.direction(cell, pin) != "output"]

    def order(self, insts=None):
        """Combinational instances in topological order."""
        if insts is None:
            insts = [inst for inst in self.cells if self.comb(inst) and inst not in self.removed]
        chosen = set(insts)
        waiting = {}
        ready = []
        for inst in insts:
            count = 0
            for net in self.input_nets(inst):
                source = self.driver.get(net)
                if source and source[0] in chosen:
                    count += 1
            waiting[inst] = count
            if count == 0:
                ready.append(inst)
        result = []
        while ready:
            inst = ready.pop()
            result.append(inst)
            for net in self.output_nets(inst):
                for load, pin in self.loads.get(net, ()):
                    if load in chosen:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(result) != len(chosen):
            looped = sorted(inst for inst in chosen if waiting[inst] > 0)[:5]
            fail(f"combinational loop in {self.name} through {', '.join(looped)}")
        return result

    def fanout_cone(self, nets):
        """Combinational instances and nets downstream of the given nets."""
        insts = set()
        reached = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for load, pin in self.loads.get(net, ()):
                if load == PORT or load in insts or not self.comb(load):
                    continue
                insts.add(load)
                for output in self.output_nets(load):
                    if output not in reached:
                        reached.add(output)
                        pending.append(output)
        return insts, reached


# ==========================================================================
# Simulation
# ==========================================================================

class Patterns:
    """Bit-parallel patterns in five parts: uniform, biased, sparse,
    common-value and graded words, then the columns of earlier
    counterexamples. In the graded part each column has a density of its own,
    from 1/2 down to 1/4096 (a quarter of the columns inverted), since a
    patch can be wrong only where nearly every input of a cone is 0: run
    V50 found revision B's allocator patch wrong in such a state, which one
    graded column of 8192 reached and none of the other parts did."""

    parts = 5
    grades = 12

    def __init__(self, seed, width, held, counterexamples=(), orders=()):
        self.seed = seed
        self.orders = [re.compile(pattern) for pattern in orders]
        self.ranks = {}
        self.base_width = width - width % self.parts
        self.part = self.base_width // self.parts
        self.counterexamples = list(counterexamples)
        self.width = self.base_width + sum(len(columns) for source, columns in self.counterexamples)
        self.mask = (1 << self.width) - 1
        self.held = held
        self.cache = {}
        generator = random.Random(f"{seed}:common")
        self.common = generator.getrandbits(self.part)
        generator = random.Random(f"{seed}:graded")
        levels = [generator.randint(1, self.grades) for _ in range(self.part)]
        self.grade_masks = [sum(1 << column for column, level in enumerate(levels) if level < grade)
                            for grade in range(self.grades + 1)]
        self.grade_flip = sum(1 << column for column in range(self.part) if generator.random() < 0.25)

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=16).digest()
        generator = random.Random(int.from_bytes(digest, "little"))
        q = self.part
        draw = generator.getrandbits
        uniform = draw(q)
        biased = (draw(q) & draw(q)) if generator.random() < 0.5 else (draw(q) | draw(q))
        sparse = draw(q) & draw(q) & draw(q) & draw(q)
        if generator.random() < 0.5:
            sparse ^= (1 << q) - 1
        noise = draw(q) & draw(q) & draw(q) & draw(q) & draw(q)
        common = self.common ^ noise
        # A column of grade g is the AND of g draws.
        graded = draw(q)
        for grade in range(2, self.grades + 1):
            graded &= draw(q) | self.grade_masks[grade]
        graded ^= self.grade_flip
        value = uniform | (biased << q) | (sparse << 2 * q) | (common << 3 * q) | (graded << 4 * q)
        ordered = self.order_value(key)
        if ordered is not None:
            half = (1 << 2 * q) - 1
            value = (value & ~half) | ordered
        return self.extend(key, value)

    def extend(self, key, value):
        shift = self.base_width
        for source, columns in self.counterexamples:
            bits = format(source.value(key), "b")[::-1]
            picked = "".join(bits[column] if column < len(bits) else "0" for column in columns)
            if picked:
                value |= int(picked[::-1], 2) << shift
            shift += len(columns)
        self.cache[key] = value
        return value

    def order_value(self, key):
        """A bit of an order matrix (row written after column), drawn in the
        first half of the patterns from a random order of the entries, since
        independent bits almost never leave one entry the oldest."""
        if not key.startswith("state:"):
            return None
        for index, pattern in enumerate(self.orders):
            match = pattern.search(key)
            if match:
                newer = self.rank(index, int(match.group("row")))
                older = self.rank(index, int(match.group("column")))
                greater = 0
                equal = (1 << 2 * self.part) - 1
                for high, low in zip(newer, older):
                    greater |= equal & high & ~low
                    equal &= ~(high ^ low)
                return greater
        return None

    def rank(self, index, entry):
        """An entry's rank in each pattern's order, as bit planes from the
        most significant down, so that ranks compare in whole words."""
        if (index, entry) not in self.ranks:
            generator = random.Random(f"{self.seed}:order{index}:{entry}")
            self.ranks[(index, entry)] = [generator.getrandbits(2 * self.part) for _ in range(24)]
        return self.ranks[(index, entry)]

    def port(self, name):
        for pattern, level in self.held:
            if fnmatch.fnmatchcase(name, pattern):
                return self.mask if level else 0
        return self.value(f"port:{name}")


def state_value(design, inst, patterns, zero):
    """Stored value of a register, or the value that holds its RTL bit at 0."""
    cell = design.cells[inst]
    if inst in zero:
        return patterns.mask if inverted_state(cell) else 0
    return patterns.value(f"state:{inst}")


def inverted_state(cell):
    """True when the state variable holds the complement of the data pin."""
    if cell.kind != "flop":
        return False
    values = [0] * len(cell.compare_inputs)
    for index, pin in enumerate(cell.compare_inputs):
        if pin in ("D", "DATA"):
            values[index] = -1
    return (cell.compare(*values) & 1) == 0


def simulate(design, patterns, zero=(), order=None, inputs=None):
    mask = patterns.mask
    values = {}
    for port, direction in design.ports.items():
        if direction == "input":
            if inputs is not None and port in inputs:
                values[design.port_net[port]] = inputs[port] & mask
            else:
                values[design.port_net[port]] = patterns.port(port)
    for net, source in design.driver.items():
        if source[0] == CONST:
            values[net] = mask if source[1] else 0
    for inst in design.anchors():
        cell = design.cells[inst]
        conns = design.conns[inst]
        if cell.kind in ("flop", "latch"):
            state = state_value(design, inst, patterns, zero)
            outputs = cell.evaluate(state, ~state)
            for pin, value in zip(cell.outputs, outputs):
                if pin in conns:
                    values[conns[pin]] = value & mask
        else:
            for pin in cell.outputs:
                if pin in conns:
                    values[conns[pin]] = patterns.value(f"out:{inst}:{pin}")
        for pin, net in conns.items():
            if Design.direction(cell, pin) == "output" and net not in values:
                values[net] = patterns.value(f"out:{inst}:{pin}")
    for inst in (order if order is not None else design.order()):
        evaluate(design, inst, values, mask)
    return values


def evaluate(design, inst, values, mask):
    cell = design.cells[inst]
    conns = design.conns[inst]
    get = values.get
    outputs = cell.evaluate(*[get(conns.get(pin), 0) for pin in cell.inputs])
    changed = []
    for pin, value in zip(cell.outputs, outputs):
        net = conns.get(pin)
        if net is not None:
            value &= mask
            if values.get(net) != value:
                values[net] = value
                changed.append(net)
    return changed


def compare_points(design, ignored_ports):
    """Anchor inputs: register next state, gate enables, macro and port inputs."""
    points = {}
    for inst in design.anchors():
        cell = design.cells[inst]
        if cell.kind in ("flop", "latch"):
            points[f"state:{inst}"] = (inst, cell.compare_inputs, cell.compare)
        elif cell.kind == "gate":
            points[f"gate:{inst}"] = (inst, cell.compare_inputs, cell.compare)
        else:
            for pin in design.conns[inst]:
                if Design.direction(cell, pin) != "output" and pin not in cell.clock_pins \
                        and pin.split("[")[0] not in cell.clock_pins:
                    points[f"macro:{inst}:{pin}"] = (inst, [pin], None)
    for port, direction in design.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in ignored_ports):
            points[f"port:{port}"] = (PORT, [port], None)
    return points


def point_value(design, point, values):
    inst, pins, function = point
    if inst == PORT:
        return values.get(design.port_net[pins[0]], 0)
    conns = design.conns[inst]
    if function is None:
        return values.get(conns.get(pins[0]), 0)
    return function(*[values.get(conns.get(pin), 0) for pin in pins])


def popcount(value):
    return bin(value).count("1")


# ==========================================================================
# Patch engine
# ==========================================================================

class Engine:
    def __init__(self, routed, new, patterns, options):
        self.routed = routed
        self.new = new
        self.patterns = patterns
        self.options = options
        self.mask = patterns.mask
        self.weak_limit = max(8, patterns.base_width // 128)
        self.counter = 0
        self.stats = defaultdict(int)
        self.notes = []
        self.trace = open(options.trace, "a") if options.trace else None

        # anchors by name
        self.new_flops = sorted(inst for inst in new.anchors()
                                if new.cells[inst].kind in ("flop", "latch") and inst not in routed.cells)
        for inst in new.anchors():
            if inst not in routed.cells and new.cells[inst].kind not in ("flop", "latch"):
                fail(f"{inst} ({new.cells[inst].name}) is new in the changed netlist; only new registers are handled")
        self.dropped = sorted(inst for inst in routed.anchors()
                              if routed.cells[inst].kind in ("flop", "latch") and inst not in new.cells)

        # physical roles in the routed netlist
        self.clock_nets, self.clock_insts = self.clock_network(routed)
        self.port_insts = set()
        for port, net in routed.port_net.items():
            source = routed.driver.get(net)
            if source and source[0] not in (PORT, CONST):
                self.port_insts.add(source[0])
            for load, pin in routed.loads.get(net, ()):
                if load != PORT:
                    self.port_insts.add(load)
        # cells without loads from the start, such as the tree's dummy loads
        self.idle = {inst for inst in routed.cells if routed.comb(inst)
                     and not any(routed.loads.get(net) for net in routed.output_nets(inst))}
        for net in self.clock_nets:
            self.idle.update(load for load, pin in routed.loads.get(net, ()) if load != PORT)
        self.original_conns = {inst: dict(conns) for inst, conns in routed.conns.items()}
        self.original_ports = dict(routed.port_net)
        self.buffer_depth = {}

        # simulation
        started = time.time()
        self.new_order = new.order()
        self.value_new = simulate(new, patterns, order=self.new_order)
        self.value_base = simulate(new, patterns, zero=set(self.new_flops), order=self.new_order)
        self.values = simulate(routed, patterns)
        log(f"simulated {len(new.cells)} + {len(routed.cells)} cells on {patterns.width} patterns "
            f"in {time.time() - started:.1f} s")

        self.index = defaultdict(set)
        for net, value in self.values.items():
            if self.reusable(net):
                self.index[self.key(value)].add(net)

        self.stable_keys = {self.key(value) for net, value in self.value_new.items()
                            if value == self.value_base[net] and not self.weak(value)}
        self.points_new = compare_points(new, options.ignore_port)
        self.points_routed = compare_points(routed, options.ignore_port)
        self.bad = {}
        for key, point in self.points_new.items():
            if key not in self.points_routed:
                continue
            self.bad[key] = popcount(point_value(routed, self.points_routed[key], self.values)
                                     ^ point_value(new, point, self.value_new))
        self.initially_bad = sorted(key for key, bits in self.bad.items() if bits)
        self.point_loads = {}
        for key, (inst, pins, function) in self.points_routed.items():
            self.point_loads.setdefault(inst, {})
            for pin in pins:
                self.point_loads[inst][pin] = key
        self.match_cache = {}
        self.cone_cache = {}
        self.implemented = {}
        self.session_match = {}
        self.session_implemented = {}
        self.inverters = {}
        self.tie_nets = {}
        self.structure = None

    # ----------------------------------------------------------------------
    # small utilities
    # ----------------------------------------------------------------------
    def key(self, value):
        return value ^ self.mask if value & 1 else value

    def weak(self, value):
        ones = popcount(value)
        return ones < self.weak_limit or ones > self.patterns.width - self.weak_limit

    def clock_network(self, design):
        nets = set()
        insts = set()
        pending = []
        for inst, cell in design.cells.items():
            for pin, net in design.conns[inst].items():
                if pin in cell.clock_pins or pin.split("[")[0] in cell.clock_pins:
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            source = design.driver.get(net)
            if not source or source[0] in (PORT, CONST):
                continue
            inst = source[0]
            cell = design.cells[inst]
            if cell.kind == "comb" or cell.kind == "gate":
                insts.add(inst)
                for pin, input_net in design.conns[inst].items():
                    if Design.direction(cell, pin) != "output" and (cell.kind == "comb" or pin in cell.clock_pins):
                        pending.append(input_net)
        return nets, insts

    def reusable(self, net):
        if net in self.clock_nets:
            return False
        source = self.routed.driver.get(net)
        if source is None:
            return False
        if source[0] == CONST:
            return True
        if source[0] == PORT:
            return True
        return self.routed.live(source[0])

    def register_copy(self, net):
        """True when a net is a register output or port behind buffers and
        inverters only."""
        for _ in range(64):
            source = self.routed.driver.get(net)
            if not source or source[0] == CONST:
                return False
            if source[0] == PORT:
                return True
            cell = self.routed.cells[source[0]]
            if cell.kind in ("flop", "latch"):
                return True
            if not (cell.is_buffer() or cell.is_inverter()):
                return False
            net = self.routed.conns[source[0]].get(cell.inputs[0])
        return False

    def depth(self, net):
        """Buffers between a net and the logic that drives it."""
        if net in self.buffer_depth:
            return self.buffer_depth[net]
        count = 0
        current = net
        while True:
            source = self.routed.driver.get(current)
            if not source or source[0] in (PORT, CONST):
                break
            cell = self.routed.cells[source[0]]
            if not cell.is_buffer():
                break
            count += 1
            current = self.routed.conns[source[0]].get(cell.inputs[0])
            if current is None or count > 64:
                break
        self.buffer_depth[net] = count
        return count

    def fresh(self, kind):
        self.counter += 1
        return f"eco_{self.options.tag}_{kind}{self.counter}"

    def set_value(self, net, value, changed):
        old = self.values.get(net)
        if old == value:
            return
        if changed is not None:
            changed.append((net, old))
        if old is not None:
            self.index.get(self.key(old), set()).discard(net)
        if value is None:
            self.values.pop(net, None)
            return
        self.values[net] = value
        if self.reusable(net):
            self.index[self.key(value)].add(net)

    def eval_inst(self, inst, changed):
        cell = self.routed.cells[inst]
        conns = self.routed.conns[inst]
        get = self.values.get
        outputs = cell.evaluate(*[get(conns.get(pin), 0) for pin in cell.inputs])
        nets = []
        for pin, value in zip(cell.outputs, outputs):
            net = conns.get(pin)
            if net is not None:
                value &= self.mask
                if get(net) != value:
                    self.set_value(net, value, changed)
                    nets.append(net)
        return nets

    # ----------------------------------------------------------------------
    # matching a node of the new netlist to a routed net
    # ----------------------------------------------------------------------
    def driver_through_buffers(self, net):
        while True:
            source = self.new.driver.get(net)
            if not source or source[0] in (PORT, CONST):
                return net, source
            cell = self.new.cells[source[0]]
            if cell.is_buffer():
                net = self.new.conns[source[0]].get(cell.inputs[0])
                continue
            return net, source

    def match(self, net, forbidden):
        """Routed net and polarity that carry the new node, or None."""
        cache = self.session_match if forbidden else self.match_cache
        if net in cache:
            found = cache[net]
            if found is not None and self.matches_still(net, found):
                return found
            if found is None and forbidden:
                return None
        found = self.find_match(net, forbidden)
        cache[net] = found
        return found

    def matches_still(self, net, found):
        routed_net, inverted = found
        value = self.values.get(routed_net)
        if value is None:
            return False
        source = self.routed.driver.get(routed_net)
        if source is None or (source[0] not in (PORT, CONST) and not self.routed.live(source[0])):
            return False
        target = self.value_new[net]
        return value == (target ^ self.mask if inverted else target)

    def find_match(self, net, forbidden):
        net, source = self.driver_through_buffers(net)
        if source is None:
            return None
        target = self.value_new[net]
        kind = source[0]
        if kind == PORT:
            return (self.routed.port_net[source[1]], False)
        if kind == CONST:
            return self.tie(source[1])
        inst, pin = source
        cell = self.new.cells[inst]
        if cell.kind != "comb":
            if inst in self.routed.cells and self.routed.live(inst):
                routed_net = self.routed.conns[inst].get(pin)
                if routed_net is None:
                    routed_net = self.fresh("net")
                    self.routed.add_net(routed_net)
                    self.routed.connect(inst, pin, routed_net)
                    self.set_value(routed_net, target, None)
                return (routed_net, False)
            return None
        constant = cell.constant()
        if constant is not None:
            return self.tie(constant)
        candidates = [candidate for candidate in self.index.get(self.key(target), ())
                      if candidate not in forbidden]
        if not candidates:
            return None
        ranked = sorted(candidates, key=lambda candidate: (
            self.values[candidate] != target, candidate in self.routed.new_nets and 0 or 1,
            self.depth(candidate), candidate))
        if self.weak(target):
            for candidate in ranked:
                if self.locally_equal(net, source, candidate, forbidden):
                    return (candidate, self.values[candidate] != target)
            return None
        choice = ranked[0]
        return (choice, self.values[choice] != target)

    def tie(self, level):
        """An existing tie net, or a new tie cell."""
        if level in self.tie_nets:
            return (self.tie_nets[level], False)
        for net, source in self.routed.driver.items():
            if source[0] not in (PORT, CONST) and self.routed.live(source[0]):
                cell = self.routed.cells[source[0]]
                if cell.constant() == level:
                    self.tie_nets[level] = net
                    return (net, False)
        return None

    def locally_equal(self, net, source, candidate, forbidden):
        """Exact check of a rare-valued node against a routed net over the
        routed nets that its gate inputs map to."""
        inst, pin = source
        cell = self.new.cells[inst]
        leaves = []
        for input_pin in cell.inputs:
            input_net = self.new.conns[inst].get(input_pin)
            if input_net is None:
                return False
            found = self.match(input_net, forbidden)
            if found is None:
                return False
            leaves.append(found)
        variables = sorted({routed_net for routed_net, inverted in leaves})
        if len(variables) > 10:
            return False
        # the candidate's cone, back to those nets, within a few gates
        cone = []
        seen = set()
        pending = [candidate]
        while pending:
            current = pending.pop()
            if current in variables or current in seen:
                continue
            seen.add(current)
            source_routed = self.routed.driver.get(current)
            if not source_routed or source_routed[0] in (PORT, CONST):
                return False
            driver = source_routed[0]
            if not self.routed.comb(driver) or len(cone) >= 12:
                return False
            cone.append(driver)
            pending.extend(self.routed.input_nets(driver))
        width = 1 << len(variables)
        mask = (1 << width) - 1
        table = {}
        for index, variable in enumerate(variables):
            pattern = 0
            for row in range(width):
                if (row >> index) & 1:
                    pattern |= 1 << row
            table[variable] = pattern
        for driver in self.routed.order(cone):
            evaluate(self.routed, driver, table, mask)
        arguments = []
        for routed_net, inverted in leaves:
            arguments.append(table[routed_net] ^ mask if inverted else table[routed_net])
        outputs = cell.evaluate(*arguments)
        expected = outputs[cell.outputs.index(pin)] & mask
        actual = table.get(candidate)
        if self.values[candidate] != self.value_new[net]:
            expected ^= mask
        return actual == expected

    # ----------------------------------------------------------------------
    # implementing a node: reuse, inverter or a copied gate
    # ----------------------------------------------------------------------
    def implement(self, net, forbidden, changed):
        # On cut nets a build from an earlier session serves while it lives
        # and lies outside this session's forbidden fanout.
        memos = (self.session_implemented,) if forbidden else (self.implemented,)
        if forbidden and self.options.cut:
            memos = (self.session_implemented, self.implemented)
        for memo in memos:
            if net in memo:
                routed_net = memo[net]
                if (memo is not self.implemented or not forbidden or routed_net not in forbidden) \
                        and self.values.get(routed_net) == self.value_new[net] and routed_net in self.routed.driver:
                    return routed_net
        routed_net = self.implement_node(net, forbidden, changed)
        if forbidden:
            self.session_implemented[net] = routed_net
        if not forbidden or self.options.cut:
            self.implemented[net] = routed_net
        return routed_net

    def implement_node(self, net, forbidden, changed):
        found = self.match(net, forbidden)
        if found is not None:
            routed_net, inverted = found
            if not inverted:
                return routed_net
            return self.inverter(routed_net, forbidden, changed)
        net, source = self.driver_through_buffers(net)
        if source is None:
            fail(f"net {net} of the changed netlist has no driver")
        inst, pin = source
        if inst in self.new_flop_outputs:
            return self.new_flop_outputs[inst][pin]
        cell = self.new.cells[inst]
        if cell.kind != "comb":
            fail(f"cannot copy {inst} ({cell.name})")
        if self.options.cut:
            result = self.resynthesize(net, forbidden, changed)
            if result is not None:
                return result
        if self.structure is not None and net in self.structure_nets:
            return self.implement_structure(self.structure_nets[net], forbidden, changed)
        inputs = {}
        for input_pin in cell.inputs:
            input_net = self.new.conns[inst].get(input_pin)
            if input_net is not None:
                inputs[input_pin] = self.implement(input_net, forbidden, changed)
        name = self.fresh("cell")
        self.routed.add_inst(name, cell)
        for input_pin, routed_net in inputs.items():
            self.routed.connect(name, input_pin, routed_net)
        result = None
        for output_pin in cell.outputs:
            output_net = self.fresh("net")
            self.routed.add_net(output_net)
            self.routed.connect(name, output_pin, output_net)
            if output_pin == pin:
                result = output_net
        self.eval_inst(name, changed)
        if self.values.get(result) != self.value_new[net]:
            self.notes.append(f"copy of {net} is off its signature")
        return result

    # ----------------------------------------------------------------------
    # copies from the structure netlist, cut at the kept nets
    # ----------------------------------------------------------------------
    def load_structure(self, structure):
        """The changed RTL synthesized with every kept net cut into an
        output and an input of its own (NAME.cut.i). A copy taken from it
        reads the kept nets, where the changed netlist's gates read the
        registers behind them."""
        self.structure = structure
        self.structure_nets = {}
        self.structure_cuts = {}
        inputs = {}
        for port, direction in structure.ports.items():
            if direction == "input" and port.endswith(".cut.i"):
                name = port[:-len(".cut.i")]
                if name.startswith("\\") and SIMPLE.match(name[1:]):
                    name = name[1:]
                net = self.new.find(name)
                if net not in self.value_new:
                    fail(f"cut net {name} of the structure netlist is not in the changed netlist")
                self.structure_cuts[structure.port_net[port]] = net
                inputs[port] = self.value_new[net]
            elif direction == "output" and port not in self.new.ports:
                net = self.new.find(port)
                if net in self.value_new:
                    self.structure_nets[net] = structure.port_net[port]
                    # the copy path looks nets up behind their buffers
                    self.structure_nets.setdefault(self.driver_through_buffers(net)[0], structure.port_net[port])
        self.value_structure = simulate(structure, self.patterns, inputs=inputs)
        wrong = [net for net, node in self.structure_nets.items()
                 if self.value_structure.get(node) != self.value_new[net]]
        if wrong:
            fail(f"structure netlist differs from the changed netlist at {len(wrong)} kept nets, "
                 f"{odb_name(wrong[0])} first")
        self.structure_memo = {}
        log(f"structure netlist: {len(self.structure_cuts)} cut nets, {len(self.structure_nets)} kept outputs")

    def implement_structure(self, node, forbidden, changed):
        """Routed net that carries a net of the structure netlist: a cut
        input is its kept net, a register or port is the routed one, a net
        whose value a routed net carries is reused, and any other net is a
        copy of its gate."""
        structure = self.structure
        key = ("structure", node)
        for memo in ((self.session_implemented, self.structure_memo) if forbidden else (self.structure_memo,)):
            if key in memo:
                routed_net = memo[key]
                if routed_net not in forbidden and self.values.get(routed_net) == self.value_structure[node] \
                        and routed_net in self.routed.driver:
                    return routed_net
        memo = self.structure_memo
        if node in self.structure_cuts:
            result = self.implement(self.structure_cuts[node], forbidden, changed)
            memo[key] = result
            return result
        source = structure.driver.get(node)
        if source is None:
            fail(f"net {node} of the structure netlist has no driver")
        while source[0] not in (PORT, CONST) and structure.cells[source[0]].is_buffer():
            node = structure.conns[source[0]][structure.cells[source[0]].inputs[0]]
            source = structure.driver.get(node)
            if node in self.structure_cuts:
                return self.implement_structure(node, forbidden, changed)
        target = self.value_structure[node]
        result = None
        if source[0] == PORT:
            result = self.routed.port_net[source[1]]
        elif source[0] == CONST:
            found = self.tie(source[1])
            result = found[0] if found else None
        elif not structure.comb(source[0]):
            inst, pin = source
            if inst in self.new_flop_outputs:
                result = self.new_flop_outputs[inst][pin]
            elif inst in self.routed.cells and self.routed.live(inst):
                result = self.routed.conns[inst].get(pin)
            if result is None:
                fail(f"register {inst} of the structure netlist is not in the routed netlist")
        if result is None and not self.weak(target):
            candidates = [candidate for candidate in self.index.get(self.key(target), ())
                          if candidate not in forbidden]
            if candidates:
                choice = sorted(candidates, key=lambda candidate: (
                    self.values[candidate] != target, candidate in self.routed.new_nets and 0 or 1,
                    self.depth(candidate), candidate))[0]
                result = choice
                if self.values[choice] != target:
                    result = self.inverter(choice, forbidden, changed)
        if result is None and self.options.collapse:
            result = self.collapse(node, forbidden, changed)
        if result is None:
            inst, pin = source
            cell = structure.cells[inst]
            inputs = {}
            for input_pin in cell.inputs:
                input_net = structure.conns[inst].get(input_pin)
                if input_net is not None:
                    inputs[input_pin] = self.implement_structure(input_net, forbidden, changed)
            name = self.fresh("cell")
            self.routed.add_inst(name, cell)
            for input_pin, routed_net in inputs.items():
                self.routed.connect(name, input_pin, routed_net)
            for output_pin in cell.outputs:
                output_net = self.fresh("net")
                self.routed.add_net(output_net)
                self.routed.connect(name, output_pin, output_net)
                if output_pin == pin:
                    result = output_net
            self.eval_inst(name, changed)
            self.stats["cells copied from the structure netlist"] += 1
            if self.values.get(result) != target:
                self.notes.append(f"structure copy of {node} is off its signature")
        memo[key] = result
        return result

    def collapse(self, node, forbidden, changed):
        """One library cell in place of a structure gate and the gates that
        feed it alone, where an exact truth table over at most four leaves
        shows that one cell does their work (ABC often maps a select as an
        AND2 and an AO21, where one AO22 and a shared inverter serve)."""
        structure = self.structure
        inst, pin = structure.driver[node]
        cell = structure.cells[inst]
        if len(cell.outputs) != 1:
            return None
        inputs = [structure.conns[inst].get(input_pin) for input_pin in cell.inputs]
        if None in inputs:
            return None
        expandable = []
        for net in sorted(set(inputs)):
            source = structure.driver.get(net)
            if net in self.structure_cuts or not source or source[0] in (PORT, CONST) \
                    or not structure.comb(source[0]) or len(structure.cells[source[0]].outputs) != 1 \
                    or len(structure.loads.get(net, ())) != 1:
                continue
            expandable.append(net)
        if not expandable:
            return None
        if not hasattr(self, "collapse_cells"):
            self.collapse_cells = sorted((choice for choice in self.routed.library.cells.values()
                                          if choice.kind == "comb" and len(choice.outputs) == 1
                                          and 2 <= len(choice.inputs) <= 4 and choice.constant() is None
                                          and not choice.is_buffer() and not choice.is_inverter()
                                          and not re.search(r"x1p|xp|_L$", choice.name)),
                                         key=lambda choice: (len(choice.inputs), choice.name))
        best = None
        for subset in range(1, 1 << len(expandable)):
            expanded = [expandable[index] for index in range(len(expandable)) if subset >> index & 1]
            leaves = set(net for net in inputs if net not in expanded)
            for net in expanded:
                leaves.update(structure.input_nets(structure.driver[net][0]))
            leaves = sorted(leaves)
            if len(leaves) > 4 or len(leaves) < 2:
                continue
            rows = 1 << len(leaves)
            mask = (1 << rows) - 1
            table = {}
            for index, leaf in enumerate(leaves):
                table[leaf] = sum(1 << row for row in range(rows) if row >> index & 1)
            for net in expanded:
                evaluate(structure, structure.driver[net][0], table, mask)
            evaluate(structure, inst, table, mask)
            target = table[node]
            for choice in self.collapse_cells:
                if len(choice.inputs) != len(leaves):
                    continue
                found = None
                for order in itertools.permutations(range(len(leaves))):
                    for inversion in range(1 << len(leaves)):
                        arguments = [table[leaves[index]] ^ (mask if inversion >> position & 1 else 0)
                                     for position, index in enumerate(order)]
                        if choice.evaluate(*arguments)[0] & mask == target:
                            found = (bin(inversion).count("1"), order, inversion)
                            break
                    if found:
                        break
                if found and found[0] / 2 < len(expanded) and (best is None or found[0] < best[0]):
                    best = (found[0], choice, leaves, found[1], found[2])
        if best is None:
            return None
        inversions, choice, leaves, order, inversion = best
        arguments = []
        for position, index in enumerate(order):
            leaf = self.implement_structure(leaves[index], forbidden, changed)
            if inversion >> position & 1:
                leaf = self.inverter(leaf, forbidden, changed)
            arguments.append(leaf)
        name = self.fresh("cell")
        self.routed.add_inst(name, choice)
        for input_pin, routed_net in zip(choice.inputs, arguments):
            self.routed.connect(name, input_pin, routed_net)
        output_net = self.fresh("net")
        self.routed.add_net(output_net)
        self.routed.connect(name, choice.outputs[0], output_net)
        self.eval_inst(name, changed)
        self.stats["structure gates collapsed"] += 1
        if self.values.get(output_net) != self.value_structure[node]:
            fail(f"collapsed copy of {node} is off its value")
        return output_net

    def frontier(self, net, forbidden):
        """Routed nets that carry the nearest matched nodes behind a node of
        the changed netlist, at most a few gates back."""
        found = {}
        pending = [(input_net, 1) for input_net in self.new.input_nets(self.driver_through_buffers(net)[1][0])]
        seen = set()
        while pending and len(found) < 10:
            current, level = pending.pop(0)
            current, source = self.driver_through_buffers(current)
            if current in seen or source is None:
                continue
            seen.add(current)
            match = self.match(current, forbidden)
            if match is not None:
                found[match] = current
                continue
            if level < 3 and source[0] not in (PORT, CONST) and self.new.comb(source[0]):
                pending.extend((input_net, level + 1) for input_net in self.new.input_nets(source[0]))
        return list(found)

    def resynthesize(self, net, forbidden, changed):
        """One library cell on routed nets that gives the node's value, in
        place of a copy of its gates. Rare values are left to the copy,
        since few patterns cannot tell such a cell from a wrong one."""
        target = self.value_new[net]
        if self.weak(target):
            return None
        leaves = self.frontier(net, forbidden)
        if hasattr(self, "kept") and net in self.kept_nets:
            self.resynthesizing.add(net)
            bit = re.search(r"\[(\d+)\\?\]$", odb_name(net))
            for kept in self.kept[int(bit.group(1)) if bit else None] + (self.kept[None] if bit else []):
                if kept == net or kept in self.resynthesizing:
                    continue
                match = self.match(kept, forbidden)
                if match is None or match[1]:
                    continue
                routed_net = match[0]
                if routed_net in forbidden:
                    continue
                for polarity in ((False, True) if bit and kept in self.kept[None] else (False,)):
                    if (routed_net, polarity) not in leaves:
                        leaves.append((routed_net, polarity))
            self.resynthesizing.discard(net)
            for outputs in self.new_flop_outputs.values():
                for output in outputs.values():
                    if output not in forbidden and (output, False) not in leaves:
                        leaves.append((output, False))
        leaves = leaves[:24]
        if len(leaves) < 2:
            return None
        if not hasattr(self, "cell_choices"):
            names = {cell.name for cell in self.new.cells.values()}
            self.cell_choices = sorted((cell for cell in self.routed.library.cells.values()
                                        if cell.name in names and cell.kind == "comb" and len(cell.outputs) == 1
                                        and 2 <= len(cell.inputs) <= 4),
                                       key=lambda cell: (len(cell.inputs), cell.name))
        short = (1 << 256) - 1
        values = []
        for routed_net, inverted in leaves:
            value = self.values.get(routed_net, 0)
            values.append(value ^ self.mask if inverted else value)
        best = None
        for cell in self.cell_choices:
            size = len(cell.inputs)
            if best is not None and size > best[0]:
                break
            if len(leaves) ** size > 200000:
                continue
            for chosen in itertools.permutations(range(len(leaves)), size):
                arguments = [values[index] & short for index in chosen]
                if cell.evaluate(*arguments)[0] & short != target & short:
                    continue
                arguments = [values[index] for index in chosen]
                if cell.evaluate(*arguments)[0] & self.mask != target:
                    continue
                cost = 1 + sum(1 for index in chosen if leaves[index][1])
                if best is None or cost < best[1]:
                    best = (size, cost, cell, chosen)
                break
        if best is None:
            return None
        size, cost, cell, chosen = best
        name = self.fresh("cell")
        self.routed.add_inst(name, cell)
        for pin, index in zip(cell.inputs, chosen):
            routed_net, inverted = leaves[index]
            if inverted:
                routed_net = self.inverter(routed_net, forbidden, changed)
            self.routed.connect(name, pin, routed_net)
        output_net = self.fresh("net")
        self.routed.add_net(output_net)
        self.routed.connect(name, cell.outputs[0], output_net)
        self.eval_inst(name, changed)
        self.stats["cells built from matched nets"] += 1
        return output_net

    def inverter(self, routed_net, forbidden, changed):
        if routed_net in self.inverters and self.inverters[routed_net] in self.routed.cells \
                and self.routed.live(self.inverters[routed_net]):
            return self.routed.conns[self.inverters[routed_net]][self.inverter_cell.outputs[0]]
        if self.options.absorb:
            # a routed inverter of the net serves where it lies outside the
            # forbidden fanout
            for load, pin in sorted(self.routed.loads.get(routed_net, ()), key=str):
                if load == PORT or not self.routed.live(load) or load in self.clock_insts:
                    continue
                cell = self.routed.cells[load]
                if cell.is_inverter():
                    output = self.routed.conns[load].get(cell.outputs[0])
                    if output is not None and output not in forbidden and output not in self.clock_nets:
                        return output
        name = self.fresh("cell")
        self.routed.add_inst(name, self.inverter_cell)
        output_net = self.fresh("net")
        self.routed.add_net(output_net)
        self.routed.connect(name, self.inverter_cell.inputs[0], routed_net)
        self.routed.connect(name, self.inverter_cell.outputs[0], output_net)
        self.eval_inst(name, changed)
        self.inverters[routed_net] = name
        return output_net

    # ----------------------------------------------------------------------
    # new registers
    # ----------------------------------------------------------------------
    def create_flops(self):
        self.new_flop_outputs = {}
        self.new_flop_info = {}
        clock_groups = defaultdict(list)
        for inst in self.new.anchors():
            cell = self.new.cells[inst]
            if cell.kind in ("flop", "latch") and inst in self.routed.cells:
                for pin in cell.clock_pins:
                    net = self.new.conns[inst].get(pin)
                    if net is not None:
                        clock_groups[net].append(inst)
        for inst in self.new_flops:
            cell = self.new.cells[inst]
            clock_pin = sorted(cell.clock_pins)[0]
            clock_net = self.new.conns[inst].get(clock_pin)
            peers = clock_groups.get(clock_net, [])
            if not peers:
                fail(f"new register {inst} has no existing register on its clock net {clock_net}")
            neighbours = self.neighbours(inst, set(peers))
            lead = neighbours[0]
            routed_cell = self.routed.cells[lead]
            if routed_cell.kind != "flop":
                fail(f"neighbour {lead} of {inst} is no register")
            self.routed.add_inst(inst, routed_cell)
            joined = []
            for pin, net in sorted(self.routed.conns[lead].items()):
                if pin in routed_cell.clock_pins or pin == "SE":
                    self.routed.connect(inst, pin, net)
                    joined.append(pin)
            outputs = {}
            state = self.patterns.value(f"state:{inst}")
            values = routed_cell.evaluate(state, ~state)
            for pin, value in zip(routed_cell.outputs, values):
                output_net = self.fresh("net")
                self.routed.add_net(output_net)
                self.routed.connect(inst, pin, output_net)
                self.set_value(output_net, value & self.mask, None)
                outputs[pin] = output_net
            self.new_flop_outputs[inst] = outputs
            self.new_flop_info[inst] = {"neighbours": neighbours, "clock": clock_net, "joined": joined}
            self.points_routed[f"state:{inst}"] = (inst, routed_cell.compare_inputs, routed_cell.compare)
            self.point_loads.setdefault(inst, {})
            for pin in routed_cell.compare_inputs:
                self.point_loads[inst][pin] = f"state:{inst}"

        # scan inputs held by one tie cell until the chains are stitched
        scan_pins = {pin for inst in self.new_flops for pin in self.routed.cells[inst].inputs if pin in SCAN_PINS and pin != "SE"}
        if self.new_flops and scan_pins:
            if self.options.scan_in == "neighbour":
                for inst in self.new_flops:
                    lead = self.new_flop_info[inst]["neighbours"][0]
                    for pin in scan_pins:
                        net = self.routed.conns[lead].get(pin)
                        if net is not None:
                            self.routed.connect(inst, pin, net)
            else:
                tie_cell = self.routed.library.cells.get(self.options.tie_low)
                if tie_cell is None or tie_cell.constant() != 0:
                    fail(f"{self.options.tie_low} is no tie-low cell")
                name = self.fresh("tie")
                self.routed.add_inst(name, tie_cell)
                net = self.fresh("net")
                self.routed.add_net(net)
                self.routed.connect(name, tie_cell.outputs[0], net)
                self.set_value(net, 0, None)
                for inst in self.new_flops:
                    for pin in scan_pins:
                        self.routed.connect(inst, pin, net)

    def neighbours(self, inst, peers):
        """Registers of the same clock, nearest in the logic first."""
        distance = {}
        frontier = []
        for pin, net in self.new.conns[inst].items():
            if pin not in self.new.cells[inst].clock_pins:
                frontier.append(net)
        seen_nets = set(frontier)
        for step in range(1, 9):
            following = []
            for net in frontier:
                touched = set(load for load, pin in self.new.loads.get(net, ()) if load != PORT)
                source = self.new.driver.get(net)
                if source and source[0] not in (PORT, CONST):
                    touched.add(source[0])
                for other in touched:
                    if other in peers and other not in distance:
                        distance[other] = step
                    if self.new.comb(other) or other == inst:
                        for next_net in self.new.conns[other].values():
                            if next_net not in seen_nets and len(self.new.loads.get(next_net, ())) < 64:
                                seen_nets.add(next_net)
                                following.append(next_net)
            frontier = following
            if len(distance) >= self.options.neighbours:
                break
        ranked = sorted(distance, key=lambda other: (distance[other], other))
        if len(ranked) < self.options.neighbours:
            def shared(other):
                length = 0
                for a, b in zip(other, inst):
                    if a != b:
                        break
                    length += 1
                return length
            rest = sorted(peers - set(ranked), key=lambda other: (-shared(other), other))
            ranked += rest[:self.options.neighbours - len(ranked)]
        return ranked[:self.options.neighbours]

    # ----------------------------------------------------------------------
    # incremental simulation and anchor bookkeeping
    # ----------------------------------------------------------------------
    def propagate(self, start_insts, changed):
        """Re-evaluate everything downstream of the given instances."""
        changed_nets = set()
        seeds = set()
        for inst in start_insts:
            if inst in self.routed.cells and self.routed.comb(inst):
                seeds.add(inst)
        cone, _ = self.routed.fanout_cone([net for inst in seeds for net in self.routed.output_nets(inst)])
        cone |= seeds
        for inst in self.routed.order(list(cone)):
            changed_nets.update(self.eval_inst(inst, changed))
        return changed_nets

    def affected_points(self, nets, insts):
        keys = set()
        for net in nets:
            for load, pin in self.routed.loads.get(net, ()):
                if load == PORT:
                    key = f"port:{pin}"
                    if key in self.points_routed:
                        keys.add(key)
                elif load in self.point_loads and pin in self.point_loads[load]:
                    keys.add(self.point_loads[load][pin])
        for inst in insts:
            if inst in self.point_loads:
                keys.update(self.point_loads[inst].values())
        return keys

    def point_bits(self, key):
        if key not in self.points_new:
            return 0
        return popcount(point_value(self.routed, self.points_routed[key], self.values)
                        ^ point_value(self.new, self.points_new[key], self.value_new))

    # ----------------------------------------------------------------------
    # rectification: move the loads of a base net onto its changed twin
    # ----------------------------------------------------------------------
    def movable_loads(self, net):
        """Loads that may follow a net onto its changed twin. A gate whose
        output already matches logic that the new registers do not reach
        stays, and so does an anchor that is already right."""
        loads = []
        for load, pin in self.routed.loads.get(net, ()):
            if load == PORT:
                if self.bad.get(f"port:{pin}", 0):
                    loads.append((load, pin))
                continue
            if load in self.routed.new_insts or not self.routed.live(load):
                continue
            cell = self.routed.cells[load]
            if pin in cell.clock_pins or pin.split("[")[0] in cell.clock_pins:
                continue
            if cell.kind in ("flop", "latch", "gate") and pin in SCAN_PINS:
                continue
            if load in self.clock_insts:
                continue
            if cell.kind == "comb":
                outputs = self.routed.output_nets(load)
                if outputs and all(self.key(self.values.get(output, 0)) in self.stable_keys for output in outputs):
                    continue
            else:
                key = self.point_loads.get(load, {}).get(pin)
                if key is not None and not self.bad.get(key, 0):
                    continue
            loads.append((load, pin))
        return loads

    def joint_trial(self, entries, commit):
        """Implement each node and move the given loads of its base twins
        onto it. The edit is kept when commit is set and the anchors improve
        without breaking a correct one. Returns the gain in differing
        patterns, the cells added and whether the edit was kept."""
        journal = []
        changed = []
        self.routed.journal = journal
        inverters_before = dict(self.inverters)
        cells_before = len(self.routed.new_insts)
        # Only the nets behind the moved loads change value, so only they are
        # forbidden to the new logic. The rest of a root's fanout stays
        # reusable, such as the other slices' grants behind slice 0's grant,
        # which is one routed net with slice 0's round-robin choice.
        moved_outputs = set()
        for net, roots, loads in entries:
            for root, load, pin in loads:
                if load != PORT and self.routed.comb(load):
                    moved_outputs.update(self.routed.output_nets(load))
        _, reached = self.routed.fanout_cone(sorted(moved_outputs))
        forbidden = {None} | reached
        self.session_match = {}
        self.session_implemented = {}
        counter = self.counter
        moved_insts = set()
        moved_nets = set()
        implementations = set()
        for net, roots, loads in entries:
            implementation = self.implement(net, forbidden, changed)
            implementations.add(implementation)
            inverted = None
            for root, load, pin in loads:
                target = implementation
                if self.values[root] != self.value_base[net]:
                    if inverted is None:
                        inverted = self.inverter(implementation, forbidden, changed)
                    target = inverted
                if load == PORT:
                    self.routed.connect_port(pin, target)
                    moved_nets.add(target)
                else:
                    self.routed.connect(load, pin, target)
                    moved_insts.add(load)
        changed_nets = self.propagate(moved_insts, changed) | moved_nets
        keys = self.affected_points(changed_nets | implementations, moved_insts)
        before = {key: self.bad.get(key, 0) for key in keys}
        after = {key: self.point_bits(key) for key in keys}
        gain = sum(before.values()) - sum(after.values())
        broken = sum(1 for key in keys if after[key] > 0 and before[key] == 0)
        cost = len(self.routed.new_insts) - cells_before
        improved = gain > 0 and broken == 0
        self.routed.journal = None
        if self.trace:
            self.trace.write(f"{'build' if commit else 'trial build'}: {len(entries)} twins, {cost} cells, "
                             f"{len(keys)} anchors touched, gain {gain} patterns, {broken} broken\n")
        if improved and commit:
            self.bad.update(after)
            for key in list(self.match_cache):
                found = self.match_cache[key]
                if found is not None and not self.matches_still(key, found):
                    del self.match_cache[key]
            return gain, cost, True
        self.routed.undo(journal)
        for changed_net, old in reversed(changed):
            self.set_value(changed_net, old, None)
        self.inverters = inverters_before
        self.counter = counter
        return gain, cost, False

    def rectify(self):
        """Choose the routed nets that take the changed logic.

        Every routed net whose value equals a changed node with the new
        registers at 0 is a twin of that node. The search starts from the
        twins nearest the anchors, which fix every anchor but need the
        largest copies, and lifts the cut towards the new registers while
        the anchors stay right and the estimated copy shrinks. It works on
        values alone: a twin's moved loads see the node's value, and only
        the final cut is built."""
        changed_by_key = defaultdict(list)
        for inst in self.new_order:
            cell = self.new.cells[inst]
            if cell.is_buffer():
                continue
            for pin in cell.outputs:
                net = self.new.conns[inst].get(pin)
                # Rare values are kept (a flush start is one pattern in 300);
                # a wrong twin among them fails the verification, which adds
                # the patterns that tell it apart.
                if net is None or self.value_new[net] == self.value_base[net] \
                        or self.value_base[net] in (0, self.mask):
                    continue
                changed_by_key[self.key(self.value_base[net])].append(net)
        order = self.routed.order()
        position = {inst: index for index, inst in enumerate(order)}
        twins = {}
        for inst in order:
            if self.routed.cells[inst].is_buffer():
                continue
            for net in self.routed.output_nets(inst):
                key = self.key(self.values.get(net, 0))
                if net in self.clock_nets or key not in changed_by_key:
                    continue
                # A register output or input port is never a twin, even
                # where a changed node reduces to it with the new registers
                # at 0, since moving its loads changes what every reader of
                # the register or port sees.
                if self.register_copy(net):
                    continue
                loads = self.movable_loads(net)
                if not loads:
                    continue
                choices = []
                for node in changed_by_key[key]:
                    inverted = self.values[net] != self.value_base[node]
                    target = self.value_new[node] ^ self.mask if inverted else self.value_new[node]
                    choices.append((len(self.copy_cone(node)) + inverted, node, target))
                cost, node, target = min(choices)
                twins[net] = (node, target, loads, position[inst])
        log(f"{len(twins)} routed nets are twins of changed nodes")

        # Start cuts: for each depth behind the new registers, every path
        # back from a differing anchor stops at the first twin of at most
        # that depth, and the anchors that such a cut leaves wrong take their
        # nearest twins. The nearest cut, depth unlimited, fixes every anchor
        # and copies the most before it is lifted.
        depth = {}
        for inst in self.new_order:
            cell = self.new.cells[inst]
            level = 0
            for net in self.new.input_nets(inst):
                level = max(level, depth.get(net, 0))
            for net in self.new.output_nets(inst):
                if self.value_new.get(net) != self.value_base.get(net):
                    depth[net] = level + (0 if cell.is_buffer() else 1)
        starts = self.point_nets([key for key, bits in self.bad.items() if bits])

        def cut(limit, starts):
            members = set()
            seen = set()
            pending = list(starts)
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in twins and depth.get(twins[net][0], 0) <= limit:
                    members.add(net)
                    continue
                source = self.routed.driver.get(net)
                if source and source[0] not in (PORT, CONST) and self.routed.comb(source[0]):
                    pending.extend(self.routed.input_nets(source[0]))
            return members

        starts_found = []
        tried = set()
        for limit in sorted({depth.get(twins[net][0], 0) for net in twins}) + [float("inf")]:
            members = cut(limit, starts)
            if not members:
                continue
            # anchors that the cut leaves wrong take their nearest twins
            for attempt in range(2):
                trial_model = ValueModel(self, twins)
                for member in members:
                    trial_model.force(member)
                trial_model.settle()
                wrong = [key for key in trial_model.wrong_points() if not key.startswith("state:")
                         or key[len("state:"):] not in self.new_flop_outputs]
                if not wrong or attempt:
                    break
                members |= cut(float("inf"), self.point_nets(wrong))
            members = frozenset(members)
            if members in tried:
                continue
            tried.add(members)
            if self.trace:
                self.trace.write(f"cut depth {limit}: {len(members)} twins, copy {trial_model.cost()}, "
                                 f"{len(wrong)} anchors differ\n")
            starts_found.append(((len(wrong), trial_model.cost()), limit, members))
        if not starts_found:
            return

        # The estimate misses the copies that the cut's own fanout forbids
        # to reuse, so the few best start cuts, and the nearest one, are
        # each lifted and built, and the smallest build is kept.
        nearest = starts_found[-1]
        starts_found.sort(key=lambda entry: entry[0])
        chosen = starts_found[:self.options.starts]
        if nearest not in chosen:
            chosen.append(nearest)
        best = None
        for score, limit, members in chosen:
            model = self.lift(set(members), twins, limit)
            entries = [(twins[net][0], [net], [(net, load, pin) for load, pin in twins[net][2]
                                               if model.override.get((load, pin)) == net])
                       for net in sorted(model.members)]
            gain, cost, kept = self.joint_trial(entries, False)
            wrong = len(model.accepted_wrong)
            log(f"cut from depth {limit}: {len(model.members)} twins, built {cost} cells, "
                f"{wrong} anchors left to cone copies")
            if best is None or (wrong, cost) < best[0]:
                best = ((wrong, cost), entries, len(model.members))
        self.stats["twins in the cut"] = best[2]
        if self.trace:
            for node, roots, loads in best[1]:
                self.trace.write(f"  twin {odb_name(roots[0])} of {odb_name(node)}: {len(loads)} loads, "
                                 f"copy cone {len(self.copy_cone(node))}\n")
        gain, cost, kept = self.joint_trial(best[1], True)
        remaining = [key for key, bits in self.bad.items() if bits]
        log(f"cut built: {cost} cells, {len(remaining)} anchors differ in {sum(self.bad.values())} patterns")

    def lift(self, members, twins, limit):
        """Lift a start cut towards the new registers."""
        model = ValueModel(self, twins)
        for member in members:
            model.force(member)
        model.settle()
        model.accepted_wrong = set(model.wrong_points())

        # Nearest the anchors first: one twin at a time, then every member
        # in turn to the twins just above it. The second move is needed
        # where a member reads several changed twins (an accept reads the
        # grants of all slices), since none of them alone makes the member
        # redundant.
        candidates = sorted((net for net in twins if net not in members),
                            key=lambda net: -twins[net][3])
        level_tried = set()
        for round_number in range(self.options.rounds):
            lifted = 0
            for net in candidates:
                if net not in model.members and model.try_lift([net]):
                    lifted += 1
            # Moves that keep the estimate are allowed here, each member
            # once, since a cut often has to cross a plateau: the cones of
            # several lifted members only shrink once all of them are up.
            model.level_moves = True
            for member in sorted(model.members, key=lambda net: -twins[net][3]):
                if member in model.members and member not in level_tried:
                    level_tried.add(member)
                    if model.try_lift(self.twins_above(member, twins)):
                        lifted += 1
            model.level_moves = False
            if self.trace:
                self.trace.write(f"lift from depth {limit}, round {round_number + 1}: {lifted} lifts, "
                                 f"{len(model.members)} twins, estimated copy {model.cost()}\n")
            if not lifted:
                break
        kept, released = model.prune()
        if self.trace:
            self.trace.write(f"prune from depth {limit}: {kept} loads stay, {released} twins released, "
                             f"{len(model.members)} twins, estimated copy {model.cost()}\n")
        return model

    def point_nets(self, keys):
        nets = []
        for key in keys:
            inst, pins, function = self.points_routed[key]
            for pin in pins:
                net = self.routed.port_net[pin] if inst == PORT else self.routed.conns[inst].get(pin)
                if net is not None:
                    nets.append(net)
        return nets

    def twins_above(self, net, twins):
        """The nearest twins upstream of a routed net."""
        found = []
        seen = {net}
        source = self.routed.driver.get(net)
        if not source or source[0] in (PORT, CONST) or not self.routed.comb(source[0]):
            return found
        pending = list(self.routed.input_nets(source[0]))
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in twins:
                found.append(current)
                continue
            source = self.routed.driver.get(current)
            if source and source[0] not in (PORT, CONST) and self.routed.comb(source[0]):
                pending.extend(self.routed.input_nets(source[0]))
        return found

    def copy_cone(self, node):
        """New-netlist nodes that a copy of node would need."""
        if node in self.cone_cache:
            return self.cone_cache[node]
        cone = set()
        pending = [node]
        while pending:
            net = pending.pop()
            net, source = self.driver_through_buffers(net)
            if net in cone or source is None or source[0] in (PORT, CONST):
                continue
            inst = source[0]
            if not self.new.comb(inst):
                continue
            value = self.value_new[net]
            if net != node and not self.weak(value) and self.index.get(self.key(value)):
                continue
            cone.add(net)
            pending.extend(self.new.input_nets(inst))
        self.cone_cache[node] = frozenset(cone)
        return self.cone_cache[node]

    # ----------------------------------------------------------------------
    # substitution on named cut nets
    # ----------------------------------------------------------------------
    def substitute(self):
        """Place the change on the nets of the changed netlist that --cut
        names. Every routed net that carries such a net's value with the new
        registers at 0 gives its loads to the new net, one load at a time
        where moving them together breaks an anchor, and a move stays only
        when the anchors improve and none breaks. Cut nets are taken in the
        order of the options, then in the changed netlist's order, and each
        one is built from the routed nets as they stand after the moves
        before it, so that a later cut net reads the earlier ones instead of
        copies."""
        patterns = [re.compile(pattern) for pattern in self.options.cut]
        position = {}
        for index, inst in enumerate(self.new_order):
            for net in self.new.output_nets(inst):
                position[net] = index
        nodes = []
        self.kept = defaultdict(list)
        self.resynthesizing = set()
        for net in self.new.driver:
            name = odb_name(net)
            group = next((index for index, pattern in enumerate(patterns) if pattern.search(name)), None)
            if group is None or net not in position:
                continue
            bit = re.search(r"\[(\d+)\\?\]$", name)
            self.kept[int(bit.group(1)) if bit else None].append(net)
            if self.value_new[net] == self.value_base[net] or self.value_base[net] in (0, self.mask):
                continue
            nodes.append((group, position[net], net))
        groups = [group for group, index, net in sorted(nodes)]
        nodes = [net for group, index, net in sorted(nodes)]
        self.cut_nodes = set(nodes)
        self.cut_built = {}
        self.kept_nets = {net for nets in self.kept.values() for net in nets}
        original = dict(self.values)
        by_key = defaultdict(list)
        for net, value in original.items():
            source = self.routed.driver.get(net)
            if net in self.clock_nets or not source or source[0] in (PORT, CONST) \
                    or not self.routed.comb(source[0]) or source[0] in self.routed.new_insts:
                continue
            by_key[self.key(value)].append(net)
        log(f"{len(nodes)} cut nets of the changed netlist")
        # A later round moves the loads that help only once the moves of
        # other cut nets are in place.
        # With --cut-revisit the groups before each one are placed again
        # after it, since their moves may gain only once its moves are in.
        order = []
        for index, (group, node) in enumerate(zip(groups, nodes)):
            order.append(node)
            last = index + 1 == len(nodes) or groups[index + 1] != group
            if self.options.cut_revisit and last and group > groups[0]:
                order.extend(earlier for earlier, earlier_group in zip(nodes, groups) if earlier_group < group)
        for round_number in range(self.options.cut_rounds):
            round_moved = 0
            for node in order:
                # A rare value names no twin: unrelated nets that are
                # almost always 0 share it.
                if self.weak(self.value_base[node]):
                    continue
                twins = by_key.get(self.key(self.value_base[node]), ())
                if self.options.absorb:
                    # An inverter between two twins follows the one that
                    # drives it, so that its input moves before its loads
                    # are given a new inverter.
                    members = set(twins)
                    twins = sorted(twins, key=lambda net: (self.inverted_twin(net, members), self.depth(net), net))
                else:
                    twins = sorted(twins, key=lambda net: (self.depth(net), net))
                moved = 0
                for twin in twins:
                    moved += self.substitute_twin(node, twin, original[twin] != self.value_base[node])
                self.stats["cut net placements"] += 1
                self.stats["cut loads moved"] += moved
                round_moved += moved
                if self.trace:
                    self.trace.write(f"cut {odb_name(node)}: {len(twins)} twins, {moved} loads moved, "
                                     f"{len(self.routed.new_insts)} cells\n")
            if not round_moved:
                break
        remaining = [key for key, bits in self.bad.items() if bits]
        if self.trace:
            for key in sorted(remaining):
                self.trace.write(f"differs after the cut: {key} ({self.bad[key]} patterns)\n")
        log(f"cut nets placed: {len(self.routed.new_insts)} cells, {self.stats['cut loads moved']} loads moved, "
            f"{len(remaining)} anchors differ in {sum(self.bad.values())} patterns")

    def inverted_twin(self, net, members):
        source = self.routed.driver.get(net)
        if not source or source[0] in (PORT, CONST) or not self.routed.comb(source[0]):
            return False
        cell = self.routed.cells[source[0]]
        return cell.is_inverter() and self.routed.conns[source[0]].get(cell.inputs[0]) in members

    def substitute_twin(self, node, twin, inverted):
        loads = []
        for load, pin in self.routed.loads.get(twin, ()):
            if load == PORT or load in self.routed.new_insts or not self.routed.live(load):
                continue
            cell = self.routed.cells[load]
            if pin in cell.clock_pins or pin.split("[")[0] in cell.clock_pins or load in self.clock_insts:
                continue
            if cell.kind in ("flop", "latch", "gate") and pin in SCAN_PINS:
                continue
            loads.append((load, pin))
        if not loads:
            return 0

        # the new net, built outside the twin's fanout
        build = []
        changed = []
        self.routed.journal = build
        _, reached = self.routed.fanout_cone([twin])
        forbidden = (reached - {twin}) | {None}
        self.session_match = {}
        self.session_implemented = {}
        counter = self.counter
        inverters_before = dict(self.inverters)
        cells_before = len(self.routed.new_insts)
        implementation = None
        if node in self.cut_built:
            # a build for an earlier twin serves where it lies outside
            # this twin's fanout
            built = self.cut_built[node]
            source = self.routed.driver.get(built)
            if built not in forbidden and source and (source[0] in (PORT, CONST) or self.routed.live(source[0])) \
                    and self.values.get(built) == self.value_new[node]:
                _, reached = self.routed.fanout_cone([twin])
                if built not in reached:
                    implementation = built
        if implementation is None:
            implementation = self.implement(node, forbidden, changed)
        plain = implementation
        if inverted:
            implementation = self.inverter(implementation, forbidden, changed)
        self.routed.journal = None
        if self.trace:
            self.trace.write(f"  build {odb_name(node)} for {odb_name(twin)}: "
                             f"{len(self.routed.new_insts) - cells_before} cells\n")

        def attempt(group):
            return self.try_move(group, implementation, node, twin)

        moved = 0
        if attempt(loads):
            moved = len(loads)
        else:
            for entry in loads:
                if (len(loads) > 1 and attempt([entry])) or self.split(entry, implementation, node, twin, 3):
                    moved += 1
        if moved:
            self.cut_built[node] = plain
        if not moved:
            self.routed.undo(build)
            for net, old in reversed(changed):
                self.set_value(net, old, None)
            self.inverters = inverters_before
            self.counter = counter
        else:
            for key in list(self.match_cache):
                found = self.match_cache[key]
                if found is not None and not self.matches_still(key, found):
                    del self.match_cache[key]
        return moved

    def try_move(self, group, implementation, node, twin):
        """Move the given load pins onto a net, and keep the move when the
        anchors improve and none breaks."""
        journal = []
        trial_changed = []
        self.routed.journal = journal
        for load, pin in group:
            self.routed.connect(load, pin, implementation)
        nets = self.propagate({load for load, pin in group}, trial_changed)
        self.routed.journal = None
        keys = self.affected_points(nets, {load for load, pin in group})
        after = {key: self.point_bits(key) for key in keys}
        gain = sum(self.bad.get(key, 0) for key in keys) - sum(after.values())
        broken = sum(1 for key in keys if after[key] and not self.bad.get(key, 0))
        if self.options.cut_strict:
            # an anchor that gets worse counts as broken too
            broken += sum(1 for key in keys if after[key] > self.bad.get(key, 0) and self.bad.get(key, 0))
        if self.trace:
            broken_keys = [key for key in keys if after[key] and not self.bad.get(key, 0)]
            self.trace.write(f"  {odb_name(node)} on {odb_name(twin)}: {len(group)} loads, gain {gain}, "
                             f"broken {broken} {' '.join(broken_keys[:3])}\n")
        if gain > 0 and not broken:
            self.bad.update(after)
            return True
        self.routed.undo(journal)
        for net, old in reversed(trial_changed):
            self.set_value(net, old, None)
        return False

    def split(self, entry, implementation, node, twin, depth):
        """A gate that reads the twin for both changed and unchanged logic
        is copied with the new net on that pin, and only the loads that
        improve the anchors move to the copy, a few gates deep."""
        load, pin = entry
        if load == PORT or not self.routed.live(load) or not self.routed.comb(load) or load in self.port_insts:
            return False
        cell = self.routed.cells[load]
        if len(cell.outputs) != 1 or cell.outputs[0] not in self.routed.conns[load]:
            return False
        output = self.routed.conns[load][cell.outputs[0]]
        if output in self.clock_nets:
            return False
        if cell.is_buffer() and self.options.absorb:
            # The loads behind a buffer take the new net themselves rather
            # than a copy of the buffer.
            moved = 0
            for next_load, next_pin in sorted(self.routed.loads.get(output, ()), key=str):
                if next_load == PORT or next_load in self.routed.new_insts or not self.routed.live(next_load):
                    continue
                next_cell = self.routed.cells[next_load]
                if next_pin in next_cell.clock_pins or (next_cell.kind in ("flop", "latch", "gate")
                                                        and next_pin in SCAN_PINS):
                    continue
                if self.try_move([(next_load, next_pin)], implementation, node, twin) or \
                        (depth > 1 and self.split((next_load, next_pin), implementation, node, twin, depth - 1)):
                    moved += 1
            return moved > 0
        journal = []
        changed = []
        counter = self.counter
        self.routed.journal = journal
        name = self.fresh("cell")
        self.routed.add_inst(name, cell)
        for input_pin, net in list(self.routed.conns[load].items()):
            if input_pin != cell.outputs[0]:
                self.routed.connect(name, input_pin, implementation if input_pin == pin else net)
        copy = self.fresh("net")
        self.routed.add_net(copy)
        self.routed.connect(name, cell.outputs[0], copy)
        self.eval_inst(name, changed)
        self.routed.journal = None
        moved = 0
        for next_load, next_pin in sorted(self.routed.loads.get(output, ()), key=str):
            if next_load == PORT or next_load in self.routed.new_insts or not self.routed.live(next_load):
                continue
            next_cell = self.routed.cells[next_load]
            if next_pin in next_cell.clock_pins or (next_cell.kind in ("flop", "latch", "gate") and next_pin in SCAN_PINS):
                continue
            if self.try_move([(next_load, next_pin)], copy, node, twin) or \
                    (depth > 1 and self.split((next_load, next_pin), copy, node, twin, depth - 1)):
                moved += 1
        if not moved:
            self.routed.undo(journal)
            for net, old in reversed(changed):
                self.set_value(net, old, None)
            self.counter = counter
        else:
            self.stats["gates split"] += 1
        return moved > 0

    # ----------------------------------------------------------------------
    # cone copy for the anchors that are still wrong
    # ----------------------------------------------------------------------
    def copy_cones(self):
        keys = sorted(key for key in self.points_new if key in self.points_routed and self.point_bits(key))
        keys += sorted(f"state:{inst}" for inst in self.new_flops)
        self.copied_points = []
        for key in keys:
            changed = []
            cells_before = len(self.routed.new_insts)
            point_new = self.points_new[key]
            point_routed = self.points_routed[key]
            inst, pins, function = point_new
            moved = set()
            for pin in pins:
                if inst == PORT:
                    net_new = self.new.port_net[pin]
                    net_routed = self.routed.port_net[pin]
                else:
                    net_new = self.new.conns[inst].get(pin)
                    net_routed = self.routed.conns[inst].get(pin)
                if net_new is None:
                    continue
                if net_routed is not None and self.values.get(net_routed) == self.value_new[net_new]:
                    continue
                node = None
                if self.structure is not None:
                    node = self.structure.port_net.get(pin) if inst == PORT else \
                        self.structure.conns.get(inst, {}).get(pin)
                if node is not None and self.value_structure.get(node) == self.value_new[net_new] \
                        and self.match(net_new, set()) is None:
                    implementation = self.implement_structure(node, set(), changed)
                else:
                    implementation = self.implement(net_new, set(), changed)
                if inst == PORT:
                    source = self.routed.driver.get(net_routed)
                    if source and source[0] in self.port_insts and self.routed.cells[source[0]].is_buffer():
                        buffer = source[0]
                        self.routed.connect(buffer, self.routed.cells[buffer].inputs[0], implementation)
                        moved.add(buffer)
                    else:
                        self.routed.connect_port(pin, implementation)
                else:
                    self.routed.connect(inst, pin, implementation)
                self.copied_points.append((key, pin))
            self.propagate(moved, changed)
            if self.trace:
                self.trace.write(f"cone copy {key}: {len(self.routed.new_insts) - cells_before} cells\n")
            bits = self.point_bits(key)
            self.bad[key] = bits
            if bits:
                self.notes.append(f"{key} still differs after its cone copy ({bits} patterns)")

    # ----------------------------------------------------------------------
    # inverters behind new gates
    # ----------------------------------------------------------------------
    def absorb_inverters(self):
        """A new gate whose only load is a new inverter becomes its
        complement (AO22 to AOI22, AND2 to NAND2), and the inverter goes."""
        complements = {}
        cells = [cell for cell in self.routed.library.cells.values()
                 if cell.kind == "comb" and len(cell.outputs) == 1 and cell.inputs
                 and not re.search(r"x1p|xp", cell.name)]
        for cell in cells:
            size = len(cell.inputs)
            if size > 5:
                continue
            rows = 1 << size
            mask = (1 << rows) - 1
            arguments = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(size)]
            table = cell.evaluate(*arguments)[0] & mask
            for other in cells:
                if other.inputs == cell.inputs and other.name[-1] == cell.name[-1] \
                        and other.evaluate(*arguments)[0] & mask == table ^ mask:
                    if cell.name not in complements or len(other.name) < len(complements[cell.name].name):
                        complements[cell.name] = other
        absorbed = 0
        for inst in sorted(self.routed.new_insts):
            if not self.routed.live(inst) or not self.routed.cells[inst].is_inverter():
                continue
            inverter = self.routed.cells[inst]
            inner = self.routed.conns[inst].get(inverter.inputs[0])
            outer = self.routed.conns[inst].get(inverter.outputs[0])
            source = self.routed.driver.get(inner)
            if inner is None or outer is None or not source or source[0] not in self.routed.new_insts \
                    or not self.routed.live(source[0]) or not self.routed.comb(source[0]):
                continue
            gate, pin = source
            complement = complements.get(self.routed.cells[gate].name)
            if complement is None:
                continue
            self.routed.remove_inst(inst)
            if len(self.routed.loads.get(inner, ())) == 0:
                self.routed.cells[gate] = complement
                self.routed.connect(gate, pin, None)
                self.routed.connect(gate, complement.outputs[0], outer)
            else:
                # A gate with other loads gets a complement beside it, which
                # also reads nets that the placement can anchor to.
                name = self.fresh("cell")
                self.routed.add_inst(name, complement)
                for input_pin in complement.inputs:
                    self.routed.connect(name, input_pin, self.routed.conns[gate][input_pin])
                self.routed.connect(name, complement.outputs[0], outer)
            absorbed += 1
        self.stats["inverters absorbed"] = absorbed
        return absorbed

    # ----------------------------------------------------------------------
    # sweep
    # ----------------------------------------------------------------------
    def sweep(self):
        keep = set(self.clock_insts) | self.port_insts | self.idle
        for inst, cell in self.routed.cells.items():
            if cell.constant() is not None and inst not in self.routed.new_insts:
                keep.add(inst)
            if any(fnmatch.fnmatchcase(inst, pattern) or fnmatch.fnmatchcase(odb_name(inst), pattern)
                   for pattern in self.options.keep):
                keep.add(inst)
        removed = []
        pending = [inst for inst in self.routed.cells if self.routed.comb(inst)]
        while pending:
            inst = pending.pop()
            if inst in keep or not self.routed.live(inst) or not self.routed.comb(inst):
                continue
            if any(self.routed.loads.get(net) for net in self.routed.output_nets(inst)):
                continue
            inputs = self.routed.input_nets(inst)
            self.routed.remove_inst(inst)
            removed.append(inst)
            for net in inputs:
                source = self.routed.driver.get(net)
                if source and source[0] not in (PORT, CONST):
                    pending.append(source[0])
        return removed


class ValueModel:
    """Routed values with the moved loads of a set of twins forced."""

    def __init__(self, engine, twins):
        self.engine = engine
        self.routed = engine.routed
        self.twins = twins
        self.members = set()
        self.values = {}
        self.override = {}
        self.usage = defaultdict(int)
        self.pending = set()
        self.level_moves = False
        self.accepted_wrong = set()

    def value(self, net):
        return self.values.get(net, self.engine.values.get(net, 0))

    def pin_value(self, inst, pin, net, overlay):
        member = self.override.get((inst, pin))
        if member is not None:
            return self.twins[member][1]
        if net in overlay:
            return overlay[net]
        return self.value(net)

    def force(self, net):
        self.members.add(net)
        for root, load, pin in [(net, load, pin) for load, pin in self.twins[net][2]]:
            self.override[(load, pin)] = net
            if load != PORT:
                self.pending.add(load)
        for node in self.engine.copy_cone(self.twins[net][0]):
            self.usage[node] += 1

    def release(self, net):
        self.members.discard(net)
        for load, pin in self.twins[net][2]:
            if self.override.get((load, pin)) == net:
                del self.override[(load, pin)]
                if load != PORT:
                    self.pending.add(load)
        for node in self.engine.copy_cone(self.twins[net][0]):
            self.usage[node] -= 1
            if not self.usage[node]:
                del self.usage[node]

    def cost(self):
        return len(self.usage)

    def evaluate(self, starts):
        """Values downstream of the given instances, as an overlay."""
        routed = self.routed
        seeds = {inst for inst in starts if inst in routed.cells and routed.comb(inst)}
        cone, _ = routed.fanout_cone([net for inst in seeds for net in routed.output_nets(inst)])
        cone |= seeds
        overlay = {}
        mask = self.engine.mask
        for inst in routed.order(list(cone)):
            cell = routed.cells[inst]
            conns = routed.conns[inst]
            outputs = cell.evaluate(*[self.pin_value(inst, pin, conns.get(pin), overlay) for pin in cell.inputs])
            for pin, value in zip(cell.outputs, outputs):
                net = conns.get(pin)
                if net is not None:
                    overlay[net] = value & mask
        return overlay, cone

    def settle(self):
        overlay, cone = self.evaluate(self.pending)
        self.values.update(overlay)
        self.touched_points = self.points_of(set(overlay), self.pending)
        self.pending = set()

    def points_of(self, nets, insts):
        keys = self.engine.affected_points(nets, insts)
        for (inst, pin), member in self.override.items():
            if inst == PORT:
                keys.add(f"port:{pin}")
        return keys

    def point(self, key, overlay):
        engine = self.engine
        inst, pins, function = engine.points_routed[key]
        if inst == PORT:
            member = self.override.get((PORT, pins[0]))
            if member is not None:
                return self.twins[member][1]
            net = self.routed.port_net[pins[0]]
            return overlay.get(net, self.value(net))
        conns = self.routed.conns[inst]
        values = [self.pin_value(inst, pin, conns.get(pin), overlay) for pin in pins]
        if function is None:
            return values[0]
        return function(*values) & engine.mask

    def target(self, key):
        engine = self.engine
        return point_value(engine.new, engine.points_new[key], engine.value_new) & engine.mask

    def wrong_points(self, keys=None, overlay=None):
        engine = self.engine
        if keys is None:
            keys = [key for key in engine.points_routed if key in engine.points_new]
        overlay = overlay or {}
        return [key for key in keys if key in engine.points_new and self.point(key, overlay) != self.target(key)]

    def prune(self):
        """Leave a moved load on its routed net where every anchor stays
        right without the move, the largest copies first, and release the
        twins left without loads. A load that the lift moved only because
        the anchors behind it are fixed further on still reads the twin
        (slice 0's round-robin choice, which the other slices' grants
        read), and its fanout would be forbidden to the copies."""
        kept = 0
        members = sorted(self.members, key=lambda net: (-len(self.engine.copy_cone(self.twins[net][0])), net))
        for member in members:
            for load, pin in sorted(self.twins[member][2], key=str):
                if load == PORT or self.override.get((load, pin)) != member:
                    continue
                del self.override[(load, pin)]
                overlay, _ = self.evaluate({load})
                keys = self.points_of(set(overlay), {load})
                if set(self.wrong_points(keys, overlay)) - self.accepted_wrong:
                    self.override[(load, pin)] = member
                    continue
                self.values.update(overlay)
                kept += 1
        released = [member for member in self.members
                    if not any(owner == member for owner in self.override.values())]
        for member in released:
            self.release(member)
        return kept, len(released)

    def try_lift(self, nets):
        """Force more twins, drop the members that they make redundant, and
        keep the change when every anchor stays right and the copy shrinks."""
        before = self.cost()
        saved_override = dict(self.override)
        saved_members = set(self.members)
        saved_usage = dict(self.usage)
        added = [net for net in nets if net not in self.members]
        if not added:
            return False
        for net in added:
            self.force(net)
        starts = set(self.pending)
        overlay, _ = self.evaluate(starts)
        redundant = [member for member in self.members
                     if member not in added and member in overlay and overlay[member] == self.twins[member][1]]
        for member in redundant:
            self.release(member)
        starts |= self.pending
        self.pending = set()
        accepted = False
        if redundant and (self.cost() < before or (self.cost() == before and self.level_moves)):
            overlay, _ = self.evaluate(starts)
            keys = self.points_of(set(overlay), starts)
            for member in redundant + added:
                for load, pin in self.twins[member][2]:
                    if load == PORT:
                        keys.add(f"port:{pin}")
                    elif load in self.engine.point_loads and pin in self.engine.point_loads[load]:
                        keys.add(self.engine.point_loads[load][pin])
            accepted = not (set(self.wrong_points(keys, overlay)) - self.accepted_wrong)
        if accepted:
            self.values.update(overlay)
            return True
        self.override = saved_override
        self.members = saved_members
        self.usage = defaultdict(int, saved_usage)
        return False


# ==========================================================================
# Results
# ==========================================================================

def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name '{text}' cannot be quoted for Tcl")
    return "{" + text + "}"


def write_edits(path, engine, header):
    routed = engine.routed
    new_insts = sorted(inst for inst in routed.new_insts if routed.live(inst))
    removed_original = sorted(inst for inst in routed.removed if inst not in routed.new_insts)
    live_nets = set()
    for inst in routed.cells:
        if routed.live(inst):
            live_nets.update(routed.conns[inst].values())
    live_nets.update(routed.port_net.values())
    new_nets = sorted(net for net in routed.new_nets if net in live_nets)
    touched = set(new_nets)
    reconnections = []
    for inst, pins in engine.original_conns.items():
        if not routed.live(inst):
            touched.update(net for net in pins.values() if not net.startswith(CONST))
            continue
        now = routed.conns[inst]
        for pin in sorted(set(pins) | set(now)):
            if pins.get(pin) != now.get(pin):
                reconnections.append((inst, pin, now.get(pin)))
                touched.update(net for net in (pins.get(pin), now.get(pin)) if net and not net.startswith(CONST))
    port_moves = []
    for port, net in engine.original_ports.items():
        if routed.port_net[port] != net:
            port_moves.append((port, routed.port_net[port]))
            touched.update((net, routed.port_net[port]))
    emptied = sorted(net for net in touched if net not in live_nets and net not in routed.new_nets)
    routed_nets = sorted(net for net in touched if net in live_nets)

    lines = [header, ""]
    lines.append("# nets")
    for net in new_nets:
        lines.append(f"eco_add_net {tcl_word(odb_name(net))}")
    lines.append("")
    lines.append("# cells")
    for inst in new_insts:
        lines.append(f"eco_add_cell {routed.cells[inst].name} {tcl_word(odb_name(inst))}")
    lines.append("")
    lines.append("# connections of the new cells")
    for inst in new_insts:
        for pin, net in sorted(routed.conns[inst].items()):
            if inst in engine.new_flop_info and pin in engine.new_flop_info[inst]["joined"]:
                continue
            lines.append(f"eco_connect {tcl_word(odb_name(inst))} {pin} {tcl_word(odb_name(net))}")
    lines.append("")
    lines.append("# reconnected pins of existing cells")
    for inst, pin, net in reconnections:
        if net is None:
            lines.append(f"eco_disconnect {tcl_word(odb_name(inst))} {pin}")
        else:
            lines.append(f"eco_connect {tcl_word(odb_name(inst))} {pin} {tcl_word(odb_name(net))}")
    for port, net in port_moves:
        lines.append(f"eco_connect_port {tcl_word(port)} {tcl_word(odb_name(net))}")
    lines.append("")
    lines.append("# new registers join the clock leaf and scan enable of the nearest neighbour")
    for inst in sorted(engine.new_flop_info):
        names = " ".join(tcl_word(odb_name(other)) for other in engine.new_flop_info[inst]["neighbours"])
        pins = " ".join(engine.new_flop_info[inst]["joined"])
        lines.append(f"eco_join_clock {tcl_word(odb_name(inst))} {{{pins}}} [list {names}]")
    lines.append("")
    lines.append("# dead cells and nets")
    for inst in removed_original:
        lines.append(f"eco_remove_cell {tcl_word(odb_name(inst))}")
    for net in emptied:
        lines.append(f"eco_remove_net {tcl_word(odb_name(net))}")
    lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return new_insts, removed_original, routed_nets, emptied, reconnections, port_moves


def write_verilog(path, design, header):
    lines = [header, f"module {design.name} ("]
    lines.append(",\n".join(f"    {verilog_name(port)}" for port in design.netlist.port_order) + ");")
    port_names = set()
    for name, direction in design.netlist.ports.items():
        bounds = design.netlist.vectors.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {direction}{width} {verilog_name(name)};")
        port_names.add(name)
    bits = set(design.ports)
    nets = set()
    for inst, conns in design.conns.items():
        if design.live(inst):
            nets.update(conns.values())
    nets.update(design.port_net.values())
    for net in sorted(nets):
        if net not in bits and not net.startswith(CONST):
            lines.append(f"  wire {verilog_name(net)};")

    def reference(net):
        if net.startswith(CONST):
            return f"1'b{net[-1]}"
        return verilog_name(net)

    for port, net in sorted(design.port_net.items()):
        if net != port:
            if design.ports[port] == "input":
                lines.append(f"  assign {reference(net)} = {verilog_name(port)};")
            else:
                lines.append(f"  assign {verilog_name(port)} = {reference(net)};")
    for inst in sorted(design.conns):
        if not design.live(inst):
            continue
        cell = design.cells[inst]
        groups = defaultdict(list)
        for pin, net in design.conns[inst].items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match and pin not in cell.directions:
                groups[match.group(1)].append((int(match.group(2)), net))
            else:
                groups[pin].append((None, net))
        parts = []
        for pin in sorted(groups):
            entries = groups[pin]
            if entries[0][0] is None:
                parts.append(f".{pin}({reference(entries[0][1])})")
            else:
                order = cell.bus_bits(pin, design.library.types)
                indexed = dict(entries)
                if order is None:
                    order_indices = sorted(indexed, reverse=True)
                else:
                    order_indices = [int(bit.split("[")[1][:-1]) for bit in order]
                joined = ", ".join(reference(indexed[index]) if index in indexed else "1'b0"
                                   for index in order_indices)
                parts.append(f".{pin}({{{joined}}})")
        lines.append(f"  {cell.name} {verilog_name(inst)} ({', '.join(parts)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def event_columns(new, patterns, options, limit):
    """Columns of a pattern set in which the new registers change an anchor
    of the changed netlist, at most limit of them."""
    new_flops = [inst for inst in new.anchors() if new.cells[inst].kind in ("flop", "latch")
                 and inst in options.new_registers]
    values = simulate(new, patterns)
    base = simulate(new, patterns, zero=set(new_flops))
    differing = 0
    for key, point in compare_points(new, options.ignore_port).items():
        differing |= point_value(new, point, values) ^ point_value(new, point, base)
    columns = [column for column in range(patterns.width) if (differing >> column) & 1]
    return columns[:limit]


def enriched(seed, options, held, new, counterexamples=(), width=None):
    """A pattern set with --events columns added in which the change shows.
    Random values rarely raise the new logic's events at once (an early
    eviction needs five conditions), so few patterns could tell a right
    substitution from a wrong one."""
    extra = list(counterexamples)
    if options.event_net:
        pool = Patterns(seed + 7907, 64 * options.width, held, orders=options.order)
        extra.insert(0, (pool, net_columns(new, pool, options, options.events or 1024)))
    if options.events:
        pool = Patterns(seed + 7919, 8 * options.width, held, orders=options.order)
        extra.insert(0, (pool, event_columns(new, pool, options, options.events)))
    return Patterns(seed, width or options.width, held, extra, options.order)


def net_columns(new, patterns, options, limit):
    """Columns of a pattern set in which a net that --event-net names is 1,
    at most limit of them for each such net."""
    values = simulate(new, patterns)
    columns = set()
    for expression in options.event_net:
        pattern = re.compile(expression)
        nets = [net for net in new.driver if pattern.search(odb_name(net))]
        if not nets:
            fail(f"--event-net {expression} names no net of the changed netlist")
        for net in nets:
            value = values.get(net, 0)
            found = []
            while value and len(found) < limit:
                low = value & -value
                found.append(low.bit_length() - 1)
                value ^= low
            columns.update(found)
    return sorted(columns)


def verify(engine, options, seed):
    """Fresh patterns over every anchor of the patched and the new netlist,
    more of them than the search's."""
    patterns = enriched(seed, options, engine.patterns.held, engine.new, width=options.verify_width)
    routed_values = simulate(engine.routed, patterns)
    new_values = simulate(engine.new, patterns)
    points_routed = compare_points(engine.routed, options.ignore_port)
    points_new = compare_points(engine.new, options.ignore_port)
    missing = sorted(set(points_new) - set(points_routed))
    extra = sorted(set(points_routed) - set(points_new))
    failing = []
    differing = 0
    for key, point in points_new.items():
        if key in points_routed:
            difference = point_value(engine.routed, points_routed[key], routed_values) ^ \
                point_value(engine.new, point, new_values)
            if difference:
                failing.append(key)
                differing |= difference
    columns = [column for column in range(patterns.width) if (differing >> column) & 1]
    if len(columns) > 512:
        columns = columns[::len(columns) // 512 + 1]
    return len(points_new), failing, missing, extra, patterns, columns


# ==========================================================================
# Main
# ==========================================================================

def inverter_cell(library, new, options):
    if options.inverter:
        return library.cells[options.inverter]
    counts = defaultdict(int)
    for inst, cell in new.cells.items():
        if cell.is_inverter():
            counts[cell.name] += 1
    if not counts:
        fail("no inverter in the changed netlist: give --inverter")
    return library.cells[max(counts, key=lambda name: (counts[name], name))]


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a routed netlist")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files (plain or .gz)")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="patched netlist to write")
    parser.add_argument("--tag", default="patch", help="prefix of new cell and net names")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports not compared")
    parser.add_argument("--keep", action="append", default=[], help="cells never swept")
    parser.add_argument("--cut", action="append", default=[],
                        help="regular expression naming kept nets of the changed netlist that take the change")
    parser.add_argument("--cut-revisit", action="store_true",
                        help="place the cut nets of the earlier options again after each option's")
    parser.add_argument("--cut-strict", action="store_true",
                        help="keep no move of cut-net loads that makes an anchor worse")
    parser.add_argument("--absorb", action="store_true",
                        help="turn a new gate and the new inverter behind it into the gate's complement")
    parser.add_argument("--collapse", action="store_true",
                        help="copy a structure gate and its own input gates as one cell where one serves")
    parser.add_argument("--cut-rounds", type=int, default=1, help="passes over the cut nets")
    parser.add_argument("--event-net", action="append", default=[],
                        help="regular expression naming nets of the changed netlist whose rare 1s are added as patterns")
    parser.add_argument("--structure", help="changed netlist synthesized with its kept nets cut, for copies")
    parser.add_argument("--events", type=int, default=0,
                        help="patterns added in which the new registers change an anchor")
    parser.add_argument("--order", action="append", default=[],
                        help="regular expression with groups row and column naming the registers of an order matrix")
    parser.add_argument("--scan-in", choices=("tie", "neighbour"), default="tie")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--inverter", default=None)
    parser.add_argument("--neighbours", type=int, default=8)
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--verify-width", type=int, default=32768, help="patterns of the final check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--refinements", type=int, default=4)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--starts", type=int, default=3, help="start cuts lifted and built")
    parser.add_argument("--trace", help="log of the cut search")
    parser.add_argument("--limit", type=int, default=400, help="cells that may be added or moved")
    options = parser.parse_args()
    options.tag = re.sub(r"\W", "_", options.tag)
    held = []
    for entry in options.hold:
        port, _, level = entry.partition("=")
        held.append((port, int(level or 0)))

    started = time.time()
    routed_netlist = Netlist(options.routed)
    new_netlist = Netlist(options.synth)
    structure_netlist = Netlist(options.structure) if options.structure else None
    wanted = {master for netlist in (routed_netlist, new_netlist, structure_netlist) if netlist
              for master, _, _ in netlist.instances}
    wanted.add(options.tie_low)
    if options.inverter:
        wanted.add(options.inverter)
    library = Library(options.liberty, wanted)
    log(f"read {len(routed_netlist.instances)} and {len(new_netlist.instances)} instances, "
        f"{len(library.cells)} Liberty cells in {time.time() - started:.1f} s")
    missing = sorted(master for master in wanted if master not in library.cells)
    if missing:
        log(f"no Liberty model for {', '.join(missing[:8])} (cells without connections only)")

    # Matches rest on signatures, so a patch that fails on fresh patterns
    # is computed again with the failing columns added to the patterns.
    counterexamples = []
    if options.trace:
        open(options.trace, "w").close()
    for attempt in range(options.refinements + 1):
        routed = Design(routed_netlist, library)
        new = Design(new_netlist, library)
        options.new_registers = {inst for inst in new.anchors() if inst not in routed.cells}
        patterns = enriched(options.seed, options, held, new, counterexamples)
        engine = Engine(routed, new, patterns, options)
        engine.inverter_cell = inverter_cell(library, new, options)
        if engine.trace:
            engine.trace.write(f"attempt {attempt + 1}: {patterns.width} patterns\n")
        if structure_netlist:
            engine.load_structure(Design(structure_netlist, library))
        log(f"{len(engine.initially_bad)} anchors differ, {len(engine.new_flops)} new registers, "
            f"{len(engine.dropped)} registers dropped")

        engine.create_flops()
        if options.cut:
            engine.substitute()
        else:
            engine.rectify()
        engine.copy_cones()
        if options.absorb:
            engine.absorb_inverters()
        swept = engine.sweep()
        log(f"swept {len(swept)} cells")

        verify_seed = options.seed + 1 + attempt
        points, failing, missing_points, extra_points, verify_patterns, columns = verify(engine, options, verify_seed)
        if engine.trace:
            engine.trace.write(f"verification on seed {verify_seed}: {len(failing)} anchors fail "
                               f"in {len(columns)} patterns\n")
            for key in failing:
                engine.trace.write(f"  fails {key}\n")
            engine.trace.close()
            engine.trace = None
        if not failing or attempt == options.refinements:
            break
        log(f"verification on seed {verify_seed}: {len(failing)} anchors fail, "
            f"{len(columns)} counterexample patterns added")
        counterexamples.append((verify_patterns, columns))
    engine.stats["refinements"] = attempt

    header = (f"# Generated by scripts/eco_patch.py from {options.synth}\n"
              f"# against {options.routed}. Do not edit.")
    new_insts, removed, routed_nets, emptied, reconnections, port_moves = write_edits(options.edits, engine, header)
    if options.netlist:
        write_verilog(options.netlist, routed, "// Generated by scripts/eco_patch.py: patched netlist")

    # report
    counts = defaultdict(int)
    for inst in new_insts:
        counts[routed.cells[inst].name] += 1
    removed_counts = defaultdict(int)
    for inst in removed:
        removed_counts[routed.cells[inst].name] += 1
    verdict = "PASS" if not failing and not missing_points else "FAIL"
    lines = [
        "ECO patch report",
        "================",
        f"routed netlist        {options.routed}",
        f"changed netlist       {options.synth}",
        f"patterns              {patterns.width} (seed {options.seed}), verification seed {verify_seed}",
        "",
        "Size",
        "----",
        f"cells added           {len(new_insts)}",
        f"cells removed         {len(removed)}",
        f"limit                 {options.limit} cells added or moved: "
        f"{'within' if len(new_insts) <= options.limit else 'OVER'} (no existing cell is moved)",
        f"nets added            {len([net for net in routed.new_nets if net in set(routed_nets)])}",
        f"inverters added       {sum(1 for inst in new_insts if routed.cells[inst].is_inverter())}",
        f"nets touched          {len(routed_nets)}",
        f"nets removed          {len(emptied)}",
        f"pins reconnected      {len(reconnections)} on existing cells, {len(port_moves)} ports",
        "",
        "Anchors",
        "-------",
        f"anchors compared      {points}",
        f"differing before      {len(engine.initially_bad)}",
        f"new registers         {len(engine.new_flops)}",
        f"registers dropped     {len(engine.dropped)}",
        f"anchor pins rewired   {len(engine.copied_points)}",
        "",
        "Method",
        "------",
    ]
    for name in sorted(engine.stats):
        lines.append(f"{name:<34} {engine.stats[name]}")
    lines += ["", "Verification", "------------",
              f"result                {verdict}",
              f"anchors failing       {len(failing)}",
              f"anchors missing       {len(missing_points)}",
              f"anchors extra         {len(extra_points)}"]
    for key in failing[:40]:
        lines.append(f"  failing {key}")
    for key in missing_points[:40]:
        lines.append(f"  missing {key}")
    lines += ["", "Cells added by master", "---------------------"]
    for name in sorted(counts):
        lines.append(f"{name:<30} {counts[name]}")
    lines += ["", "Cells removed by master", "-----------------------"]
    for name in sorted(removed_counts):
        lines.append(f"{name:<30} {removed_counts[name]}")
    lines += ["", "New registers", "-------------"]
    for inst in sorted(engine.new_flop_info):
        info = engine.new_flop_info[inst]
        scan = "scan input tied low" if options.scan_in == "tie" else "scan input shared with its neighbour"
        lines.append(f"{odb_name(inst)}: {routed.cells[inst].name}, clock {info['clock']} in the changed "
                     f"netlist, neighbours {', '.join(odb_name(other) for other in info['neighbours'][:3])}; "
                     f"{scan}, not in a chain")
    for inst in engine.dropped:
        lines.append(f"dropped register kept in the layout: {odb_name(inst)}")
    lines += ["", "Anchors that differed", "---------------------"]
    for key in engine.initially_bad[:200]:
        lines.append(f"  {key}")
    if len(engine.initially_bad) > 200:
        lines.append(f"  ... {len(engine.initially_bad) - 200} more")
    if engine.notes:
        lines += ["", "Notes", "-----"] + engine.notes
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    log(f"{len(new_insts)} cells added, {len(removed)} removed, {len(routed_nets)} nets touched; "
        f"verification {verdict} over {points} anchors ({len(failing)} failing) "
        f"in {time.time() - started:.1f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
