#!/usr/bin/env python3
"""Share of the standard cells that are SLVT, from a DEF or a netlist."""

import argparse
import os
import re
import sys
from collections import Counter

import layout_files
import netlist as verilog

# counted as in the outline's sizing: no memories, taps, fill or decaps
COUNTED = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
# the spare cells of the placement stage are left out, since they are not the design's own and stay LVT
SPARE = re.compile(r"spare_\d+_")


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
            instances = {name: c["master"] for name, c in
                         layout_files.read_def(args.def_file, sections=("COMPONENTS",))["COMPONENTS"].items()}
        else:
            instances = verilog.read(args.netlist).cells
    except (OSError, layout_files.LayoutError, verilog.NetlistError) as error:
        raise SystemExit("FAIL SLVT share: %s" % error)

    unknown = sorted(set(m for m in instances.values() if m not in cells))
    if unknown:
        raise SystemExit("FAIL SLVT share: masters not in the kit's LEF: %s" % ", ".join(unknown[:5]))
    spares = {name: master for name, master in instances.items() if SPARE.match(name)}
    fast_spares = sorted(name for name, master in spares.items() if not master.endswith("_L"))
    if fast_spares:
        raise SystemExit("FAIL SLVT share: spare cells not LVT: %s" % ", ".join(fast_spares[:5]))
    masters = Counter(master for name, master in instances.items() if name not in spares)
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
    print("spare cells left out: %d (spare_*, all LVT)" % len(spares))
    print("%s SLVT share: %d of %d cells (%.1f%%, limit %.1f%%), %d LVT"
          % ("PASS" if ok else "FAIL", flavours["SL"], total, 100 * share, 100 * args.limit, flavours["L"]))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
