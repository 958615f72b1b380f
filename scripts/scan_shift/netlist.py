# ==========================================================================
# netlist.py : reader for flat gate-level Verilog netlists
# ==========================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

CONSTANT = re.compile(r"(\d+)'([bBdDhHoO])([0-9a-fA-F_]+)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return bit_names(name, self.ports[name][1], self.ports[name][2])


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            snippet = text[position:position + 40].split("\n")[0].strip()
            raise NetlistError(f"{path}:{line}: cannot parse '{snippet}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "identifier"
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.index = 0

    def error(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.error(f"expected {kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.error(f"expected 'module', found '{self.peek()[1]}'")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take(kind="identifier"))
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take(kind="identifier"))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                msb, lsb = self.range()
                while True:
                    name = self.take(kind="identifier")
                    if keyword == "wire":
                        if msb is not None:
                            module.vectors[name] = (msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
                        if msb is not None:
                            module.vectors[name] = (msb, lsb)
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
                module.assigns.append((left, right))
            elif self.peek()[0] == "identifier":
                master = self.take()
                if self.peek()[1] == "#":
                    self.error(f"parameterized instance of {master} is not supported")
                name = self.take(kind="identifier")
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take(kind="identifier")
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(master, name, connections))
            else:
                self.error(f"unexpected '{keyword}'")

    # An expression is returned as a list of bits, most significant first.
    # Bus bits and escaped names both become plain strings such as a[3].
    def expression(self):
        kind, value, _ = self.peek()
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
            match = CONSTANT.match(value)
            if match is None:
                self.error(f"unsized constant {value}")
            width = int(match.group(1))
            number = int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16, "o": 8}[match.group(2).lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.take(kind="identifier")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number"))
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number"))
                self.take("]")
                return bit_names(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        return [name]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text, path)
    modules = parser.modules()
    for module in modules.values():
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                expanded = []
                for bit in bits:
                    if bit in module.vectors:
                        expanded.extend(bit_names(bit, *module.vectors[bit]))
                    else:
                        expanded.append(bit)
                instance.connections[pin] = expanded
    return modules


# Port directions and widths of library cells, macro models and the
# bench's own models (ANSI or non-ANSI headers)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    library = {}
    for match in MODULE.finditer(text):
        pins = {}
        for port in PORT.finditer(match.group(2)):
            msb = None if port.group(2) is None else int(port.group(2))
            lsb = None if port.group(3) is None else int(port.group(3))
            pins[port.group(4)] = (port.group(1), msb, lsb)
        library[match.group(1)] = pins
    return library
