import argparse
import bisect
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"handoff_coupling: {message}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


# layers
def routing_layers(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", read(path), re.M | re.S):
        if "TYPE ROUTING" not in body:
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        pitch = re.search(r"PITCH ([\d.]+)", body)
        if not direction or not pitch:
            fail(f"{path}: layer {name} has no direction or pitch")
        layers[name] = (direction.group(1) == "HORIZONTAL", round(float(pitch.group(1)) * 1000))
    if not layers:
        fail(f"{path} holds no routing layer")
    return layers


def block_size(path):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", read(path))
    if not match:
        fail(f"{path} has no SIZE")
    return [round(float(value) * 1000) for value in match.groups()]


# wires on each layer and track: {layer: {coordinate: [(low, high, net)]}}
def routed_wires(text, path, layers):
    pieces = defaultdict(list)
    for block in section(text, "NETS", path).split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        for statement in re.findall(r"(?:ROUTED|NEW) (\w+) ([^\n]*)", block):
            layer, rest = statement
            if layer not in layers or "RECT" in rest:
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            if not points and "(" in rest:
                fail(f"{path}: net {name}: cannot parse '{rest.strip()}'")
            horizontal = layers[layer][0]
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None and (nx, ny) != (x, y):
                    if horizontal and ny == y:
                        pieces[layer, y, name].append((min(x, nx), max(x, nx)))
                    elif not horizontal and nx == x:
                        pieces[layer, x, name].append((min(y, ny), max(y, ny)))
                x, y = nx, ny
    if not pieces:
        fail(f"{path} holds no routed signal wire")

    # one interval for each stretch of a net's wire, also where vias split it
    wires = defaultdict(lambda: defaultdict(list))
    for (layer, coordinate, name), spans in pieces.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            wires[layer][coordinate].append((low, high, name))
            low, high = start, end
    return wires


def clip(low, high, spans):
    for start, end in spans:
        if min(high, end) > max(low, start):
            yield max(low, start), min(high, end)


def overlaps(first, second):
    second = sorted(second)
    starts = [wire[0] for wire in second]
    for low, high, net in first:
        for other_low, other_high, other in second[:bisect.bisect_left(starts, high)]:
            if other != net and min(high, other_high) > max(low, other_low):
                yield net, other, max(low, other_low), min(high, other_high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("block_lef")
    parser.add_argument("--block", default="ncg_slice")
    parser.add_argument("--spef")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--stage-length", type=float, default=60.0, help="um of wire on a bit's track that makes a stage wire")
    options = parser.parse_args()

    layers = routing_layers(options.tech_lef)
    width, height = block_size(options.block_lef)
    text = read(options.def_file)
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
        fail(f"{options.def_file}: expected 1000 database units per um")
    blocks = re.findall(rf"- \S+ {options.block} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;", section(text, "COMPONENTS", options.def_file))
    if not blocks:
        fail(f"{options.def_file} places no {options.block} in N")
    areas = [(int(x), int(y), int(x) + width, int(y) + height) for x, y in blocks]
    wires = routed_wires(text, options.def_file, layers)

    # feed-through tracks from the west pins
    pins = re.findall(r"- (ft_in_\w+\[\d+\]) .*?\+ LAYER (\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section(text, "PINS", options.def_file), re.S)
    if not pins:
        fail(f"{options.def_file} has no ft_in pins")
    through_layer = pins[0][1]
    pitch = layers[through_layer][1]
    tracks = sorted(int(y) for _, layer, _, y in pins if layer == through_layer)
    track_set = set(tracks)
    gaps = defaultdict(int)
    for low, high in zip(tracks, tracks[1:]):
        gaps[round((high - low) / pitch)] += 1
    print(f"feed-through: {len(tracks)} bits on {through_layer}, pitch {pitch / 1000:.3f} um")
    for gap, count in sorted(gaps.items()):
        print(f"  neighbours {gap} tracks apart: {count}")
    # a stage wire runs at least the width of a slice on its bit's track; other nets only cross or jog there
    on_track = defaultdict(float)
    for coordinate in track_set:
        for low, high, net in wires[through_layer].get(coordinate, []):
            on_track[net] += (high - low) / 1000
    through = {net for net, length in on_track.items() if length >= options.stage_length}
    print(f"  stage wires, at least {options.stage_length:.0f} um on a bit's track: {len(through)}; "
          f"other nets on those tracks: {len(on_track) - len(through)}")
    between = defaultdict(float)
    beside = defaultdict(float)
    lowest, highest = tracks[0], tracks[-1]
    for coordinate, segments in wires[through_layer].items():
        if coordinate in track_set or not lowest < coordinate < highest:
            continue
        at = bisect.bisect_left(tracks, coordinate)
        near = min(coordinate - tracks[at - 1], tracks[at] - coordinate)
        for low, high, net in segments:
            between[net] += (high - low) / 1000
            if near <= pitch:
                beside[net] += (high - low) / 1000
    print(f"  other signal wire on {through_layer} tracks between the bits: {sum(between.values()):.1f} um on {len(between)} nets")
    print(f"  of it on a track next to a feed-through bit: {sum(beside.values()):.1f} um on {len(beside)} nets")
    for net, length in sorted(beside.items(), key=lambda item: -item[1])[:options.count]:
        print(f"    {net}\t{length:.1f} um")

    # parallel runs over the blocks, on neighbouring tracks of one layer
    runs = []
    for layer, (horizontal, pitch) in layers.items():
        coordinates = sorted(wires[layer])
        for low, high in zip(coordinates, coordinates[1:]):
            if high - low > pitch * 1.3:
                continue
            for first, second, start, end in overlaps(wires[layer][low], wires[layer][high]):
                for area in areas:
                    if not (area[1] <= low <= area[3] if horizontal else area[0] <= low <= area[2]):
                        continue
                    span = [(area[0], area[2])] if horizontal else [(area[1], area[3])]
                    for a, b in clip(start, end, span):
                        runs.append(((b - a) / 1000, layer, low / 1000, first, second))
    runs.sort(reverse=True)
    print(f"parallel runs over the {len(areas)} {options.block} instances on neighbouring tracks: {len(runs)}, "
          f"{sum(1 for run in runs if run[0] >= 10)} of 10 um or more")
    for length, layer, coordinate, first, second in runs[:options.count]:
        print(f"  {length:.1f} um\t{layer} at {coordinate:.3f}\t{first}\t{second}")

    if options.spef:
        coupling_share(options.spef, options.count, through)


def coupling_share(path, count, through):
    names, total, coupled, owner, couplings = {}, {}, defaultdict(float), {}, []
    net = None
    in_caps = False
    with open(path) as file:
        for line in file:
            fields = line.split()
            if line.startswith("*D_NET"):
                net = fields[1]
                total[net] = float(fields[2])
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
            elif line.startswith(("*I ", "*P ")) and net:
                owner[fields[1]] = net
            elif in_caps:
                if len(fields) == 4:
                    coupled[net] += float(fields[3])
                    couplings.append((net, fields[1], fields[2], float(fields[3])))
                elif len(fields) != 3:
                    fail(f"{path}: cannot parse '{line.strip()}'")
            elif line.startswith("*C_UNIT") and fields[1:] != ["1", "PF"]:
                fail(f"{path}: expected capacitance in pF, found '{line.strip()}'")
            elif not total and len(fields) == 2 and line[1:2].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
    if not total:
        fail(f"{path} holds no *D_NET")
    keys = {name: key for key, name in names.items()}

    # a node is a net's own (*NET:n) or a pin that the net's *CONN lists
    def node_net(node):
        if node in owner:
            return owner[node]
        key = node.split(":")[0]
        key = keys.get(key, key)
        return key if key in total else None

    pairs = defaultdict(float)
    for net, first, second, cap in couplings:
        other = node_net(second) if node_net(first) == net else node_net(first)
        if other is None or other == net:
            fail(f"{path}: coupling {first} {second} in {names.get(net, net)} names no other net")
        pairs[tuple(sorted((net, other)))] += cap / 2

    signal = sum(total.values())
    print(f"coupling in {path.split('/')[-1]}: {sum(coupled.values()) / signal * 100:.1f}% of {signal:.1f} pF on {len(total)} nets")
    share = lambda key: coupled[key] / total[key] * 100
    print("  nets by coupling capacitance (fF, share of the net's own)")
    for key in sorted(coupled, key=lambda key: -coupled[key])[:count]:
        print(f"    {names.get(key, key)}\t{coupled[key] * 1000:.2f}\t{share(key):.0f}%")
    print("  pairs by coupling capacitance (fF, share of the smaller net's own)")
    for (first, second), cap in sorted(pairs.items(), key=lambda item: -item[1])[:count]:
        print(f"    {names.get(first, first)}\t{names.get(second, second)}\t{cap * 1000:.2f}\t{cap / min(total[first], total[second]) * 100:.0f}%")
    held = [key for key in total if names.get(key, key) in through]
    if len(held) != len(through):
        fail(f"{path} lacks {len(through) - len(held)} of the feed-through nets")
    print(f"  feed-through nets ({len(held)}) by coupling capacitance")
    for key in sorted(held, key=lambda key: -coupled[key])[:count]:
        print(f"    {names.get(key, key)}\t{coupled[key] * 1000:.2f}\t{share(key):.0f}%")


main()
