import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

import chains
import liberty

parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of one level's netlist")
parser.add_argument("netlist")
parser.add_argument("--top", required=True, help="the level's module")
parser.add_argument("--slice", help="the slice's netlist, where the level places slices")
parser.add_argument("--liberty", required=True, help="the kit's Liberty folder")
parser.add_argument("--build", required=True, help="folder for the models, testbench and simulation")
parser.add_argument("--limit", type=int, default=300, help="longest chain")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for compiling and for simulating")
arguments = parser.parse_args()
level = arguments.top

try:
    design = chains.load(arguments.netlist, arguments.top, arguments.liberty, arguments.slice)
    found, scan_flops, on_chains = chains.trace(design)
except (OSError, KeyError, LookupError, ValueError) as error:
    sys.exit(f"FAIL scan {level}: cannot read the design: {error!r}")
if not found:
    sys.exit(f"FAIL scan {level}: {arguments.netlist} has no scan_in port")

# chains through a slice take the slice's own chain length, traced in the slice's netlist
through = [chain for chain in found if chain.block]
slice_chains = {}
if through:
    try:
        inside, _, _ = chains.trace(chains.load(arguments.slice, "ncg_slice", arguments.liberty))
    except (OSError, KeyError, LookupError, ValueError) as error:
        sys.exit(f"FAIL scan {level}: cannot read the slice: {error!r}")
    slice_chains = {f"scan_in[{chain.index}]": chain for chain in inside}


def length(chain):
    inside = slice_chains.get(chain.block[1]) if chain.block else None
    return len(chain.flops) + (len(inside.flops) if inside else 0)


failures = 0


def verdict(name, problems, text):
    global failures
    failures += bool(problems)
    print(f"{'FAIL' if problems else 'PASS'} scan {level} {name}: {text}")
    for problem in problems[:10]:
        print(f"    {problem}")
    if len(problems) > 10:
        print(f"    and {len(problems) - 10} more")


# structure
problems = [f"chain {chain.index}: {chain.fault}" for chain in found if chain.fault]
for chain in through:
    inside = slice_chains.get(chain.block[1])
    if inside is None:
        problems.append(f"chain {chain.index}: enters {chain.block[0]} at {chain.block[1]}, which starts no chain there")
    elif not chain.fault and inside.fault:
        problems.append(f"chain {chain.index}: in {chain.block[0]}, {inside.fault}")
unchained = sorted(scan_flops - on_chains)
if unchained:
    problems.append(f"{len(unchained)} scan flops on no chain, such as {', '.join(unchained[:3])}")
lengths = [length(chain) for chain in found]
problems += [f"chain {chain.index} holds {size} flops" for chain, size in zip(found, lengths) if size > arguments.limit]
own = [chain for chain in found if not chain.block]
text = (f"{len(found)} chains; {len(own)} of the level's own hold {len(on_chains)} of {len(scan_flops)} scan flops; "
        f"the longest chain holds {max(lengths)} flops (at most {arguments.limit})")
if through:
    text += (f"; {len(through)} chains pass through the slices, each in and out of one slice chain of up to "
             f"{max(length(chain) for chain in through)} flops")
verdict("chains", problems, text + f"; {arguments.netlist}")

# cell models from the Liberty functions, and stubs for the memories and the slices
folder = Path(arguments.build)
folder.mkdir(parents=True, exist_ok=True)


def ports_of(cell):
    names = []
    declarations = []
    for bus, (high, low) in cell.buses.items():
        names.append(bus)
        declarations.append(f"  {cell.directions[f'{bus}[{low}]']} [{max(high, low)}:{min(high, low)}] {bus};")
    for pin, way in cell.directions.items():
        if way in ("input", "output") and "[" not in pin:
            names.append(pin)
            declarations.append(f"  {way} {pin};")
    return names, declarations


def model(cell):
    names, declarations = ports_of(cell)
    lines = [f"module {cell.name} ({', '.join(names)});", *declarations]
    gating = cell.attributes.get("clock_gating_integrated_cell", "")
    if not re.search(r"_ASAP7_75t_(L|R|SL)$", cell.name):
        lines.append("  // black box")
    elif gating:
        role = {}
        for pin, attributes in cell.pin_attributes.items():
            for key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        if gating != "latch_posedge_precontrol" or len(role) != 4:
            raise ValueError(f"{cell.name}: clock gate {gating} is not modelled")
        enable, test, clock, output = (role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin",
                                                              "clock_gate_clock_pin", "clock_gate_out_pin"))
        lines += ["  reg open;",
                  f"  always @({clock} or {enable} or {test}) if (!{clock}) open <= {enable} | {test};",
                  f"  assign {output} = {clock} & open;"]
    elif cell.sequential:
        kind, variables, attributes = cell.sequential[0]
        if len(cell.sequential) != 1 or kind != "ff" or "clear" in attributes or "preset" in attributes:
            raise ValueError(f"{cell.name}: {kind} is not modelled")
        state, inverse = (name.strip() for name in variables.split(","))
        edge = {"CLK": "posedge CLK", "!CLK": "negedge CLK"}.get(attributes["clocked_on"].replace(" ", ""))
        if edge is None:
            raise ValueError(f"{cell.name}: clock {attributes['clocked_on']} is not modelled")
        # the output changes 10 ps after the edge, so that flops behind a clock buffer sample the old value
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge}) {state} <= #0.01 {liberty.verilog(liberty.parse_function(attributes['next_state']))};"]
        for pin, function in cell.functions.items():
            lines.append(f"  assign {pin} = {liberty.verilog(liberty.parse_function(function))};")
    else:
        for pin in cell.outputs():
            if pin not in cell.functions:
                raise ValueError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {liberty.verilog(liberty.parse_function(cell.functions[pin]))};")
    lines.append("endmodule")
    return "\n".join(lines)


def stub(module):
    lines = [f"module {module.name} ({', '.join(module.port_order)});"]
    for port in module.port_order:
        width = module.ranges.get(port)
        lines.append(f"  {module.directions[port]} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};")
    lines.append("endmodule")
    return "\n".join(lines)


used = {instance.cell for instance in design.module.instances}
try:
    models = [model(design.cells[name]) for name in sorted(used) if name in design.cells]
except ValueError as error:
    sys.exit(f"FAIL scan {level}: {error}")
models += [stub(block) for name, block in design.blocks.items() if name in used]
(folder / "cells.v").write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")

# testbench: every chain's input gets its own random bits, and every output is sampled before each edge
module = design.module
width = len(module.bits("scan_in"))
cycles = max(lengths) + 100
generator = random.Random(7)
patterns = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
(folder / "patterns.mem").write_text("".join("".join(str(row[index]) for index in reversed(range(width))) + "\n"
                                             for row in patterns))
held = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "reg_rst_n": 1}
clocks = [port for port in ("clk", "reg_clk") if port in module.directions]
lines = ["`timescale 1ns/1ps", "module scan_tb;"]
for port in module.port_order:
    bits = module.ranges.get(port)
    declared = f"[{bits[0]}:{bits[1]}] " if bits else ""
    lines.append(f"  {'reg' if module.directions[port] == 'input' else 'wire'} {declared}{port};")
lines += [f"  reg [{width - 1}:0] patterns [0:{cycles - 1}];", "  integer cycle;",
          f"  {module.name} dut ({', '.join(f'.{port}({port})' for port in module.port_order)});",
          "  initial begin", f'    $readmemb("{(folder / "patterns.mem").resolve()}", patterns);']
for port in module.port_order:
    if module.directions[port] == "input" and port not in clocks:
        lines.append(f"    {port} = {held.get(port, 0)};")
lines += [f"    {clock} = 0;" for clock in clocks]
lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
          "      #1 scan_in = patterns[cycle];",
          '      #3 $display("SAMPLE %0d %b", cycle, scan_out);',
          *[f"      #1 {clock} = 1;" if index == 0 else f"      {clock} = 1;" for index, clock in enumerate(clocks)],
          *[f"      #5 {clock} = 0;" if index == 0 else f"      {clock} = 0;" for index, clock in enumerate(clocks)],
          "    end", '    $display("DONE");', "    $finish;", "  end", "endmodule"]
(folder / "scan_tb.v").write_text("\n".join(lines) + "\n")

# simulation
log = folder / "simulation.log"
try:
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(folder / "scan.vvp"), "-s", "scan_tb",
                               str(folder / "cells.v"), arguments.netlist, str(folder / "scan_tb.v")],
                              capture_output=True, text=True, timeout=arguments.timeout)
    if compiled.returncode:
        log.write_text(compiled.stdout + compiled.stderr)
        sys.exit(f"FAIL scan {level} shift: the simulator did not compile the netlist; see {log}")
    simulated = subprocess.run(["vvp", "-n", str(folder / "scan.vvp")], capture_output=True, text=True,
                               timeout=arguments.timeout)
except FileNotFoundError as error:
    sys.exit(f"FAIL scan {level} shift: {error.filename} is not installed")
except subprocess.TimeoutExpired:
    sys.exit(f"FAIL scan {level} shift: the simulation ran past {arguments.timeout} s")
log.write_text(simulated.stdout + simulated.stderr)
samples = {}
for line in simulated.stdout.splitlines():
    match = re.match(r"SAMPLE (\d+) ([01xz]+)$", line)
    if match:
        samples[int(match.group(1))] = match.group(2)
if simulated.returncode or "DONE" not in simulated.stdout or len(samples) != cycles:
    sys.exit(f"FAIL scan {level} shift: the simulation stopped after {len(samples)} of {cycles} cycles; see {log}")


def observed(index):
    return [samples[cycle][width - 1 - index] for cycle in range(cycles)]


def explain(values, index):
    """the delay and polarity that the output shows, if any"""
    for delay in range(cycles - 32):
        for polarity in (0, 1):
            if all(values[cycle] == str(patterns[cycle - delay][index] ^ polarity) for cycle in range(delay, cycles)):
                return f"it shows the input after {delay} cycles{' inverted' if polarity else ''}"
    return "it matches the input at no delay"


problems = []
simulated_chains = [chain for chain in own if not chain.fault]
for chain in simulated_chains:
    size, polarity = len(chain.flops), chain.inversions % 2
    values = observed(chain.index)
    wrong = sum(values[cycle] != str(patterns[cycle - size][chain.index] ^ polarity) for cycle in range(size, cycles))
    if wrong:
        problems.append(f"chain {chain.index} ({size} flops, {'inverting' if polarity else 'not inverting'}): "
                        f"{wrong} of {cycles - size} bits wrong; {explain(values, chain.index)}")
if len(simulated_chains) < len(own):
    problems.append(f"{len(own) - len(simulated_chains)} broken chains were not judged here")
text = (f"{len(simulated_chains) - len([problem for problem in problems if problem.startswith('chain')])} of {len(own)} "
        f"chains shift {cycles} random bits out after exactly their length, with the polarity of their flops and "
        f"inverters (scan_en 1, scan_mode 1, Icarus, cell models from the kit's Liberty)")
if through:
    text += (f"; the {len(through)} chains through the slices were traced, not simulated here: the slices are black "
             "boxes, and their chains are simulated on the slice's netlist")
verdict("shift", problems, text)
sys.exit(1 if failures else 0)
