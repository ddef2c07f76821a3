#!/usr/bin/env python3
"""Share of the standard cells that are SLVT, from a DEF or a netlist."""

import argparse
import os
import sys
from collections import Counter

import layout_files
import netlist as verilog

# counted as in the outline's sizing: no memories, taps, fill or decaps
COUNTED = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share of cells, as a fraction")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        cells = layout_files.read_lef(layout_files.kit_lefs(args.platform))
        if args.def_file:
            masters = Counter(c["master"] for c in
                              layout_files.read_def(args.def_file, sections=("COMPONENTS",))["COMPONENTS"].values())
        else:
            masters = Counter(verilog.read(args.netlist).cells.values())
    except (OSError, layout_files.LayoutError, verilog.NetlistError) as error:
        raise SystemExit("FAIL SLVT share: %s" % error)

    unknown = sorted(m for m in masters if m not in cells)
    if unknown:
        raise SystemExit("FAIL SLVT share: masters not in the kit's LEF: %s" % ", ".join(unknown[:5]))
    counted = {m: n for m, n in masters.items() if cells[m]["class"] in COUNTED}
    flavours = Counter()
    for master, number in counted.items():
        flavour = "SL" if master.endswith("_SL") else "L" if master.endswith("_L") else master
        flavours[flavour] += number
    other = [m for m in flavours if m not in ("SL", "L")]
    if other:
        raise SystemExit("FAIL SLVT share: cells of neither LVT nor SLVT: %s" % ", ".join(other[:5]))
    total = sum(flavours.values())
    if total == 0:
        raise SystemExit("FAIL SLVT share: no standard cells")

    share = flavours["SL"] / total
    ok = share <= args.limit
    print("%s SLVT share: %d of %d cells (%.1f%%, limit %.1f%%), %d LVT"
          % ("PASS" if ok else "FAIL", flavours["SL"], total, 100 * share, 100 * args.limit, flavours["L"]))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
