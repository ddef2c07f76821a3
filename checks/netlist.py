"""Reader for the flat Verilog netlists that the layout writes."""

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []

    def loads(self):
        """Net to (instance, pin) of every cell pin on it, and assigns as ('=', target)."""
        found = defaultdict(list)
        for (inst, pin), net in self.pins.items():
            found[net].append((inst, pin))
        for target, source in self.assigns:
            found[source].append(("=", target))
        return found


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not words:
            yield [token]
            continue
        words.append(token)
        if token == ";":
            yield words
            words = []
    if words:
        raise NetlistError("text after the last statement: %s" % " ".join(words[:8]))


def net_of(words):
    """A net reference: name, name[bit] or a constant."""
    if len(words) == 1:
        return identifier(words[0])
    if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
        return "%s[%s]" % (identifier(words[0]), words[2])
    raise NetlistError("net reference not understood: %s" % " ".join(words))


def split_list(words):
    parts, part = [], []
    for word in words + [","]:
        if word == ",":
            parts.append(part)
            part = []
        else:
            part.append(word)
    return parts


def read(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    ended = False
    for words in statements(text):
        head = words[0]
        if ended:
            raise NetlistError("a second module after %s" % netlist.name)
        if head == "module":
            netlist.name = identifier(words[1])
        elif head == "endmodule":
            ended = True
        elif head in DECLARATIONS:
            width = 1
            rest = words[1:-1]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                if rest[2] != ":" or rest[4] != "]":
                    raise NetlistError("range not understood: %s" % " ".join(words))
                width = abs(msb - lsb) + 1
                rest = rest[5:]
            for name in [identifier(w) for w in rest if w != ","]:
                if head != "wire":
                    netlist.ports[name] = head
                netlist.widths[name] = width
        elif head == "assign":
            equals = words.index("=")
            netlist.assigns.append((net_of(words[1:equals]), net_of(words[equals + 1:-1])))
        elif re.match(r"[A-Za-z_]", head) and len(words) > 3 and words[2] == "(":
            master, inst = head, identifier(words[1])
            if inst in netlist.cells:
                raise NetlistError("instance %s appears twice" % inst)
            netlist.cells[inst] = master
            connections = words[3:-2]
            if words[-2] != ")":
                raise NetlistError("instance %s does not close" % inst)
            position = 0
            while position < len(connections):
                if connections[position] == ",":
                    position += 1
                    continue
                if connections[position] != "." or connections[position + 2] != "(":
                    raise NetlistError("connection of %s not understood" % inst)
                pin = connections[position + 1]
                close = connections.index(")", position + 3)
                reference = connections[position + 3:close]
                if reference[:1] == ["{"] and reference[-1:] == ["}"]:
                    bits = split_list(reference[1:-1])
                    for index, bit in enumerate(bits):
                        netlist.pins[(inst, "%s[%d]" % (pin, len(bits) - 1 - index))] = net_of(bit)
                elif reference:
                    netlist.pins[(inst, pin)] = net_of(reference)
                position = close + 1
        else:
            raise NetlistError("statement not understood: %s" % " ".join(words[:8]))
    if netlist.name is None or not ended:
        raise NetlistError("no complete module in %s" % path)
    return netlist
