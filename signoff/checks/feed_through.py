import argparse
import re
import sys

import liberty
import netlist

parser = argparse.ArgumentParser(description="register stages from each feed-through input bit to its output bit")
parser.add_argument("netlist", help="the top's netlist")
parser.add_argument("--slice", required=True, help="the slice's netlist, for the directions of its pins")
parser.add_argument("--liberty", required=True, help="the kit's Liberty folder")
parser.add_argument("--stages", type=int, default=3)
arguments = parser.parse_args()

try:
    module = netlist.read_modules(arguments.netlist)["ncg"]
    block = netlist.read_modules(arguments.slice)["ncg_slice"]
    used = {instance.cell for instance in module.instances} - {"ncg_slice"}
    cells = liberty.read_cells(liberty.kit_libraries(arguments.liberty), used)
    design = netlist.Netlist(module, cells, {"ncg_slice": block})
except (OSError, KeyError, LookupError, ValueError) as error:
    sys.exit(f"FAIL feed-through: cannot read the design: {error!r}")

kinds = {name: liberty.repeater(cell) for name, cell in cells.items()}
polarities = {name: liberty.flop_polarity(cell) for name, cell in cells.items()}


def source(net):
    """the port or cell pin behind a net, through buffers and inverters, and the inversions on the way"""
    inversions = 0
    while True:
        driver = design.driver(net)
        if driver is None:
            return None, inversions
        name, pin = driver
        if name is None:
            return ("port", pin), inversions
        instance = design.instances[name]
        kind = kinds.get(instance.cell)
        if kind is None:
            return (name, pin), inversions
        inversions += kind == "inverter"
        net = instance.bits[cells[instance.cell].inputs()[0]]


problems = []
reached = set()
scan_stages = 0
stage_count = 0
outputs = sorted((bit for bit in design.ports if re.match(r"ft_out_(data|ctrl)\[\d+\]$", bit)),
                 key=lambda bit: (bit.split("[")[0], int(re.search(r"\[(\d+)\]", bit).group(1))))
for output in outputs:
    wanted = output.replace("ft_out_", "ft_in_")
    net = design.ports[output]
    flops = []
    inversions = 0
    fault = None
    while fault is None:
        found, steps = source(net)
        inversions += steps
        if found is None:
            fault = f"a net with {len(design.drivers.get(net, []))} drivers"
            break
        if found[0] == "port":
            if found[1] != wanted:
                fault = f"comes from {found[1]}"
            break
        name, pin = found
        instance = design.instances[name]
        polarity = polarities.get(instance.cell)
        if polarity is None:
            fault = f"passes {instance.cell} {name}, which is no plain flop, buffer or inverter"
            break
        flops.append(name)
        inversions += polarity
        clock, clock_inversions = source(instance.bits.get("CLK"))
        if clock != ("port", "clk") or clock_inversions % 2:
            where = "nothing" if clock is None else clock[1] if clock[0] == "port" else f"{design.instances[clock[0]].cell} {clock[0]}"
            fault = f"flop {name} is clocked from {where}{' inverted' if clock_inversions % 2 else ''}, not straight from clk"
            break
        if "SE" in instance.bits:
            enable, enable_inversions = source(instance.bits["SE"])
            if enable != ("port", "scan_en") or enable_inversions % 2:
                fault = f"flop {name} has its scan enable on {enable}, not on scan_en"
                break
            scan_stages += 1
        net = instance.bits["D"]
    stage_count += len(flops)
    if fault is None and len(flops) != arguments.stages:
        fault = f"{len(flops)} stages"
    if fault is None and inversions % 2:
        fault = "arrives inverted"
    if fault is None:
        reached.add(wanted)
    else:
        problems.append(f"{output}: {fault}")

inputs = {bit for bit in design.ports if re.match(r"ft_in_(data|ctrl)\[\d+\]$", bit)}
if not outputs or len(outputs) != len(inputs):
    problems.append(f"{len(inputs)} feed-through inputs and {len(outputs)} outputs")
for bit in sorted(inputs - reached)[:3]:
    if not any(problem.startswith(bit.replace("ft_in_", "ft_out_") + ":") for problem in problems):
        problems.append(f"{bit} reaches no output")

verdict = "FAIL" if problems else "PASS"
print(f"{verdict} feed-through: {len(reached)} of {len(outputs)} output bits come from their input bit through exactly "
      f"{arguments.stages} flops on clk, with no clock gate, reset or logic between them; {arguments.netlist}")
for problem in problems[:10]:
    print(f"    {problem}")
if len(problems) > 10:
    print(f"    and {len(problems) - 10} more")
print(f"note: {scan_stages} of {stage_count} stage flops are scan flops with their enable on scan_en, so in shift mode "
      "the stages carry chain data; only the functional path (scan_en low) was traced")
sys.exit(1 if problems else 0)
