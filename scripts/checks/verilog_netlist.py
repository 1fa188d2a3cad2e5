"""Reader for the structural netlists that OpenROAD and Yosys write.

A statement it does not know stops it.
"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """The bit names of a declared net or port, most significant first."""
        if name not in self.declared:
            return [name]
        msb, lsb = self.declared[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"unexpected character {match.group()!r} on line {line}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value, match.start()))
    return found


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "d":
        bits = f"{int(digits):b}"
    else:
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.items = tokens(text)
        self.text = text
        self.source = source
        self.position = 0

    def fail(self, message):
        offset = self.items[self.position][2] if self.position < len(self.items) else len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.source} line {line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail("unexpected end")
        kind, value, _ = self.items[self.position]
        if expected is not None and value != expected:
            self.fail(f"{expected!r} expected, {value!r} found")
        self.position += 1
        return value

    def name(self):
        if self.position >= len(self.items) or self.items[self.position][0] != "name":
            self.fail("a name expected")
        return self.take()

    def number(self):
        if self.position >= len(self.items) or self.items[self.position][0] != "number":
            self.fail("a number expected")
        return int(self.take())

    def expression(self):
        """A net expression as raw parts: (name, msb, lsb), (name, index) or a constant's bits."""
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        kind = self.items[self.position][0] if self.position < len(self.items) else None
        if kind == "number":
            value = self.take()
            if "'" not in value:
                self.fail(f"an unsized constant {value}")
            return [("constant", constant_bits(value))]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                return [("range", name, first, second)]
            self.take("]")
            return [("bit", name, first)]
        return [("net", name)]

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                self.fail("endmodule expected")
            self.statement(module)
        self.take("endmodule")
        return module

    def statement(self, module):
        word = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            msb = lsb = None
            if self.peek() == "[":
                self.take("[")
                msb = self.number()
                self.take(":")
                lsb = self.number()
                self.take("]")
            while True:
                net = self.name()
                module.declared[net] = (msb, lsb)
                if word != "wire":
                    module.directions[net] = word
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            module.assigns.append((left, right))
        else:
            cell = self.name()
            instance = self.name()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                connections[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell, instance, connections))


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits += part[1]
        elif part[0] == "net":
            bits += module.bits(part[1])
        elif part[0] == "bit":
            bits.append(f"{part[1]}[{part[2]}]")
        else:
            step = -1 if part[2] >= part[3] else 1
            bits += [f"{part[1]}[{index}]" for index in range(part[2], part[3] + step, step)]
    return bits


def read(path):
    """Every module of a netlist file, by name."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    parser = Parser(text, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            parser.fail(f"'module' expected, {parser.peek()!r} found")
        module = parser.module()
        modules[module.name] = module
    return modules
