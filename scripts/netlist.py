"""Structural Verilog, LEF and Liberty readers for the project's checks."""

import re
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def tokens(text):
    at = 0
    for match in TOKEN.finditer(text):
        if match.start() != at:
            raise ValueError(f"unreadable netlist text at offset {at}: {text[at:at + 40]!r}")
        at = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if at != len(text):
        raise ValueError(f"unreadable netlist text at offset {at}")


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return list(format(value, "032b"))
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    bits = bits[-width:]
    return ["0"] * (width - len(bits)) + bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self):
        return [(bit, self.direction[port]) for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} near token {self.at}")
        self.at += 1
        return value

    def skip_to(self, word):
        while self.take() != word:
            pass

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_to(")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.declaration(module, word, in_header=True)
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("specify", "function", "task", "initial", "always"):
                raise ValueError(f"{module.name} is not a structural netlist ({word})")
            else:
                self.instance(module, word)

    def declaration(self, module, kind, in_header=False):
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if in_header:
                    module.ports.append(name)
            if span is not None:
                module.ranges[name] = span
            if in_header:
                if self.peek() == ",":
                    self.take()
                    if self.peek() in ("input", "output", "inout"):
                        return
                    continue
                return
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        order = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                order.append(self.expression(module))
        self.take(")")
        self.take(";")
        if order:
            raise ValueError(f"{name}: connections by order are not read")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """Bit names or constants of an expression, most significant first."""
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.items[self.at]
        self.at += 1
        if kind == "number":
            return [f"'{bit}" for bit in constant_bits(value)]
        if self.peek() == "[" and not value.endswith("]"):
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def read_verilog(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


# LEF

def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}, "use": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"].setdefault(pin, "INPUT")
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["use"][pin] = words[1].rstrip(";")
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    words = [w for w in LIBERTY_TOKEN.findall(text) if w.strip() and not w.startswith("/*") and w != "\\\n"]
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            stack.pop()
            at += 1
            continue
        following = words[at + 1] if at + 1 < len(words) else None
        if following == ":":
            value = words[at + 2].strip('"')
            stack[-1].attributes[word] = value
            at += 3
            if at < len(words) and words[at] == ";":
                at += 1
        elif following == "(":
            close = words.index(")", at)
            arguments = [w.strip('"') for w in words[at + 2:close] if w != ","]
            at = close + 1
            if at < len(words) and words[at] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            elif at < len(words) and words[at] == ";":
                stack[-1].attributes.setdefault(word, arguments)
                at += 1
        else:
            at += 1
    return root


def liberty_cells(paths):
    """Cells by name, each a Group, from the first library that has them."""
    cells = {}
    for path in paths:
        for library in read_liberty(path).children("library"):
            for cell in library.children("cell"):
                cells.setdefault(cell.names[0], cell)
    return cells


# Cells of the kit

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate4sd\d)_")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Flat:
    """A netlist linked through its hierarchy into leaf cells and nets.

    Nets are named by their first name at the top. Every leaf pin maps to one
    net, and every net knows its leaf pins and the top ports on it.
    """

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = modules[top]
        self.directions = directions
        self.parent = {}
        self.cells = {}
        self.pins = defaultdict(list)
        self.net_of = {}
        self.ports = {}
        self.constants = {}
        self._walk(self.top, "")
        self._collect()

    def _find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def _join(self, a, b):
        ra, rb = self._find(a), self._find(b)
        if ra != rb:
            # Constants and top names win, so that nets keep readable names.
            if rb.startswith("'") or ("/" in ra and "/" not in rb):
                ra, rb = rb, ra
            self.parent[rb] = ra

    def _walk(self, module, prefix):
        def net(bit):
            return bit if bit.startswith("'") else prefix + bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self._join(net(a), net(b))
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                inner = self.modules[cell]
                self._walk(inner, path + "/")
                for pin, bits in connections.items():
                    formal = [pin] if "[" in pin else inner.bits(pin)
                    if bits and len(bits) != len(formal):
                        raise ValueError(f"{path}: {len(bits)} bits on the {len(formal)}-bit port {pin}")
                    for formal_bit, actual in zip(formal, bits):
                        self._join(net(actual), f"{path}/{formal_bit}")
                continue
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net(bit)
            self.cells[path] = (cell, pins)

    def _collect(self):
        for bit, direction in self.top.port_bits():
            self.ports[bit] = (direction, self._find(bit))
        for path, (cell, pins) in self.cells.items():
            for pin, bit in pins.items():
                root = self._find(bit)
                pins[pin] = root
                self.net_of[(path, pin)] = root
                self.pins[root].append((path, pin))
        self._ports_by_net = defaultdict(list)
        for port, (direction, net) in self.ports.items():
            self._ports_by_net[net].append((port, direction))

    def direction(self, cell, pin):
        known = self.directions.get(cell, {})
        if pin in known:
            return known[pin]
        base = pin.split("[")[0]
        if base in known:
            return known[base]
        return "OUTPUT" if pin in OUTPUT_PINS else "INPUT"

    def driver(self, net):
        for path, pin in self.pins.get(net, []):
            if self.direction(self.cells[path][0], pin) == "OUTPUT":
                return path, pin
        for port, direction in self._ports_by_net.get(net, []):
            if direction == "input":
                return "PORT", port
        return None

    def loads(self, net):
        return [(path, pin) for path, pin in self.pins.get(net, [])
                if self.direction(self.cells[path][0], pin) != "OUTPUT"]

    def output_ports(self, net):
        return [port for port, direction in self._ports_by_net.get(net, []) if direction == "output"]

    def port_net(self, port):
        return self.ports[port][1]


def directions_from(lef_masters):
    return {name: master["pins"] for name, master in lef_masters.items()}
