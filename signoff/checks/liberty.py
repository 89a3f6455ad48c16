import gzip
import re
from pathlib import Path

GROUP_START = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n{}]*?)[ \t]*(?:;|(?=\n))')
COMPLEX = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*;')
BRACE = re.compile(r'[{}]')
COMMENT = re.compile(r'/\*.*?\*/', re.S)
CONTINUATION = re.compile(r'\\\n')
CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')

# only these groups matter to connectivity and to the cell models
KEPT = {"pin", "bus", "ff", "latch", "statetable"}


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return CONTINUATION.sub("", COMMENT.sub("", stream.read()))


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces in Liberty text")


def parse_group(text, start, end):
    """attributes and kept subgroups of the group whose body runs from start to end"""
    attributes = {}
    groups = []
    position = start
    while position < end:
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "}":
            break
        group = GROUP_START.match(text, position)
        if group:
            body_end = block_end(text, group.end() - 1)
            if group.group(1) in KEPT:
                inner, nested = parse_group(text, group.end(), body_end - 1)
                groups.append((group.group(1), group.group(2).strip().strip('"'), inner, nested))
            position = body_end
            continue
        attribute = ATTRIBUTE.match(text, position)
        if attribute:
            attributes[attribute.group(1)] = attribute.group(2).strip().strip('"')
            position = attribute.end()
            continue
        complex_attribute = COMPLEX.match(text, position)
        if complex_attribute:
            attributes[complex_attribute.group(1)] = complex_attribute.group(2)
            position = complex_attribute.end()
            continue
        raise ValueError(f"unparsed Liberty text: {text[position:position + 60]!r}")
    return attributes, groups


class Cell:
    def __init__(self, name, attributes, groups, bus_types):
        self.name = name
        self.attributes = attributes
        self.directions = {}
        self.functions = {}
        self.pin_attributes = {}
        self.sequential = []
        self.buses = {}
        for kind, names, inner, nested in groups:
            if kind == "pin":
                for pin in names.split(","):
                    self.add_pin(pin.strip().strip('"'), inner)
            elif kind == "bus":
                width = bus_types.get(inner.get("bus_type"))
                if width is None:
                    raise ValueError(f"{name}: bus {names} has no known bus_type")
                self.buses[names] = width
                for bit in range(min(width), max(width) + 1):
                    self.add_pin(f"{names}[{bit}]", inner)
                for sub_kind, sub_names, sub_inner, _ in nested:
                    if sub_kind == "pin":
                        self.add_pin(sub_names, {**inner, **sub_inner})
            elif kind in {"ff", "latch", "statetable"}:
                self.sequential.append((kind, names, inner))

    def add_pin(self, pin, attributes):
        self.directions[pin] = attributes.get("direction", "")
        self.pin_attributes[pin] = attributes
        if "function" in attributes:
            self.functions[pin] = attributes["function"]

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]


def read_cells(paths, wanted):
    """the cells named in wanted, from the Liberty files given; every wanted cell must be found"""
    cells = {}
    wanted = set(wanted)
    for path in paths:
        text = read_text(path)
        bus_types = {}
        for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = text[match.end():block_end(text, match.end() - 1)]
            bit_from = re.search(r'bit_from\s*:\s*(\d+)', body)
            bit_to = re.search(r'bit_to\s*:\s*(\d+)', body)
            if bit_from and bit_to:
                bus_types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            attributes, groups = parse_group(text, match.end(), end - 1)
            cells[name] = Cell(name, attributes, groups, bus_types)
    missing = wanted - cells.keys()
    if missing:
        raise LookupError(f"no Liberty cell for {', '.join(sorted(missing)[:8])}")
    return cells


def kit_libraries(directory, corner="TT"):
    directory = Path(directory)
    found = []
    for group in ("SEQ", "INVBUF", "AO", "OA", "SIMPLE"):
        for flavour in ("LVT", "RVT", "SLVT"):
            matches = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if not matches:
                raise FileNotFoundError(f"no {group} {flavour} {corner} Liberty in {directory}")
            found.append(matches[0])
    found.extend(sorted(directory.glob("fakeram*.lib")))
    return found


# boolean functions
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """Liberty's function syntax into a tree of ('var', name), ('const', bit), ('not', x) and binary nodes"""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"unparsed function {text!r}")
        tokens.append(match.group(1) and ("var", match.group(1)) or match.group(2) and ("const", int(match.group(2)))
                      or ("op", match.group(3)))
        position = match.end()
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise ValueError(f"unparsed function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("var", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek()[0] != "end":
        raise ValueError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog(tree, names=lambda name: name):
    kind = tree[0]
    if kind == "var":
        return names(tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


def repeater(cell):
    """'buffer' or 'inverter' for a cell with one input whose output follows it, else None"""
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions or cell.sequential:
        return None
    tree = parse_function(cell.functions[outputs[0]])
    try:
        table = [evaluate(tree, {inputs[0]: bit}) for bit in (0, 1)]
    except KeyError:
        return None
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def flop_polarity(cell):
    """1 when a rising-edge flop's single output inverts D with the scan enable low, 0 when it follows D, else None"""
    flops = [group for group in cell.sequential if group[0] == "ff"]
    outputs = cell.outputs()
    if len(cell.sequential) != 1 or len(flops) != 1 or len(outputs) != 1 or "D" not in cell.directions:
        return None
    attributes = flops[0][2]
    if attributes.get("clocked_on") != "CLK" or "clear" in attributes or "preset" in attributes:
        return None
    variables = [name.strip() for name in flops[0][1].split(",")]
    next_state = parse_function(attributes["next_state"])
    output = parse_function(cell.functions[outputs[0]])
    follows = []
    for data in (0, 1):
        state = evaluate(next_state, {"D": data, "SE": 0, "SI": 1 - data})
        follows.append(evaluate(output, {variables[0]: state, variables[1]: 1 - state}))
    return {(0, 1): 0, (1, 0): 1}.get(tuple(follows))


def scan_polarity(cell):
    """1 when a scan flop's output inverts SI with the scan enable high, 0 when it follows SI, else None"""
    if "SI" not in cell.directions or "SE" not in cell.directions:
        return None
    flops = [group for group in cell.sequential if group[0] == "ff"]
    outputs = cell.outputs()
    if len(cell.sequential) != 1 or len(flops) != 1 or len(outputs) != 1:
        return None
    if flops[0][2].get("clocked_on") != "CLK":
        return None
    variables = [name.strip() for name in flops[0][1].split(",")]
    next_state = parse_function(flops[0][2]["next_state"])
    output = parse_function(cell.functions[outputs[0]])
    follows = []
    for data in (0, 1):
        state = evaluate(next_state, {"SI": data, "SE": 1, "D": 1 - data})
        follows.append(evaluate(output, {variables[0]: state, variables[1]: 1 - state}))
    return {(0, 1): 0, (1, 0): 1}.get(tuple(follows))
