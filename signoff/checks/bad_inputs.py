import argparse
import json
import re
import sys
from pathlib import Path

import chains
import liberty


def instance_span(text, name):
    """start and end of an instance's text in a netlist"""
    match = re.search(r"[ \t]\\?" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise LookupError(f"instance {name} is not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise LookupError(f"{name} has no pin {pin}")
    return match.group(1)


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise LookupError(f"{name} has no pin {pin}")
    return text[:start] + block + text[end:]


def slvt(arguments):
    text = Path(arguments.source).read_text()
    Path(arguments.target).write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text))


def skip_stage(arguments):
    """the cell behind the last stage of one feed-through bit reads that stage's D net, so the bit sees two stages"""
    design = chains.load(arguments.source, "ncg", arguments.liberty, arguments.slice)
    kinds = {name: liberty.repeater(cell) for name, cell in design.cells.items()}
    net = design.ports[arguments.output]
    reader = None
    while True:
        name, pin = design.driver(net)
        instance = design.instances[name]
        if not kinds.get(instance.cell):
            break
        reader = (name, design.cells[instance.cell].inputs()[0])
        net = instance.bits[reader[1]]
    if reader is None:
        raise LookupError(f"{arguments.output} is driven by its flop with no cell between")
    text = Path(arguments.source).read_text()
    Path(arguments.target).write_text(rewire(text, *reader, connection(text, name, "D")))
    print(f"{reader[0]}.{reader[1]} now reads the D net of {name}")


def cut_chain(arguments):
    """one flop of a chain takes its scan input from a new, undriven net"""
    design = chains.load(arguments.source, arguments.top, arguments.liberty, arguments.slice)
    found, _, _ = chains.trace(design)
    chain = next(chain for chain in found if chain.index == arguments.chain)
    flop = chain.flops[arguments.flop]
    text = Path(arguments.source).read_text()
    Path(arguments.target).write_text(rewire(text, flop, "SI", "scan_cut"))
    print(f"chain {arguments.chain} is cut at its flop {arguments.flop}, {flop}")


def stuck_enable(arguments):
    """one flop of a chain has its scan enable tied low, so the chain's wiring stands and its shift does not"""
    design = chains.load(arguments.source, arguments.top, arguments.liberty, arguments.slice)
    found, _, _ = chains.trace(design)
    chain = next(chain for chain in found if chain.index == arguments.chain)
    flop = chain.flops[arguments.flop]
    text = Path(arguments.source).read_text()
    Path(arguments.target).write_text(rewire(text, flop, "SE", "1'b0"))
    print(f"chain {arguments.chain} has the scan enable of its flop {arguments.flop}, {flop}, tied low")


def ir_case(arguments):
    """sign-off IR results of both levels, with the given drops in percent of a 0.7 V supply"""
    supply = 0.7
    folder = Path(arguments.folder)
    for level, drop, slices in (("ncg", arguments.top, arguments.at_slices), ("ncg_slice", arguments.slice, None)):
        items = [{"name": f"drop/{net}", "status": "pass",
                  "text": f"{drop:.5g} % (at most 5), {drop / 100 * supply * 1e3:.3g} mV at cell_1 (10, 10)"}
                 for net in ("VDD", "VSS")]
        report = {"name": level, "verdict": "PASS", "not_run": [],
                  "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
        (folder / level / "ir").mkdir(parents=True, exist_ok=True)
        (folder / level / "report.json").write_text(json.dumps(report, indent=1))
        if slices is None:
            continue
        instances = [f"g_slice[{index}].slice" for index in range(8)]
        (folder / level / "layout").mkdir(exist_ok=True)
        (folder / level / "layout" / "final.v").write_text(
            "module ncg (clk);\n input clk;\n" + "".join(f" ncg_slice \\{name} (.clk(clk));\n" for name in instances)
            + " BUFx2_ASAP7_75t_R cell_1 (.A(clk));\nendmodule\n")
        for net, nominal, sign in (("VDD", supply, -1), ("VSS", 0.0, 1)):
            rows = ["Instance,Terminal,Layer,X location,Y location,Voltage",
                    f"cell_1,{net},M1,10.0,10.0,{nominal + sign * drop / 100 * supply:.6f}"]
            # the solver writes names with escaped brackets
            escaped = [re.sub(r"([\[\]])", r"\\\1", name) for name in instances]
            rows += [f"{name},{net},M1,50.0,50.0,{nominal + sign * slices / 100 * supply * (1 - index / 20):.6f}"
                     for index, name in enumerate(escaped)]
            (folder / level / "ir" / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")


def move_cluster(arguments):
    """clusters of spare cells placed on top of another, so that the logic around them has none near"""
    text = Path(arguments.source).read_text()
    place = re.compile(r"(- spare_(\d+)_\S+ \S+\s+\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    spots = {int(match.group(2)): (match.group(3), match.group(4)) for match in place.finditer(text)}
    for cluster in arguments.cluster + [arguments.onto]:
        if cluster not in spots:
            raise LookupError(f"the layout has no spare cluster {cluster}")
    x, y = spots[arguments.onto]
    moved, count = place.subn(lambda match: match.group(1) + f"{x} {y}" + match.group(5)
                              if int(match.group(2)) in arguments.cluster else match.group(0), text)
    Path(arguments.target).write_text(moved)


def use_spare(arguments):
    """the first free spare inverter is put in front of the last pin of a net, on a new net"""
    text = Path(arguments.source).read_text()
    header = re.search(r"^NETS (\d+) ;", text, re.M)
    if not header:
        raise LookupError("the layout has no NETS section")
    end = text.index("\nEND NETS", header.end())
    nets = text[header.end():end]

    def statement(net):
        match = re.search(r"^\s*- " + re.escape(net) + r"\s[^;]*;", nets, re.M)
        if not match:
            raise LookupError(f"the layout has no net {net}")
        return match

    def pin(name, pin):
        return re.compile(r"\(\s*" + re.escape(name) + r"\s+" + pin + r"\s*\)")

    # free: its input on the cluster's tie net and its output on no net
    for match in re.finditer(r"^\s*- (spare_(\d+)_inv_\d+) ", text[:header.start()], re.M):
        spare, cluster = match.groups()
        tie = statement(f"spare_{cluster}_tie_lo")
        if pin(spare, "A").search(tie.group(0)) and not pin(spare, "Y").search(nets):
            break
    else:
        raise LookupError("the layout has no free spare inverter")

    # the net's last pin moves to the inverter's output, and the inverter's input takes its place
    target = statement(re.sub(r"([\[\]])", r"\\\1", arguments.net))
    pairs = list(re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", target.group(0).split("+")[0]))
    if len(pairs) < 2:
        raise LookupError(f"{arguments.net} has fewer than two pins")
    load = pairs[-1]
    edits = [(target.start() + load.start(), target.start() + load.end(), f"( {spare} A )"),
             (tie.start(), tie.end(), re.sub(pin(spare, "A").pattern + r"[ \t]*", "", tie.group(0), count=1))]
    for start, stop, replacement in sorted(edits, reverse=True):
        nets = nets[:start] + replacement + nets[stop:]
    added = f"\n    - {arguments.new_net} ( {spare} Y ) {load.group(0)} + USE SIGNAL ;"
    count = int(header.group(1)) + 1
    Path(arguments.target).write_text(text[:header.start()] + f"NETS {count} ;" + nets + added + text[end:])
    print(f"{spare} now takes {arguments.net} and drives {load.group(1)} {load.group(2)} on {arguments.new_net}")


def replace_line(arguments):
    """a copy of a source file with one line changed, which must stand in it exactly once"""
    lines = Path(arguments.source).read_text().split("\n")
    found = [index for index, line in enumerate(lines) if line == arguments.old]
    if len(found) != 1:
        raise LookupError(f"{arguments.source} holds the line {arguments.old!r} {len(found)} times, not once")
    lines[found[0]] = arguments.new
    Path(arguments.target).write_text("\n".join(lines))
    print(f"{arguments.target}: line {found[0] + 1} is now {arguments.new.strip()!r}")


parser = argparse.ArgumentParser(description="bad inputs for the project's own checks")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("slvt", help="every RVT cell of a netlist becomes its SLVT twin")
command.add_argument("source")
command.add_argument("target")
command.set_defaults(run=slvt)
command = commands.add_parser("skip-stage", help="one feed-through bit loses its last stage")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--output", default="ft_out_data[5]")
command.add_argument("--slice", required=True)
command.add_argument("--liberty", required=True)
command.set_defaults(run=skip_stage)
command = commands.add_parser("cut-chain", help="one scan chain is cut")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--top", required=True)
command.add_argument("--slice")
command.add_argument("--chain", type=int, required=True)
command.add_argument("--flop", type=int, default=100)
command.add_argument("--liberty", required=True)
command.set_defaults(run=cut_chain)
command = commands.add_parser("stuck-enable", help="one scan flop never shifts")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--top", required=True)
command.add_argument("--slice")
command.add_argument("--chain", type=int, required=True)
command.add_argument("--flop", type=int, default=100)
command.add_argument("--liberty", required=True)
command.set_defaults(run=stuck_enable)
command = commands.add_parser("ir", help="sign-off IR results of both levels")
command.add_argument("folder")
command.add_argument("--top", type=float, required=True, help="the top's worst drop, percent")
command.add_argument("--at-slices", type=float, required=True, help="the top's worst drop at a slice, percent")
command.add_argument("--slice", type=float, required=True, help="the slice's worst drop, percent")
command.set_defaults(run=ir_case)
command = commands.add_parser("move-cluster", help="spare clusters moved onto another")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--cluster", type=int, nargs="+", required=True)
command.add_argument("--onto", type=int, default=0)
command.set_defaults(run=move_cluster)
command = commands.add_parser("use-spare", help="an ECO layout wires one more spare inverter")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--net", default="eco_read_data_1", help="the net whose last pin the inverter drives")
command.add_argument("--new-net", default="eco_extra_spare")
command.set_defaults(run=use_spare)
command = commands.add_parser("replace-line", help="a copy of a source file with one line changed")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--old", required=True, help="the line as it stands, without its end")
command.add_argument("--new", required=True)
command.set_defaults(run=replace_line)
arguments = parser.parse_args()
try:
    arguments.run(arguments)
except (OSError, LookupError, ValueError, StopIteration, IndexError) as error:
    sys.exit(f"bad input not made: {error!r}")
