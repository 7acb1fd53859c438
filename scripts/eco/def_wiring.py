"""Routed DEF nets as wiring graphs, for a metal-only change."""

import collections
import re

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
NET_HEAD = re.compile(r"^\s*- (\S+)(.*)$")
PIN = re.compile(r"\( (\S+) (\S+) \)")
ELEMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) (.*?)\s*(;?)\s*$")


class Element:
    """One segment, via or patch of a regular route."""

    def __init__(self, layer, x, y, rest):
        self.layer = layer
        self.x = x
        self.y = y
        self.kind = None
        self.end = None
        self.via = None
        self.rect = None
        segment = re.match(r"^\( (-?\d+|\*) (-?\d+|\*) \)$", rest)
        via = re.match(r"^(VIA(\d)(\d)\S*)$", rest)
        patch = re.match(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", rest)
        if segment:
            self.kind = "segment"
            end_x = x if segment.group(1) == "*" else int(segment.group(1))
            end_y = y if segment.group(2) == "*" else int(segment.group(2))
            self.end = (end_x, end_y)
        elif via:
            self.kind = "via"
            self.via = via.group(1)
            self.top = "M" + via.group(3)
        elif patch:
            self.kind = "patch"
            self.rect = tuple(int(value) for value in patch.groups())
        else:
            raise ValueError(f"unparsed route element '{rest}'")

    def text(self, first):
        lead = "+ ROUTED" if first else "NEW"
        if self.kind == "segment":
            end_x = "*" if self.end[0] == self.x else str(self.end[0])
            end_y = "*" if self.end[1] == self.y else str(self.end[1])
            body = f"( {end_x} {end_y} )"
        elif self.kind == "via":
            body = self.via
        else:
            body = "RECT ( {} {} {} {} )".format(*self.rect)
        return f"{lead} {self.layer} ( {self.x} {self.y} ) {body}"

    def layers(self):
        """Layers that the element draws on, cut layers named V1 to V8."""
        if self.kind == "via":
            return [self.layer, "V" + self.layer[1:], self.top]
        return [self.layer]

    def nodes(self):
        if self.kind == "segment":
            return [(self.layer, self.x, self.y), (self.layer,) + self.end]
        if self.kind == "via":
            return [(self.layer, self.x, self.y), (self.top, self.x, self.y)]
        return [(self.layer, self.x, self.y)]

    def key(self):
        return self.text(False)


class Net:
    def __init__(self, name, pins, use):
        self.name = name
        self.pins = pins
        self.use = use
        self.elements = []

    def text(self):
        lines = [f"    - {self.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in self.pins)
                 + (f" + USE {self.use}" if self.use else "")]
        for index, element in enumerate(self.elements):
            lines.append("      " + element.text(index == 0))
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"

    def layer_counts(self):
        counts = collections.Counter()
        for element in self.elements:
            for layer in element.layers():
                counts[layer] += 1
        return counts


class Def:
    """A DEF file with its NETS section parsed and the rest kept as text."""

    def __init__(self, path):
        self.head = []
        self.tail = []
        self.nets = collections.OrderedDict()
        self.components = {}
        section = "head"
        header = ""
        current = None
        with open(path) as source:
            for line in source:
                if section == "head":
                    if line.startswith("NETS "):
                        section = "nets"
                        continue
                    self.head.append(line)
                    place = re.match(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if place:
                        self.components[place.group(1)] = (place.group(2), int(place.group(3)),
                                                           int(place.group(4)), place.group(5))
                    continue
                if section == "tail":
                    self.tail.append(line)
                    continue
                if line.startswith("END NETS"):
                    section = "tail"
                    self.tail.append(line)
                    continue
                stripped = line.strip()
                if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
                    if header:
                        current = self._start(header)
                        header = ""
                    element = ELEMENT.match(line)
                    if not element or current is None:
                        raise ValueError(f"unparsed line in NETS: {line.rstrip()}")
                    current.elements.append(Element(element.group(1), int(element.group(2)),
                                                    int(element.group(3)), element.group(4)))
                    if element.group(5):
                        current = None
                    continue
                header += " " + stripped
                if header.rstrip().endswith(";"):
                    self._start(header)
                    header = ""
                    current = None
        if header or current is not None or section != "tail":
            raise ValueError(f"{path}: NETS section not closed")

    def _start(self, header):
        match = NET_HEAD.match(header.strip().rstrip(";"))
        if not match:
            raise ValueError(f"unparsed net header: {header}")
        use = re.search(r"\+ USE (\S+)", header)
        net = Net(match.group(1), PIN.findall(match.group(2)), use.group(1) if use else None)
        self.nets[net.name] = net
        return net

    def write(self, path):
        with open(path, "w") as sink:
            sink.writelines(self.head)
            sink.write(f"NETS {len(self.nets)} ;\n")
            for net in self.nets.values():
                sink.write(net.text())
            sink.writelines(self.tail)


def read_pin_boxes(lef_paths):
    """Pin rectangles on M1 and M2 of every cell, in database units from the origin."""
    cells = {}
    for path in lef_paths:
        macro = None
        pin = None
        layer = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": collections.defaultdict(list)}
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT" and layer in ("M1", "M2"):
                    cells[macro]["pins"][pin].append(
                        (layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def pin_rects(design, cells, inst, pin):
    master, origin_x, origin_y, orient = design.components[inst]
    width, height = cells[master]["size"]
    rects = []
    for layer, x1, y1, x2, y2 in cells[master]["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            raise ValueError(f"orientation {orient} of {inst}")
        rects.append((layer, origin_x + box[0], origin_y + box[1], origin_x + box[2], origin_y + box[3]))
    return rects


def inside(node, rects):
    layer, x, y = node
    return any(layer == rect_layer and x1 <= x <= x2 and y1 <= y <= y2 for rect_layer, x1, y1, x2, y2 in rects)


def graph(elements):
    """Node incidence of the segments and vias, with segments split where a node lies on them."""
    points = collections.defaultdict(set)
    for element in elements:
        if element.kind != "patch":
            for node in element.nodes():
                points[node[0]].add(node[1:])
    incidence = collections.defaultdict(list)
    for index, element in enumerate(elements):
        if element.kind == "segment":
            (x1, y1), (x2, y2) = (element.x, element.y), element.end
            for x, y in points[element.layer]:
                if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    incidence[(element.layer, x, y)].append(index)
        elif element.kind == "via":
            for node in element.nodes():
                incidence[node].append(index)
    return incidence


def remove_branch(net, rects_of_pin, rects_of_others):
    """Drop the wiring that serves only the given pin; return the dropped elements."""
    elements = list(net.elements)
    removed = set()
    incidence = graph(elements)
    for node, indices in incidence.items():
        if inside(node, rects_of_pin) and not inside(node, rects_of_others):
            removed.update(indices)
    if not removed:
        return []
    changed = True
    while changed:
        changed = False
        degree = collections.Counter()
        for node, indices in incidence.items():
            live = [index for index in indices if index not in removed]
            degree[node] = len(set(live))
        for node, indices in incidence.items():
            live = set(index for index in indices if index not in removed)
            if len(live) == 1 and not inside(node, rects_of_others):
                index = next(iter(live))
                element = elements[index]
                if element.kind == "segment":
                    ends = [(element.layer, element.x, element.y), (element.layer,) + element.end]
                    if node not in ends:
                        continue
                removed.add(index)
                changed = True
    live_nodes = set()
    for node, indices in incidence.items():
        if any(index not in removed for index in indices):
            live_nodes.add(node)
    for index, element in enumerate(elements):
        if element.kind == "patch" and (element.layer, element.x, element.y) not in live_nodes:
            removed.add(index)
    net.elements = [element for index, element in enumerate(elements) if index not in removed]
    return [elements[index] for index in sorted(removed)]


def connected(net, pin_rect_sets):
    """True when the wiring, joined through the pins' own metal, is one piece and
    touches every pin."""
    elements = [element for element in net.elements if element.kind != "patch"]
    if not elements:
        return len(pin_rect_sets) <= 1
    incidence = graph(elements)
    parent = list(range(len(elements)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for indices in incidence.values():
        for index in indices[1:]:
            parent[find(index)] = find(indices[0])
    for rects in pin_rect_sets:
        touching = [index for node, indices in incidence.items() if inside(node, rects) for index in indices]
        if not touching:
            return False
        for index in touching[1:]:
            parent[find(index)] = find(touching[0])
    return len({find(index) for index in range(len(elements))}) == 1
