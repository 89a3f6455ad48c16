import argparse
import re
import sys

parser = argparse.ArgumentParser(description="spare cells that a metal-only ECO wires, from the DEF before and after it")
parser.add_argument("start", help="the routed DEF that the ECO starts from")
parser.add_argument("eco", help="the DEF that the ECO writes")
parser.add_argument("--max", type=int, required=True, help="most spare cells that the ECO may use")
parser.add_argument("--expect", type=int, help="exact number of spare cells that the ECO's plan uses")
arguments = parser.parse_args()

SPARE = re.compile(r"spare_\d+_(?:(nand2|nor2|inv|aoi21|ao32|buf|flop)_\d+|(tie))$")
OUTPUTS = {"nand2": "Y", "nor2": "Y", "inv": "Y", "aoi21": "Y", "ao32": "Y", "buf": "Y", "flop": "QN"}


class Layout:
    def __init__(self):
        self.spares = {}
        self.pins = {}
        self.sizes = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines, path, section):
    """the tokens of each statement of a DEF section, with routing and properties left out"""
    header = None
    for number, line in lines:
        words = line.split()
        if words[:1] == [section]:
            header = number, words
            break
        if words[:1] == ["END"] and words[1:2] == ["DESIGN"]:
            break
    if header is None:
        raise ValueError(f"{path} has no {section} section")
    number, words = header
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    expected = int(words[1])

    count = 0
    tokens = []
    skipping = False
    for number, line in lines:
        if skipping and ";" not in line:
            continue
        if '"' in line:
            raise ValueError(f"{path}:{number}: quoted strings in {section} are not read")
        words = line.split()
        if not tokens and words[:2] == ["END", section]:
            if count != expected:
                raise ValueError(f"{path}: {section} says {expected} and holds {count}")
            return
        for word in words:
            if word == ";":
                if not tokens:
                    raise ValueError(f"{path}:{number}: empty statement in {section}")
                yield number, tokens
                count += 1
                tokens = []
                skipping = False
            elif skipping:
                continue
            elif word == "+":
                skipping = True
            else:
                tokens.append(word)
    raise ValueError(f"{path}: {section} has no end")


def read_layout(path):
    layout = Layout()
    with open(path) as file:
        lines = enumerate(file, 1)

        for number, tokens in statements(lines, path, "COMPONENTS"):
            if tokens[0] != "-" or len(tokens) != 3:
                raise ValueError(f"{path}:{number}: cannot read the component {' '.join(tokens[:4])}")
            name = unescape(tokens[1])
            if name.startswith("spare_"):
                if not SPARE.match(name):
                    raise ValueError(f"{path}:{number}: {name} is of no known spare kind")
                layout.spares[name] = tokens[2]

        # Only plain ( instance pin ) pairs are read. A wildcard or a pin with its own options fails,
        # because a spare pin on it would go unseen.
        for number, tokens in statements(lines, path, "NETS"):
            if tokens[0] != "-" or len(tokens) < 2 or (len(tokens) - 2) % 4:
                raise ValueError(f"{path}:{number}: cannot read the net {' '.join(tokens[:6])}")
            net = unescape(tokens[1])
            pairs = [tokens[index:index + 4] for index in range(2, len(tokens), 4)]
            if net in layout.sizes:
                raise ValueError(f"{path}:{number}: net {net} is listed twice")
            layout.sizes[net] = len(pairs)
            for pair in pairs:
                if pair[0] != "(" or pair[3] != ")" or pair[1] == "*":
                    raise ValueError(f"{path}:{number}: cannot read the pin {' '.join(pair)} of net {net}")
                instance = unescape(pair[1])
                if instance in layout.spares:
                    layout.pins[instance, pair[2]] = net
    if not layout.spares:
        raise ValueError(f"{path} holds no spare cells")
    return layout


try:
    start = read_layout(arguments.start)
    eco = read_layout(arguments.eco)
except (OSError, UnicodeDecodeError, ValueError) as error:
    sys.exit(f"FAIL spares: cannot read the layouts: {error}")

# kept spares
changed = []
for name, cell in sorted(start.spares.items()):
    if name not in eco.spares:
        changed.append(f"{name} {cell} is missing")
    elif eco.spares[name] != cell:
        changed.append(f"{name} was {cell} and is {eco.spares[name]}")

# used spares
used = {}
for name in sorted(set(start.spares) & set(eco.spares)):
    if SPARE.match(name).group(2):
        continue
    pins = sorted({pin for instance, pin in list(start.pins) + list(eco.pins) if instance == name})
    moves = [(pin, eco.pins.get((name, pin))) for pin in pins
             if start.pins.get((name, pin)) != eco.pins.get((name, pin))]
    if moves:
        used[name] = moves

# loads of the used spares
unloaded = []
for name in used:
    output = OUTPUTS[SPARE.match(name).group(1)]
    net = eco.pins.get((name, output))
    if net is None:
        unloaded.append(f"{name}: {output} is open")
    elif eco.sizes[net] < 2:
        unloaded.append(f"{name}: {output} drives {net}, which has no other pin")

total = sum(not SPARE.match(name).group(2) for name in start.spares)
ties = len(start.spares) - total
failures = 0
bound = f"at most {arguments.max}" + ("" if arguments.expect is None else f", {arguments.expect} expected")
verdict = "FAIL" if len(used) > arguments.max or arguments.expect not in (None, len(used)) else "PASS"
failures += verdict == "FAIL"
print(f"{verdict} spares used: {len(used)} of {total} ({bound}); {arguments.start} to {arguments.eco}")
for name, moves in used.items():
    wiring = ", ".join(f"{pin} {net or 'open'}" for pin, net in moves)
    print(f"    {name} {eco.spares[name]}: {wiring}")

for verdict, text, problems in (
        ("FAIL" if changed else "PASS",
         f"spares kept: {len(start.spares) - len(changed)} of {len(start.spares)} ({total} spare cells, {ties} ties) "
         "are still there with their cell types",
         changed),
        ("FAIL" if unloaded else "PASS", f"spare loads: {len(used) - len(unloaded)} of {len(used)} used spares drive a load",
         unloaded)):
    failures += verdict == "FAIL"
    print(f"{verdict} {text}")
    for problem in problems[:10]:
        print(f"    {problem}")
    if len(problems) > 10:
        print(f"    and {len(problems) - 10} more")
print("note: a spare counts as used when any of its pins is on another net than before; placement and routing "
      "are left to sign-off")
sys.exit(1 if failures else 0)
