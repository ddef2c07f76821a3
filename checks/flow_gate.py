#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def figure(path, pattern):
    text = Path(path).read_text()
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"FAIL {path}: no line matches '{pattern}'")
    return float(match[1])


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--slack", required=True, help="the stage's slack report")
parser.add_argument("--route-log", help="the global route's log, for its overflow")
parser.add_argument("--checks", help="the routed design's counts (final_checks.rpt)")
parser.add_argument("--router-markers", help="the detailed router's marker report")
parser.add_argument("--stage-log", help="the log of the stage that read the constraints")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

rows = pending_rows(arguments.pending)
failed = False

wns = figure(arguments.slack, r"^wns max (-?[\d.]+)")
key = f"sstb_{arguments.revision}-{arguments.stage}-slack"
if wns < 0 and key not in rows:
    print(f"FAIL slack: {arguments.stage} WNS {wns:.1f} ps and no pending row {key}")
    failed = True
else:
    print(f"ok   slack: {arguments.stage} WNS {wns:.1f} ps" + (f" (pending: {key})" if wns < 0 else ""))

if arguments.route_log:
    overflow = figure(arguments.route_log, r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
    key = f"sstb_{arguments.revision}-{arguments.stage}-overflow"
    if overflow > 0 and key not in rows:
        print(f"FAIL overflow: {overflow:.0f} and no pending row {key}")
        failed = True
    else:
        print(f"ok   overflow: {overflow:.0f}" + (f" (pending: {key})" if overflow > 0 else ""))

def gate(name, value, bad, unit=""):
    global failed
    key = f"sstb_{arguments.revision}-{arguments.stage}-{name}"
    if bad and key not in rows:
        print(f"FAIL {name}: {value}{unit} and no pending row {key}")
        failed = True
    else:
        print(f"ok   {name}: {value}{unit}" + (f" (pending: {key})" if bad else ""))


if arguments.stage == "route":
    hold = figure(arguments.slack, r"^worst slack min (-?[\d.]+)")
    gate("hold", f"{hold:.1f}", hold < 0, " ps")

if arguments.checks:
    counts = {}
    for line in Path(arguments.checks).read_text().splitlines():
        name, _, value = line.partition(" ")
        if not re.fullmatch(r"-?\d+", value.strip()):
            raise SystemExit(f"FAIL {arguments.checks}: unparsed line '{line}'")
        counts[name] = int(value)
    expected = ["unconstrained_endpoints", "unclocked_registers", "macros", "illegal_macros",
                "unconnected_supply_pins", "broken_grid_VDD", "broken_grid_VSS", "unrouted_nets"]
    for name in expected:
        if name not in counts:
            raise SystemExit(f"FAIL {arguments.checks}: no line for {name}")
    if counts["macros"] != 23:
        print(f"FAIL macros: {counts['macros']} placed, 23 expected")
        failed = True
    for name in expected:
        if name != "macros":
            gate(name.replace("_", "-"), counts[name], counts[name] != 0)

if arguments.router_markers:
    text = Path(arguments.router_markers).read_text()
    markers = len(re.findall(r"^violation type:", text, re.M))
    gate("router-markers", markers, markers != 0)

if arguments.stage_log:
    text = Path(arguments.stage_log).read_text()
    if "read constraints/" not in text and "read_sdc" not in text:
        raise SystemExit(f"FAIL {arguments.stage_log}: the constraints were not read")
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .* not found\.?$", text, re.M)
    for line in unmatched[:5]:
        print(f"     {line}")
    gate("unmatched-constraints", len(unmatched), len(unmatched) != 0)

sys.exit(1 if failed else 0)
