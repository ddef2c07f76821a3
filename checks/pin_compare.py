#!/usr/bin/env python3
"""Compare the pins of a revision whose east edge moved with those of the reference revision."""

import argparse
import sys

import layout_files


def load(path):
    try:
        design = layout_files.read_def(path, sections=("PINS",))
    except (OSError, layout_files.LayoutError) as error:
        raise SystemExit("FAIL pins: %s" % error)
    east = max(x for x, _ in design["die"])
    pins = {}
    for name, pin in design["PINS"].items():
        boxes = []
        for port in pin["ports"]:
            if port["at"] is None:
                raise SystemExit("FAIL pins: %s in %s is not placed" % (name, path))
            x, y = port["at"]
            if port["orient"] != "N":
                raise SystemExit("FAIL pins: %s in %s has orientation %s" % (name, path, port["orient"]))
            boxes += [(layer, x + a[0], y + a[1], x + b[0], y + b[1]) for layer, a, b in port["shapes"]]
        if not boxes:
            raise SystemExit("FAIL pins: %s in %s has no shape" % (name, path))
        pin["boxes"] = boxes
        pin["east"] = any(box[3] == east for box in boxes)
        pin["signal"] = pin["use"] not in ("POWER", "GROUND")
        pins[name] = pin
    return design, pins


def signature(pin):
    return (pin["net"], pin["direction"], pin["use"], pin["special"],
            [(p["status"], p["at"], p["orient"], p["shapes"]) for p in pin["ports"]])


def along_edge(pins):
    """East-edge pins from south to north, by the centre of their edge shape."""
    return sorted((n for n, p in pins.items() if p["east"] and p["signal"]),
                  key=lambda n: min((b[2] + b[4]) / 2 for b in pins[n]["boxes"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the revision on the full outline")
    parser.add_argument("--revised", required=True, help="DEF of the revision with the east edge moved")
    args = parser.parse_args()

    reference_design, reference = load(args.reference)
    revised_design, revised = load(args.revised)
    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        failed += not ok

    widths = [max(x for x, _ in d["die"]) / d["dbu"] for d in (reference_design, revised_design)]
    print("east edge at %.3f um in %s and at %.3f um in %s" % (widths[0], args.reference, widths[1], args.revised))

    missing = sorted(set(reference) - set(revised))
    extra = sorted(set(revised) - set(reference))
    check("pin names", not missing and not extra, "%d pins, %d missing from the revision%s, %d added%s"
          % (len(reference), len(missing), listed(missing), len(extra), listed(extra)))

    # signal pins away from the east edge stay exactly as they were
    kept = [n for n, p in reference.items() if not p["east"] and p["signal"] and n in revised]
    changed = [n for n in kept if signature(reference[n]) != signature(revised[n])]
    check("pins off the east edge", kept and not changed, "%d compared, %d changed%s"
          % (len(kept), len(changed), listed(changed, revised)))

    # east-edge pins follow the edge, in order and on their layers
    edge = along_edge(reference)
    moved = along_edge(revised)
    left = sorted(set(edge) - set(moved))
    check("pins on the east edge", edge and not left,
          "%d on the reference's east edge, %d on the revision's, %d left the edge%s"
          % (len(edge), len(moved), len(left), listed(left, revised)))
    common = [n for n in edge if n in moved]
    order = [n for n in moved if n in common]
    out_of_order = [a for a, b in zip(common, order) if a != b]
    check("east edge order", common and not out_of_order, "%d pins from south to north, %d out of place%s"
          % (len(common), len(out_of_order), listed(out_of_order)))
    layers = [n for n in common if [b[0] for b in reference[n]["boxes"]] != [b[0] for b in revised[n]["boxes"]]
              or reference[n]["direction"] != revised[n]["direction"]]
    check("east edge layers", common and not layers, "%d on another layer or direction%s"
          % (len(layers), listed(layers)))

    # the supply pins are straps over the whole core, which the narrower outline shortens
    supplies = [n for n, p in reference.items() if not p["signal"] and n in revised]
    unlike = [n for n in supplies if {b[0] for b in reference[n]["boxes"]} != {b[0] for b in revised[n]["boxes"]}]
    check("supply pins", not unlike, "%d compared by layer only, %d differ%s" % (len(supplies), len(unlike),
                                                                                 listed(unlike)))
    print("%d failed" % failed)
    return 1 if failed else 0


def listed(names, pins=None):
    if not names:
        return ""
    shown = []
    for name in names[:3]:
        if pins and name in pins:
            layer, x0, y0, x1, y1 = pins[name]["boxes"][0]
            shown.append("%s at %s (%d %d) (%d %d)" % (name, layer, x0, y0, x1, y1))
        else:
            shown.append(name)
    return " (%s%s)" % (", ".join(shown), ", ..." if len(names) > 3 else "")


if __name__ == "__main__":
    sys.exit(main())
