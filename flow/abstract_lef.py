#!/usr/bin/env python3
"""Bound the obstructions of the layout tool's abstract to the block's routing layers and to its outline.

This post-process does only what laypnr 0.25.0 was seen not to do. Its write_abstract_lef, with
-bloat_occupied_layers, obstructs every layer of the technology (the implants and wells, Gate, Active, M1 to M9
and Pad) with the die's bounding box, 23 nm beyond it to the south and north, so the notch is blocked too; without
the option it writes each layer's shapes grown, and blocks the notch on every layer all the same. Neither leaves
M8 and M9 to the chip's supply straps and signals, nor the notch to the merge engine that sits there.

Every obstruction of a layer in --layers is cut to the die's polygon (the DEF's DIEAREA); the obstructions of every
other layer are left out. The pins, the size and everything else are the tool's, line for line.
"""

import argparse
import re
import sys


def die_polygon(path):
    """The DIEAREA points and the database units per micron of a DEF, from its header."""
    dbu, points = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if dbu is None or not points:
        raise SystemExit("%s: no UNITS or DIEAREA before its components" % path)
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return dbu, points


def slabs(points):
    """A rectilinear polygon as rectangles: one for each span of x between its vertical edges, within each band of
    y between its vertices."""
    ys = sorted({y for _, y in points})
    edges = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
             if x0 == x1 and y0 != y1]
    rectangles = []
    for low, high in zip(ys, ys[1:]):
        crossing = sorted(x for x, y0, y1 in edges if y0 <= low and y1 >= high)
        rectangles += [(a, low, b, high) for a, b in zip(crossing[0::2], crossing[1::2])]
    return rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its DIEAREA")
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose obstructions are kept")
    parser.add_argument("tool_lef", help="the abstract as the layout tool wrote it")
    parser.add_argument("lef", help="the abstract to write")
    args = parser.parse_args()

    dbu, points = die_polygon(args.def_file)
    die = slabs(points)
    out = []
    in_obs = False
    layer = None
    kept, dropped, cut = set(), set(), 0
    with open(args.tool_lef) as handle:
        lines = handle.readlines()
    if not lines or not lines[0].startswith("#"):
        raise SystemExit("%s does not start with the tool's comment" % args.tool_lef)
    out.append(lines[0])
    out.append("# obstructions cut to the outline's L on %s and left out on every other layer by flow/abstract_lef.py\n"
               % " ".join(args.layers))
    for line in lines[1:]:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            (kept if layer in args.layers else dropped).add(layer)
            if layer not in args.layers:
                continue
        elif in_obs and words[:1] == ["RECT"]:
            if layer not in args.layers:
                continue
            numbers = [w for w in words[1:] if w != ";"]
            if len(numbers) != 4 or numbers[0].startswith("MASK"):
                raise SystemExit("obstruction not understood: %s" % line.strip())
            x0, y0, x1, y1 = (round(float(n) * dbu) for n in numbers)
            indent = line[:len(line) - len(line.lstrip())]
            for a0, b0, a1, b1 in die:
                c0, d0, c1, d1 = max(x0, a0), max(y0, b0), min(x1, a1), min(y1, b1)
                if c0 < c1 and d0 < d1:
                    out.append("%sRECT  %s %s %s %s ;\n" % (indent, *(micron(v, dbu) for v in (c0, d0, c1, d1))))
                    cut += 1
            continue
        elif in_obs and words:
            raise SystemExit("obstruction statement not handled: %s" % line.strip())
        out.append(line)
    missing = sorted(set(args.layers) - kept)
    if missing:
        raise SystemExit("the tool's abstract has no obstruction on %s" % ", ".join(missing))
    with open(args.lef, "w") as handle:
        handle.writelines(out)
    print("%s: obstructions on %s cut to %d rectangles of the outline; left out on %s"
          % (args.lef, " ".join(sorted(kept, key=args.layers.index)), cut, " ".join(sorted(dropped)) or "no layer"))
    return 0


def micron(value, dbu):
    text = "%.6f" % (value / dbu)
    return text.rstrip("0").rstrip(".") if "." in text else text


if __name__ == "__main__":
    sys.exit(main())
