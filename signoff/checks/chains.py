import re

import liberty
import netlist


def load(path, top, liberty_folder, slice_path=None):
    """the design of one level, with the slice's netlist for its pins where the level places slices"""
    modules = netlist.read_modules(path)
    if top not in modules:
        raise LookupError(f"{path} holds no module {top}")
    module = modules[top]
    blocks = {}
    if slice_path is not None:
        blocks["ncg_slice"] = netlist.read_modules(slice_path)["ncg_slice"]
    used = {instance.cell for instance in module.instances} - blocks.keys()
    cells = liberty.read_cells(liberty.kit_libraries(liberty_folder), used)
    return netlist.Netlist(module, cells, blocks)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.block = None
        self.fault = None


def forward(design, kinds, net):
    """the scan inputs and ports that a net reaches through buffers and inverters, with the inversions on the way"""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name is None:
                if pin.startswith("scan_out["):
                    found.append(("port", None, pin, inversions))
                continue
            instance = design.instances[name]
            kind = kinds.get(instance.cell)
            if kind:
                output = design.cells[instance.cell].outputs()[0]
                stack.append((instance.bits[output], inversions + (kind == "inverter")))
            elif pin == "SI":
                found.append(("flop", name, pin, inversions))
            elif instance.cell in design.blocks and pin.startswith("scan_in["):
                found.append(("block", name, pin, inversions))
    return found


def trace(design):
    """every chain from scan_in[i], flop by flop, to the port that it reaches"""
    kinds = {name: liberty.repeater(cell) for name, cell in design.cells.items()}
    polarities = {name: liberty.scan_polarity(cell) for name, cell in design.cells.items()}
    inputs = sorted((bit for bit in design.ports if re.match(r"scan_in\[\d+\]$", bit)),
                    key=lambda bit: int(bit[8:-1]))
    chains = []
    on_chains = set()
    for port in inputs:
        chain = Chain(int(port[8:-1]))
        chains.append(chain)
        net = design.ports[port]
        while True:
            ends = forward(design, kinds, net)
            if not ends:
                chain.fault = f"broken after {len(chain.flops)} flops: {net} reaches no scan input or scan output"
                break
            if len(ends) > 1:
                chain.fault = f"forks after {len(chain.flops)} flops: {net} reaches {', '.join(end[1] or end[2] for end in ends[:3])}"
                break
            kind, name, pin, inversions = ends[0]
            chain.inversions += inversions
            if kind == "port":
                if pin != f"scan_out[{chain.index}]":
                    chain.fault = f"ends at {pin}"
                chain.end = pin
                break
            if kind == "block":
                if chain.block is not None:
                    chain.fault = f"passes a second slice at {name}"
                    break
                chain.block = (name, pin)
                net = design.instances[name].bits[pin.replace("scan_in", "scan_out")]
                continue
            if name in on_chains:
                chain.fault = f"meets {name} a second time"
                break
            polarity = polarities.get(design.instances[name].cell)
            if polarity is None:
                chain.fault = f"passes {design.instances[name].cell} {name}, which is no plain scan flop"
                break
            on_chains.add(name)
            chain.flops.append(name)
            chain.inversions += polarity
            net = design.instances[name].bits[design.cells[design.instances[name].cell].outputs()[0]]
    scan_flops = {name for name, instance in design.instances.items()
                  if instance.cell in design.cells and "SI" in design.cells[instance.cell].directions}
    return chains, scan_flops, on_chains
