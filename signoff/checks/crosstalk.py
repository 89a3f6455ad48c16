import argparse
import ast
import json
import math
import re
import sys
from pathlib import Path

REPEATERS = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CLOCK_PORTS = {"clk", "reg_clk"}
TOP_NETS = 10
INSIDE = re.compile(r"^g_slice\[\d\]\.slice/")

# The project's path classes come first, as flow/ncg/path_classes.py orders them. The page steering's trees into
# the slices are split off before "top to slice", the load port's registers before "slice ports", whose pattern
# takes their names for the load inputs, and ends that the project's classes leave as "other" are split by unit.
EXTRA_BEFORE = {
    "top to slice": [("load_data into the slices", r"^steering\.load_data\S* -> g_slice\[\d\]\.slice/")],
    "slice ports": [("load port", r"^load_port\.")],
}
EXTRA_AFTER = [
    ("feed-through stages", r"^feed_\w+\.q\[\d+\]\S* -> feed_\w+\.q\["),
    ("page steering", r"steering\."),
    ("reset tree", r"(^|-> )reset\."),
    ("range mapper", r"range_mapper\."),
    ("output FIFO", r"output_fifo\."),
    ("value fetch", r"value_fetch\."),
    ("spare cells", r"spare_\d+_"),
]

FEED_THROUGH = [
    ("ft_in to the first stage", r"^feed_west\.q\[\d+\]\S*/D$"),
    ("first to second stage", r"^feed_centre\.q\[\d+\]\S*/D$"),
    ("second to third stage", r"^feed_east\.q\[\d+\]\S*/D$"),
    ("third stage to ft_out", r"^ft_out_"),
]

CASES = ["ref", "bound", "split"]
CASE_TITLES = {"ref": "factor 1", "bound": "bound", "split": "late x2, early x0"}
LEVELS = ["slice", "top", "flat"]
MODES = ["func", "shift"]
CHECKS = {"SS": "setup", "FF": "hold"}


def fail(message):
    print(f"FAIL crosstalk: {message}")
    sys.exit(1)


def project_classes():
    source = Path(__file__).resolve().parents[2] / "flow" / "ncg" / "path_classes.py"
    for node in ast.parse(source.read_text()).body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "CLASSES" for target in node.targets):
            classes = []
            for name, pattern in ast.literal_eval(node.value):
                classes.extend(EXTRA_BEFORE.get(name, []))
                classes.append((name, pattern))
            return [(name, re.compile(pattern)) for name, pattern in classes + EXTRA_AFTER]
    fail(f"{source} holds no CLASSES")


def classify(classes, start, end, flat):
    if flat:
        start_inside = INSIDE.match(start)
        end_inside = INSIDE.match(end)
        if start_inside and end_inside:
            return "in slice: " + classify(classes, INSIDE.sub("", start), INSIDE.sub("", end), False)
        # a path across the boundary is classed as at the top, where the slice is a pin
        start = start_inside.group(0) if start_inside else start
        end = end_inside.group(0) if end_inside else end
    text = f"{start} -> {end}"
    for name, pattern in classes:
        if pattern.search(text):
            return name
    return "other"


# SPEF


def plain(name):
    return name.replace("\\", "")


def scaled_block(block, factor, coupling):
    lines = []
    inside = False
    for text in block:
        if text.startswith("*D_NET"):
            fields = text.split()
            fields[2] = f"{float(fields[2]) + (factor - 1.0) * coupling:.6g}"
            lines.append(" ".join(fields) + "\n")
            continue
        if text.startswith("*"):
            inside = text.startswith("*CAP")
        elif inside:
            fields = text.split()
            if len(fields) == 4:
                fields[3] = repr(float(fields[3]) * factor)
                lines.append(" ".join(fields) + "\n")
                continue
        lines.append(text)
    return lines


def read_spef(path, factors, prefix):
    names = {}
    nets = {}
    cells = {}
    repeater_inputs = {}
    counts = {"entries": 0, "nonzero": 0}
    outputs = {factor: open(f"{prefix}_x{factor:g}.spef", "w") for factor in factors}
    block = None

    def resolve(token):
        mapped, colon, pin = token.partition(":")
        return plain(names.get(mapped, mapped)) + colon + plain(pin)

    with open(path) as spef:
        for line in spef:
            if block is None:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    block = [line]
                    section = ""
                    net = {"name": resolve(fields[1]), "total": float(fields[2]), "coupling": 0.0, "driver": None}
                    continue
                fields = line.split(None, 1)
                if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1].strip()
                for output in outputs.values():
                    output.write(line)
                continue

            block.append(line)
            if line.startswith("*END"):
                nets[net["name"]] = net
                for factor, output in outputs.items():
                    output.writelines(scaled_block(block, factor, net["coupling"]))
                block = None
            elif line.startswith("*"):
                if line.startswith(("*CONN", "*CAP", "*RES")):
                    section = line.split()[0]
                elif section == "*CONN" and line.startswith(("*P ", "*I ")):
                    fields = line.split()
                    pin = resolve(fields[1])
                    direction = fields[2]
                    if (fields[0], direction) in {("*P", "I"), ("*I", "O")}:
                        net["driver"] = pin
                    if "*D" in fields:
                        cell = fields[fields.index("*D") + 1]
                        instance = pin.rpartition(":")[0]
                        cells[instance] = cell
                        if direction == "I" and REPEATERS.match(cell):
                            repeater_inputs[instance] = net["name"]
            elif section == "*CAP":
                fields = line.split()
                if len(fields) == 4:
                    counts["entries"] += 1
                    value = float(fields[3])
                    counts["nonzero"] += value != 0.0
                    net["coupling"] += value
    for output in outputs.values():
        output.close()
    if block is not None:
        fail(f"{path} ends inside the net {net['name']}")
    if not nets:
        fail(f"{path} holds no net")
    return nets, cells, repeater_inputs, counts


# A net's class follows its driver back through repeaters to the cell or port that sets its value.
def net_class(name, nets, cells, repeater_inputs):
    seen = set()
    driver = nets[name]["driver"]
    while driver and ":" in driver:
        instance = driver.rpartition(":")[0]
        source = repeater_inputs.get(instance)
        if not source or source in seen or source not in nets:
            break
        seen.add(source)
        driver = nets[source]["driver"]
    if driver is None:
        return "undriven", "-"
    instance, colon, pin = driver.rpartition(":")
    if not colon:
        if driver in CLOCK_PORTS:
            return "clock", driver
        if driver.startswith("ft_in_"):
            return "feed-through input", driver
        return "input port", driver
    cell = cells.get(instance, "")
    if cell.startswith("ICG"):
        return "clock", driver
    if instance.startswith("feed_"):
        return "feed-through stage wire", driver
    if instance.startswith("steering.load_data"):
        return "load_data tree", driver
    if cell == "ncg_slice":
        return "slice output", driver
    unit = instance.split(".")[0] if "." in instance else "logic"
    return unit, driver


def spef_command(args):
    factors = [float(factor) for factor in args.factors]
    nets, cells, repeater_inputs, counts = read_spef(args.spef, factors, args.prefix)
    coupling = sum(net["coupling"] for net in nets.values())
    total = sum(net["total"] for net in nets.values())
    if counts["nonzero"] == 0:
        fail(f"{args.spef} holds no non-zero coupling capacitance ({counts['entries']} coupling entries), "
             "so it can't bound crosstalk")
    by_class = {}
    for name, net in nets.items():
        group, _ = net_class(name, nets, cells, repeater_inputs)
        entry = by_class.setdefault(group, {"nets": 0, "coupling_pf": 0.0, "total_pf": 0.0, "largest": None})
        entry["nets"] += 1
        entry["coupling_pf"] += net["coupling"]
        entry["total_pf"] += net["total"]
        if entry["largest"] is None or net["coupling"] > entry["largest"]["coupling_ff"] / 1e3:
            entry["largest"] = {"net": name, "coupling_ff": net["coupling"] * 1e3, "total_ff": net["total"] * 1e3}
    ranked = sorted(nets.values(), key=lambda net: -net["coupling"])[:TOP_NETS]
    top = []
    for net in ranked:
        group, root = net_class(net["name"], nets, cells, repeater_inputs)
        top.append({"net": net["name"], "class": group, "root": root,
                    "coupling_ff": net["coupling"] * 1e3, "total_ff": net["total"] * 1e3})
    stats = {"spef": args.spef, "nets": len(nets), "entries": counts["entries"], "nonzero": counts["nonzero"],
             "coupling_pf": coupling, "total_pf": total, "top": top,
             "classes": by_class}
    Path(args.stats).write_text(json.dumps(stats, indent=1))
    print(f"{args.spef}: {counts['nonzero']} non-zero coupling entries of {counts['entries']}, "
          f"coupling {coupling:.2f} pF of {total:.2f} pF on {len(nets)} nets; copies at x"
          + ", x".join(f"{factor:g}" for factor in factors))


# summary


def read_table(path, side):
    if not Path(path).exists():
        fail(f"{path} does not exist")
    ends = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != "slack" or fields[1] != side:
            fail(f"{path}:{number}: unreadable line: {line}")
        ends.append((float(fields[4]) * 1000.0, fields[5], fields[6], fields[2]))
    if not ends:
        fail(f"{path} holds no end")
    return ends


def signoff_ends(run, mode, corner):
    side = {"SS": "max", "FF": "min"}[corner]
    table = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not table.exists():
        fail(f"{table} does not exist")
    ends = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            ends.append((float(fields[4]) * 1000.0, fields[5], fields[6], fields[2]))
    if not ends:
        fail(f"{table} holds no {side} slack")
    return ends


# the largest difference of any end's slack from sign-off's, or None if the ends differ
def end_difference(ours, theirs):
    grouped = {}
    for index, ends in enumerate([ours, theirs]):
        for end in ends:
            grouped.setdefault((end[1], end[3]), ([], []))[index].append(end[0])
    largest = 0.0
    for mine, sign_off in grouped.values():
        if len(mine) != len(sign_off):
            return None
        largest = max([largest] + [abs(a - b) for a, b in zip(sorted(mine), sorted(sign_off))])
    return largest


def worst(ends):
    if not ends:
        return None
    slack = min(end[0] for end in ends)
    return slack, sum(end[0] < 0 for end in ends), len(ends)


def figure(value):
    return "-" if value is None else f"{value[0]:+.1f} ({value[1]})"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def session(folder, level, mode, corner, case):
    stem = folder / "sessions" / f"{level}_{mode}_{corner}_{case}"
    log = stem.with_suffix(".log")
    if not log.exists():
        fail(f"{log} does not exist")
    text = log.read_text()
    done = [line for line in text.splitlines() if line.startswith("DONE ")]
    if len(done) != 1:
        fail(f"{log} has no DONE line")
    seconds = re.findall(r"^seconds (\d+)$", text, re.M)
    return read_table(stem.with_suffix(".tsv"), {"SS": "max", "FF": "min"}[corner]), \
        f"{done[0]} ({seconds[-1] if seconds else '?'} s)"


def summary_command(args):
    folder = Path(args.folder)
    classes = project_classes()
    runs = {"slice": args.slice_run, "top": args.top_run}
    results = {}
    sessions = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CHECKS:
                for case in CASES:
                    results[level, mode, corner, case], line = session(folder, level, mode, corner, case)
                    sessions.append(line)
    signoff = {}
    for level, run in runs.items():
        if not (Path(run) / "report.json").exists():
            fail(f"{run}/report.json does not exist")
        report = json.loads((Path(run) / "report.json").read_text())
        for mode in MODES:
            for corner, check in CHECKS.items():
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in report["figures"]:
                    fail(f"{run}/report.json has no figure {key}")
                signoff[level, mode, corner] = (report["figures"][key] * 1000.0, signoff_ends(run, mode, corner))

    title = f"Crosstalk bound, {args.grade}"
    out = [title, "=" * len(title), "",
           "Slack in ps, with the number of ends below zero in brackets: setup at SS, hold at FF. Each end counts in the class of its own worst path in each case, and the ends column counts them at factor 1. The bound grounds every "
           "coupling capacitance at twice its value for setup and at none for hold. The split case grounds it at twice "
           "its value on late paths and at none on early paths, so that the capture clock of a check takes the factor "
           "opposite to its data. Sign-off's figures are those of its run folders, which time no flat level.", ""]

    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner, check in CHECKS.items():
                ours = [worst(results[level, mode, corner, case]) for case in CASES]
                reference = signoff.get((level, mode, corner))
                difference = None if reference is None else end_difference(results[level, mode, corner, "ref"],
                                                                             reference[1])
                rows.append([level, mode, check, "-" if reference is None else f"{reference[0]:+.1f}",
                             *[figure(value) for value in ours],
                             "-" if reference is None else "ends differ" if difference is None else f"{difference:.3f}",
                             ours[0][2] if reference is None else f"{ours[0][2]}/{len(reference[1])}"])
    out += ["Worst slack", "-----------", "",
            table(["level", "mode", "check", "sign-off", *[CASE_TITLES[case] for case in CASES],
                   "factor 1, largest end difference from sign-off", "ends (sign-off's)"], rows)]

    out += ["By path class", "-------------", ""]
    for level in LEVELS:
        columns = (["signoff"] if level != "flat" else []) + CASES
        titles = {**CASE_TITLES, "signoff": "sign-off"}
        for mode in MODES:
            grouped = {}
            for corner in CHECKS:
                for case in CASES:
                    for end in results[level, mode, corner, case]:
                        name = classify(classes, end[2], end[1], level == "flat")
                        grouped.setdefault((name, corner, case), []).append(end)
                if level != "flat":
                    for end in signoff[level, mode, corner][1]:
                        grouped.setdefault((classify(classes, end[2], end[1], False), corner, "signoff"), []).append(end)
            names = {key[0] for key in grouped}
            order = sorted(names, key=lambda name: min((end[0] for end in grouped.get((name, "SS", "bound"), [])),
                                                        default=math.inf))
            rows = []
            for name in order:
                row = [name, len(grouped.get((name, "SS", "ref"), []))]
                for corner in CHECKS:
                    row += [figure(worst(grouped.get((name, corner, case), []))) for case in columns]
                rows.append(row)
            headers = ["class", "setup ends"] + [f"{check} {titles[case]}" for check in CHECKS.values() for case in columns]
            out += [f"{level}, {mode}:", "", table(headers, rows)]

    out += ["Feed-through", "------------", ""]
    rows = []
    for level in ["top", "flat"]:
        for mode in MODES:
            for segment, pattern in FEED_THROUGH:
                row = [level, mode, segment]
                counts = set()
                for corner in CHECKS:
                    for case in CASES:
                        ends = [end for end in results[level, mode, corner, case] if re.search(pattern, end[1])]
                        counts.add(len(ends))
                        row.append(figure(worst(ends)))
                if 0 in counts:
                    fail(f"no feed-through end for '{segment}' at the {level} level in {mode}")
                rows.append(row[:3] + ["/".join(str(count) for count in sorted(counts))] + row[3:])
    headers = ["level", "mode", "segment", "ends"] + [f"{check} {CASE_TITLES[case]}" for check in CHECKS.values()
                                                      for case in CASES]
    out.append(table(headers, rows))

    out += ["Coupling in sign-off's extraction", "---------------------------------", ""]
    stats = {}
    rows = []
    for level in ["slice", "top"]:
        for corner in CHECKS:
            path = folder / "spef" / f"{level}_{corner}.json"
            if not path.exists():
                fail(f"{path} does not exist")
            entry = stats[level, corner] = json.loads(path.read_text())
            rows.append([level, corner, entry["spef"], entry["nets"], entry["entries"], entry["nonzero"],
                         f"{entry['coupling_pf']:.2f}", f"{entry['total_pf']:.2f}",
                         f"{100.0 * entry['coupling_pf'] / entry['total_pf']:.1f}%"])
    out.append(table(["level", "corner", "SPEF", "nets", "coupling entries", "non-zero", "coupling pF", "wire pF",
                      "share"], rows))
    for level in ["slice", "top"]:
        entry = stats[level, "SS"]
        rows = []
        for name, value in sorted(entry["classes"].items(), key=lambda item: -item[1]["coupling_pf"]):
            largest = value["largest"]
            rows.append([name, value["nets"], f"{value['coupling_pf']:.2f}", f"{value['total_pf']:.2f}",
                         f"{100.0 * value['coupling_pf'] / value['total_pf']:.1f}%" if value["total_pf"] else "-",
                         largest["net"], f"{largest['coupling_ff']:.2f}",
                         f"{100.0 * largest['coupling_ff'] / largest['total_ff']:.1f}%" if largest["total_ff"] else "-"])
        out += [f"{level}, coupling by net class at SS (each net by the cell or port that drives it through repeaters):",
                "", table(["class", "nets", "coupling pF", "wire pF", "share", "largest net", "its coupling fF",
                           "its share"], rows)]
        rows = [[net["net"], net["class"], net["root"], f"{net['coupling_ff']:.2f}", f"{net['total_ff']:.2f}",
                 f"{100.0 * net['coupling_ff'] / net['total_ff']:.1f}%"] for net in entry["top"]]
        out += [f"{level}, the {TOP_NETS} nets with the most coupling at SS:", "",
                table(["net", "class", "driven from", "coupling fF", "wire fF", "share"], rows)]

    out += ["Ends below zero", "---------------", ""]
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner, check in CHECKS.items():
                for case in ["bound", "split"]:
                    below = sorted(end for end in results[level, mode, corner, case] if end[0] < 0)
                    for end in below[:args.listed]:
                        rows.append([level, mode, check, CASE_TITLES[case], f"{end[0]:+.1f}",
                                     classify(classes, end[2], end[1], level == "flat"), f"{end[2]} -> {end[1]}"])
                    if len(below) > args.listed:
                        rows.append([level, mode, check, CASE_TITLES[case], "", "", f"and {len(below) - args.listed} more"])
    out.append(table(["level", "mode", "check", "case", "slack", "class", "path"], rows) if rows else "None.\n")

    out += ["Sessions", "--------", ""] + [f"* {line}" for line in sessions]
    text = "\n".join(out) + "\n"
    Path(args.output).write_text(text)
    print(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("--prefix", required=True)
    spef.add_argument("--factors", nargs="+", default=["0", "2"])
    spef.add_argument("--stats", required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("folder")
    summary.add_argument("--grade", required=True)
    summary.add_argument("--slice-run", required=True)
    summary.add_argument("--top-run", required=True)
    summary.add_argument("--listed", type=int, default=10)
    summary.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "spef":
        if not Path(args.spef).exists():
            fail(f"{args.spef} does not exist")
        spef_command(args)
    else:
        summary_command(args)


main()
