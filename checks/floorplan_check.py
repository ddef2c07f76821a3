#!/usr/bin/env python3
"""Hold a placed DEF and the revision's flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ["outline_height", "outline_width", "notch_width", "notch_height", "east_edge",
            "macro_halo", "utilization_max", "top_routing_layer"]
MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128"]
SLVT_MAX = 0.28
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
RECORD_PORTS = ("rec_",)
STREAM_PORTS = ("out_",)
SOUTH_PORTS = ("h", "irq", "clk", "rst_n", "scan_", "test_mode")
CORE_CHAINS = 7
FABRIC_CHAIN = 7


def read_settings(path):
    script = "source {%s}\n" % os.path.abspath(path)
    script += "".join('puts "%s=$%s"\n' % (name, name) for name in SETTINGS)
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = dict(line.split("=", 1) for line in done.stdout.splitlines())
    return {name: value if name == "top_routing_layer" else float(value) for name, value in settings.items()}


def read_lef(paths):
    """Size and pin directions of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
                elif words[0] == "SIZE" and cell is not None:
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and cell is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell is not None and pin is not None:
                    cell["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and cell is not None and words[1] == pin:
                    pin = None
    return cells


def statements(lines):
    """Join the lines of a DEF section into statements that start with '-' and end with ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("-") and text:
            yield " ".join(text)
            text = []
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": [], "die": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, lines):
    for statement in statements(lines):
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            net = re.search(r"\+ NET (\S+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            pin = {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL",
                   "direction": direction.group(1) if direction else None,
                   "layer": layer.group(1) if layer else None, "box": None}
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                pin["box"] = (x + int(layer.group(2)), y + int(layer.group(3)),
                              x + int(layer.group(4)), y + int(layer.group(5)))
            design["pins"][words[1]] = pin
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        elif section == "SPECIALNETS":
            for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+) \d+ [^(]*((?:\( [-\d*\s]+\) ?)+)", statement):
                previous = None
                for x, y in re.findall(r"\( (\S+) (\S+)", points):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    design["special"].append((layer, x, y))
                    previous = (x, y)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed += not ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings(args.revision)
    lef_dir = os.path.join(args.platform, "lef")
    cells = read_lef([os.path.join(lef_dir, name) for name in
                      ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"] +
                      [m + ".lef" for m in MACROS]])
    design = read_def(args.def_file)
    dbu = design["dbu"]
    report = Report()

    # outline
    xs = sorted({x for x, _ in design["die"]})
    ys = sorted({y for _, y in design["die"]})
    width, height = xs[-1], ys[-1]
    is_l = len(design["die"]) == 6 and len(xs) == 3 and len(ys) == 3 and xs[0] == 0 and ys[0] == 0
    notch_x, notch_y = xs[1], ys[1]
    notch_corner = is_l and (notch_x, height) in design["die"] and (0, notch_y) in design["die"]
    expected = (settings["east_edge"], settings["outline_height"], settings["notch_width"], settings["notch_height"])
    found = (width / dbu, height / dbu, notch_x / dbu, (height - notch_y) / dbu)
    close = all(abs(a - b) <= 2.2 for a, b in zip(expected, found))
    report.check("outline", is_l and notch_corner and close,
                 "L of %.2f x %.2f um, notch %.2f x %.2f um at the northwest corner (settings %.2f x %.2f, %.2f x %.2f)"
                 % (found + expected))
    if not is_l:
        return finish(report)

    def in_notch(x0, y0, x1, y1):
        return x0 < notch_x and x1 > 0 and y1 > notch_y and y0 < height

    # placement in the notch
    boxes = {}
    for name, comp in design["components"].items():
        size = cells.get(comp["master"], {"size": (0.0, 0.0)})["size"]
        if comp["at"] is None:
            continue
        w, h = size if comp["orient"] in ("N", "S", "FN", "FS") else size[::-1]
        x, y = comp["at"]
        boxes[name] = (x, y, x + round(w * dbu), y + round(h * dbu))
    unplaced = [n for n, c in design["components"].items() if c["at"] is None]
    report.check("placed", not unplaced, "%d components unplaced" % len(unplaced))
    in_the_notch = [n for n, b in boxes.items() if in_notch(*b)]
    rows_in_notch = [r for r in design["rows"] if in_notch(r[0], r[1], r[0] + r[2] * 54, r[1] + 270)]
    grid_in_notch = [p for p in design["special"] if p[1] < notch_x and p[2] > notch_y]
    report.check("notch", not (in_the_notch or rows_in_notch or grid_in_notch),
                 "%d cells, %d rows and %d grid points in the notch"
                 % (len(in_the_notch), len(rows_in_notch), len(grid_in_notch)))

    # memories
    macros = {n: c for n, c in design["components"].items() if c["master"] in MACROS}
    counts = defaultdict(int)
    for comp in macros.values():
        counts[comp["master"]] += 1
    report.check("memories", dict(counts) == {"fakeram7_64x256": 4, "fakeram_256x64": 16, "fakeram_256x128": 3},
                 ", ".join("%d %s" % (counts[m], m) for m in MACROS))
    bad_orient = [n for n, c in macros.items() if c["orient"] not in ("N", "FN")]
    report.check("memory orientation", not bad_orient, "%d not N or FN%s" % (len(bad_orient), listed(bad_orient)))
    off_grid = [n for n, c in macros.items() if c["at"] is None or any(v % 1 for v in c["at"])]
    loose = [n for n, c in macros.items() if c["status"] != "FIXED"]
    report.check("memory placement", not (off_grid or loose),
                 "%d off the manufacturing grid, %d not fixed%s" % (len(off_grid), len(loose), listed(off_grid + loose)))

    halo = round(settings["macro_halo"] * dbu) - 1
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = boxes[macro]
        for name, (a0, b0, a1, b1) in boxes.items():
            if name in macros:
                continue
            if a0 < x1 + halo and a1 > x0 - halo and b0 < y1 + halo and b1 > y0 - halo:
                intruders.append(name)
    report.check("memory halo", not intruders,
                 "%d cells within %.2f um of a memory%s" % (len(intruders), settings["macro_halo"], listed(intruders)))

    # utilization of the L
    core = width * height - notch_x * (height - notch_y)
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items()
               if not re.match(r"(FILLER|DECAP)", design["components"][n]["master"]))
    utilization = used / core
    report.check("utilization", utilization <= settings["utilization_max"],
                 "%.1f%% of %.0f um2 (limit %.0f%%)" % (100 * utilization, core / dbu / dbu, 100 * settings["utilization_max"]))

    logic = [c["master"] for c in design["components"].values()
             if c["master"] not in MACROS and not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"])]
    slvt = sum(m.endswith("_SL") for m in logic)
    report.check("SLVT share", logic and slvt <= SLVT_MAX * len(logic),
                 "%d of %d cells (%.1f%%, limit %.0f%%)" % (slvt, len(logic), 100.0 * slvt / max(len(logic), 1), 100 * SLVT_MAX))

    # pin sides
    sides = {"notch": [], "east": [], "south": []}
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        if box is None:
            misplaced.append(name)
            continue
        base = name.split("[")[0]
        if base.startswith(RECORD_PORTS):
            ok = box[0] == notch_x and box[1] >= notch_y and box[3] <= height
            side = "notch"
        elif base.startswith(STREAM_PORTS):
            ok = box[2] == width
            side = "east"
        elif base.startswith(SOUTH_PORTS):
            ok = box[1] == 0
            side = "south"
        else:
            ok, side = False, "south"
        if ok:
            sides[side].append(name)
        else:
            misplaced.append(name)
    report.check("pin sides", not misplaced,
                 "%d record pins on the notch edge, %d stream pins on the east edge, %d on the south edge, %d misplaced%s"
                 % (len(sides["notch"]), len(sides["east"]), len(sides["south"]), len(misplaced), listed(misplaced)))

    # routing layers
    top = settings["top_routing_layer"]
    high_pins = [n for n, p in design["pins"].items() if p["layer"] not in ROUTING_LAYERS]
    high_grid = {p[0] for p in design["special"] if p[0] not in ROUTING_LAYERS}
    supply_layers = {p["layer"] for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")}
    report.check("routing layers", top in ROUTING_LAYERS and not high_pins and not high_grid and supply_layers == {top},
                 "signals up to %s, supply pins on %s, %d pins and grid layers %s above M7"
                 % (top, "/".join(sorted(supply_layers)) or "none", len(high_pins), sorted(high_grid) or "none"))

    check_scan(report, design, cells)
    return finish(report)


def check_scan(report, design, cells):
    """Trace every chain from scan_in[k] to scan_out[k] through buffers."""
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components.get(inst, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction == "INPUT":
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def master(inst):
        return components[inst]["master"]

    def repeater(inst):
        return re.match(r"(BUF|HB|INV|CKINV)", master(inst))

    def next_links(net):
        """Scan inputs and scan outputs reached from a net through repeaters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif repeater(inst):
                    out = net_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            if master(cell).startswith("ICG"):
                net = net_of.get((cell, "CLK"))
            elif repeater(cell):
                net = net_of.get((cell, "A"))
            else:
                return None
        return None

    def crossing_capture(inst, domain):
        """True if the D cone of a flop starts at a flop of another clock."""
        queue, seen = [net_of.get((inst, "D"))], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                continue
            cell = source[0]
            if re.match(r"(SDF|DFF)", master(cell)):
                if clock_port(cell) != domain:
                    return True
                continue
            for pin, direction in cells[master(cell)]["pins"].items():
                if direction == "INPUT" and (cell, pin) in net_of:
                    queue.append(net_of[(cell, pin)])
        return False

    chains = []
    on_chain = set()
    problems = []
    for index in range(8):
        domain = "hclk" if index == FABRIC_CHAIN else "clk"
        start = design["pins"].get("scan_in[%d]" % index, {}).get("net")
        flops, link, end = [], start, None
        while link is not None:
            targets = next_links(link)
            if len(targets) != 1:
                problems.append("chain %d branches or stops after %d flops" % (index, len(flops)))
                break
            inst, pin = targets[0]
            if inst == "PIN":
                end = pin
                break
            if inst in on_chain:
                problems.append("chain %d loops at %s" % (index, inst))
                break
            on_chain.add(inst)
            flops.append(inst)
            link = net_of.get((inst, "QN"))
        if end != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s" % (index, end))
        wrong = [f for f in flops if clock_port(f) != domain]
        if wrong:
            problems.append("chain %d has %d flops off %s" % (index, len(wrong), domain))
        if flops and crossing_capture(flops[-1], domain):
            problems.append("chain %d ends on the first stage of a synchronizer (%s)" % (index, flops[-1]))
        chains.append(len(flops))
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if re.match(r"DFFHQN", c["master"])]
    off_chain = scan_flops - on_chain
    report.check("scan chains", not problems and not off_chain and not plain,
                 "lengths %s, %d scan flops off the chains, %d flops not swapped%s"
                 % (chains, len(off_chain), len(plain), "; " + "; ".join(problems[:4]) if problems else ""))


def listed(names):
    return " (%s)" % ", ".join(names[:3]) if names else ""


def finish(report):
    print("%d failed" % report.failed)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
