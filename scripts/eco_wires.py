"""Wiring of DEF nets for the metal-only ECO stage."""

import argparse
import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")
WIRING = re.compile(r"^\s+(\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# Technology and cells

class Tech:
    """Layer widths, via shapes and cell pins of the LEF files, in DEF units."""

    def __init__(self, lef_paths, dbu=1000):
        self.dbu = dbu
        self.widths = {}
        self.kinds = {}
        self.order = []
        self.vias = {}
        self.macros = {}
        for path in lef_paths:
            self._read(path)

    def _number(self, text):
        return int(round(float(text) * self.dbu))

    def _read(self, path):
        block = None
        name = None
        layer = None
        macro = pin = None
        in_obs = False
        for line in lef_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            head = words[0]
            if block is None:
                if head in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = "skip", head
                elif head == "LAYER" and len(words) >= 2:
                    block, name = "layer", words[1]
                    self.order.append(name)
                elif head == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    self.vias[name] = []
                    layer = None
                elif head == "MACRO" and len(words) >= 2:
                    block, name = "macro", words[1]
                    macro = {"size": (0, 0), "pins": {}}
                    self.macros[name] = macro
                    pin = None
                    in_obs = False
                continue
            if head == "END" and len(words) >= 2 and words[1] == name:
                block = name = None
                continue
            if block == "layer":
                if head == "TYPE":
                    self.kinds[name] = words[1]
                elif head == "WIDTH" and len(words) == 2 and name not in self.widths:
                    self.widths[name] = self._number(words[1])
            elif block == "via":
                if head == "LAYER":
                    layer = words[1]
                elif head == "RECT" and layer:
                    x1, y1, x2, y2 = (self._number(word) for word in words[1:5])
                    self.vias[name].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif block == "macro":
                if head == "SIZE":
                    macro["size"] = (self._number(words[1]), self._number(words[3]))
                elif head == "PIN" and pin is None and not in_obs:
                    pin = words[1]
                    macro["pins"][pin] = []
                    layer = None
                elif head == "OBS":
                    in_obs = True
                elif head == "END" and in_obs and len(words) == 1:
                    in_obs = False
                elif head == "END" and pin is not None and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif pin is not None and head == "LAYER":
                    layer = words[1]
                elif pin is not None and head == "RECT" and layer:
                    values = [word for word in words[1:] if word != "MASK"]
                    if values and values[0] in ("MASK",):
                        values = values[2:]
                    x1, y1, x2, y2 = (self._number(word) for word in values[-4:])
                    macro["pins"][pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif pin is not None and head == "POLYGON":
                    raise SystemExit(f"wires: {path}: pin {pin} of {name} has a polygon, which is not read")

    def is_metal(self, layer):
        return self.kinds.get(layer) == "ROUTING"



def lef_lines(path):
    """Lines of a LEF file without comments and quoted strings, which can span lines."""
    with open(path) as file:
        text = file.read()
    kept = []
    index = 0
    in_string = False
    while index < len(text):
        char = text[index]
        if in_string:
            if char == '"':
                in_string = False
            elif char == "\n":
                kept.append(char)
            index += 1
        elif char == '"':
            in_string = True
            kept.append(" ")
            index += 1
        elif char == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        else:
            kept.append(char)
            index += 1
    return [line.strip() for line in "".join(kept).split("\n") if line.strip()]

def layer_range(tech, text):
    """Routing layers of a range such as M2-M7."""
    first, _, last = text.partition("-")
    metals = [layer for layer in tech.order if tech.is_metal(layer)]
    return metals[metals.index(first):metals.index(last or first) + 1]


# DEF reading

class Def:
    """Sections of a DEF file as lists of (name, text), with what the wiring needs."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        self.order = []
        section = None
        with open(path) as file:
            for line in file:
                line = line.rstrip("\n")
                if section is None:
                    match = SECTION.match(line)
                    if match:
                        section = match[1]
                        self.sections[section] = []
                        self.order.append(section)
                    elif line.strip():
                        self.header.append(line)
                    continue
                if line == f"END {section}":
                    section = None
                elif re.match(r"^\s*- ", line):
                    self.sections[section].append([line.split()[1], line])
                elif self.sections[section]:
                    self.sections[section][-1][1] += "\n" + line
                else:
                    raise SystemExit(f"wires: {path}: a line outside a statement in {section}: {line[:80]}")
        if section is not None:
            raise SystemExit(f"wires: {path} ends inside {section}")
        self.dbu = 1000
        for line in self.header:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                self.dbu = int(match[1])
        self.nets = dict(self.sections.get("NETS", []))
        self._components = None

    def add_vias(self, tech):
        """Add the DEF's own via definitions to those of the technology."""
        for name, text in self.sections.get("VIAS", []):
            shapes = []
            words = text.replace(";", " ").split()
            if "VIARULE" in words:
                value = lambda key, count: [int(word) for word in words[words.index(key) + 1:words.index(key) + 1 + count]]
                cut_x, cut_y = value("CUTSIZE", 2)
                space_x, space_y = value("CUTSPACING", 2)
                bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
                rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
                bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
                    raise SystemExit(f"wires: via {name} has an origin, offset or pattern, which is not read")
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                x1, y1 = -width // 2, -height // 2
                x2, y2 = x1 + width, y1 + height
                shapes.append((bottom, (x1 - bottom_x, y1 - bottom_y, x2 + bottom_x, y2 + bottom_y)))
                shapes.append((top, (x1 - top_x, y1 - top_y, x2 + top_x, y2 + top_y)))
            else:
                for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    x1, y1, x2, y2 = (int(match[index]) for index in range(2, 6))
                    shapes.append((match[1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                if "POLYGON" in words:
                    raise SystemExit(f"wires: via {name} has a polygon, which is not read")
            tech.vias[name] = shapes

    def rule_widths(self):
        """Layer widths of each non-default rule."""
        rules = {}
        for name, text in self.sections.get("NONDEFAULTRULES", []):
            rules[name] = {match[1]: int(match[2]) for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        return rules

    def components(self):
        if self._components is None:
            self._components = {}
            for name, text in self.sections.get("COMPONENTS", []):
                words = text.split()
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    self._components[name] = (words[2], int(match[1]), int(match[2]), match[3])
                else:
                    self._components[name] = (words[2], None, None, None)
        return self._components

    def port_shapes(self, name):
        """Metal shapes of a block pin."""
        for pin, text in self.sections.get("PINS", []):
            if pin != name:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not place:
                return []
            x, y, orient = int(place[1]), int(place[2]), place[3]
            shapes = []
            for match in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                x1, y1, x2, y2 = (int(match[index]) for index in range(2, 6))
                corners = [rotate(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                shapes.append((match[1], (min(xs), min(ys), max(xs), max(ys))))
            return shapes
        return []


def rotate(x, y, orient):
    """A block pin's point turned about its origin."""
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def place_rect(rect, size, x, y, orient):
    """A macro's rectangle placed in the design, orientations as DEF gives them."""
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        corners = ((x1, y1), (x2, y2))
    elif orient == "FS":
        corners = ((x1, height - y1), (x2, height - y2))
    elif orient == "FN":
        corners = ((width - x1, y1), (width - x2, y2))
    elif orient == "S":
        corners = ((width - x1, height - y1), (width - x2, height - y2))
    else:
        raise SystemExit(f"wires: orientation {orient} is not read")
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def pin_shapes(design, tech, pin):
    """Metal shapes of a connection (INSTANCE, PIN) or ('PIN', port)."""
    instance, name = pin
    if instance == "PIN":
        return [(layer, rect) for layer, rect in design.port_shapes(name) if tech.is_metal(layer)]
    master, x, y, orient = design.components()[instance]
    macro = tech.macros.get(master)
    if macro is None:
        raise SystemExit(f"wires: no LEF gives cell {master}")
    return [(layer, place_rect(rect, macro["size"], x, y, orient))
            for layer, rect in macro["pins"].get(name, []) if tech.is_metal(layer)]


# Net statements

class Net:
    """A NETS statement: its head lines, connections and one path element a line."""

    def __init__(self, name, text):
        self.name = name
        self.head = []
        self.elements = []
        self.tail = []
        for line in text.split("\n"):
            if WIRING.match(line):
                if self.tail:
                    raise SystemExit(f"wires: net {name}: wiring after other statement parts: {line[:80]}")
                self.elements.append(line)
            elif self.elements:
                self.tail.append(line)
            else:
                self.head.append(line)
        head = " ".join(self.head)
        wiring_start = head.find(" + ")
        self.pins = [tuple(match) for match in CONNECTION.findall(head[:wiring_start] if wiring_start >= 0 else head)]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        self.rule = rule[1] if rule else None
        if self.tail:
            raise SystemExit(f"wires: net {name}: lines after its wiring are not read")

    def text(self, elements=None):
        """The statement with the given element lines, prefixes and the end mark set."""
        elements = self.elements if elements is None else elements
        head = list(self.head)
        if not elements:
            if not head[-1].rstrip().endswith(";"):
                head[-1] = head[-1].rstrip() + " ;"
            return "\n".join(head)
        head[-1] = re.sub(r"\s*;\s*$", "", head[-1])
        lines = []
        for index, line in enumerate(elements):
            body = element_body(line)
            indent = re.match(r"^\s*", line)[0]
            lines.append(f"{indent}{'+ ROUTED' if index == 0 else 'NEW'} {body}")
        lines[-1] = lines[-1].rstrip() + " ;"
        return "\n".join(head + lines)


def element_body(line):
    """A path element without its prefix and end mark, spacing as written."""
    body = WIRING.sub("", line, count=1)
    return re.sub(r"\s*;\s*$", "", body)


def element_key(line):
    """A path element in a form that compares equal wherever it stands."""
    return " ".join(element_body(line).split())


def element_shapes(line, tech, rule_widths=None):
    """Metal shapes of one path element: wire segments, vias and patches."""
    words = element_body(line).replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    index = 1
    taper = False
    shapes = []
    point = None
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            taper = True
            index += 1
        elif word == "TAPERRULE":
            raise SystemExit(f"wires: TAPERRULE is not read: {line.strip()[:80]}")
        elif word == "MASK":
            index += 2
        elif word in ("STYLE", "VIRTUAL"):
            raise SystemExit(f"wires: {word} is not read: {line.strip()[:80]}")
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            if point is not None:
                width = (rule_widths or {}).get(layer) if not taper else None
                shapes.append((layer, segment_rect(point, (x, y), width or tech.widths[layer], point[2], extension)))
            point = (x, y, extension)
            index = end + 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            shapes.append((layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])))
            index += 7
        else:
            if word not in tech.vias:
                raise SystemExit(f"wires: unknown via {word}: {line.strip()[:80]}")
            metals = []
            for via_layer, rect in tech.vias[word]:
                if tech.is_metal(via_layer):
                    shapes.append((via_layer, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])))
                    metals.append(via_layer)
            others = [metal for metal in metals if metal != layer]
            if others:
                layer = others[0]
            index += 1
    if point is not None and not shapes:
        # A lone point: a wire of no length, as wide as the layer's wire
        width = tech.widths[layer]
        shapes.append((layer, segment_rect(point, point, width, point[2], point[2])))
    return shapes


def segment_rect(start, end, width, start_extension, end_extension):
    half = width // 2
    x1, y1 = start[0], start[1]
    x2, y2 = end[0], end[1]
    first = half if start_extension is None else start_extension
    last = half if end_extension is None else end_extension
    if y1 == y2:
        if x1 <= x2:
            return (x1 - first, y1 - half, x2 + last, y1 + half)
        return (x2 - last, y1 - half, x1 + first, y1 + half)
    if x1 == x2:
        if y1 <= y2:
            return (x1 - half, y1 - first, x1 + half, y2 + last)
        return (x1 - half, y2 - last, x1 + half, y1 + first)
    raise SystemExit(f"wires: a diagonal segment from {start} to {end}")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    """Manhattan distance between two rectangles, 0 where they touch."""
    return max(0, a[0] - b[2], b[0] - a[2]) + max(0, a[1] - b[3], b[1] - a[3])


class Wiring:
    """The elements of a net and the pins, as nodes that touch each other."""

    def __init__(self, elements, shapes, pins):
        # elements: list of element lines; shapes: list of shape lists; pins: {pin: shapes}
        self.elements = elements
        self.shapes = shapes
        self.pins = pins
        self.nodes = [("e", index) for index in range(len(elements))] + [("p", pin) for pin in pins]
        node_shapes = {("e", index): shapes[index] for index in range(len(elements))}
        node_shapes.update({("p", pin): pin_shape for pin, pin_shape in pins.items()})
        self.node_shapes = node_shapes
        by_layer = defaultdict(list)
        for node, node_shape in node_shapes.items():
            for layer, rect in node_shape:
                by_layer[layer].append((rect, node))
        self.adjacent = {node: set() for node in self.nodes}
        for layer, items in by_layer.items():
            items.sort(key=lambda item: item[0][0])
            for index, (rect, node) in enumerate(items):
                for other_rect, other in items[index + 1:]:
                    if other_rect[0] > rect[2]:
                        break
                    if other != node and touches(rect, other_rect):
                        self.adjacent[node].add(other)
                        self.adjacent[other].add(node)

    def contact(self, node, other):
        """Where two nodes touch: the overlaps of their shapes, layer by layer."""
        regions = []
        for layer, rect in self.node_shapes[node]:
            for other_layer, other_rect in self.node_shapes[other]:
                if layer == other_layer and touches(rect, other_rect):
                    regions.append((layer, (max(rect[0], other_rect[0]), max(rect[1], other_rect[1]),
                                            min(rect[2], other_rect[2]), min(rect[3], other_rect[3]))))
        return regions

    def dangles(self, node, alive):
        """An element dangles if it touches no pin and all it touches meets at one spot of one layer.

        Its neighbours then touch each other there, so taking it off parts nothing.
        A wire between two junctions, or a via with wire above and below, does not
        dangle; nor does an element that lands on a pin.
        """
        regions = []
        for other in self.adjacent[node]:
            if other not in alive:
                continue
            if other[0] == "p":
                return False
            regions.extend(self.contact(node, other))
        if not regions:
            return True
        if len({layer for layer, _ in regions}) > 1:
            return False
        x1 = max(rect[0] for _, rect in regions)
        y1 = max(rect[1] for _, rect in regions)
        x2 = min(rect[2] for _, rect in regions)
        y2 = min(rect[3] for _, rect in regions)
        return x1 <= x2 and y1 <= y2

    def core(self, present, terminals):
        """Elements left after dangling ones are pruned one by one; terminals are the present pins."""
        alive = set(present)
        queue = [node for node in alive if node[0] == "e"]
        while queue:
            node = queue.pop()
            if node not in alive or not self.dangles(node, alive):
                continue
            alive.discard(node)
            queue.extend(other for other in self.adjacent[node] if other in alive and other[0] == "e")
        return {node for node in alive if node[0] == "e"}

    def components(self, present):
        """Connected groups of the present nodes."""
        seen = set()
        groups = []
        for start in present:
            if start in seen:
                continue
            group = {start}
            stack = [start]
            seen.add(start)
            while stack:
                node = stack.pop()
                for other in self.adjacent[node]:
                    if other in present and other not in seen:
                        seen.add(other)
                        group.add(other)
                        stack.append(other)
            groups.append(group)
        return groups

    def unconnected(self, present):
        """Elements of the present nodes in a group without a pin."""
        lone = set()
        for group in self.components(present):
            if not any(node[0] == "p" for node in group):
                lone |= {node for node in group if node[0] == "e"}
        return lone

    def pin_groups(self, present, pins):
        """Number of connected groups that hold the given pins."""
        count = 0
        for group in self.components(present):
            if any(("p", pin) in group for pin in pins):
                count += 1
        return count


def contacts(wiring, pins, elements=None):
    """Element indices whose metal touches one of the pins."""
    indices = range(len(wiring.elements)) if elements is None else elements
    found = []
    for index in indices:
        if any(layer == pin_layer and touches(rect, pin_rect)
               for layer, rect in wiring.shapes[index] for pin in pins for pin_layer, pin_rect in wiring.pins[pin]):
            found.append(index)
    return found


def stub(wiring, released, remaining):
    """Element indices that lead only to released pins, with the pieces hanging from them.

    Every element that lands on a released pin goes, also where the kept wire
    runs on past it (a tie's chain of vias along a row). Then the stub is what
    the pins' spanning wire loses when the released pins stop being terminals:
    elements pruned leaf by leaf from the released pin up to the junction.
    Pieces that hung from those elements and then touch no pin (a patch, a
    via's landing) go with them; pieces that were already loose stay.
    """
    elements = {("e", index) for index in range(len(wiring.elements))}
    landing = {("e", index) for index in contacts(wiring, released)}
    every_pin = {("p", pin) for pin in released + remaining}
    kept_pins = {("p", pin) for pin in remaining}
    spanning = wiring.core(elements | every_pin, every_pin)
    kept_spanning = wiring.core((elements - landing) | kept_pins, kept_pins)
    cut = (spanning - kept_spanning) | landing
    loose_before = wiring.unconnected(elements | every_pin)
    loose_after = wiring.unconnected((elements - cut) | kept_pins)
    return sorted(index for _, index in cut | (loose_after - loose_before))


def net_wiring(design, tech, net, pins=None, extra_elements=()):
    """A Wiring of a net's elements and the metal shapes of its pins."""
    rules = design.rule_widths()
    widths = rules.get(net.rule) if net.rule else None
    elements = list(net.elements) + list(extra_elements)
    shapes = [element_shapes(line, tech, widths) for line in elements]
    pins = net.pins if pins is None else pins
    return Wiring(elements, shapes, {pin: pin_shapes(design, tech, pin) for pin in pins})


def pin_name(pin):
    return pin[1] if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def plain(name):
    return name.replace("\\", "")


def read_tech(arguments, design):
    tech = Tech(arguments.lef, design.dbu)
    design.add_vias(tech)
    return tech


def read_list(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def write_def(design, statements, path):
    """Write a DEF whose NETS statements are given by name; other text as read."""
    with open(design.path) as source, open(path, "w") as output:
        in_nets = False
        for line in source:
            if line.startswith("NETS ") and SECTION.match(line.rstrip("\n")):
                output.write(line)
                for name, text in design.sections["NETS"]:
                    output.write(statements.get(name, text) + "\n")
                in_nets = True
            elif in_nets:
                if line.rstrip("\n") == "END NETS":
                    output.write(line)
                    in_nets = False
            else:
                output.write(line)


# Prune

def prune(arguments):
    start = Def(arguments.start)
    patched = Def(arguments.patched)
    tech = read_tech(arguments, patched)
    signal_layers = layer_range(tech, arguments.signal_layers)
    listed = read_list(arguments.nets)
    for name in arguments.whole:
        if name not in listed:
            raise SystemExit(f"wires: net {name} to be routed whole is not a listed net")
    statements = {}
    plan = []
    report = []
    for name in listed:
        if name not in patched.nets:
            raise SystemExit(f"wires: listed net {name} is not in {patched.path}")
        net = Net(name, patched.nets[name])
        if name not in start.nets:
            plan.append(["whole", name])
            report.append(f"{name}: new net, routed whole")
            if net.elements:
                statements[name] = net.text([])
            continue
        old = Net(name, start.nets[name])
        if name in arguments.whole:
            plan.append(["whole", name])
            report.append(f"{name}: existing net, {len(old.elements)} shapes, routed whole as the make variable "
                          f"ECO_WHOLE asks")
            statements[name] = net.text([])
            continue
        if old.elements != net.elements:
            raise SystemExit(f"wires: net {name} has other wiring in the patched DEF than in the start")
        released = [pin for pin in old.pins if pin not in net.pins]
        gained = [pin for pin in net.pins if pin not in old.pins]
        remaining = [pin for pin in old.pins if pin in net.pins]
        wiring = net_wiring(patched, tech, old)
        removed = stub(wiring, released, remaining) if released else []
        kept = [index for index in range(len(old.elements)) if index not in removed]
        words = (f"{name}: existing net, {len(old.elements)} shapes, released "
                 f"{', '.join(pin_name(pin) for pin in released) or 'none'}, gained "
                 f"{', '.join(pin_name(pin) for pin in gained) or 'none'}, {len(removed)} shapes pruned")
        # The kept wire must stay whole and leave every released pin
        present = {("e", index) for index in kept} | {("p", pin) for pin in remaining}
        before = wiring.pin_groups({("e", index) for index in range(len(old.elements))} |
                                   {("p", pin) for pin in old.pins}, remaining)
        after = wiring.pin_groups(present, remaining)
        if kept and after > before:
            raise SystemExit(f"wires: pruning {name} splits its kept wire: its remaining pins were in "
                             f"{before} groups and would be in {after}")
        for pin in released:
            touching = contacts(wiring, [pin], kept)
            if touching:
                raise SystemExit(f"wires: a kept shape of {name} still touches released pin {pin_name(pin)}: "
                                 f"{element_key(old.elements[touching[0]])}")
        for index in removed:
            report.append(f"  pruned {element_key(old.elements[index])}")
        statements[name] = net.text([old.elements[index] for index in kept])
        if not gained:
            plan.append(["trim", name])
            report.append(words + "; nothing to route")
            continue
        candidates = [index for index in kept if len(wiring.shapes[index]) == 1 and
                      element_body(old.elements[index]).split()[0] in signal_layers and
                      "RECT" not in element_body(old.elements[index]) and
                      len(re.findall(r"\(", element_body(old.elements[index]))) == 2]
        # Take a kept via where no kept segment is left
        # A net whose every old load was released keeps only the vias on its driver's pin,
        # and the branch then starts from the top metal of the nearest of them.
        via_targets = {}
        if not candidates:
            for index in kept:
                metals = [(layer, rect) for layer, rect in wiring.shapes[index]
                          if tech.is_metal(layer) and layer in signal_layers]
                if metals:
                    via_targets[index] = max(metals, key=lambda shape: signal_layers.index(shape[0]))
            candidates = sorted(via_targets)
        if not candidates:
            plan.append(["whole", name])
            statements[name] = net.text([])
            report.append(words + "; no kept segment on the signal layers, so it is routed whole")
            if kept:
                raise SystemExit(f"wires: net {name} keeps {len(kept)} shapes and none is a segment to branch from")
            continue
        gained_shapes = [shape for pin in gained for shape in pin_shapes(patched, tech, pin)]
        if not gained_shapes:
            raise SystemExit(f"wires: gained pins of {name} have no metal shapes")
        distance = lambda index: min(gap(rect, pin_rect) for _, rect in wiring.shapes[index] for _, pin_rect in gained_shapes)
        nearest = min(candidates, key=lambda index: (distance(index), index))
        layer, rect = via_targets.get(nearest, wiring.shapes[nearest][0])

        # Narrow the target to the part of the segment nearest the gained pins
        # The router may reach a long target at its far end and lay the branch over
        # the kept wire, which the check then reads as an overlap of the net.
        pin_rect = min((pin_rect for _, pin_rect in gained_shapes), key=lambda other: gap(rect, other))
        x1, y1, x2, y2 = rect
        half = max(min(x2 - x1, y2 - y1), 100)
        if x2 - x1 > y2 - y1:
            centre = min(max((pin_rect[0] + pin_rect[2]) // 2, x1), x2)
            rect = (max(x1, centre - half), y1, min(x2, centre + half), y2)
        else:
            centre = min(max((pin_rect[1] + pin_rect[3]) // 2, y1), y2)
            rect = (x1, max(y1, centre - half), x2, min(y2, centre + half))
        pin_distance = lambda pin: min(gap(rect_a, rect_b) for _, rect_a in wiring.pins[pin] for _, rect_b in gained_shapes)
        nearest_pin = min(remaining, key=lambda pin: (pin_distance(pin), pin_name(pin))) if remaining else None
        plan.append(["branch", name, layer, " ".join(str(value) for value in rect),
                     pin_name(nearest_pin) if nearest_pin else "-", " ".join(pin_name(pin) for pin in gained)])
        report.append(words + f"; branch from {element_key(old.elements[nearest])} ({distance(nearest)} nm from the "
                      f"gained pins), nearest remaining pin {pin_name(nearest_pin) if nearest_pin else 'none'}")
    write_def(patched, statements, arguments.out)
    with open(arguments.plan, "w") as file:
        file.writelines("\t".join(fields) + "\n" for fields in plan)
    with open(arguments.report, "w") as file:
        file.writelines(line + "\n" for line in report)
    for line in report:
        if not line.startswith("  "):
            print(f"wires: {line}")
    print(f"wires: wrote {arguments.out} and {arguments.plan}")
    return 0


# Splice

def element_length(line):
    """Centre-line length of a path element's wire segments."""
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", element_body(line))
    length = 0
    previous = None
    for x, y in points:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        if previous is not None and "RECT" not in element_body(line):
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length


def is_via(line, tech):
    """Whether a path element places a via."""
    return any(word in tech.vias for word in element_body(line).split()[1:])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


SEGMENT = re.compile(r"^(\S+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$")


def plain_segment(line):
    """(layer, axis, track, low, high) of a two-point wire with default extensions, else None."""
    found = SEGMENT.match(" ".join(element_body(line).split()))
    if not found:
        return None
    layer, x1, y1, x2, y2 = found.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    if y1 == y2 and x1 != x2:
        return (layer, "x", y1, min(x1, x2), max(x1, x2))
    if x1 == x2 and y1 != y2:
        return (layer, "y", x1, min(y1, y2), max(y1, y2))
    return None


def clip_overlaps(name, kept_lines, branch_lines):
    """Cut the part of each branch wire that runs along a kept wire of the same track."""
    kept_segments = [segment for segment in map(plain_segment, kept_lines) if segment]
    clipped = []
    for line in branch_lines:
        segment = plain_segment(line)
        if segment:
            layer, axis, track, low, high = segment
            for kept_layer, kept_axis, kept_track, kept_low, kept_high in kept_segments:
                if (kept_layer, kept_axis, kept_track) != (layer, axis, track):
                    continue
                if max(low, kept_low) >= min(high, kept_high):
                    continue
                if kept_low <= low and high > kept_high:
                    low = kept_high
                elif low < kept_low and high <= kept_high:
                    high = kept_low
            if (low, high) != segment[3:]:
                indent = re.match(r"^\s*", line)[0]
                if axis == "x":
                    new_line = f"{indent}NEW {layer} ( {low} {track} ) ( {high} * )"
                else:
                    new_line = f"{indent}NEW {layer} ( {track} {low} ) ( * {high} )"
                print(f"wires: {name}: cut the branch wire {element_key(line)} to {element_key(new_line)}, "
                      f"which runs along the kept wire")
                line = new_line
        clipped.append(line)
    return clipped


def splice(arguments):
    pruned = Def(arguments.pruned)
    routed = Def(arguments.routed)
    tech = read_tech(arguments, pruned)
    if pruned.sections.get("VIAS") != routed.sections.get("VIAS"):
        raise SystemExit("wires: the route changed the design's via definitions")
    statements = {}
    with open(arguments.plan) as file:
        plan = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    for fields in plan:
        kind, name = fields[0], fields[1]
        if name not in routed.nets or name not in pruned.nets:
            raise SystemExit(f"wires: net {name} is missing from a DEF")
        if kind == "whole":
            statements[name] = routed.nets[name]
            print(f"wires: {name}: routed whole, {len(Net(name, routed.nets[name]).elements)} shapes")
        elif kind == "branch":
            kept = Net(name, pruned.nets[name])
            branch = Net(name, routed.nets[name])
            if not branch.elements:
                raise SystemExit(f"wires: net {name} has no branch after the route")
            # The router may run a wire or patch along the target on the kept
            # segment: such a shape adds no metal, and the router's check reads a
            # wire of a net that overlaps its own as a fault, so it is dropped.
            rules = pruned.rule_widths()
            widths = rules.get(kept.rule) if kept.rule else None
            kept_shapes = [shape for line in kept.elements for shape in element_shapes(line, tech, widths)]
            inside = []
            for line in branch.elements:
                shapes = element_shapes(line, tech, widths)
                if not is_via(line, tech) and all(any(layer == kept_layer and contains(kept_rect, rect)
                                                      for kept_layer, kept_rect in kept_shapes)
                                                  for layer, rect in shapes):
                    inside.append(line)
            if inside:
                print(f"wires: {name}: dropped {len(inside)} branch shapes that lie inside the kept wire: "
                      f"{'; '.join(element_key(line) for line in inside)}")
                branch.elements = [line for line in branch.elements if line not in inside]
            branch.elements = clip_overlaps(name, kept.elements, branch.elements)
            common = set(map(element_key, kept.elements)) & set(map(element_key, branch.elements))
            if common:
                raise SystemExit(f"wires: the branch of {name} repeats {len(common)} kept shapes, "
                                 f"such as {sorted(common)[0]}")
            indent = re.match(r"^\s*", kept.elements[0] if kept.elements else branch.elements[0])[0]
            added = [f"{indent}NEW {element_body(line)}" for line in branch.elements]
            statements[name] = kept.text(kept.elements + added)
            print(f"wires: {name}: kept {len(kept.elements)} shapes, added a branch of {len(added)} shapes "
                  f"and {sum(map(element_length, added)) / pruned.dbu:.3f} um of wire")
        elif kind != "trim":
            raise SystemExit(f"wires: unknown plan line {fields}")
    write_def(pruned, statements, arguments.out)
    print(f"wires: spliced {len(statements)} routed nets into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prune", help="prune released pins' stubs and plan the route")
    command.add_argument("--start", required=True, help="DEF of the routed database before the ECO")
    command.add_argument("--patched", required=True, help="patched DEF: new connections, old wiring")
    command.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    command.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    command.add_argument("--signal-layers", required=True, help="routing layers of signals, such as M2-M7")
    command.add_argument("--out", required=True, help="pruned DEF")
    command.add_argument("--plan", required=True, help="route plan, one net a line")
    command.add_argument("--report", required=True, help="what was pruned and where each branch starts")
    command.add_argument("--whole", nargs="*", default=[], help="existing nets to route whole all the same")
    command = commands.add_parser("splice", help="splice routed nets and branches into the pruned DEF")
    command.add_argument("--pruned", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return prune(arguments) if arguments.command == "prune" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
