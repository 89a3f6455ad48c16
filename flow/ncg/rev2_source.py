"""A copy of the RTL and testbench with the patches of a change applied, and a design description that names the copy.

With --grade SDC, the copy is a speed grade's: the clk period of its descriptions is the one that the grade's func
constraints SDC set (core_period or period, in ps), and --slice DESIGN adds the slice's description as ncg_slice.json.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def grade_period(sdc):
    """The clk period in ns that a grade's func constraints set, from their one line that sets it."""
    found = re.findall(r"^set (?:core_)?period (\d+(?:\.\d+)?)\s*$", Path(sdc).read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"rev2_source: {sdc} sets the clk period {len(found)} times, not once")
    return float(found[0]) / 1000.0


def with_period(design, period, sdc):
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("rev2_source: the design description has no single clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["sdc"] = [sdc]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--grade", nargs=2, metavar=("TOP_SDC", "SLICE_SDC"), help="the grade's func constraints of each level")
    parser.add_argument("--slice", help="the slice's design description, written into the copy for the grade")
    args = parser.parse_args()
    folder = Path(args.folder)
    patches = [Path(name).resolve() for name in args.patches]
    for patch in patches:
        if not patch.is_file():
            sys.exit(f"rev2_source: {patch} is missing")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for tree in ("rtl", "tb"):
        shutil.copytree(tree, folder / tree)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(patch)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"rev2_source: {patch.name} does not apply cleanly:\n{result.stdout}{result.stderr}")
        print(result.stdout.strip())
    if list(folder.rglob("*.rej")) or list(folder.rglob("*.orig")):
        sys.exit("rev2_source: the patches left rejects")

    # every path of the design description that points into rtl/ or tb/ now points into the copy
    design = json.loads(Path("design.json").read_text())

    def moved(path):
        return str(folder / path) if path.split("/")[0] in ("rtl", "tb") else path

    def relocated(design):
        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["model"] = moved(design["model"])
        return design

    relocated(design)
    if args.grade:
        top_sdc, slice_sdc = args.grade
        period = grade_period(top_sdc)
        if grade_period(slice_sdc) != period:
            sys.exit(f"rev2_source: {top_sdc} and {slice_sdc} set different clk periods")
        with_period(design, period, top_sdc)
        if args.slice:
            slice_design = relocated(json.loads(Path(args.slice).read_text()))
            with_period(slice_design, period, slice_sdc)
            (folder / "ncg_slice.json").write_text(json.dumps(slice_design, indent=2) + "\n")
    elif args.slice:
        sys.exit("rev2_source: --slice needs --grade")
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")


main()
