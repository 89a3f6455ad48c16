import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import netlist

parser = argparse.ArgumentParser(description="SLVT share of the cells on each level and on the whole design")
parser.add_argument("--slice", nargs="+", required=True, help="slice netlists, latest first; the first that exists is read")
parser.add_argument("--top", nargs="+", required=True, help="top netlists, latest first")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
arguments = parser.parse_args()


def latest(candidates):
    for candidate in candidates:
        if Path(candidate).exists():
            return candidate
    sys.exit(f"FAIL vt: none of {', '.join(candidates)} exists")


def count(path, top):
    modules = netlist.read_modules(path)
    if top not in modules:
        sys.exit(f"FAIL vt: {path} holds no module {top}")
    module = modules[top]
    flavours = Counter()
    for instance in netlist.standard_cells(module):
        flavours[re.search(r"_ASAP7_75t_(L|R|SL)$", instance.cell).group(1)] += 1
    if not flavours:
        sys.exit(f"FAIL vt: {path} holds no kit cells")
    slices = sum(instance.cell == "ncg_slice" for instance in module.instances)
    return flavours, slices


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


slice_path = latest(arguments.slice)
top_path = latest(arguments.top)
slice_flavours, _ = count(slice_path, "ncg_slice")
top_flavours, copies = count(top_path, "ncg")
if copies == 0:
    sys.exit(f"FAIL vt: {top_path} places no ncg_slice")
whole = Counter({flavour: copies * number for flavour, number in slice_flavours.items()}) + top_flavours

failures = 0
for name, path, flavours in (("slice", slice_path, slice_flavours), ("top", top_path, top_flavours),
                             (f"whole ({copies} slices and the top)", f"{slice_path} and {top_path}", whole)):
    value = share(flavours)
    verdict = "PASS" if value <= arguments.limit else "FAIL"
    failures += verdict == "FAIL"
    counts = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "R", "SL"))
    print(f"{verdict} vt {name}: SLVT {value:.1f}% of {sum(flavours.values())} cells (at most {arguments.limit:g}%); {counts}; {path}")
print("physical-only cells (taps, fillers, decaps) and macros are not counted")
sys.exit(1 if failures else 0)
