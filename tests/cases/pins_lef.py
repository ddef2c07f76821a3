#!/usr/bin/env python3
"""Write the LEF abstract of a pin case's DEF: SIZE from the DIEAREA, every pin with its shapes, and the outline's L
obstructed on M1 to M7, as flow/views.tcl and flow/abstract_lef.py write the block's. check-pins-cases compares
these abstracts by the rules of the DEFs', so each case is refused in both forms."""

import argparse

import layout_files


def micron(value, dbu):
    return ("%.4f" % (value / dbu)).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef")
    args = parser.parse_args()
    design = layout_files.read_def(args.def_file, sections=("PINS",))
    dbu = design["dbu"]
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS %d ;" % dbu,
             "END UNITS", "", "MACRO sstb", "  FOREIGN sstb 0 0 ;", "  CLASS BLOCK ;",
             "  SIZE %s BY %s ;" % (micron(max(xs) - min(xs), dbu), micron(max(ys) - min(ys), dbu))]
    for name, pin in design["PINS"].items():
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % pin["direction"], "    USE %s ;" % pin["use"]]
        for port in pin["ports"]:
            x, y = port["at"]
            lines.append("    PORT")
            for layer, a, b in port["shapes"]:
                lines += ["      LAYER %s ;" % layer, "        RECT  %s %s %s %s ;" % tuple(
                    micron(v, dbu) for v in (x + a[0], y + a[1], x + b[0], y + b[1]))]
            lines.append("    END")
        lines.append("  END %s" % name)
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        lines.append("    LAYER %s ;" % layer)
        for rect in layout_files.polygon_rectangles(design["die"]):
            lines.append("     RECT  %s %s %s %s ;" % tuple(micron(v, dbu) for v in rect))
    lines += ["  END", "END sstb", "END LIBRARY", ""]
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
