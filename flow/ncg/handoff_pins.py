#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "south", "north")


def edge_of(box, width, height):
    left, bottom, right, top = box
    gaps = {"west": left, "east": width - right, "south": bottom, "north": height - top}
    return min(EDGES, key=lambda edge: gaps[edge])


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def def_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or "USE SIGNAL" not in entry:
            continue
        layer, x0, y0, x1, y1 = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry).groups()
        x, y = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry).groups()
        box = [(float(x) + float(x0)) / units, (float(y) + float(y0)) / units,
               (float(x) + float(x1)) / units, (float(y) + float(y1)) / units]
        pins[name] = (layer, edge_of(box, die[2] - die[0], die[3] - die[1]))
    return pins, die[2] - die[0], die[3] - die[1]


def lef_pins(path):
    text = open(path).read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+)", text).groups())
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = match.groups()
        if "USE SIGNAL" not in body:
            continue
        layer = re.search(r"LAYER (\S+)", body).group(1)
        box = [float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups()]
        pins[name] = (layer, edge_of(box, width, height))
    return pins


def main():
    parser = argparse.ArgumentParser(description="signal pins by edge and layer, as an RST table")
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    args = parser.parse_args()

    pins, width, height = def_pins(args.def_file)
    abstract = lef_pins(args.lef_file)
    differ = sorted(name for name in set(pins) | set(abstract) if pins.get(name) != abstract.get(name))
    if differ:
        print(f"FAIL pins: {len(differ)} pins differ between {args.def_file} and {args.lef_file}, "
              f"first {differ[0]}: {pins.get(differ[0])} and {abstract.get(differ[0])}", file=sys.stderr)
        return 1

    counts = defaultdict(int)
    groups = defaultdict(dict)
    for name, place in pins.items():
        counts[place] += 1
        groups[place][group_of(name)] = groups[place].get(group_of(name), 0) + 1

    print(f".. made by flow/ncg/handoff_pins.py from {args.def_file} and {args.lef_file}: "
          f"{width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Edge")
    print("     - Layer")
    print("     - Pins")
    print("     - Ports")
    for edge in EDGES:
        for layer in sorted(layer for layer, side in counts if side == edge):
            ports = ", ".join(f"``{group}`` ({count})" if count > 1 else f"``{group}``"
                              for group, count in sorted(groups[(layer, edge)].items()))
            print(f"   * - {edge.capitalize()}")
            print(f"     - {layer}")
            print(f"     - {counts[(layer, edge)]}")
            print(f"     - {ports}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
