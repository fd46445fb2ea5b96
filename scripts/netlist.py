"""Gate-level netlist reader for the project's check scripts."""

import gzip
import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
)
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")

# Cell name suffix of each threshold voltage in the kit
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Cells with no logic function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def open_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


def tokenize(text):
    text = COMMENTS.sub(" ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unexpected text {skipped.strip()[:40]!r}")
        tokens.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unexpected text {text[position:].strip()[:40]!r}")
    return tokens


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * 4)
            else:
                bits.extend(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * 3)
            else:
                bits.extend(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return [f"1'b{bit}" for bit in bits[-width:]]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"{self.source}: expected a module, found {token!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    self.ansi_port(module, token)
                elif token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def ansi_port(self, module, direction):
        if self.peek() == "wire":
            self.take()
        span = self.range_()
        while True:
            name = self.take()
            module.ports.append(name)
            module.directions[name] = direction
            if span:
                module.ranges[name] = span
            if self.peek() != ",":
                return
            if self.peek(1) in DIRECTIONS:
                return
            self.take(",")

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.take()
        span = self.range_()
        while True:
            name = self.take()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if span:
                module.ranges[name] = span
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.source}: bad declaration of {name} in {module.name}")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = ([right[0]] * len(left) if len(right) == 1 and right[0].startswith("1'b")
                         else None)
                if right is None:
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
            module.assigns.append((left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.source}: bad assign in {module.name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                pins[pin] = bits
            else:
                pins[position] = self.expression(module)
                position += 1
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.source}: bad concatenation in {module.name}")
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits("32'd" + token)
        name = token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(open_text(path)), str(path))
        for name, module in parser.parse().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def vt_of(cell):
    match = VT_SUFFIX.search(cell)
    return VT_NAMES[match.group(1)] if match else None


def read_cell_ports(paths):
    """Port directions of each cell in Verilog models, by module header."""
    cells = {}
    for path in paths:
        text = COMMENTS.sub(" ", open_text(path))
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.DOTALL):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]+);", body):
                for port in declaration.group(3).split(","):
                    directions[port.strip()] = declaration.group(1)

            # Read ports declared in the header, as the project's macro models do
            direction = None
            for item in header.split(","):
                ansi = re.match(r"\s*(?:(input|output|inout)\b)?\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)\s*$", item)
                if ansi is None:
                    continue
                direction = ansi.group(1) or direction
                if direction is not None:
                    directions[ansi.group(2)] = direction
            cells[name] = directions
    return cells


class Flat:
    """A hierarchy flattened into nets of leaf cell pins."""

    def __init__(self, modules, top, cell_ports):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cell_ports = cell_ports
        self.parent = {}
        self.leaves = []
        self.connections = []
        self.top = modules[top]
        self.expand(self.top, "", {})
        self.nets = {}
        self.pins = {}
        for index, (leaf, pin, bit) in enumerate(self.connections):
            self.nets.setdefault(self.find(bit), []).append(index)
            self.pins.setdefault(leaf, {})[pin] = bit

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep a constant as the name of its net
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def scoped(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def expand(self, module, prefix, port_map):
        for port, outer in port_map.items():
            self.union(self.scoped(prefix, port), outer)
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(self.scoped(prefix, first), self.scoped(prefix, second))
        for instance in module.instances:
            path = prefix + instance.name.lstrip("\\")
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                inner = {}
                for pin, bits in instance.pins.items():
                    if isinstance(pin, int):
                        pin = child.ports[pin]
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a port of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        inner[port_bit] = self.scoped(prefix, bit)
                self.expand(child, path + "/", inner)
            else:
                leaf = len(self.leaves)
                self.leaves.append((path, instance.cell))
                for pin, bits in instance.pins.items():
                    if isinstance(pin, int):
                        raise NetlistError(f"{path}: cell pins must be named")
                    if len(bits) == 1:
                        self.connections.append((leaf, pin, self.scoped(prefix, bits[0])))
                        continue
                    # Bus pins of a macro, most significant bit first
                    for offset, bit in enumerate(bits):
                        self.connections.append((leaf, f"{pin}[{len(bits) - 1 - offset}]", self.scoped(prefix, bit)))

    def direction(self, leaf, pin):
        cell = self.leaves[leaf][1]
        ports = self.cell_ports.get(cell)
        if ports is None:
            raise NetlistError(f"no model of cell {cell}")
        name = pin.split("[")[0]
        if name not in ports:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return ports[name]

    def loads(self, net):
        result = []
        for index in self.nets.get(self.find(net), []):
            leaf, pin, _ = self.connections[index]
            if self.direction(leaf, pin) == "input":
                result.append((leaf, pin))
        return result

    def output_net(self, leaf, pin):
        bit = self.pins.get(leaf, {}).get(pin)
        return None if bit is None else self.find(bit)
