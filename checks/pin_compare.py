#!/usr/bin/env python3
"""Compare the pins of a revision whose east edge moved with those of the reference revision, in their DEFs or in
their LEF abstracts (files ending in .lef)."""

import argparse
import sys

import layout_files


def load(path):
    if path.endswith(".lef"):
        return load_abstract(path)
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
        pin["signature"] = (pin["net"], pin["direction"], pin["use"], pin["special"],
                            [(p["status"], p["at"], p["orient"], p["shapes"]) for p in pin["ports"]])
        pins[name] = pin
    return {"dbu": design["dbu"], "east": east, "macro": None}, pins


def load_abstract(path):
    """The one macro of a LEF abstract, with its pins as the DEF's are loaded; the east edge is its SIZE's."""
    try:
        abstract = layout_files.read_abstract(path)
    except layout_files.LayoutError as error:
        raise SystemExit("FAIL pins: %s" % error)
    if len(abstract["macros"]) != 1:
        raise SystemExit("FAIL pins: %s holds %d macros, not one" % (path, len(abstract["macros"])))
    (name, macro), = abstract["macros"].items()
    east = macro["origin"][0] + macro["size"][0]
    pins = {}
    for pin_name, pin in macro["pins"].items():
        boxes = [box for port in pin["ports"] for box in port]
        if not boxes:
            raise SystemExit("FAIL pins: %s in %s has no shape" % (pin_name, path))
        pins[pin_name] = {"direction": pin["direction"], "use": pin["use"], "boxes": boxes,
                          "east": any(box[3] == east for box in boxes), "signal": pin["use"] not in ("POWER", "GROUND"),
                          "signature": (pin["direction"], pin["use"], pin["shape"], sorted(boxes))}
    macro["name"] = name
    return {"dbu": abstract["dbu"], "east": east, "macro": macro}, pins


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

    widths = [d["east"] / d["dbu"] for d in (reference_design, revised_design)]
    print("east edge at %.3f um in %s and at %.3f um in %s" % (widths[0], args.reference, widths[1], args.revised))
    if reference_design["dbu"] != revised_design["dbu"] or (reference_design["macro"] is None) != \
            (revised_design["macro"] is None):
        raise SystemExit("FAIL pins: the two files are not of one kind and unit")

    missing = sorted(set(reference) - set(revised))
    extra = sorted(set(revised) - set(reference))
    check("pin names", not missing and not extra, "%d pins, %d missing from the revision%s, %d added%s"
          % (len(reference), len(missing), listed(missing), len(extra), listed(extra)))

    # signal pins away from the east edge stay exactly as they were
    kept = [n for n, p in reference.items() if not p["east"] and p["signal"] and n in revised]
    changed = [n for n in kept if reference[n]["signature"] != revised[n]["signature"]]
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
    # and keep their offsets along the edge, moved with it
    shift = revised_design["east"] - reference_design["east"]
    offsets = [n for n in common if sorted(b[1:] for b in revised[n]["boxes"])
               != sorted((b[1] + shift, b[2], b[3] + shift, b[4]) for b in reference[n]["boxes"])]
    check("east edge offsets", common and not offsets, "%d pins moved %.3f um with the edge, %d elsewhere%s"
          % (len(common) - len(offsets), shift / reference_design["dbu"], len(offsets), listed(offsets, revised)))

    # the supply pins are straps over the whole core, which the narrower outline shortens
    supplies = [n for n, p in reference.items() if not p["signal"] and n in revised]
    unlike = [n for n in supplies if {b[0] for b in reference[n]["boxes"]} != {b[0] for b in revised[n]["boxes"]}]
    check("supply pins", not unlike, "%d compared by layer only, %d differ%s" % (len(supplies), len(unlike),
                                                                                 listed(unlike)))

    # an abstract's own statements: all but the width and the obstructions' extent stay as they were
    if reference_design["macro"] is not None:
        old, new = reference_design["macro"], revised_design["macro"]
        keys = ("name", "class", "foreign", "origin", "symmetry")
        differ = [k for k in keys if old[k] != new[k]]
        if old["size"][1] != new["size"][1]:
            differ.append("height")
        if sorted({b[0] for b in old["obs"]}) != sorted({b[0] for b in new["obs"]}):
            differ.append("obstruction layers")
        check("macro", not differ, "%s, CLASS %s, FOREIGN %s, height %.3f um, obstructions on %s; %s"
              % (new["name"], new["class"], new["foreign"], new["size"][1] / revised_design["dbu"],
                 " ".join(sorted({b[0] for b in new["obs"]})) or "no layer",
                 "differ in " + ", ".join(differ) if differ else "as in the reference"))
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
