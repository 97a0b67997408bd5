"""Structural Verilog netlists as modules, ports, instances and pin connections, bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def constant_bits(text):
    size, _, value = text.partition("'")
    if not value:
        width, number = 32, int(text)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]
    width = int(size) if size else 32
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if any(digit in "xz" for digit in digits):
        raise NetlistError(f"constant {text} has an unknown or floating bit")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        for found in TOKEN.finditer(COMMENTS.sub(" ", text)):
            kind = found.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise NetlistError(f"{path}: unexpected character {found.group()!r}")
            self.tokens.append(found.group())
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} "
                               f"near {' '.join(self.tokens[max(0, self.position - 8):self.position + 2])}")
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"{self.path}: expected a module, found {token!r}")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise NetlistError(f"{self.path}: no module found")
        return modules

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            direction, width = None, None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction, width = token, None
                elif token == "[":
                    self.position -= 1
                    width = self.range()
                elif token not in (",", "wire", "reg", "logic"):
                    module.port_order.append(token)
                    if direction:
                        module.ports[token] = direction
                    if width:
                        module.widths[token] = width
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                width = self.range() if self.peek() == "[" else None
                names = []
                while True:
                    names.append(self.take())
                    if self.take() == ";":
                        break
                for name in names:
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                        if name not in module.port_order:
                            module.port_order.append(name)
                    if width:
                        module.widths[name] = width
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: {module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module, token))

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: {module.name}: parameterised instance of {master}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return Instance(master, name, pins)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.widths:
            return module.port_bits(token)
        return [token]


def read_netlists(paths):
    """Module name to Module, from one or more netlist files."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(text, path).modules().items():
            modules[name.lstrip("\\")] = module
    return modules


def plain(name):
    """An instance or net name without Verilog escapes, as odb and the chain report give it."""
    return name.lstrip("\\").replace("\\", "")
