#!/usr/bin/env python3
"""Scales the delay arcs and clock tree delays of a timing model by the derates of the session that wrote it."""
import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the constraints as the session read them (write_sdc)")
parser.add_argument("--raw", required=True, help="the model as written")
parser.add_argument("--out", required=True)
args = parser.parse_args()

derates = {}
with open(args.sdc) as handle:
    for line in handle:
        if not line.startswith("set_timing_derate"):
            continue
        if "[get_lib_cells" in line or "[get_cells" in line:
            continue
        match = re.fullmatch(r"set_timing_derate (-early|-late) ([\d.]+)", line.strip())
        if not match:
            sys.exit(f"{args.sdc}: cell and net derates differ, or an unparsed line: {line.strip()}")
        derates[match.group(1)[1:]] = float(match.group(2))
if set(derates) != {"early", "late"}:
    sys.exit(f"{args.sdc}: no early and late derate for the whole design")


def scale_values(block, factor):
    # only the values may scale, so a table that brings its own indices is refused
    if "index_" in block:
        sys.exit(f"{args.raw}: a delay table with its own indices")
    def scale(match):
        numbers = [f"{float(value) * factor:.2f}".rstrip("0").rstrip(".") for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-\d.,e]+)"', scale, block)


# early groups are those with an sdf_cond, and min_clock_tree_path
def scale_group(group):
    kind = re.search(r"timing_type : (\w+);", group)
    if not kind or kind.group(1) not in DELAY_TYPES:
        return group, 0
    early = "sdf_cond" in group or kind.group(1) == "min_clock_tree_path"
    factor = derates["early" if early else "late"]
    return re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{.*?\})", lambda m: scale_values(m.group(1), factor), group,
                  flags=re.S), 1


with open(args.raw) as handle:
    text = handle.read()
if "Early times stand in the groups with an sdf_cond" not in text:
    sys.exit(f"{args.raw}: the model does not mark its early groups as expected")

pieces = []
scaled = 0
position = 0
for start in re.finditer(r"^\s*timing\(\) \{", text, re.M):
    if start.start() < position:
        continue
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                break
    else:
        sys.exit(f"{args.raw}: a timing group does not close")
    group, count = scale_group(text[start.start():index + 1])
    pieces.append(text[position:start.start()])
    pieces.append(group)
    scaled += count
    position = index + 1
pieces.append(text[position:])
if not scaled:
    sys.exit(f"{args.raw}: no delay arc found")
with open(args.out, "w") as out:
    out.write("".join(pieces))
print(f"{args.out}: {scaled} delay groups derated, early {derates['early']}, late {derates['late']}")
