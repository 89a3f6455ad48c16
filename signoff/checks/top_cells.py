import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the top's own placed cells by class, against its planned size")
parser.add_argument("def_file", help="the top's routed DEF")
parser.add_argument("--planned", type=int, required=True, help="planned own cells, spare cells included")
arguments = parser.parse_args()

# first match wins, on the names that each step of the flow gives its cells
CLASSES = [
    ("spares", r"spare_"),
    ("hold", r"hold"),
    ("setup", r"(rebuffer|split|clone|remap)"),
    ("slew and load", r"(load_slew|max_length|max_cap|wire)"),
    ("ports", r"(input|output)"),
    ("clock", r"(clkbuf|clock_)"),
    ("ECO", r"eco_"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

counts = {}
seen = 0
inside = False
with open(arguments.def_file) as layout:
    for line in layout:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            declared = int(words[1])
            continue
        if inside and words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside or words[:1] != ["-"]:
            continue
        if len(words) < 3:
            sys.exit(f"FAIL top cells: unparsed component line: {line.strip()}")
        seen += 1
        name, master = words[1], words[2]
        if master == "ncg_slice" or PHYSICAL.match(master):
            continue
        found = "synthesis"
        for label, pattern in CLASSES:
            if re.match(pattern, name):
                found = label
                break
        counts[found] = counts.get(found, 0) + 1
if not inside:
    sys.exit(f"FAIL top cells: {arguments.def_file} has no COMPONENTS section")
if seen != declared:
    sys.exit(f"FAIL top cells: {arguments.def_file} declares {declared} components and lists {seen}")

own = sum(counts.values())
for label in ["synthesis"] + [label for label, _ in CLASSES]:
    print(f"    {label:14s} {counts.get(label, 0):6d}")
verdict = "PASS" if own <= arguments.planned else "FAIL"
print(f"{verdict} top cells: {own} own placed cells, planned {arguments.planned}")
sys.exit(0 if verdict == "PASS" else 1)
