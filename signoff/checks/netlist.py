import re
from collections import defaultdict

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S))")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)", re.I)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """the bit names of a declared net or port, most significant first"""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.port_order for bit in self.bits(port)]


def constant_bits(literal):
    if "'" not in literal:
        value, width = int(literal), 32
        return [f"'{(value >> index) & 1}" for index in reversed(range(width))]
    width, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if "x" in digits or "z" in digits:
            raise ValueError(f"constant {literal} is not handled")
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"'{digit}" for digit in digits]


class Reader:
    def __init__(self, text):
        self.tokens = [next(group for group in match.groups() if group is not None)
                       for match in TOKEN.finditer(COMMENTS.sub(" ", text))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(self.take())
        escaped = token.startswith("\\")
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if escaped and name not in module.ranges:
            return [name]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                continue
            module = Module(self.identifier())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.port_order.append(token[1:] if token.startswith("\\") else token)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in DECLARATIONS:
                self.take()
                width = None
                if self.peek() == "[":
                    self.take("[")
                    high = self.number()
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    width = (high, low)
                while True:
                    name = self.identifier()
                    if width:
                        module.ranges[name] = width
                    if token in {"input", "output", "inout"}:
                        module.directions[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                continue
            cell = self.identifier()
            if self.peek() == "#":
                self.take("#")
                self.take("(")
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(self.take(), 0)
            instance = Instance(cell, self.identifier())
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                instance.pins[pin] = bits
            self.take(")")
            self.take(";")
            module.instances.append(instance)


def read_modules(path):
    with open(path) as stream:
        return Reader(stream.read()).modules()


class Netlist:
    """a flat module with each net's driver and loads, from the cells' pin directions"""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance in module.instances:
            self.instances[instance.name] = instance
            instance.bits = {}
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance.cell, pin, len(bits))
                for name, net in zip(names, bits):
                    net = self.root(net)
                    instance.bits[name] = net
                    way = self.direction(instance.cell, name)
                    if way == "output":
                        self.drivers[net].append((instance.name, name))
                    elif way == "input":
                        self.loads[net].append((instance.name, name))
                    else:
                        raise ValueError(f"{instance.cell} has no pin {name}")
        self.ports = {}
        for bit, way in module.port_bits():
            net = self.root(bit)
            self.ports[bit] = net
            if way == "input":
                self.drivers[net].append((None, bit))
            else:
                self.loads[net].append((None, bit))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_bits(self, cell, pin, count):
        if cell in self.blocks:
            return self.blocks[cell].bits(pin)
        library = self.cells.get(cell)
        if library is not None and pin in library.buses:
            high, low = max(library.buses[pin]), min(library.buses[pin])
            return [f"{pin}[{index}]" for index in range(high, low - 1, -1)]
        if count != 1:
            raise ValueError(f"{cell} pin {pin} takes {count} bits and is no bus")
        return [pin]

    def direction(self, cell, pin):
        if cell in self.blocks:
            block = self.blocks[cell]
            return block.directions.get(re.sub(r"\[\d+\]$", "", pin), "")
        library = self.cells.get(cell)
        return library.directions.get(pin, "") if library else ""

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return drivers[0]


def standard_cells(module):
    """instances of kit cells, physical-only cells left out"""
    return [instance for instance in module.instances
            if re.search(r"_ASAP7_75t_(L|R|SL)$", instance.cell) and not PHYSICAL.match(instance.cell)]
