#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist in simulation."""

import argparse
import json
import os
import random
import re
import subprocess
import sys

import netlist as verilog

CLOCK_BITS = {"clk": 1, "hclk": 2}
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed += not ok


def read_chains(path):
    """Rows of the layout's scan report: chain, domain, flops, first flop, last flop."""
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    # the clock tree stage's report adds a column, the count of leaf nets that a chain visits
    header = lines[0].split() if lines else []
    if header[:5] != ["chain", "domain", "flops", "first", "last"] or header[5:] not in ([], ["leaves"]):
        raise SystemExit("FAIL %s: no header line 'chain domain flops first last'" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]
        if len(fields) != len(header) or not fields[0].isdigit() or not fields[2].isdigit() or fields[1] not in CLOCK_BITS:
            raise SystemExit("FAIL %s line %d not understood: %s" % (path, number, line))
        chain = int(fields[0])
        if chain in chains:
            raise SystemExit("FAIL %s line %d: chain %d again" % (path, number, chain))
        chains[chain] = {"domain": fields[1], "flops": int(fields[2]),
                         "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")}
    return chains


def trace(design, loads, chain):
    """Follow scan_in[chain] through SI and QN to scan_out[chain]; buffers and inverters pass."""
    net = "scan_in[%d]" % chain
    flops, inversions, seen = [], 0, set()
    while True:
        ends, queue, passed = [], [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if current in passed:
                continue
            passed.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                ends.append(("port", current, inverted))
            for inst, pin in loads.get(current, []):
                if inst == "=":
                    queue.append((pin, inverted))
                elif pin == "SI" and design.cells[inst].startswith("SDF"):
                    ends.append(("flop", inst, inverted))
                elif pin == "A" and REPEATER.match(design.cells[inst]) and (inst, "Y") in design.pins:
                    queue.append((design.pins[(inst, "Y")], inverted + bool(INVERTER.match(design.cells[inst]))))
        if len(ends) != 1:
            return flops, inversions, ("%s reaches %d scan inputs or outputs after %d flops"
                                       % (net, len(ends), len(flops)))
        kind, name, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                return flops, inversions, "ends at %s" % name
            return flops, inversions, None
        if name in seen:
            return flops, inversions, "loops back to %s" % name
        seen.add(name)
        flops.append(name)
        net = design.pins.get((name, "QN"))
        if net is None:
            return flops, inversions, "%s has no QN net" % name


def write_vectors(path, chains, window, seed):
    """One phase for each clock, with the other clock still; each chain gets random bits in its own phase."""
    generator = random.Random(seed)
    width = max(chains) + 1
    plan, lines = [], []
    domains = []
    for chain in sorted(chains):
        if chains[chain]["domain"] not in domains:
            domains.append(chains[chain]["domain"])
    for domain in domains:
        members = [c for c in sorted(chains) if chains[c]["domain"] == domain]
        cycles = max(chains[c]["flops"] for c in members) + window
        start = len(lines)
        plan.append({"domain": domain, "start": start, "cycles": cycles, "chains": members})
        for _ in range(cycles):
            bits = ["0"] * width
            for chain in members:
                bits[width - 1 - chain] = generator.choice("01")
            lines.append("%d %s" % (CLOCK_BITS[domain], "".join(bits)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return plan, lines


def read_results(path, width, count):
    if not os.path.exists(path):
        raise SystemExit("FAIL simulation wrote no results (%s)" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "done %d" % count:
        raise SystemExit("FAIL simulation ended early: last line '%s', expected 'done %d'"
                         % (lines[-1] if lines else "", count))
    samples = lines[:-1]
    for number, line in enumerate(samples, 1):
        if not re.fullmatch(r"[01xzXZ]{%d}" % width, line):
            raise SystemExit("FAIL %s line %d not understood: %s" % (path, number, line))
    if len(samples) != count:
        raise SystemExit("FAIL %d samples for %d vectors" % (len(samples), count))
    return [line.lower() for line in samples]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the layout's scan chain report")
    parser.add_argument("--folder", required=True, help="for the vectors, results and log")
    parser.add_argument("--simulate", required=True, help="simulator command for the bench, netlist and models")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--window", type=int, default=64, help="bits compared behind each chain's first bit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    report = Report()
    try:
        chains = read_chains(args.chains)
        design = verilog.read(args.netlist)
    except (OSError, verilog.NetlistError) as error:
        raise SystemExit("FAIL scan chains: %s" % error)
    width = design.widths.get("scan_out")
    if width is None or design.widths.get("scan_in") != width:
        raise SystemExit("FAIL %s: no scan_in and scan_out buses of one width" % args.netlist)
    report.check("chain list", sorted(chains) == list(range(width)),
                 "report lists chains %s, the netlist has %d scan outputs" % (sorted(chains), width))

    # structure
    loads = design.loads()
    for chain, row in sorted(chains.items()):
        flops, inversions, problem = trace(design, loads, chain)
        row["inversions"] = inversions
        row["polarity"] = (len(flops) + inversions) % 2
        ends = (flops[0], flops[-1]) if flops else (None, None)
        ok = problem is None and len(flops) == row["flops"] and ends == (row["first"], row["last"])
        report.check("chain %d netlist" % chain, ok,
                     "%d flops from %s to %s, %d inverters; report %d flops from %s to %s%s"
                     % (len(flops), ends[0], ends[1], inversions, row["flops"], row["first"], row["last"],
                        "; " + problem if problem else ""))
    if report.failed:
        return finish(report)

    # simulation
    os.makedirs(args.folder, exist_ok=True)
    vector_file = os.path.join(args.folder, "vectors.txt")
    result_file = os.path.join(args.folder, "results.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    plan, vectors = write_vectors(vector_file, chains, args.window, args.seed)
    with open(os.path.join(args.folder, "plan.json"), "w") as handle:
        json.dump({"chains": chains, "phases": plan}, handle, indent=1)
    command = "%s +vectors=%s +results=%s" % (args.simulate, vector_file, result_file)
    log_file = os.path.join(args.folder, "simulation.log")
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit("FAIL simulation: no end after %d s (%s)" % (args.timeout, log_file))
    if status != 0:
        raise SystemExit("FAIL simulation: exit %d (%s)" % (status, log_file))
    samples = read_results(result_file, width, len(vectors))

    # the bit driven before edge i leaves the last flop at edge i + flops - 1
    for chain, row in sorted(chains.items()):
        column = width - 1 - chain
        inputs = [line.split()[1][column] for line in vectors]
        outputs = [sample[column] for sample in samples]
        faults = []
        compared = 0
        for phase in plan:
            begin, end = phase["start"], phase["start"] + phase["cycles"]
            if chain in phase["chains"]:
                for cycle in range(begin + row["flops"] - 1, end):
                    expected = str(int(inputs[cycle - row["flops"] + 1]) ^ row["polarity"])
                    compared += 1
                    if outputs[cycle] != expected:
                        faults.append("cycle %d: %s, expected %s" % (cycle, outputs[cycle], expected))
            else:
                held = outputs[begin - 1] if begin > 0 else outputs[begin]
                moved = [cycle for cycle in range(begin, end) if outputs[cycle] != held]
                if moved:
                    faults.append("changes in the %s phase at cycle %d" % (phase["domain"], moved[0]))
        polarity = "inverted" if row["polarity"] else "true"
        report.check("chain %d shift" % chain, compared > 0 and not faults,
                     "%s, %d flops, first bit out after %d edges, %s, %d bits compared%s"
                     % (row["domain"], row["flops"], row["flops"], polarity, compared,
                        "; %d wrong, first %s" % (len(faults), faults[0]) if faults else ""))
    return finish(report)


def finish(report):
    print("%d failed" % report.failed)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
