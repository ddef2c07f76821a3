#!/usr/bin/env python3
"""Copies a block abstract with the obstructions that the chip needs to see.

The copy drops the obstructions above the block's top routing layer, so that the chip's straps and
routes can cross it, and cuts the notch out of those that remain, so that the neighbour in the notch
can be placed and reached. Obstructions are clipped to the outline, since one that reaches past an
edge covers the outer end of the pins there. The pins are kept as written.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--unclipped", action="store_true", help="keep obstructions that reach past the outline")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("EAST", "SOUTH"), required=True,
                        help="the notch's east and south edges; it reaches the west and north edges")
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not section:
        sys.exit(f"{arguments.abstract}: no OBS section")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"{arguments.abstract}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    top = int(arguments.top_layer[1:])
    east, south = arguments.notch

    kept = []
    layer = None
    for line in section.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            routing = re.fullmatch(r"M(\d)", layer)
            if routing and int(routing.group(1)) > top or layer == "Pad":
                layer = None
            else:
                kept.append(f"    LAYER {layer} ;")
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not match:
            sys.exit(f"{arguments.abstract}: unparsed line in OBS: {line.strip()}")
        if layer is None:
            continue
        x0, y0, x1, y1 = map(float, match.groups())
        if not arguments.unclipped:
            x0, y0, x1, y1 = max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)
        # an obstruction that reaches into the notch is split into the foot and the arm
        if x0 < east and y1 > south:
            pieces = [(x0, y0, x1, min(y1, south)), (max(x0, east), max(y0, south), x1, y1)]
        else:
            pieces = [(x0, y0, x1, y1)]
        for a, b, c, d in pieces:
            if c > a and d > b:
                kept.append(f"     RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;")

    amended = text[:section.start(1)] + "\n".join(kept) + "\n" + text[section.end(1):]
    open(arguments.output, "w").write(amended)


if __name__ == "__main__":
    main()
