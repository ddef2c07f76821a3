#!/usr/bin/env python3
"""Writes a top of one instance of the block's timing model, with the constraints of a flat session."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the block's routed netlist, for its ports")
parser.add_argument("--sdc", required=True, help="the constraints written in the flat session")
parser.add_argument("--references", required=True, help="reference pins with their early and late arrivals")
parser.add_argument("--model-cell", required=True, help="library/cell of the timing model")
parser.add_argument("--verilog", required=True)
parser.add_argument("--top-sdc", required=True)
args = parser.parse_args()


def block_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+sstb\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{netlist}: no module sstb")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    listed = [name.strip() for name in module.group(1).split(",")]
    if sorted(listed) != sorted(name for _, _, name in ports):
        sys.exit(f"{netlist}: the port list and the declarations of sstb differ")
    return ports


ports = block_ports(args.netlist)
with open(args.verilog, "w") as out:
    out.write("module sstb_top (%s);\n" % ", ".join(name for _, _, name in ports))
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    out.write(f"  sstb u_block (\n    {connections}\n  );\nendmodule\n")

arrivals = {}
with open(args.references) as handle:
    for line in handle:
        match = re.fullmatch(r"(\S+) early (\S+) late (\S+)", line.strip())
        if not match:
            sys.exit(f"{args.references}: unparsed line: {line.rstrip()}")
        arrivals[match.group(1)] = {"early": float(match.group(2)), "late": float(match.group(3))}

with open(args.sdc) as handle:
    commands = handle.read().replace("\\\n", " ").splitlines()

delay = re.compile(r"(set_(input|output)_delay) (-?[\d.]+) (.*) -reference_pin \[get_pins \{([^}]+)\}\] (.*)")
shifted = 0
with open(args.top_sdc, "w") as out:
    for command in commands:
        if command.startswith("current_design"):
            continue
        if "-reference_pin" in command:
            match = delay.fullmatch(command.strip())
            if not match:
                sys.exit(f"{args.sdc}: unparsed line: {command}")
            name, kind, value, options, pin, targets = match.groups()
            if pin not in arrivals:
                sys.exit(f"{args.sdc}: no arrival for {pin}")
            late = ("-max" in options.split()) == (kind == "input")
            # the model's arcs start at the clock port, so each delay takes its reference pin's arrival, late or
            # early as the timer takes it; a later reference moves an input's arrival and an output's requirement
            offset = arrivals[pin]["late" if late else "early"]
            value = float(value) + offset if kind == "input" else float(value) - offset
            command = f"{name} {value:.4f} {options} {targets}"
            shifted += 1
        out.write(command + "\n")
    # the model's arcs hold the block's derates already
    out.write(f"set_timing_derate -cell_delay -early 1.0 [get_lib_cells {{{args.model_cell}}}]\n")
    out.write(f"set_timing_derate -cell_delay -late 1.0 [get_lib_cells {{{args.model_cell}}}]\n")
if not shifted:
    sys.exit(f"{args.sdc}: no port delay with a reference pin")
print(f"{args.top_sdc}: {shifted} port delays moved to the clock port")
