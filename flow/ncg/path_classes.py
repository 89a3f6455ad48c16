"""Worst setup and hold by path class, from sign-off's timing tables of one level."""
import argparse
import re
import sys
from pathlib import Path

# first match wins; a pattern is matched against "start -> end"
CLASSES = [
    ("request inputs", r"^(req_valid|req_data)"),
    ("dispatcher entry state", r"-> dispatcher\.g_entry"),
    ("dispatcher", r"dispatcher\."),
    ("running offset loop", r"-> (\S*/)?level_decoder\.running_offset"),
    ("byte offset loop", r"-> (\S*/)?level_decoder\.(byte_low|record_partial|record_values)"),
    ("level decoder", r"level_decoder\."),
    ("copier crossbar", r"-> (\S*/)?copier\."),
    ("assembler", r"-> assembler\."),
    ("page ports", r"(^page_|-> page_)"),
    ("output ports", r"(^out_|-> out_)"),
    ("feed-through ports", r"(^ft_|-> ft_)"),
    ("register port", r"(^reg_|-> reg_|register_port\.)"),
    ("slice to top", r"^g_slice\[\d\]\.slice/"),
    ("top to slice", r"-> g_slice\[\d\]\.slice/"),
    ("scan ports", r"(^scan_|-> scan_)"),
    ("slice ports", r"(^(cmd_|load_|beat_|rst_n)|-> (cmd_|load_|beat_|stat_))"),
]


def classify(start, end):
    text = f"{start} -> {end}"
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            return name
    return "other"


def read(table, kind):
    worst = {}
    count = {}
    lines = 0
    for line in Path(table).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != kind:
            continue
        if len(fields) < 7:
            sys.exit(f"path_classes: {table}: short slack line: {line}")
        slack = float(fields[4]) * 1000.0
        name = classify(fields[6], fields[5])
        count[name] = count.get(name, 0) + 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, fields[6], fields[5])
        lines += 1
    if not lines:
        sys.exit(f"path_classes: {table} holds no {kind} slack")
    return worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", help="a sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup", help="a table of setup slacks, in place of the run's at SS")
    parser.add_argument("--hold", help="a table of hold slacks, in place of the run's at FF")
    args = parser.parse_args()
    if not args.run and not (args.setup and args.hold):
        sys.exit("path_classes: give a sign-off run or both tables")
    timing = Path(args.run or ".") / "timing" / args.mode
    setup, setup_count = read(args.setup or timing / "SS" / "sta.tsv", "setup")
    hold, hold_count = read(args.hold or timing / "FF" / "sta.tsv", "hold")
    names = [name for name, _ in CLASSES] + ["other"]
    print(f"{'class':26s} {'ends':>6s} {'setup ps':>9s} {'hold ps':>8s}  worst setup path")
    for name in names:
        if name not in setup and name not in hold:
            continue
        s = setup.get(name)
        h = hold.get(name)
        print(f"{name:26s} {setup_count.get(name, 0):6d} {s[0] if s else float('nan'):9.1f} {h[0] if h else float('nan'):8.1f}  "
              f"{(s[1] + ' -> ' + s[2]) if s else ''}")


main()
