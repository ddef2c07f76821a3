#!/usr/bin/env python3
"""Holds the boundary paths through the timing model to flat timing of the routed netlist, and to a slack of
at least 0, at each corner."""
import argparse
import re
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}
LABELS = {
    "record_inputs": "rec_* to registers",
    "rec_ready": "registers to rec_ready",
    "stream_outputs": "registers to out_*",
    "out_ready": "out_ready to registers",
    "control_inputs": "h* inputs to registers",
    "control_outputs": "registers to hrdata, hreadyout, hresp",
}

parser = argparse.ArgumentParser()
parser.add_argument("--run", action="append", required=True, metavar="REVISION=FOLDER")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--share", type=float, default=0.01, help="largest difference, as a share of the period")
parser.add_argument("--table", help="write the table here as reStructuredText")
args = parser.parse_args()


class Unreadable(Exception):
    pass


def read(path):
    if not path.exists():
        raise Unreadable(f"missing {path}")
    return path.read_text()


def classes(path, flat):
    found = {}
    pattern = (r"class (\w+) (max|min) slack (-?[\d.]+) paths (\d+)"
               + (r" without_crpr (-?[\d.]+) clock (\w+) (early|late)_min (-?[\d.]+) (?:early|late)_max (-?[\d.]+)"
                  if flat else ""))
    for line in read(path).splitlines():
        match = re.fullmatch(pattern, line.strip())
        if not match:
            raise Unreadable(f"{path}: unparsed line: {line}")
        fields = match.groups()
        row = {"slack": float(fields[2])}
        if flat:
            row.update(bare=float(fields[4]), clock=fields[5], side=fields[6],
                       low=float(fields[7]), high=float(fields[8]))
        found[(fields[0], fields[1])] = row
    if set(name for name, _ in found) != set(LABELS):
        raise Unreadable(f"{path}: classes {sorted(set(name for name, _ in found))}, expected {sorted(LABELS)}")
    return found


def latencies(path):
    found = {}
    for clock, low, high in re.findall(r"Clock (\w+)\nrise -> rise\n.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n",
                                       read(path), re.S):
        found[clock] = (float(low), float(high))
    if set(found) != {"clk", "hclk"}:
        raise Unreadable(f"{path}: no rise latency of clk and hclk")
    return found


def periods(path):
    found = {name: float(period) for name, period in
             re.findall(r"create_clock -name (\w+) -period ([\d.]+)", read(path))}
    if set(found) != {"clk", "hclk"}:
        raise Unreadable(f"{path}: no period of clk and hclk")
    return found


rows = []
worst = {}
failed = 0


def judge(key, residual, limit, message):
    global failed
    passed = abs(residual) <= limit
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} {key}: {message}, {residual:+.2f} ps against {limit:.2f}")
    return [] if passed else ["over"]


def judge_slack(key, slack):
    global failed
    passed = slack >= 0
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} {key} slack: {slack:.2f} ps through the model")
    return [] if passed else ["negative"]


for run in args.run:
    revision, _, folder = run.partition("=")
    folder = Path(folder)
    for corner in args.corners:
        try:
            flat = classes(folder / f"flat_{corner}.txt", True)
            model = classes(folder / f"model_{corner}.txt", False)
            flat_tree = latencies(folder / f"flat_{corner}_latency.rpt")
            model_tree = latencies(folder / f"model_{corner}_latency.rpt")
            period = periods(folder / f"flat_{corner}.sdc")
        except Unreadable as error:
            print(f"FAIL {revision} {corner}: {error}")
            failed += 1
            continue
        for (name, side), figures in flat.items():
            key = f"{revision} {corner} {name} {side}"
            if (name, side) not in model:
                print(f"FAIL {key}: no figure through the model")
                failed += 1
                continue
            # the flat figure's CRPR against its reference register is a credit that no model can carry
            limit = args.share * period[figures["clock"]]
            through_model = model[(name, side)]["slack"]
            credit = figures["slack"] - figures["bare"]
            difference = through_model - figures["slack"]
            residual = difference + credit
            verdict = judge_slack(key, through_model)
            verdict += judge(key, residual, limit, f"model {through_model:.2f}, flat {figures['slack']:.2f} "
                             f"with {credit:.2f} of CRPR credit")
            rows.append([revision, corner, LABELS[name], CHECKS[side], figures["slack"], through_model, difference,
                         credit, residual, limit, ", ".join(verdict) or "ok"])
            if (revision, side) not in worst or through_model < worst[(revision, side)][0]:
                worst[(revision, side)] = (through_model, corner, LABELS[name])
        for clock in ("clk", "hclk"):
            limit = args.share * period[clock]
            ports = [row for row in flat.values() if row["clock"] == clock]
            early = min(row["low"] for row in ports if row["side"] == "early")
            late = max(row["high"] for row in ports if row["side"] == "late")
            for index, bound in enumerate(("earliest", "latest")):
                difference = model_tree[clock][index] - flat_tree[clock][index]
                verdict = judge(f"{revision} {corner} {clock} insertion {bound}", difference, limit,
                                f"model {model_tree[clock][index]:.2f}, flat {flat_tree[clock][index]:.2f}, "
                                f"port registers {early:.1f} to {late:.1f}")
                rows.append([revision, corner, f"{clock} insertion, {bound}", f"port registers {early:.1f} to {late:.1f}",
                             flat_tree[clock][index], model_tree[clock][index], difference, 0.0, difference, limit,
                             ", ".join(verdict) or "ok"])

if args.table:
    header = ["revision", "corner", "paths", "check", "flat (ps)", "model (ps)", "difference", "CRPR credit",
              "residual", "limit", "verdict"]
    with open(args.table, "w") as out:
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            cells = [f"{value:.2f}" if isinstance(value, float) else str(value) for value in row]
            out.write("   * - " + "\n     - ".join(cells) + "\n")
if not rows:
    print("FAIL no figures")
    sys.exit(1)
for (revision, side), (slack, corner, paths) in sorted(worst.items()):
    print(f"worst {CHECKS[side]} slack of {revision} through the model: {slack:.2f} ps, {corner}, {paths}")
print(f"{failed} failed")
sys.exit(1 if failed else 0)
