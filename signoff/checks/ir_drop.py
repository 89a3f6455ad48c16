import argparse
import csv
import json
import re
import sys
from pathlib import Path

import netlist

parser = argparse.ArgumentParser(description="static drop of both levels added up, at a multiple of the workload's power")
parser.add_argument("--top-run", required=True, help="the top's sign-off folder")
parser.add_argument("--slice-run", required=True, help="the slice's sign-off folder")
parser.add_argument("--scale", type=float, default=1.25, help="peak power over the workload's power")
parser.add_argument("--limit", type=float, default=3.0, help="largest drop per rail, percent of the supply")
arguments = parser.parse_args()
top_run, slice_run = Path(arguments.top_run), Path(arguments.slice_run)
ITEM = re.compile(r"^([-\d.e+]+) % \(at most [-\d.e+]+\), ([-\d.e+]+) mV at ")


def fail(text):
    print(f"FAIL ir: {text}")
    sys.exit(1)


def drops(run):
    """each rail's worst drop from a sign-off run, in percent and in volts"""
    path = run / "report.json"
    if not path.exists():
        fail(f"{path} does not exist; the level's sign-off run with its ir check has to come first")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            fail(f"{path}: {item['name']} has no drop figure: {item['text']!r}")
        found[item["name"][5:]] = (float(match.group(1)), float(match.group(2)) / 1e3)
    if set(found) != {"VDD", "VSS"}:
        fail(f"{path}: the ir check gives the rails {sorted(found) or 'none'}, not VDD and VSS")
    return found


top = drops(top_run)
inside = drops(slice_run)

# the slices' instances in the top, and the top's voltage at each of them
layout = top_run / "layout" / "final.v"
if not layout.exists():
    fail(f"{layout} does not exist")
module = netlist.read_modules(layout).get("ncg")
if module is None:
    fail(f"{layout} holds no module ncg")
slices = {instance.name for instance in module.instances if instance.cell == "ncg_slice"}
if not slices:
    fail(f"{layout} places no ncg_slice")

failures = 0
for rail in ("VDD", "VSS"):
    percent, volts = top[rail]
    supply = volts / (percent / 100) if percent > 0 else None
    if supply is None or not 0.3 < supply < 1.5:
        fail(f"{rail}: no supply voltage follows from the top's drop of {percent} % and {volts * 1e3:g} mV")
    nominal = supply if rail == "VDD" else 0.0
    path = top_run / "ir" / f"{rail}.voltage.csv"
    if not path.exists():
        fail(f"{path} does not exist")
    at_slices = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in slices:
                at_slices[name] = max(at_slices.get(name, 0.0), 100 * abs(float(row["Voltage"]) - nominal) / supply)
    if set(at_slices) != slices:
        fail(f"{path} has no voltage for {', '.join(sorted(slices - set(at_slices))[:3])}")
    worst_slice = max(at_slices, key=at_slices.get)
    stacked = at_slices[worst_slice] + inside[rail][0]
    total = max(percent, stacked) * arguments.scale
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} ir {rail}: {total:.2f}% at {arguments.scale:g} times the workload's power (at most {arguments.limit:g}%); "
          f"the top's drop at {worst_slice} {at_slices[worst_slice]:.2f}% plus the slice's own {inside[rail][0]:.2f}% "
          f"is {stacked:.2f}%, the top's worst anywhere {percent:.2f}%, at {supply:.3f} V")
print(f"read {top_run} and {slice_run}; the top's drop at a slice is the solver's voltage at that slice's supply pin")
sys.exit(1 if failures else 0)
