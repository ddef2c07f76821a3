"""A strict reader for the Liberty that the layout tool writes as a block's timing model."""

import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\r?\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    """A group: its type, its arguments, its simple and complex attributes in order, and its subgroups."""

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def get(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def __repr__(self):
        return "%s(%s)" % (self.kind, ", ".join(self.args))


def tokens(text):
    position, end = 0, len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                return
            raise LibertyError("can't read at '%s'" % text[position:position + 30])
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        if match.group(2) is not None:
            yield "string", match.group(2)[1:-1]
        elif match.group(3):
            yield match.group(3), match.group(3)
        elif match.group(5):
            yield "word", match.group(5)


def parse(text):
    stream = list(tokens(text))
    at = 0

    def peek(offset=0):
        return stream[at + offset] if at + offset < len(stream) else ("end", None)

    def take(kind=None):
        nonlocal at
        token = peek()
        if kind is not None and token[0] != kind:
            raise LibertyError("expected '%s', found '%s' near token %d" % (kind, token[1], at))
        at += 1
        return token

    def arguments():
        take("(")
        values = []
        while peek()[0] != ")":
            kind, value = take()
            if kind == ",":
                continue
            if kind not in ("word", "string"):
                raise LibertyError("argument expected, found '%s'" % value)
            values.append(value)
        take(")")
        return values

    def body(group):
        take("{")
        while peek()[0] != "}":
            kind, name = take("word")
            if peek()[0] == ":":
                take(":")
                value_kind, value = take()
                if value_kind not in ("word", "string"):
                    raise LibertyError("%s: value expected" % name)
                # expressions such as 'a + b' are kept as their words
                while peek()[0] == "word":
                    value += " " + take()[1]
                if peek()[0] == ";":
                    take(";")
                group.attributes.append((name, value))
            elif peek()[0] == "(":
                args = arguments()
                if peek()[0] == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[0] == ";":
                        take(";")
                    group.attributes.append((name, args))
            else:
                raise LibertyError("'%s' is neither an attribute nor a group" % name)
        take("}")

    kind, name = take("word")
    if name != "library":
        raise LibertyError("the file does not start with a library group")
    library = Group("library", arguments())
    body(library)
    if peek()[0] != "end":
        raise LibertyError("text after the library group")
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    """A lookup table of up to two variables, read by linear interpolation within its index and clamped at its ends."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.get("variable_%d" % number) if template else None
            index = group.get("index_%d" % number) or (template.get("index_%d" % number) if template else None)
            if variable is None and index is None:
                continue
            self.variables.append(variable)
            self.indices.append(numbers(index[0]) if index else [0.0])
        rows = group.get("values")
        if rows is None:
            raise LibertyError("table %s has no values" % group.kind)
        self.values = [numbers(row) for row in rows]
        if len(self.indices) == 2:
            if len(self.values) != len(self.indices[0]) or any(len(r) != len(self.indices[1]) for r in self.values):
                raise LibertyError("table %s does not match its index" % group.kind)
        elif len(self.indices) == 1:
            if len(self.values) == 1 and len(self.values[0]) == len(self.indices[0]):
                self.values = [[v] for v in self.values[0]]
            if len(self.values) != len(self.indices[0]):
                raise LibertyError("table %s does not match its index" % group.kind)

    def all_values(self):
        return [value for row in self.values for value in row]

    def at(self, **given):
        """The value at the given variables, e.g. at(related_pin_transition=20); a variable not given takes its
        smallest index."""
        point = [given.get(variable, index[0]) for variable, index in zip(self.variables, self.indices)]
        if not point:
            return self.values[0][0]
        if len(point) == 1:
            return interpolate(self.indices[0], [row[0] for row in self.values], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])


def interpolate(index, values, x):
    if len(index) == 1 or x <= index[0]:
        return values[0]
    if x >= index[-1]:
        return values[-1]
    for i in range(len(index) - 1):
        if index[i] <= x <= index[i + 1]:
            share = (x - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[-1]


TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_model(path):
    """The one cell of a timing model: its name, pins with direction, clock flag and timing arcs, and pg pins."""
    try:
        with open(path) as handle:
            library = parse(handle.read())
    except OSError as error:
        raise LibertyError(str(error))
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template") and group.args}
    cells = library.all("cell")
    if len(cells) != 1:
        raise LibertyError("%s holds %d cells, not one" % (path, len(cells)))
    cell = cells[0]
    model = {"library": library.args[0] if library.args else None, "cell": cell.args[0] if cell.args else None,
             "time_unit": library.get("time_unit"), "capacitive_load_unit": library.get("capacitive_load_unit"),
             "pg_pins": {}, "pins": {}}
    for pg in cell.all("pg_pin"):
        model["pg_pins"][pg.args[0]] = {"pg_type": pg.get("pg_type"), "voltage_name": pg.get("voltage_name")}
    pins = cell.all("pin")
    for bus in cell.all("bus"):
        pins += bus.all("pin")
    for pin in pins:
        arcs = []
        for timing in pin.all("timing"):
            arc = {"related_pin": timing.get("related_pin"), "timing_type": timing.get("timing_type", "combinational"),
                   "timing_sense": timing.get("timing_sense"), "sdf_cond": timing.get("sdf_cond"), "tables": {}}
            for table in timing.groups:
                if table.kind in TABLES:
                    arc["tables"][table.kind] = Table(table, templates)
            arcs.append(arc)
        for name in pin.args:
            model["pins"][name] = {"direction": pin.get("direction"), "clock": pin.get("clock") == "true",
                                   "capacitance": float(pin.get("capacitance", "0")),
                                   "max_transition": pin.get("max_transition"), "arcs": arcs}
    return model
