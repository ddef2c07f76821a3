#!/usr/bin/env python3
"""Utilization of the L-shaped core from a DEF: standard cells and memories over the area of the outline."""

import argparse
import os
import re
import sys

import layout_files

# the spare cells of the placement stage take their room like any other cell, so they are counted
SPARE = re.compile(r"spare_\d+_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="highest utilization allowed, as a fraction")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        cells = layout_files.read_lef(layout_files.kit_lefs(args.platform))
        design = layout_files.read_def(args.def_file, sections=("COMPONENTS",))
    except (OSError, layout_files.LayoutError) as error:
        raise SystemExit("FAIL utilization: %s" % error)
    dbu = design["dbu"]

    # areas by LEF class; taps, fill and decaps are physical only and not counted, as in the outline's sizing
    area = {"standard": 0.0, "macro": 0.0, "tap": 0.0, "spacer": 0.0}
    count = dict.fromkeys(area, 0)
    spare_count, spare_area = 0, 0.0
    unknown = set()
    for name, item in design["COMPONENTS"].items():
        cell = cells.get(item["master"])
        if cell is None:
            unknown.add(item["master"])
            continue
        kind = {"BLOCK": "macro", "CORE WELLTAP": "tap", "CORE SPACER": "spacer", "CORE": "standard",
                "CORE TIEHIGH": "standard", "CORE TIELOW": "standard"}.get(cell["class"])
        if kind is None:
            unknown.add("%s (CLASS %s)" % (item["master"], cell["class"]))
            continue
        area[kind] += cell["size"][0] * cell["size"][1]
        count[kind] += 1
        if SPARE.match(name) and kind == "standard":
            spare_count += 1
            spare_area += cell["size"][0] * cell["size"][1]
    if unknown:
        raise SystemExit("FAIL utilization: masters not in the kit's LEF or of another class: %s"
                         % ", ".join(sorted(unknown)[:5]))
    if count["standard"] == 0:
        raise SystemExit("FAIL utilization: no standard cells in %s" % args.def_file)

    core = layout_files.polygon_area(design["die"]) / dbu / dbu
    utilization = (area["standard"] + area["macro"]) / core
    density = area["standard"] / (core - area["macro"])
    print("core: %d-sided outline of %.1f um2" % (len(design["die"]), core))
    print("standard cells: %d, %.1f um2" % (count["standard"], area["standard"]))
    print("of which spare cells, counted: %d, %.1f um2 (spare_*)" % (spare_count, spare_area))
    print("memories: %d, %.1f um2" % (count["macro"], area["macro"]))
    print("not counted: %d taps of %.1f um2, %d fill and decap cells of %.1f um2"
          % (count["tap"], area["tap"], count["spacer"], area["spacer"]))
    print("standard cells over the core less the memories: %.1f%%" % (100 * density))
    ok = utilization <= args.limit
    print("%s utilization: %.1f%% of the core (limit %.1f%%)" % ("PASS" if ok else "FAIL", 100 * utilization,
                                                                 100 * args.limit))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
