#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="the workload and power under a level's IR maps")
    parser.add_argument("run", help="the level's sign-off folder")
    parser.add_argument("--layout", required=True, help="the level's final DEF, which the run must have read")
    parser.add_argument("--maps", nargs="+", default=[])
    parser.add_argument("--summed", help="the summed drop of both levels, as the IR check wrote it")
    parser.add_argument("--check", action="store_true", help="check the run against the layout, and write nothing")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    read = report["inputs"].get(args.layout)
    digest = hashlib.sha256()
    with open(args.layout, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 24), b""):
            digest.update(block)
    if read != digest.hexdigest():
        print(f"make handoff: {args.run} was not run on the current {args.layout}; run make signoff", file=sys.stderr)
        return 1
    if report["verdict"] != "PASS":
        print(f"make handoff: {args.run} ends {report['verdict']}, not PASS", file=sys.stderr)
        return 1
    if args.check:
        return 0
    figures = report["figures"]
    checks = report["checks"]
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            print(f"{args.run}: the {name} check did not pass, so its figures are not handed off", file=sys.stderr)
            return 1

    def item(check, name):
        return next(entry["text"] for entry in checks[check]["items"] if entry["name"] == name)

    lines = [
        f"{report['name']}: static IR drop at the peak workload, sign-off {args.run} ({report['verdict']})",
        f"layout {args.layout}, sha256 {read[:16]}",
        "",
        "workload",
        f"  {item('power', 'total')}",
        f"  {figures['workload_ns']:.0f} ns of activity, {figures['workload_energy_nj']:.1f} nJ",
        "",
        "power (mW)",
    ]
    for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        lines.append(f"  {key:14s} {figures[key + '_power_mw']:9.2f}")
    lines.append(f"  {'total':14s} {figures['power_mw']:9.2f}")
    lines += [f"  note: {note}" for note in checks["power"].get("notes", [])]
    lines += ["", "drop at the workload's own power"]
    lines += [f"  {entry['name']}: {entry['text']}" for entry in checks["ir"]["items"]]
    lines += [f"  note: {note}" for note in checks["ir"].get("notes", [])]
    if args.summed:
        lines += ["", "both levels summed, at 1.25 times the workload's power"]
        lines += [f"  {line}" for line in open(args.summed).read().splitlines() if line.strip()]
    lines += ["", "maps, colour from no drop (blue) to the rail's worst drop (red)"]
    lines += [f"  {path}" for path in args.maps]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
