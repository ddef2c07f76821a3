"""Strict readers for the LEF and DEF content that the checks use."""

import re

SECTIONS = ("COMPONENTS", "PINS")
PLACEMENT = ("PLACED", "FIXED", "COVER")
COMPONENT_KEYWORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1}


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Class and size in um of every macro."""
    cells = {}
    for path in paths:
        cell = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["PROPERTYDEFINITIONS"] or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = words[0] != "END"
                elif properties:
                    continue
                elif words[:1] == ["MACRO"]:
                    cell = cells.setdefault(words[1], {"class": None, "size": None})
                elif cell is not None and words[:1] == ["CLASS"] and cell["class"] is None:
                    cell["class"] = " ".join(w for w in words[1:] if w != ";")
                elif cell is not None and words[:1] == ["SIZE"] and cell["size"] is None:
                    cell["size"] = (float(words[1]), float(words[3]))
    missing = [name for name, cell in cells.items() if cell["class"] is None or cell["size"] is None]
    if missing:
        raise LayoutError("no CLASS or SIZE for %s" % ", ".join(missing[:5]))
    return cells


def statements(lines):
    text = []
    for line in lines:
        text.extend(line.split())
        if text and text[-1] == ";":
            yield text
            text = []
    if text:
        raise LayoutError("statement without ';': %s" % " ".join(text[:10]))


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise LayoutError("point expected at '%s'" % " ".join(words[at:at + 4]))
    return int(words[at + 1]), int(words[at + 2])


def component(words):
    if words[0] != "-" or len(words) < 4:
        raise LayoutError("component not understood: %s" % " ".join(words[:10]))
    found = {"name": words[1], "master": words[2], "status": "UNPLACED", "at": None, "orient": None}
    position = 3
    while words[position] != ";":
        if words[position] != "+":
            raise LayoutError("component %s: '%s' not understood" % (words[1], words[position]))
        keyword = words[position + 1]
        if keyword in PLACEMENT:
            found["status"] = keyword
            found["at"] = point(words, position + 2)
            found["orient"] = words[position + 6]
            position += 7
        elif keyword == "UNPLACED":
            position += 2
        elif keyword in COMPONENT_KEYWORDS:
            position += 2 + COMPONENT_KEYWORDS[keyword]
        else:
            raise LayoutError("component %s: keyword %s not handled" % (words[1], keyword))
    return found


def pin(words):
    if words[0] != "-" or len(words) < 3:
        raise LayoutError("pin not understood: %s" % " ".join(words[:10]))
    found = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    position = 2
    while words[position] != ";":
        if words[position] != "+":
            raise LayoutError("pin %s: '%s' not understood" % (words[1], words[position]))
        keyword = words[position + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            found[keyword.lower()] = words[position + 2]
            position += 3
        elif keyword == "SPECIAL":
            found["special"] = True
            position += 2
        elif keyword == "PORT":
            port = {"shapes": [], "status": None, "at": None, "orient": None}
            found["ports"].append(port)
            position += 2
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "status": None, "at": None, "orient": None}
                found["ports"].append(port)
            port["shapes"].append((words[position + 2], point(words, position + 3), point(words, position + 7)))
            position += 11
        elif keyword in PLACEMENT:
            if port is None:
                raise LayoutError("pin %s placed before a shape" % words[1])
            port["status"] = keyword
            port["at"] = point(words, position + 2)
            port["orient"] = words[position + 6]
            position += 7
        else:
            raise LayoutError("pin %s: keyword %s not handled" % (words[1], keyword))
    return found


def read_def(path, sections=SECTIONS):
    """Units, die outline and the named sections of a DEF."""
    design = {"dbu": None, "die": None, "COMPONENTS": None, "PINS": None}
    section, body, expected, ended = None, [], 0, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["END", "DESIGN"]:
                ended = True
            elif section is not None:
                if words[:2] == ["END", section]:
                    if section in sections:
                        parse = component if section == "COMPONENTS" else pin
                        items = [parse(statement) for statement in statements(body)]
                        if len(items) != expected:
                            raise LayoutError("%s says %d and holds %d" % (section, expected, len(items)))
                        design[section] = {item["name"]: item for item in items}
                    section = None
                elif section in sections:
                    body.append(line)
            elif words[:1] == ["UNITS"]:
                design["dbu"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                                        "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "STYLES"):
                section, body = words[0], []
                expected = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
    if not ended:
        raise LayoutError("%s ends before END DESIGN" % path)
    if design["dbu"] is None or not design["die"]:
        raise LayoutError("%s has no UNITS or DIEAREA" % path)
    for section in sections:
        if design[section] is None:
            raise LayoutError("%s has no %s section" % (path, section))
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return design


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def kit_lefs(platform):
    return ["%s/lef/%s" % (platform, name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_64x256.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]


def read_abstract(path):
    """The macros of a LEF abstract in database units: class, size, origin, foreign, symmetry, each pin's
    direction, use, shape and ports (lists of (layer, x0, y0, x1, y1)), and the obstructions by layer."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise LayoutError(str(error))
    dbu = None
    macros = {}
    macro = pin = port = None
    in_obs = in_units = in_properties = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = "%s:%d" % (path, number)
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "UNITS":
            in_units = True
        elif in_units:
            if words[:2] == ["DATABASE", "MICRONS"]:
                dbu = int(float(words[2]))
            elif words[:2] == ["END", "UNITS"]:
                in_units = False
        elif words[0] == "MACRO":
            if dbu is None:
                raise LayoutError("%s: MACRO before UNITS DATABASE MICRONS" % where)
            macro = macros[words[1]] = {"class": None, "size": None, "origin": (0, 0), "foreign": None,
                                        "symmetry": None, "pins": {}, "obs": []}
        elif macro is None:
            if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END", "NAMESCASESENSITIVE",
                                "MANUFACTURINGGRID"):
                raise LayoutError("%s: '%s' not handled outside a macro" % (where, words[0]))
        elif in_obs or port is not None:
            if words[0] == "END":
                if port is not None:
                    pin["ports"].append(port)
                    port = None
                else:
                    in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [w for w in words[1:] if w != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise LayoutError("%s: rectangle not understood" % where)
                x0, y0, x1, y1 = (round(float(v) * dbu) for v in values)
                box = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                (port if port is not None else macro["obs"]).append(box)
            else:
                raise LayoutError("%s: '%s' not handled in a port or the obstructions" % (where, words[0]))
        elif pin is not None:
            if words[0] == "PORT":
                port, layer = [], None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "END":
                if words[1:2] != [pin["name"]]:
                    raise LayoutError("%s: END %s inside pin %s" % (where, " ".join(words[1:]), pin["name"]))
                pin = None
            else:
                raise LayoutError("%s: '%s' not handled in pin %s" % (where, words[0], pin["name"]))
        elif words[0] == "PIN":
            pin = macro["pins"][words[1]] = {"name": words[1], "direction": None, "use": "SIGNAL", "shape": None,
                                            "ports": []}
        elif words[0] == "OBS":
            in_obs, layer = True, None
        elif words[0] == "CLASS":
            macro["class"] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "ORIGIN":
            macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
        elif words[0] == "FOREIGN":
            macro["foreign"] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "SYMMETRY":
            macro["symmetry"] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "END":
            macro = None
        else:
            raise LayoutError("%s: '%s' not handled in a macro" % (where, words[0]))
    if pin is not None or port is not None or in_obs:
        raise LayoutError("%s ends inside a pin or the obstructions" % path)
    for name, found in macros.items():
        if found["size"] is None or found["class"] is None:
            raise LayoutError("%s: macro %s has no SIZE or CLASS" % (path, name))
    return {"dbu": dbu, "macros": macros}


def rectangles_area(boxes):
    """Area covered by a set of rectangles (x0, y0, x1, y1), overlaps counted once."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def polygon_rectangles(points):
    """A rectilinear polygon as rectangles, one for each span between its vertical edges within each band of y."""
    ys = sorted({y for _, y in points})
    edges = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
             if x0 == x1 and y0 != y1]
    rectangles = []
    for low, high in zip(ys, ys[1:]):
        crossing = sorted(x for x, y0, y1 in edges if y0 <= low and y1 >= high)
        rectangles += [(a, low, b, high) for a, b in zip(crossing[0::2], crossing[1::2])]
    return rectangles


def inside_polygon(points, x, y):
    """Whether a point lies strictly inside a polygon, by the crossings of a ray to the east."""
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y):
            cross = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
            if cross > x:
                inside = not inside
    return inside


def polygon_edges(points):
    """The edges of a rectilinear polygon: (axis, position, low, high, outward), where axis 'x' is a vertical edge at
    x = position and outward is -1 or +1 along the axis that is normal to it."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            low, high = min(y0, y1), max(y0, y1)
            outward = -1 if inside_polygon(points, x0 + 0.5, (low + high) / 2) else 1
            edges.append(("x", x0, low, high, outward))
        elif y0 == y1 and x0 != x1:
            low, high = min(x0, x1), max(x0, x1)
            # a ray to the east from just above the edge
            outward = -1 if inside_polygon(points, (low + high) / 2, y0 + 0.5) else 1
            edges.append(("y", y0, low, high, outward))
        elif (x0, y0) != (x1, y1):
            raise LayoutError("the outline has an edge that is not horizontal or vertical")
    return edges
