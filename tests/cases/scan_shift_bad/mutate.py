#!/usr/bin/env python3
"""Write a copy of a placed netlist with one scan fault, for the scan shift check to refuse."""

import argparse
import re

import netlist as verilog
import scan_shift


def statement(text, inst):
    """Span of the instance statement of a cell."""
    name = re.escape("\\" + inst + " ") if re.search(r"[^\w]", inst) else re.escape(inst) + r"\s"
    match = re.search(r"^\s*\w+\s+" + name + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise SystemExit("no instance %s in the netlist" % inst)
    return match.start(), match.end()


def connect(text, inst, pin, net):
    begin, end = statement(text, inst)
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), text[begin:end])
    if count != 1:
        raise SystemExit("%s has no pin %s" % (inst, pin))
    return text[:begin] + body + text[end:]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--fault", required=True, choices=["enable_low", "swap"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = verilog.read(args.netlist)
loads = design.loads()
chains = {chain: scan_shift.trace(design, loads, chain)[0] for chain in scan_shift.read_chains(args.chains)}
with open(args.netlist) as handle:
    text = handle.read()

# a flop in the middle of chain 3 captures its functional input in shift
if args.fault == "enable_low":
    flop = chains[3][len(chains[3]) // 2]
    text = connect(text, flop, "SE", "1'b0")
    print("%s: scan enable tied low" % flop)

# a clk flop of chain 0 and an hclk flop of chain 7 change places
if args.fault == "swap":
    first, second = chains[0][100], chains[7][100]
    nets = {flop: {pin: design.pins[(flop, pin)] for pin in ("SI", "QN")} for flop in (first, second)}
    for flop, other in ((first, second), (second, first)):
        for pin in ("SI", "QN"):
            text = connect(text, flop, pin, nets[other][pin])
    print("%s and %s swapped" % (first, second))

with open(args.out, "w") as handle:
    handle.write(text)
