import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="a top module's ports in the RTL against the port tables of the interface")
parser.add_argument("ports", help="the RTL's ports as JSON, in the layout of Yosys's JSON")
parser.add_argument("--top", required=True)
parser.add_argument("--document", required=True, help="the interface, in reStructuredText")
parser.add_argument("--ports-section", required=True, help="the section whose table gives each port's direction and width")
parser.add_argument("--signals-section", help="a section whose table names clock and reset inputs of one bit")
parser.add_argument("--symbol", action="append", default=[], metavar="NAME=BITS",
                    help="the width that a symbol of the width column stands for")
arguments = parser.parse_args()

UNDERLINE = re.compile(r"^([=\-~^\"'`#*+])\1{2,}$")
ROW = re.compile(r"^   \* - ?(.*)$")
CELL = re.compile(r"^     - ?(.*)$")
DIRECTIONS = {"in": "input", "out": "output"}

faults = []


def fail(text):
    faults.append(text)


def section_lines(lines, title):
    """the lines of a section, from its title to the next title of any level"""
    for index in range(len(lines) - 1):
        if lines[index] == title and UNDERLINE.match(lines[index + 1]) and len(lines[index + 1]) >= len(title):
            start = index + 2
            end = start
            while end < len(lines) - 1 and not (lines[end] and UNDERLINE.match(lines[end + 1])
                                                   and len(lines[end + 1]) >= len(lines[end])):
                end += 1
            return lines[start:end]
    raise LookupError(f"the document has no section '{title}'")


def table(lines, title):
    """the rows of the first list-table of a section, as dictionaries keyed by the header row"""
    lines = section_lines(lines, title)
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if not starts:
        raise LookupError(f"section '{title}' has no list-table")
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip() or (not rows and line.strip().startswith(":")):
            continue
        row = ROW.match(line)
        cell = CELL.match(line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and not line.startswith(" "):
            break
        else:
            raise ValueError(f"section '{title}': line not read: {line!r}")
    if len(rows) < 2:
        raise ValueError(f"section '{title}': the table has no row below its header")
    header = rows[0]
    for number, row in enumerate(rows[1:], 1):
        if len(row) != len(header):
            raise ValueError(f"section '{title}': row {number} has {len(row)} cells, the header {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def names_of(cell, title):
    names = re.findall(r"``([^`]+)``", cell)
    if not names or cell != ", ".join(f"``{name}``" for name in names):
        raise ValueError(f"section '{title}': port cell not read: {cell!r}")
    return names


def spread(cell, count, what, title):
    """one value for every name of the row, or one value each"""
    values = [value.strip() for value in cell.split(",")]
    if len(values) == 1:
        return values * count
    if len(values) == count:
        return values
    raise ValueError(f"section '{title}': {what} cell {cell!r} gives {len(values)} values for {count} ports")


def width_of(value, symbols, title):
    if value.isdigit():
        return int(value), value
    if value in symbols:
        return symbols[value], f"{value} = {symbols[value]}"
    raise ValueError(f"section '{title}': width {value!r} is neither a number nor a given symbol")


try:
    symbols = {}
    for entry in arguments.symbol:
        name, _, bits = entry.partition("=")
        if not name or not bits.isdigit():
            raise ValueError(f"--symbol {entry!r} is not NAME=BITS")
        symbols[name] = int(bits)

    lines = open(arguments.document).read().splitlines()
    documented = {}

    def document(name, direction, width, shown):
        if name in documented:
            raise ValueError(f"{name} is given twice in the interface")
        documented[name] = (direction, width, shown)

    title = arguments.ports_section
    for row in table(lines, title):
        for key in ("Port", "Dir", "Width"):
            if key not in row:
                raise ValueError(f"section '{title}': the table has no column {key}")
        names = names_of(row["Port"], title)
        directions = spread(row["Dir"], len(names), "direction", title)
        widths = spread(row["Width"], len(names), "width", title)
        for name, direction, width in zip(names, directions, widths):
            if direction not in DIRECTIONS:
                raise ValueError(f"section '{title}': direction {direction!r} of {name} is not read")
            document(name, DIRECTIONS[direction], *width_of(width, symbols, title))
    if arguments.signals_section:
        title = arguments.signals_section
        for row in table(lines, title):
            if "Signal" not in row:
                raise ValueError(f"section '{title}': the table has no column Signal")
            for name in names_of(row["Signal"], title):
                document(name, "input", 1, "1")

    design = json.load(open(arguments.ports))
    modules = design.get("modules", {})
    if arguments.top not in modules:
        raise LookupError(f"{arguments.ports} holds no module {arguments.top}")
    ports = modules[arguments.top].get("ports")
    if not ports:
        raise LookupError(f"{arguments.ports} gives no ports of {arguments.top}")
    built = {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}
except (OSError, LookupError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
    print(f"FAIL ports {arguments.top}: not checked, {error}")
    sys.exit(1)

for name, (direction, width, shown) in documented.items():
    if name not in built:
        fail(f"{name}: in the interface ({direction}, {shown}), not a port of the RTL")
        continue
    built_direction, built_width = built[name]
    if built_direction != direction:
        fail(f"{name}: {built_direction} in the RTL, {direction} in the interface")
    if built_width != width:
        fail(f"{name}: {built_width} bits in the RTL, {width} in the interface ({shown})")
for name, (direction, width) in built.items():
    if name not in documented:
        fail(f"{name}: a port of the RTL ({direction}, {width} bits) that the interface does not give")

bits = {direction: sum(width for _, (each, width) in built.items() if each == direction) for direction in ("input", "output")}
if faults:
    for fault in faults:
        print(f"FAIL ports {arguments.top} {fault}")
    sys.exit(1)
print(f"PASS ports {arguments.top}: {len(built)} ports ({bits['input']} input and {bits['output']} output bits) "
      f"as the interface gives them")
