#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import layout_files

NUMBER = r"-?\d+(?:\.\d+)?"
# places are compared in whole tenths of a nanometre, the report's last digit
TENTHS_OF_NM = 10000
FORMS = {
    "slack": re.compile(rf"slack at least ({NUMBER}) ps"),
    "count": re.compile(r"at most (\d+)"),
    "names": re.compile(r"names (\S+(?: \S+)*)"),
    "markers": re.compile(rf"at most (\d+) markers of (\w+(?: or \w+)*) on (\w+) between the obstruction and "
                          rf"the pins (\S+) on x = ({NUMBER}), within ({NUMBER}) um"),
}
FORM_NAMES = {"slack": "slack bound", "count": "count", "names": "list of names", "markers": "list of marker places"}
STAGE_CHECKS = {
    "place": ["slack"],
    "groute": ["slack", "overflow"],
    "route": ["slack", "hold", "unconstrained-endpoints", "unclocked-registers", "illegal-macros",
              "unconnected-supply-pins", "broken-grid-VDD", "broken-grid-VSS", "unrouted-nets", "router-markers",
              "unmatched-constraints"],
}
NAMED = ["unconstrained_endpoints", "unclocked_registers", "illegal_macros", "unconnected_supply_pins",
         "unrouted_nets"]
COUNTED = ["macros", "broken_grid_VDD", "broken_grid_VSS"]


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")


def figure(path, pattern):
    match = re.search(pattern, read(path), re.M)
    if not match:
        raise SystemExit(f"FAIL {path}: no line matches '{pattern}'")
    return float(match[1])


def pending_rows(path):
    rows = {}
    for line in read(path).splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def listing(reason):
    """The form and figures of a row's listing, the braces that open its reason, or None."""
    match = re.match(r"\{([^{}]*)\}", reason)
    if match:
        for form, pattern in FORMS.items():
            found = pattern.fullmatch(match[1])
            if found:
                return form, found.groups()
    return None


def markers_of(path):
    """Each marker of the router's report, three lines a marker, as its type, sources, box and layer."""
    lines = [line for line in read(path).splitlines() if line.strip()]
    if len(lines) % 3:
        raise SystemExit(f"FAIL {path}: {len(lines)} lines, not three for each marker")
    markers = []
    for number in range(0, len(lines), 3):
        kind = re.fullmatch(r"violation type: (\S.*?)\s*", lines[number])
        sources = re.fullmatch(r"\s+srcs:((?: \S+)+)", lines[number + 1])
        box = re.fullmatch(rf"\s+bbox = \(({NUMBER}), ({NUMBER})\) - \(({NUMBER}), ({NUMBER})\) on Layer (\S+)",
                           lines[number + 2])
        if not (kind and sources and box):
            raise SystemExit(f"FAIL {path}: unparsed marker at line {number + 1} '{lines[number]}'")
        markers.append({"type": kind[1], "sources": sorted(sources[1].split()),
                        "box": tuple(tenths(value) for value in box.groups()[:4]), "layer": box[5]})
    return markers


def tenths(value):
    return round(float(value) * TENTHS_OF_NM)


def pin_boxes(path):
    """Every pin's shapes as (layer, x0, y0, x1, y1), in tenths of a nanometre."""
    try:
        design = layout_files.read_def(path, sections=("PINS",))
    except (OSError, layout_files.LayoutError) as error:
        raise SystemExit(f"FAIL {path}: {error}")
    scale = TENTHS_OF_NM / design["dbu"]
    pins = {}
    for name, pin in design["PINS"].items():
        boxes = []
        for port in pin["ports"]:
            if port["at"] is None or port["orient"] != "N":
                raise SystemExit(f"FAIL {path}: pin {name} is unplaced or not facing N")
            x, y = port["at"]
            boxes += [(layer, round((x + a[0]) * scale), round((y + a[1]) * scale), round((x + b[0]) * scale),
                       round((y + b[1]) * scale)) for layer, a, b in port["shapes"]]
        pins[name] = boxes
    return pins


def marker_place(marker, pins, pattern, layer, edge, margin):
    """Whether a marker lies between the listed obstruction and a listed pin of its own net at the edge."""
    nets = [source[4:] for source in marker["sources"] if source.startswith("net:")]
    if len(nets) != 1 or marker["sources"] != sorted([f"net:{nets[0]}", "obstruction:"]):
        return False
    if not fnmatch.fnmatchcase(nets[0], pattern) or marker["layer"] != layer:
        return False
    x0, y0, x1, y1 = marker["box"]
    if not x0 <= edge <= x1:
        return False
    for shape_layer, left, bottom, right, top in pins.get(nets[0], []):
        if shape_layer == layer and edge in (left, right) and bottom < y1 and y0 < top and \
                left - margin <= x0 and x1 <= right + margin and bottom - margin <= y0 and y1 <= top + margin:
            return True
    return False


parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--stage", required=True, choices=sorted(STAGE_CHECKS))
parser.add_argument("--slack", required=True, help="the stage's slack report")
parser.add_argument("--route-log", help="the global route's log, for its overflow")
parser.add_argument("--checks", help="the routed design's counts (final_checks.rpt)")
parser.add_argument("--names", help="the names behind the routed design's counts (final_names.rpt)")
parser.add_argument("--router-markers", help="the detailed router's marker report")
parser.add_argument("--def", dest="def_file", help="the routed DEF, for the pins at which markers may lie")
parser.add_argument("--stage-log", help="the log of the stage that read the constraints")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

rows = pending_rows(arguments.pending)
prefix = f"sstb_{arguments.revision}-{arguments.stage}-"
failed = False


def report(check, good, text):
    global failed
    print(f"{'ok  ' if good else 'FAIL'} {check}: {text}")
    failed |= not good


# a row of this stage must belong to one of its checks and be readable, whether or not its check fails
for key, reason in rows.items():
    if not key.startswith(prefix):
        continue
    check = key[len(prefix):]
    if check not in STAGE_CHECKS[arguments.stage]:
        report(check, False, f"pending row {key} belongs to no check of the {arguments.stage} stage")
    elif listing(reason) is None:
        report(check, False, f"pending row {key} has no readable listing at the start of its reason")


def row_of(check, forms, measured):
    """The row of a failing check and its figures, or None after a FAIL line."""
    key = prefix + check
    if key not in rows:
        report(check, False, f"{measured} and no pending row {key}")
        return None
    found = listing(rows[key])
    if found is None:
        return None
    form, values = found
    if form not in forms:
        report(check, False, f"{measured}, and pending row {key} gives a {FORM_NAMES[form]}, not a "
                             + " or ".join(FORM_NAMES[form] for form in forms))
        return None
    return key, form, values


def note_spare(check):
    key = prefix + check
    if key in rows:
        print(f"     {check}: nothing to list, so pending row {key} can go")


def gate_slack(check, slack):
    if slack >= 0:
        report(check, True, f"{slack:.2f} ps")
        note_spare(check)
        return
    row = row_of(check, ["slack"], f"{slack:.2f} ps")
    if row:
        key, _, (bound,) = row
        report(check, slack >= float(bound), f"{slack:.2f} ps, pending row {key} allows {float(bound):.2f} ps")


def gate_count(check, count, names=None):
    if count == 0:
        report(check, True, "0")
        note_spare(check)
        return
    forms = ["count", "names"] if names is not None else ["count"]
    row = row_of(check, forms, str(count))
    if not row:
        return
    key, form, values = row
    if form == "count":
        report(check, count <= int(values[0]), f"{count}, pending row {key} allows {values[0]}")
        return
    listed = set(values[0].split())
    unlisted = sorted(set(names) - listed)
    text = f"{count}, pending row {key} lists {len(listed)}"
    if unlisted:
        text += f" and leaves out {len(unlisted)}: " + " ".join(unlisted[:5]) + (" ..." if len(unlisted) > 5 else "")
    report(check, not unlisted, text)
    absent = sorted(listed - set(names))
    if absent:
        print(f"     {check}: listed but not found: " + " ".join(absent))


gate_slack("slack", figure(arguments.slack, r"^wns max (-?[\d.]+)"))

if arguments.route_log:
    overflow = figure(arguments.route_log, r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
    gate_count("overflow", int(overflow))

if arguments.stage == "route":
    gate_slack("hold", figure(arguments.slack, r"^worst slack min (-?[\d.]+)"))

if arguments.checks:
    counts = {}
    for line in read(arguments.checks).splitlines():
        found = re.fullmatch(r"(\w+) (\d+)", line)
        if not found or found[1] in counts:
            raise SystemExit(f"FAIL {arguments.checks}: unparsed or repeated line '{line}'")
        counts[found[1]] = int(found[2])
    if sorted(counts) != sorted(NAMED + COUNTED):
        raise SystemExit(f"FAIL {arguments.checks}: lines for {' '.join(sorted(counts))}, not for "
                         + " ".join(sorted(NAMED + COUNTED)))
    if not arguments.names:
        raise SystemExit("FAIL --names: the routed design's counts need their names")
    names = {kind: [] for kind in NAMED}
    for line in read(arguments.names).splitlines():
        kind, _, name = line.partition(" ")
        if kind not in names or not name or " " in name:
            raise SystemExit(f"FAIL {arguments.names}: unparsed line '{line}'")
        names[kind].append(name)
    for kind in NAMED:
        if len(set(names[kind])) != counts[kind]:
            raise SystemExit(f"FAIL {arguments.names}: {len(set(names[kind]))} names of {kind}, "
                             f"where {arguments.checks} counts {counts[kind]}")
    if counts["macros"] != 23:
        report("macros", False, f"{counts['macros']} placed, 23 expected")
    for kind in NAMED:
        gate_count(kind.replace("_", "-"), counts[kind], names[kind])
    for kind in ["broken_grid_VDD", "broken_grid_VSS"]:
        gate_count(kind.replace("_", "-"), counts[kind])

if arguments.router_markers:
    markers = markers_of(arguments.router_markers)
    check = "router-markers"
    if not markers:
        report(check, True, "0")
        note_spare(check)
    else:
        row = row_of(check, ["markers"], f"{len(markers)} markers")
        if row:
            key, _, (most, types, layer, pattern, edge, margin) = row
            if not arguments.def_file:
                raise SystemExit("FAIL --def: the markers' places need the routed DEF's pins")
            pins = pin_boxes(arguments.def_file)
            types = types.split(" or ")
            elsewhere = [marker for marker in markers if marker["type"] not in types or not
                         marker_place(marker, pins, pattern, layer, tenths(edge), tenths(margin))]
            for marker in elsewhere[:5]:
                x0, y0, x1, y1 = marker["box"]
                print(f"     unlisted marker: {marker['type']} of {' '.join(marker['sources'])} at "
                      f"({x0 / TENTHS_OF_NM}, {y0 / TENTHS_OF_NM}) - ({x1 / TENTHS_OF_NM}, {y1 / TENTHS_OF_NM}) "
                      f"on {marker['layer']}")
            text = f"{len(markers)} markers, pending row {key} allows {most}"
            if elsewhere:
                text += f", {len(elsewhere)} of them elsewhere"
            report(check, len(markers) <= int(most) and not elsewhere, text)

if arguments.stage_log:
    text = read(arguments.stage_log)
    if "read constraints/" not in text and "read_sdc" not in text:
        raise SystemExit(f"FAIL {arguments.stage_log}: the constraints were not read")
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .* not found\.?$", text, re.M)
    for line in unmatched[:5]:
        print(f"     {line}")
    objects = [re.search(r"'([^']*)'", line) for line in unmatched]
    gate_count("unmatched-constraints", len(unmatched),
               [found[1] if found else line for found, line in zip(objects, unmatched)])

sys.exit(1 if failed else 0)
