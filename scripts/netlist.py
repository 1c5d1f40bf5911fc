# Gate-level netlist reader

import re
import sys

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class NetlistError(Exception):
    pass


def read_lef_cells(paths):
    """Return {cell: (class, {pin: direction})} from LEF files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = ["", {}]
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[cell][0] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[cell][1][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == cell:
                        cell = None
                    pin = None
    return {name: (kind, pins) for name, (kind, pins) in cells.items()}


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # Keep a port or constant as the name of the joined net
        if right.startswith("1'b") or right in self.directions:
            left, right = right, left
        self.parent[right] = left

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, open_token, close_token):
        depth = 0
        while True:
            token = self.take()
            if token == open_token:
                depth += 1
            elif token == close_token:
                depth -= 1
                if depth == 0:
                    return

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if token == "-":
            return -int(self.take())
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.name()
        self.take("(")
        pins = {}
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        module.instances.append((name, cell, pins))

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take()
            kind = None
            bounds = None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    kind = token
                    bounds = None
                    if self.peek() in ("wire", "reg"):
                        self.take()
                    if self.peek() == "[":
                        bounds = self.range()
                    continue
                if token == ",":
                    continue
                name = token[1:] if token.startswith("\\") else token
                module.ports.append(name)
                if kind is not None:
                    module.directions[name] = kind
                    if bounds is not None:
                        module.ranges[name] = bounds
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"{self.path}: '{token}' in {module.name} is not a gate-level statement")
            else:
                self.instance(module, self.take())


def read_netlist(path, top=None):
    """Read a structural netlist and return its top module with assigns joined into nets."""
    with open(path) as source:
        parser = Parser(source.read(), path)
    modules = {}
    while parser.peek() is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {cell for module in modules.values() for _, cell, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: top is not unique ({', '.join(tops)})")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    module = modules[top]
    for left, right in module.assigns:
        module.join(left, right)
    return module


def connectivity(module, cells):
    """Return ({net: [(instance, cell, pin)] of drivers}, {instance: (cell, {pin: [nets]})})."""
    drivers = {}
    instances = {}
    for bit in module.port_bits("input"):
        drivers.setdefault(module.find(bit), []).append(("", "port", bit))
    for name, cell, pins in module.instances:
        nets = {pin: [module.find(bit) for bit in bits] for pin, bits in pins.items()}
        instances[name] = (cell, nets)
        directions = cells.get(cell, ("", {}))[1]
        for pin, bits in nets.items():
            if directions.get(pin) == "OUTPUT":
                for bit in bits:
                    drivers.setdefault(bit, []).append((name, cell, pin))
    return drivers, instances


def progress(label, message):
    print(f"{label}: {message}", flush=True)


def fail_exit(label, message):
    print(f"FAIL {label}: {message}", flush=True)
    sys.exit(1)
