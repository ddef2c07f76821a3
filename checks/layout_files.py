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
