#!/usr/bin/env python3
"""Hold the hand-off views of a revision, its LEF abstract and the Liberty model of each corner, to the layout (the
final DEF) and to the specification: outline and notch, obstruction layers, pins, pin sides, supply pins, clock
pins and the clocks of the ports' arcs, and the port budgets."""

import argparse
import os
import re
import subprocess
import sys

import layout_files
import liberty

SEQUENTIAL = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold)_(rising|falling)$"
                        r"|^(rising|falling)_edge$")
HERE = os.path.dirname(os.path.abspath(__file__))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed += not ok

    def note(self, text):
        print("     note: %s" % text)


def listed(names, most=4):
    names = list(names)
    if not names:
        return ""
    return " (%s%s)" % (", ".join(names[:most]), ", ..." if len(names) > most else "")


def um(value, dbu):
    return ("%.3f" % (value / dbu)).rstrip("0").rstrip(".")


def base(name):
    return name.split("[", 1)[0]


def glob_regex(pattern):
    """A get_ports pattern or a document's name pattern as a regular expression; brackets are literal."""
    return re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


# documents

def section(text, title):
    """The body of a reStructuredText section, up to the next heading of any level."""
    lines = text.splitlines()
    for at in range(len(lines) - 1):
        if lines[at].strip() == title and re.fullmatch(r"[-=~^]{3,}", lines[at + 1].strip()):
            body = []
            for line, following in zip(lines[at + 2:], lines[at + 3:] + [""]):
                if re.fullmatch(r"[-=~^]{3,}", following.strip()) and line.strip():
                    break
                body.append(line)
            return "\n".join(body)
    raise ValueError("no section '%s'" % title)


def list_tables(text):
    """The rows of every list-table in a text, each a list of cell texts, header row included."""
    tables, rows, inside = [], None, False
    for line in text.splitlines():
        if line.strip().startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"^\s*\* - ?(.*)$", line)
        if match:
            rows.append([match.group(1).strip()])
        elif re.match(r"^\s+- ?(.*)$", line) and rows:
            rows[-1].append(re.match(r"^\s+- ?(.*)$", line).group(1).strip())
        elif line.strip() and not line.strip().startswith(":") and not line.startswith("   "):
            inside = False
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return tables


def literals(text):
    return re.findall(r"``([^`]+)``", text)


def interface_ports(path):
    """{port: (direction, clock column, function)} from the interface document's table of ports."""
    with open(path) as handle:
        tables = list_tables(section(handle.read(), "Ports"))
    if not tables or tables[0][0][:2] != ["port", "direction"]:
        raise ValueError("%s: no table of ports" % path)
    ports = {}
    for row in tables[0][1:]:
        names, directions, width, clock, function = row
        directions = [d.strip() for d in directions.split(",")]
        for index, name in enumerate(literals(names)):
            direction = {"in": "input", "out": "output"}[directions[min(index, len(directions) - 1)]]
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                bits = ["%s[%d]" % (match.group(1), i) for i in range(low, high + 1)]
            elif width.strip() and int(width) > 1:
                bits = ["%s[%d]" % (name, i) for i in range(int(width))]
            else:
                bits = [name]
            for bit in bits:
                ports[bit] = (direction, clock, function)
    return ports


def pin_sides(path, ports):
    """[(edge words, [port names])] from the integration notes' table of pins; names by ``literals`` (a * matches
    any name) or by the interface document's functions: 'AHB-Lite port', 'clocks' and 'resets'."""
    with open(path) as handle:
        tables = list_tables(section(handle.read(), "Pins"))
    if not tables or tables[0][0][:3] != ["edge", "layer", "pins, in order"]:
        raise ValueError("%s: no table of edges and pins" % path)
    rows = []
    for edge, _, text, *_ in tables[0][1:]:
        claimed, unknown = set(), []
        for term in [t.strip() for t in re.split(r",|\band\b", text) if t.strip()]:
            names = literals(term)
            if names:
                for name in names:
                    pattern = glob_regex(re.sub(r"\[\d+:\d+\]$", "", name))
                    claimed |= {p for p in ports if pattern.match(base(p))}
            elif "AHB-Lite" in term:
                claimed |= {p for p, (_, _, function) in ports.items() if "AHB-Lite" in function}
            elif term in ("clocks", "clock"):
                claimed |= {p for p, (_, _, function) in ports.items() if re.match(r"^[\w-]+ clock\b", function)}
            elif term in ("resets", "reset"):
                claimed |= {p for p, (_, _, function) in ports.items() if re.match(r"^[\w-]+ reset\b", function)}
            else:
                unknown.append(term)
        rows.append((edge, claimed, unknown))
    return rows


def clock_budget(path):
    """{clock: (period, setup uncertainty)} in ps from the specification's table of clocks, and the stage of the
    section Timing budget, (period, uncertainty) of the core clock."""
    with open(path) as handle:
        text = handle.read()
    clocks = {}
    for table in list_tables(section(text, "Clocks and crossings")):
        if table[0][:3] != ["clock", "period", "setup uncertainty"]:
            continue
        for row in table[1:]:
            clocks[literals(row[0])[0]] = (picoseconds(row[1]), picoseconds(row[2]))
    match = re.search(r"A stage has (\d+) ps, less (\d+) ps of uncertainty", section(text, "Timing budget"))
    if not clocks or not match:
        raise ValueError("%s: no table of clocks or no stage in the section Timing budget" % path)
    return clocks, (float(match.group(1)), float(match.group(2)))


def picoseconds(text):
    value, unit = text.split()
    return float(value) * {"ps": 1.0, "ns": 1000.0}[unit]


def read_constraints(path):
    """What an SDC sets, through checks/constraints_stub.tcl in tclsh."""
    done = subprocess.run(["tclsh", os.path.join(HERE, "constraints_stub.tcl"), path], capture_output=True,
                          text=True)
    if done.returncode:
        raise ValueError("%s: %s" % (path, done.stderr.strip().splitlines()[-1] if done.stderr.strip() else "failed"))
    found = {"clocks": {}, "uncertainty": {}, "delays": [], "loads": [], "max_delays": [], "max_delay_values": {}}
    for line in done.stdout.splitlines():
        fields = line.split("|")
        if fields[0] == "clock":
            found["clocks"][fields[1]] = float(fields[2])
        elif fields[0] == "uncertainty":
            found["uncertainty"][(fields[1], fields[2])] = float(fields[3])
        elif fields[0] in ("input", "output"):
            found["delays"].append((fields[0], fields[1], fields[2], float(fields[3]), fields[4]))
        elif fields[0] == "load":
            found["loads"].append((float(fields[1]), fields[2]))
        elif fields[0] == "max_delay":
            targets = [t.split(":", 1) for t in fields[3].split(",") if t]
            found["max_delays"].append((fields[1], fields[2], targets))
            found["max_delay_values"][(fields[2], tuple(map(tuple, targets)))] = float(fields[4])
    return found


def matches(pattern, name, direction):
    if pattern == "@inputs":
        return direction == "input"
    if pattern == "@outputs":
        return direction == "output"
    return bool(glob_regex(pattern).match(name))


def read_arrivals(path):
    """{clock: (mean, register, early, late)} from the clock arrivals written beside a timing model."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise ValueError("%s: line not understood: %s" % (path, line.strip()))
            found[words[0]] = (float(words[1]), words[2], float(words[3]), float(words[4]))
    return found


# the layout

def def_pins(path):
    design = layout_files.read_def(path, sections=("PINS",))
    pins = {}
    for name, pin in design["PINS"].items():
        boxes = []
        for port in pin["ports"]:
            if port["at"] is None or port["orient"] != "N":
                raise layout_files.LayoutError("pin %s of %s is not placed with orientation N" % (name, path))
            x, y = port["at"]
            boxes += [(layer, x + a[0], y + a[1], x + b[0], y + b[1]) for layer, a, b in port["shapes"]]
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "boxes": sorted(boxes)}
    return design, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--name", required=True, help="file names' stem, e.g. sstb_a0")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
                        help="layers that the abstract obstructs over the whole outline")
    parser.add_argument("--free-layers", nargs="+", default=["M8", "M9"], help="layers left to the chip")
    parser.add_argument("--constraints", default="constraints/views.sdc", help="constraints of the timing models")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()
    report = Report()

    lef_path = os.path.join(args.folder, args.name + ".lef")
    lib_paths = {corner: os.path.join(args.folder, "%s_%s.lib" % (args.name, corner)) for corner in args.corners}
    try:
        abstract = layout_files.read_abstract(lef_path)
        models = {corner: liberty.read_model(path) for corner, path in lib_paths.items()}
        arrivals = {corner: read_arrivals(os.path.join(args.folder, "%s_%s_clocks.txt" % (args.name, corner)))
                    for corner in args.corners}
        design, layout = def_pins(args.def_file)
    except (OSError, ValueError, layout_files.LayoutError, liberty.LibertyError) as error:
        report.check("views", False, str(error))
        return 1
    try:
        ports = interface_ports(args.interface)
        sides = pin_sides(args.integration, ports)
        clocks, stage = clock_budget(args.specification)
        constraints = read_constraints(args.constraints)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.check("documents", False, str(error))
        return 1
    if len(abstract["macros"]) != 1:
        report.check("views", False, "%s holds %d macros, not one" % (lef_path, len(abstract["macros"])))
        return 1
    (cell, macro), = abstract["macros"].items()
    dbu = design["dbu"]
    if abstract["dbu"] != dbu:
        report.check("views", False, "the LEF has %d units a micron and the DEF %d" % (abstract["dbu"], dbu))
        return 1
    print("%s: macro %s; %s: %s; %s" % (lef_path, cell, args.def_file, " ".join("(%d %d)" % p for p in design["die"]),
                                        ", ".join("%s %s" % (c, lib_paths[c]) for c in args.corners)))

    check_outline(report, macro, design, args)
    check_pins(report, macro, layout, ports, models, args)
    check_sides(report, macro, design, sides)
    check_supply(report, macro, layout, models, dbu)
    for corner in args.corners:
        check_clocks(report, corner, models[corner], arrivals[corner], clocks, constraints)
    for corner in args.corners:
        check_budgets(report, corner, models[corner], arrivals[corner], clocks, stage, constraints)
    print("%d failed" % report.failed)
    return 1 if report.failed else 0


def check_outline(report, macro, design, args):
    dbu = design["dbu"]
    points = design["die"]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    width, height = box[2] - box[0], box[3] - box[1]
    origin_ok = box[:2] == (0, 0) and macro["origin"] == (0, 0)
    report.check("outline", macro["size"] == (width, height) and origin_ok and macro["class"] == "BLOCK",
                 "SIZE %s x %s um, CLASS %s, origin (%s, %s); the DIEAREA's bounding box %s x %s um from (%s, %s)"
                 % (um(macro["size"][0], dbu), um(macro["size"][1], dbu), macro["class"], um(macro["origin"][0], dbu),
                    um(macro["origin"][1], dbu), um(width, dbu), um(height, dbu), um(box[0], dbu), um(box[1], dbu)))

    # the obstructions of each layer must cover the DIEAREA polygon exactly, so the notch stays free
    die = layout_files.polygon_rectangles(points)
    die_area = layout_files.rectangles_area(die)
    notch_area = width * height - die_area
    by_layer = {}
    for layer, *rect in macro["obs"]:
        by_layer.setdefault(layer, []).append(tuple(rect))
    wrong = []
    for layer, rects in sorted(by_layer.items()):
        covered = layout_files.rectangles_area(rects)
        inside = sum(layout_files.rectangles_area([overlap(rect, piece) for piece in die if overlap(rect, piece)])
                     for rect in rects)
        outside = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects) - inside
        if covered != die_area or outside:
            wrong.append("%s covers %s of %s um2, %s um2 off the outline" % (
                layer, um(covered, dbu * dbu), um(die_area, dbu * dbu), um(outside, dbu * dbu)))
    report.check("notch", by_layer and not wrong,
                 "DIEAREA of %d points, %s um2 inside and %s um2 of notch; %d layers obstructed%s%s"
                 % (len(points), um(die_area, dbu * dbu), um(notch_area, dbu * dbu), len(by_layer),
                    ", each over exactly the outline" if by_layer and not wrong else "", listed(wrong, 3)))

    layers = set(by_layer)
    pin_layers = {box[0] for pin in macro["pins"].values() for port in pin["ports"] for box in port}
    missing = [layer for layer in args.layers if layer not in layers]
    extra = sorted(layers - set(args.layers))
    taken = [layer for layer in args.free_layers if layer in layers or layer in pin_layers]
    report.check("obstruction layers", not missing and not extra and not taken,
                 "obstructed %s; %s; missing %s, extra %s"
                 % (" ".join(sorted(layers, key=layer_order)) or "none",
                    "taken: " + " ".join(taken) if taken else " ".join(args.free_layers) + " free of obstructions and pins",
                    " ".join(missing) or "none", " ".join(extra) or "none"))


def layer_order(name):
    match = re.match(r"[A-Za-z]+(\d+)$", name)
    return (0, int(match.group(1))) if match else (1, name)


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_pins(report, macro, layout, ports, models, args):
    lef = signal_pins(macro["pins"])
    layout_signals = signal_pins(layout)
    sets = [("LEF", {n: p["direction"].lower() for n, p in lef.items()}),
            ("DEF", {n: (p["direction"] or "").lower() for n, p in layout_signals.items()}),
            ("interface", {n: p[0] for n, p in ports.items()})]
    sets += [(corner, {n: p["direction"] for n, p in model["pins"].items()}) for corner, model in models.items()]
    reference = sets[0][1]
    unlike = []
    for label, found in sets[1:]:
        missing = sorted(set(reference) - set(found))
        extra = sorted(set(found) - set(reference))
        turned = sorted(n for n in set(reference) & set(found) if reference[n] != found[n])
        if missing or extra or turned:
            unlike.append("%s: %d missing%s, %d more%s, %d of other direction%s" % (
                label, len(missing), listed(missing, 3), len(extra), listed(extra, 3), len(turned), listed(turned, 3)))
    inputs = sum(d == "input" for d in reference.values())
    supplies = sorted(n for n, p in macro["pins"].items() if p["use"] in ("POWER", "GROUND"))
    report.check("pin count", not unlike,
                 "%d signal pins (%d inputs, %d outputs) and %d supply pins (%s) in the LEF; the same in the %s%s"
                 % (len(reference), inputs, len(reference) - inputs, len(supplies), " ".join(supplies),
                    ", ".join(label for label, _ in sets[1:]), listed(unlike, 5) if unlike else ""))

    # every pin's shapes are the layout's
    layers = {}
    unlike = []
    for name, pin in sorted(lef.items()):
        boxes = sorted(box for port in pin["ports"] for box in port)
        for box in boxes:
            layers[box[0]] = layers.get(box[0], 0) + 1
        if name in layout_signals and boxes != layout_signals[name]["boxes"]:
            unlike.append(name)
    report.check("pin shapes", lef and not unlike,
                 "%d pins, shapes by layer %s; %d unlike the DEF's%s"
                 % (len(lef), ", ".join("%s %d" % (l, n) for l, n in sorted(layers.items(), key=lambda i: layer_order(i[0]))),
                    len(unlike), listed(unlike)))


def check_sides(report, macro, design, sides):
    edges = layout_files.polygon_edges(design["die"])
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]

    def edge_of(words):
        words = words.lower()
        if "notch" in words:
            return [e for e in edges if e[0] == "x" and e[1] not in (min(xs), max(xs))]
        for side, axis, outward, position in (("east", "x", 1, max(xs)), ("west", "x", -1, min(xs)),
                                              ("south", "y", -1, min(ys)), ("north", "y", 1, max(ys))):
            if side in words:
                return [e for e in edges if e[0] == axis and e[4] == outward and e[1] == position]
        return []

    def on(box, edge):
        axis, position, low, high, outward = edge
        _, x0, y0, x1, y1 = box
        if axis == "x":
            return (x0 if outward < 0 else x1) == position and low <= y0 and y1 <= high
        return (y0 if outward < 0 else y1) == position and low <= x0 and x1 <= high

    pins = signal_pins(macro["pins"])
    owner = {}
    problems, counts = [], []
    for words, claimed, unknown in sides:
        if unknown:
            problems.append("'%s' names no port" % "', '".join(unknown))
        lines = edge_of(words)
        if not lines:
            problems.append("no edge of the outline is the '%s'" % words)
        off = []
        for name in sorted(claimed):
            if name in owner:
                problems.append("%s is on two rows" % name)
            owner[name] = words
            if name not in pins:
                continue
            boxes = [box for port in pins[name]["ports"] for box in port]
            if not any(on(box, line) for box in boxes for line in lines):
                off.append(name)
        if off:
            problems.append("%d off the %s%s" % (len(off), words, listed(off, 3)))
        counts.append("%d on the %s" % (sum(n in pins for n in claimed), words))
    unclaimed = sorted(set(pins) - set(owner))
    if unclaimed:
        problems.append("%d pins on no row%s" % (len(unclaimed), listed(unclaimed, 3)))
    report.check("pin sides", not problems, "; ".join(counts) + ("; " + "; ".join(problems) if problems else ""))


def check_supply(report, macro, layout, models, dbu):
    problems, details = [], []
    layer = "M7"
    for name, use, pg_type in (("VDD", "POWER", "primary_power"), ("VSS", "GROUND", "primary_ground")):
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append("no pin %s" % name)
            continue
        boxes = sorted(box for port in pin["ports"] for box in port)
        layers = sorted({box[0] for box in boxes})
        if pin["use"] != use:
            problems.append("%s has USE %s" % (name, pin["use"]))
        if layers != [layer]:
            problems.append("%s has shapes on %s" % (name, " ".join(layers) or "no layer"))
        straps = [box for box in boxes if box[0] == layer]
        expected = sorted(box for box in layout.get(name, {}).get("boxes", []) if box[0] == layer)
        if straps != expected:
            problems.append("%s: %d straps against the DEF's %d on %s" % (name, len(straps), len(expected), layer))
        widths = sorted({box[3] - box[1] for box in straps})
        xs = sorted(box[1] for box in straps)
        pitches = sorted({b - a for a, b in zip(xs, xs[1:])})
        details.append("%s %s: %d straps on %s, %s um wide, %s, y %s to %s um" % (
            name, pin["use"], len(straps), layer, "/".join(um(w, dbu) for w in widths),
            "/".join(um(p, dbu) for p in pitches) + " um apart" if pitches else "one a rail", um(min((b[2] for b in straps), default=0), dbu),
            um(max((b[4] for b in straps), default=0), dbu)))
        for corner, model in models.items():
            found = model["pg_pins"].get(name, {}).get("pg_type")
            if found != pg_type:
                problems.append("%s model: pg_pin %s is %s" % (corner, name, found))
    report.check("supply pins", not problems, "; ".join(details) + ("; " + "; ".join(problems) if problems else "")
                 + "; pg_pin VDD and VSS in the models")
    width, height = macro["size"]
    beyond = [pin for pin in ("VDD", "VSS") if pin in macro["pins"]
              and any(b[1] < 0 or b[2] < 0 or b[3] > width or b[4] > height
                      for port in macro["pins"][pin]["ports"] for b in port)]
    if beyond:
        report.note("%s reach beyond the SIZE box, as the DEF's straps do" % " and ".join(beyond))


def expected_clocks(name, direction, constraints):
    """The clocks that a port's arcs may refer to: those of its port delays, and those that a set_max_delay from
    the port reaches (every clock when it names none)."""
    found = set()
    for kind, clock, side, value, pattern in constraints["delays"]:
        if kind == direction and matches(pattern, name, direction):
            found.add(clock)
    for kind, source, targets in constraints["max_delays"]:
        if kind == "port" and matches(source, name, direction):
            found |= {t for k, t in targets if k == "clock"} if targets else set(constraints["clocks"])
    return found


def check_clocks(report, corner, model, arrivals, clocks, constraints):
    pins = model["pins"]
    clock_pins = sorted(n for n, p in pins.items() if p["clock"])
    problems, details = [], []
    for name in sorted(clocks):
        pin = pins.get(name)
        if pin is None or not pin["clock"]:
            problems.append("%s is no clock pin" % name)
            continue
        arcs = {arc["timing_type"]: arc for arc in pin["arcs"]}
        tree = [arcs.get(kind) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        if None in tree:
            problems.append("%s has no clock tree path" % name)
            continue
        low, high = (arc["tables"]["cell_rise"].at() for arc in tree)
        period = arcs.get("minimum_period")
        shortest = period["tables"]["rise_constraint"].at() if period else None
        mean = arrivals.get(name, (None,))[0]
        if mean is None or not low <= mean <= high:
            problems.append("%s: mean arrival %s ps outside the model's clock tree paths" % (name, mean))
        details.append("%s tree paths %.1f to %.1f ps, mean arrival %s ps%s" % (
            name, low, high, "%.1f" % mean if mean is not None else "not given",
            ", minimum period %.1f ps" % shortest if shortest is not None else ""))
    others = sorted(set(clock_pins) - set(clocks))
    if others:
        problems.append("other clock pins%s" % listed(others))
    report.check("clock pins %s" % corner, not problems, "; ".join(details + problems))

    wrong, both, combinational, silent, counted = [], [], set(), [], {}
    for name, pin in sorted(pins.items()):
        if pin["clock"]:
            continue
        allowed = expected_clocks(name, pin["direction"], constraints)
        related = set()
        budgeted = {clock for kind, clock, side, value, pattern in constraints["delays"]
                    if kind == pin["direction"] and matches(pattern, name, pin["direction"])}
        for arc in pin["arcs"]:
            if arc["timing_type"] == "combinational":
                combinational.add(arc["related_pin"])
                continue
            if not SEQUENTIAL.match(arc["timing_type"]):
                continue
            related.add(arc["related_pin"])
            if arc["related_pin"] not in clock_pins or arc["related_pin"] not in allowed:
                wrong.append("%s %s to %s" % (name, arc["timing_type"], arc["related_pin"]))
        if not related:
            silent.append(name)
        elif budgeted - related:
            wrong.append("%s has no arc to %s" % (name, " ".join(sorted(budgeted - related))))
        for clock in related:
            counted[clock] = counted.get(clock, 0) + 1
        if len(related) > 1:
            both.append(name)
    report.check("clock arcs %s" % corner, not wrong,
                 "ports with sequential arcs: %s; %s reach more than one clock, as their constraints bound them; "
                 "%d arcs to a clock that the port's constraints do not name, or none to the clock they name%s"
                 % (", ".join("%d to %s" % (n, c) for c, n in sorted(counted.items())), " ".join(both) or "none",
                    len(wrong), listed(wrong, 3)))
    if combinational or silent:
        report.note("%s: combinational arcs from %s; no arc at %s" % (
            corner, " ".join(sorted(combinational)) or "no port", " ".join(silent) or "no port"))


def check_budgets(report, corner, model, arrivals, clocks, stage, constraints):
    """Each input's setup after the late arrival of the register from which its budget counts, and each output's
    clock-to-output less that register's early arrival, within the cycle less the setup uncertainty and the
    neighbour's budget, the port's maximum delay; a set_max_delay from the port stands for the cycle. Tables are read
    at their smallest transitions, as the constraints without drivers give them, and at each output's load."""
    pins = model["pins"]
    problems, worst = [], {}
    if model["time_unit"] != "1ps" or model["capacitive_load_unit"] != ["1", "fF"]:
        report.check("port budgets %s" % corner, False, "units %s and %s, not 1ps and 1 fF"
                     % (model["time_unit"], model["capacitive_load_unit"]))
        return
    for name, (period, uncertainty) in clocks.items():
        if constraints["clocks"].get(name) != period or constraints["uncertainty"].get((name, "setup")) != uncertainty:
            problems.append("%s: the constraints give %s ps less %s ps, the specification %s less %s" % (
                name, constraints["clocks"].get(name), constraints["uncertainty"].get((name, "setup")), period,
                uncertainty))
        if name not in arrivals:
            problems.append("no arrival of %s" % name)
    if "clk" in clocks and clocks["clk"] != stage:
        problems.append("the section Timing budget's stage of %g ps less %g ps is not the core clock's" % stage)
    counted = 0
    for name, pin in sorted(pins.items()):
        if pin["clock"]:
            continue
        direction = pin["direction"]
        load = None
        for value, pattern in constraints["loads"]:
            if matches(pattern, name, direction):
                load = value
        for kind, clock, side, budget, pattern in constraints["delays"]:
            if kind != direction or side == "min" or not matches(pattern, name, direction) or clock not in arrivals:
                continue
            period, uncertainty = clocks[clock]
            cycle = period
            for source_kind, source, targets in constraints["max_delays"]:
                if source_kind == "port" and matches(source, name, direction) and \
                        (not targets or ["clock", clock] in targets):
                    cycle = constraints["max_delay_values"][(source, tuple(map(tuple, targets)))]
            allowed = cycle - uncertainty - budget
            mean, register, early, late = arrivals[clock]
            if direction == "input":
                arcs = [a for a in pin["arcs"] if a["related_pin"] == clock and a["timing_type"].startswith("setup_")]
                if not arcs:
                    continue
                value = max(table.at() for a in arcs for table in a["tables"].values())
                used = value + late
                what = "setup %.1f + late arrival %.1f" % (value, late)
            else:
                arcs = [a for a in pin["arcs"] if a["related_pin"] == clock and a["timing_type"].endswith("_edge")
                        and not a["sdf_cond"]]
                if not arcs:
                    continue
                given = {} if load is None else {"total_output_net_capacitance": load}
                value = max(a["tables"][key].at(**given) for a in arcs for key in ("cell_rise", "cell_fall")
                            if key in a["tables"])
                used = value - early
                what = "clock to output %.1f - early arrival %.1f" % (value, early)
            counted += 1
            margin = allowed - used
            key = (direction, clock)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, name, what, allowed, cycle, budget)
            if margin < 0:
                problems.append("%s %.1f over" % (name, -margin))
    details = ["%s %s worst %s: %s = %.1f within %.1f (%g less uncertainty less %g): %.1f ps to spare"
               % (d + "s", c, n, w, a - m, a, cycle, b, m) for (d, c), (m, n, w, a, cycle, b) in sorted(worst.items())]
    report.check("port budgets %s" % corner, counted and not problems,
                 "%d ports; " % counted + "; ".join(details + problems[:6]) + (" ..." if len(problems) > 6 else ""))


if __name__ == "__main__":
    sys.exit(main())
