"""Routes a metal-only change around the layout's wiring, which it keeps.

hold:       writes a scratch DEF in which every routed net is special wiring,
            so that the router can neither move nor rip it up. A touched
            net keeps its old wiring but for the pieces that land on the
            pins that left it, and each new load of an old net gets a branch
            from the net's kept pin nearest to it. New nets and the spare
            clusters' tie nets are routed whole.
splice:     puts the kept wiring and the routed branches and nets into the
            changed DEF, whose other nets keep their wiring as it was.
violations: fails on the scratch route's violations that touch new wiring.
layers:     writes the layers on which the touched nets' wiring differs
            between the start and the final DEF.
check:      holds a final DEF to the wiring rule.

The DEF is the router's own writing: regular wiring of paths with the
default width of each layer and half a width of extension at both ends,
vias at points, and patches (RECT) relative to a point.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

NET_START = re.compile(r"^\s*-\s+(\S+)")


def fail(message):
    sys.exit(f"FAIL eco hold: {message}")


def read(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def plain(name):
    return name.replace("\\", "")


def section(lines, name):
    """Index of the section's header line and of its END line."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """The entries of a section, each a list of lines, in order."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        if NET_START.match(line) and (current is None or current[-1].rstrip().endswith(";")):
            current = [line]
            found.append(current)
        elif current is not None:
            current.append(line)
        elif line.strip():
            fail(f"cannot read '{line.strip()[:60]}'")
    for entry in found:
        if not entry[-1].rstrip().endswith(";"):
            fail(f"the entry of {NET_START.match(entry[0]).group(1)} does not end")
    return found


def net_entries(path):
    """The lines of a DEF and its nets, by plain name, with their text."""
    lines = read(path)
    start, end = section(lines, "NETS")
    nets = {}
    for entry in entries(lines, start, end):
        nets[plain(NET_START.match(entry[0]).group(1))] = " ".join(line.strip() for line in entry)
    return lines, nets


def names(path):
    try:
        return {plain(line.strip()) for line in open(path) if line.strip()}
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# TECHNOLOGY
class Tech:
    def __init__(self, lef, def_lines):
        units = next((int(line.split()[3]) for line in def_lines if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            fail("the DEF has no UNITS line")
        self.widths = {}
        self.order = []
        self.vias = {}
        layer = None
        via = None
        for line in read(lef):
            match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
            if match and via is None:
                layer = match.group(1)
                self.order.append(layer)
                continue
            match = re.match(r"^\s*VIA\s+(\S+)", line)
            if match and layer is None:
                via = match.group(1)
                self.vias[via] = []
                current = None
                continue
            if via is not None:
                match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if match:
                    current = match.group(1)
                match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if match:
                    x1, y1, x2, y2 = (round(float(v) * units) for v in match.groups())
                    self.vias[via].append((current, x1, y1, x2, y2))
                if re.match(rf"^\s*END\s+{re.escape(via)}\s*$", line):
                    via = None
                continue
            match = re.match(r"^\s*WIDTH\s+([\d.]+)\s*;", line)
            if match and layer and layer not in self.widths:
                self.widths[layer] = round(float(match.group(1)) * units)
            if layer and re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", line):
                layer = None
        if not self.widths:
            fail(f"no layer widths in {lef}")
        # Vias that the DEF defines by rectangles
        start, end = section(def_lines, "VIAS")
        for line in def_lines[start + 1:end]:
            match = re.match(r"^\s*-\s+(\S+)\s+(.*)", line)
            if match and "+ RECT" in match.group(2):
                self.vias[match.group(1)] = [
                    (layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                    re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]

    def rank(self, layer):
        return self.order.index(layer) if layer in self.order else -1

    def via_layers(self, via):
        """Bottom metal, cut and top metal of a via, by the stack order."""
        if via not in self.vias or len({layer for layer, *_ in self.vias[via]}) != 3:
            fail(f"via {via} has no three-layer definition")
        return sorted({layer for layer, *_ in self.vias[via]}, key=self.rank)

    def is_metal(self, layer):
        return layer.startswith("M")


# WIRING
# An element is one of
#   ("wire", layer, x1, y1, x2, y2)     centre line, points sorted
#   ("via", layer, name, x, y)
#   ("rect", layer, x, y, dx1, dy1, dx2, dy2)
def wiring(text):
    """Elements of one net's regular wiring."""
    routed = text.find("+ ROUTED")
    if routed < 0:
        return []
    body = text[routed + len("+ ROUTED"):].rstrip(" ;")
    body = re.split(r"\s\+\s(?!ROUTED)", body)[0]
    found = []
    for part in re.split(r"\bNEW\b", body):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"cannot read a point of {text[:60]}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                if points:
                    first, second = sorted([points[-1], (x, y)])
                    found.append(("wire", layer, *first, *second))
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
                x, y = points[-1]
                found.append(("rect", layer, x, y, dx1, dy1, dx2, dy2))
                index = close + 1
            elif token in ("VIRTUAL", "MASK", "STYLE"):
                fail(f"{token} wiring is not read: {text[:60]}")
            else:
                x, y = points[-1]
                found.append(("via", layer, token, x, y))
                index += 1
    return found


def text_of(element):
    if element[0] == "wire":
        _, layer, x1, y1, x2, y2 = element
        return f"{layer} ( {x1} {y1} ) ( {x2} {y2} )"
    if element[0] == "via":
        _, layer, name, x, y = element
        return f"{layer} ( {x} {y} ) {name}"
    _, layer, x, y, dx1, dy1, dx2, dy2 = element
    return f"{layer} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"


def shapes(element, tech):
    """Rectangles of an element, each (layer, x1, y1, x2, y2)."""
    if element[0] == "wire":
        _, layer, x1, y1, x2, y2 = element
        half = tech.widths[layer] // 2
        return [(layer, x1 - half, y1 - half, x2 + half, y2 + half)]
    if element[0] == "via":
        _, _, name, x, y = element
        if name not in tech.vias:
            fail(f"unknown via {name}")
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in tech.vias[name]]
    _, layer, x, y, dx1, dy1, dx2, dy2 = element
    return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]


def overlap(a, b):
    """Two rectangles on one layer share area."""
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def element_layers(element, tech):
    if element[0] == "via":
        return tech.via_layers(element[2])
    return [element[1]]


def points_of(elements, tech):
    """Wire ends and via points, by layer."""
    found = defaultdict(set)
    for element in elements:
        if element[0] == "wire":
            found[element[1]] |= {element[2:4], element[4:6]}
        elif element[0] == "via":
            bottom, _, top = tech.via_layers(element[2])
            found[bottom].add(element[3:5])
            found[top].add(element[3:5])
    return found


def split(elements, points):
    """Wires cut into pieces at the given points that lie inside them."""
    found = []
    for element in elements:
        if element[0] != "wire":
            found.append(element)
            continue
        _, layer, x1, y1, x2, y2 = element
        ends = sorted({(x1, y1), (x2, y2)} | {(x, y) for x, y in points.get(layer, ())
                                              if x1 <= x <= x2 and y1 <= y <= y2})
        found.extend(("wire", layer, *a, *b) for a, b in zip(ends, ends[1:]))
    return found


def runs(elements):
    """Wires merged into maximal runs along each track, and the rest."""
    tracks = defaultdict(list)
    rest = Counter()
    for element in elements:
        if element[0] != "wire":
            rest[element] += 1
            continue
        _, layer, x1, y1, x2, y2 = element
        if y1 == y2:
            tracks[(layer, "y", y1)].append((x1, x2))
        else:
            tracks[(layer, "x", x1)].append((y1, y2))
    merged = {}
    for track, spans in tracks.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[track] = [tuple(span) for span in joined]
    return merged, rest


def uncovered(spans, cover):
    """Length of the spans outside the cover (both sorted, disjoint)."""
    total = 0
    for low, high in spans:
        for cover_low, cover_high in cover:
            if cover_high <= low or cover_low >= high:
                continue
            if cover_low > low:
                total += cover_low - low
            low = max(low, cover_high)
            if low >= high:
                break
        total += max(0, high - low)
    return total


def overlaps(elements):
    """Two wires of a net run along one track over a common length."""
    tracks = defaultdict(list)
    for element in elements:
        if element[0] == "wire":
            _, layer, x1, y1, x2, y2 = element
            tracks[(layer, "y", y1) if y1 == y2 else (layer, "x", x1)].append((x1, x2) if y1 == y2 else (y1, y2))
    for spans in tracks.values():
        spans.sort()
        if any(low < previous_high for (_, previous_high), (low, _) in zip(spans, spans[1:])):
            return True
    return False


def metal_pieces(elements, pins, tech):
    """Pieces of a net's wiring joined at wire ends and vias alone, as the
    extraction joins them, with the pins that reach each point; and the
    pins that no point reaches."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    points = points_of(elements, tech)
    for element in elements:
        if element[0] == "wire":
            parent[find((element[1], *element[2:4]))] = find((element[1], *element[4:6]))
        elif element[0] == "via":
            bottom, _, top = tech.via_layers(element[2])
            parent[find((bottom, *element[3:5]))] = find((top, *element[3:5]))
    unreached = []
    for name, rects in pins.items():
        reached = [(layer, x, y) for layer, x1, y1, x2, y2 in rects for x, y in points.get(layer, ())
                   if x1 <= x <= x2 and y1 <= y <= y2]
        if not reached:
            unreached.append(name)
        for node in reached:
            parent[find(("pin", name))] = find(node)
    return len({find(node) for node in list(parent) if node[0] != "pin"}), unreached


# PINS
def read_pins(path):
    """Pins of the touched nets: net -> list of (inst, pin, state, shapes)."""
    pins = defaultdict(list)
    try:
        lines = open(path).readlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 5 or fields[3] not in ("kept", "joined", "left"):
            fail(f"cannot read the pin line '{line.strip()[:60]}'")
        rects = []
        for field in fields[4:]:
            layer, coordinates = field.split(":")
            rects.append((layer,) + tuple(int(v) for v in coordinates.split(",")))
        pins[plain(fields[0])].append((plain(fields[1]), fields[2], fields[3], rects))
    return pins


def lands_on(element, pin_rects, tech):
    """The element has metal on one of the pin's metal shapes."""
    return any(overlap(shape, rect) for shape in shapes(element, tech) if tech.is_metal(shape[0])
               for rect in pin_rects if tech.is_metal(rect[0]))


def on_wire(element, layer, x, y):
    return element[0] == "wire" and element[1] == layer and element[2] <= x <= element[4] and element[3] <= y <= element[5]


def cut(elements, left_pins, kept_pins, tech, trim=("M2", "M3")):
    """Takes the wiring of the pins that left a net off it.

    First the pieces that land on those pins go, then each wire on the trim
    layers that they leave with a free end, so that the stub ends above the
    pin and leaves its way in open. A via or patch that then stands alone
    on one of its metal layers, with no wire, via or pin at its point
    there, goes too, so that no lone via enclosure is left (minimum area).
    Wiring above the trim layers stays, as the stub of the old branch.
    """
    kept_rects = [rect for rects in kept_pins.values() for rect in rects if tech.is_metal(rect[0])]
    removed = set()
    # The landings on kept pins stay, with the wires that meet them.
    landings = {i for i, element in enumerate(elements) if element[0] != "wire"
                and any(lands_on(element, rects, tech) for rects in kept_pins.values())}

    def layers_at(element):
        """The element's metal layers with their points."""
        if element[0] == "via":
            bottom, _, top = tech.via_layers(element[2])
            return [(bottom, element[3], element[4]), (top, element[3], element[4])]
        if element[0] == "rect":
            return [(element[1], element[2], element[3])]
        return [(element[1], element[2], element[3]), (element[1], element[4], element[5])]

    def held(index, layer, x, y):
        """A wire, a via or a kept pin meets this point of the element."""
        for other, element in enumerate(elements):
            if other == index or other in removed:
                continue
            if on_wire(element, layer, x, y):
                return True
            if element[0] == "via" and element[3:] == (x, y) and layer in tech.via_layers(element[2])[::2]:
                return True
        return any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in kept_rects)

    def take(indices):
        work = list(indices)
        removed.update(indices)
        while work:
            gone = work.pop()
            points = set(layers_at(elements[gone]))
            for index, element in enumerate(elements):
                if index in removed or index in landings or element[0] == "wire":
                    continue
                for layer, x, y in layers_at(element):
                    near = (layer, x, y) in points or on_wire(elements[gone], layer, x, y)
                    if near and not held(index, layer, x, y):
                        removed.add(index)
                        work.append(index)
                        break

    take({i for i, element in enumerate(elements) if any(lands_on(element, rects, tech) for rects in left_pins)})

    def exposes(index):
        """Taking this wire off would leave a via alone whose top enclosure
        widens the end of a kept wire above, whose end would then change."""
        element = elements[index]
        for layer, x, y in layers_at(element):
            for other, via in enumerate(elements):
                if other in removed or via[0] != "via" or via[3:] != (x, y):
                    continue
                bottom, _, top = tech.via_layers(via[2])
                if bottom != layer:
                    continue
                if any(on_wire(wire, layer, x, y) for k, wire in enumerate(elements)
                       if k not in removed and k != index):
                    continue
                through = [wire for k, wire in enumerate(elements) if k not in removed and on_wire(wire, top, x, y)]
                inside = any((wire[2], wire[3]) != (x, y) and (wire[4], wire[5]) != (x, y) for wire in through)
                if not inside and len(through) < 2:
                    return True
        return False

    while trim and removed:
        ends = {point for index in removed for point in layers_at(elements[index]) if point[0] in trim}
        landing_points = {point for index in landings for point in layers_at(elements[index])}
        trimmed = set()
        for index, element in enumerate(elements):
            if index in removed or element[0] != "wire" or element[1] not in trim:
                continue
            if not any(on_wire(element, *point) for point in ends):
                continue
            if any(on_wire(element, *point) for point in landing_points):
                continue
            # Above the first trim layer a wire goes only as a jog of a via
            # stack, or where its via above sits inside a kept wire.
            jog = element[4] - element[2] + element[5] - element[3] < 2 * tech.widths[element[1]]
            if element[1] != trim[0] and not jog and exposes(index):
                continue
            if any(not held(index, *point) for point in layers_at(element)):
                trimmed.add(index)
        if not trimmed:
            break
        take(trimmed)
    return [e for i, e in enumerate(elements) if i not in removed], [e for i, e in enumerate(elements) if i in removed]


# GRAPH OF A NET
def graph(elements, pins, tech):
    """Edges of a net's wiring with its pins as terminals.

    Nodes are (layer, x, y) points and ("pin", name) terminals; edges are
    wire pieces (with their length), vias, and a pin's reach to the points
    on its shapes. Patches join no nodes.
    """
    edges = []
    points = defaultdict(set)
    for element in elements:
        if element[0] == "via":
            _, _, name, x, y = element
            bottom, _, top = tech.via_layers(name)
            points[bottom].add((x, y))
            points[top].add((x, y))
            edges.append(((bottom, x, y), (top, x, y), 0))
        elif element[0] == "wire":
            _, layer, x1, y1, x2, y2 = element
            points[layer].add((x1, y1))
            points[layer].add((x2, y2))
    # Wires split at the points that lie on them (junctions)
    for element in elements:
        if element[0] != "wire":
            continue
        _, layer, x1, y1, x2, y2 = element
        ends = sorted({(x, y) for x, y in points[layer] if x1 <= x <= x2 and y1 <= y <= y2} | {(x1, y1), (x2, y2)})
        for (ax, ay), (bx, by) in zip(ends, ends[1:]):
            edges.append(((layer, ax, ay), (layer, bx, by), abs(bx - ax) + abs(by - ay)))
    for name, rects in pins.items():
        for layer, x1, y1, x2, y2 in rects:
            for x, y in points.get(layer, ()):
                if x1 <= x <= x2 and y1 <= y <= y2:
                    edges.append((("pin", name), (layer, x, y), 0))
    return edges


def dead(edges):
    """The edges left over when leaves that are not pins are taken off
    until none is left: wiring that joins no pins."""
    alive = list(edges)
    while True:
        degree = Counter()
        for a, b, *_ in alive:
            degree[a] += 1
            degree[b] += 1
        leaves = {node for node, count in degree.items() if count <= 1 and node[0] != "pin"}
        if not leaves:
            break
        alive = [edge for edge in alive if edge[0] not in leaves and edge[1] not in leaves]
    kept = set(alive)
    return [edge for edge in edges if edge not in kept]


def analyse(elements, pins, tech):
    """Pins that the wiring does not reach or join, and its stubs."""
    edges = graph(elements, pins, tech)
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b, _ in edges:
        parent[find(a)] = find(b)
    unreached = [name for name in pins if ("pin", name) not in parent]
    groups = {find(("pin", name)) for name in pins if ("pin", name) in parent}
    stub = dead(edges)
    # Stubs: connected pieces of dead wiring that hold wire
    parent.clear()
    for a, b, _ in stub:
        parent[find(a)] = find(b)
    stubs = len({find(a) for a, _, length in stub if length})
    return {"pieces": len(groups), "unreached": unreached,
            "stub_length": sum(length for _, _, length in stub), "stubs": stubs}


# SCRATCH DEF
def special_text(name, connections, use, elements, tech):
    """A special net that holds the elements as fixed rectangles and vias."""
    text = [f"    - {name} {connections} + USE {use}".replace("  ", " ")]
    vias = [e for e in elements if e[0] == "via"]
    for element in elements:
        if element[0] != "via":
            for layer, x1, y1, x2, y2 in shapes(element, tech):
                text.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    # Vias as points of special paths: a path holds only the via.
    for index, (_, _, via, x, y) in enumerate(vias):
        text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {tech.via_layers(via)[0]} 0 ( {x} {y} ) {via}")
    text[-1] += " ;"
    return text


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def header(text):
    """Name, connection pairs and use of a net entry."""
    routed = text.find("+ ROUTED")
    head = (text if routed < 0 else text[:routed]).rstrip(" ;")
    name = NET_START.match(head).group(1)
    options = head.find(" + ")
    pairs = CONNECTION.findall(head[:options] if options >= 0 else head)
    use = re.search(r"\+ USE (\w+)", head)
    return name, pairs, use.group(1) if use else "SIGNAL"


def centre(rects):
    metal = [r for r in rects if r[0].startswith("M")] or rects
    return (sum(r[1] + r[3] for r in metal) / (2 * len(metal)), sum(r[2] + r[4] for r in metal) / (2 * len(metal)))


def plan_change(args, tech, patched, start, masters):
    """What each touched net keeps, where it branches, and what is routed."""
    touched = names(args.touched)
    pins = read_pins(args.pins)
    plan = {}
    branch_count = 0
    for name in sorted(touched):
        if name not in patched:
            fail(f"the touched net {name} is not in the changed DEF")
        old = wiring(start[name]) if name in start else []
        net_pins = pins.get(name, [])
        left = [rects for _, _, state, rects in net_pins if state == "left"]
        kept_pins = {f"{inst}/{pin}": rects for inst, pin, state, rects in net_pins if state == "kept"}
        joined = {f"{inst}/{pin}": rects for inst, pin, state, rects in net_pins if state == "joined"}
        # A spare cluster's tie net is routed whole: its M2 trunks run over
        # the spare pins that leave it, and it holds no layer above M4.
        tie = any(masters.get(inst) in args.tie_masters for inst, _, state, _ in net_pins if state == "kept")
        entry = {"kept": [], "removed": [], "branches": {}, "whole": not old or tie, "tie": tie,
                 "stubs": 0, "stub_length": 0}
        if old and not tie:
            kept, removed = cut(old, left, kept_pins, tech)
            entry["kept"] = [text_of(e) for e in kept]
            entry["removed"] = [text_of(e) for e in removed]
            # A new load branches from the nearest kept pin that the kept
            # wiring reaches.
            anchors = {pin: rects for pin, rects in kept_pins.items()
                       if any(lands_on(e, rects, tech) for e in kept)}
            if joined and not anchors:
                entry.update(whole=True, kept=[], removed=[text_of(e) for e in old])
            for pin, rects in sorted(joined.items()):
                if entry["whole"]:
                    break
                x, y = centre(rects)
                anchor = min(sorted(anchors), key=lambda a: abs(centre(anchors[a])[0] - x) + abs(centre(anchors[a])[1] - y))
                entry["branches"].setdefault(anchor, []).append(pin)
            named = {}
            for anchor, loads in sorted(entry["branches"].items()):
                named[f"eco_branch_{branch_count}"] = {"anchor": anchor, "loads": loads}
                branch_count += 1
            entry["branches"] = named
            before = analyse(old, {f"{i}/{p}": r for i, p, s, r in net_pins if s in ("kept", "left")}, tech)
            after = analyse(kept, kept_pins, tech)
            entry["stub_length"] = after["stub_length"] - before["stub_length"]
            entry["stubs"] = after["stubs"] - before["stubs"] if left else 0
            entry["pieces"] = after["pieces"]
            entry["unreached"] = after["unreached"]
        plan[name] = entry
    return plan


def hold(args):
    lines = read(args.def_file)
    tech = Tech(args.lef, lines)
    _, start = net_entries(args.start)
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    if special_start > net_start:
        fail("SPECIALNETS after NETS is not handled")
    patched = {}
    for entry in entries(lines, net_start, net_end):
        patched[plain(NET_START.match(entry[0]).group(1))] = entry
    component_start, component_end = section(lines, "COMPONENTS")
    masters = {}
    for line in lines[component_start + 1:component_end]:
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            masters[plain(match.group(1))] = match.group(2)
    plan = plan_change(args, tech, set(patched), start, masters)
    pins = read_pins(args.pins)
    kept_lines = []
    held = []
    for name, entry in patched.items():
        text = " ".join(line.strip() for line in entry)
        if name not in plan:
            if "+ ROUTED" not in text:
                kept_lines.append(entry)
                continue
            net_name, pairs, use = header(text)
            connections = " ".join(f"( {a} {b} )" for a, b in pairs)
            held.append(special_text(net_name, connections, use, wiring(text), tech))
            continue
        change = plan[name]
        net_name, pairs, use = header(text)
        if change["whole"]:
            kept_lines.append(entry)
            continue
        # Each branch starts from its anchor's own landing, which the held
        # copy leaves out, so that the anchor is not shorted to it in the
        # scratch route. The held copy leaves out the branches' pins too.
        by_name = {f"{plain(a)}/{b}": (a, b) for a, b in pairs}
        kept_pins = {f"{inst}/{pin}": rects for inst, pin, state, rects in pins[name] if state == "kept"}
        kept = wiring("+ ROUTED " + " NEW ".join(change["kept"]))
        landings = set()
        branch_lines = []
        for branch, members in change["branches"].items():
            ends = [members["anchor"]] + members["loads"]
            missing = [end for end in ends if end not in by_name]
            if missing:
                fail(f"{name} has no pin {missing[0]} in the changed DEF")
            rest = {pin: rects for pin, rects in kept_pins.items() if pin != members["anchor"]}
            landing = cut(kept, [kept_pins[members["anchor"]]], rest, tech)[1]
            landings |= set(landing)
            text = [f"    - {branch} " + " ".join(f"( {by_name[e][0]} {by_name[e][1]} )" for e in ends) + f" + USE {use}"]
            if landing:
                text.append(f"      + ROUTED {text_of(landing[0])}")
                text.extend(f"      NEW {text_of(e)}" for e in landing[1:])
            text[-1] += " ;"
            branch_lines.append(text)
        anchors = {branch["anchor"] for branch in change["branches"].values()}
        loads = {load for branch in change["branches"].values() for load in branch["loads"]}
        connections = " ".join(f"( {a} {b} )" for key, (a, b) in by_name.items() if key not in anchors | loads)
        elements = [e for e in kept if e not in landings]
        if elements or connections:
            held.append(special_text(net_name, connections, use, elements, tech))
        kept_lines.extend(branch_lines)
    specials = entries(lines, special_start, special_end)
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;")
    for entry in specials:
        out.extend(entry)
    for entry in held:
        out.extend(entry)
    out.extend(lines[special_end:net_start])
    out.append(f"NETS {len(kept_lines)} ;")
    for entry in kept_lines:
        out.extend(entry)
    out.extend(lines[net_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    keeping = [p for p in plan.values() if not p["whole"]]
    ties = sum(1 for p in plan.values() if p["tie"])
    bare = sum(1 for p in plan.values() if p["whole"] and not p["tie"] and p["removed"])
    branches = sum(len(p["branches"]) for p in keeping)
    removed = sum(len(p["removed"]) for p in keeping)
    cuts = sum(1 for n, p in plan.items() if not p["whole"] for pin in pins[n] if pin[2] == "left")
    stubs = sum(p["stubs"] for p in keeping)
    length = sum(p["stub_length"] for p in keeping)
    opened = {n: p["unreached"] for n, p in plan.items() if not p["whole"] and (p["unreached"] or p["pieces"] > 1)}
    print(f"eco hold: {len(keeping)} touched nets keep their wiring; {len(plan) - len(keeping) - ties - bare} new nets, "
          f"{ties} tie nets and {bare} nets without a kept pin to branch from are routed whole")
    print(f"eco hold: {removed} pieces cut at the {cuts} pins that left the nets that keep their wiring, "
          f"{stubs} stubs of {length / 1000:.2f} um in all")
    for name, change in sorted(plan.items()):
        if not change["whole"] and change["stub_length"]:
            print(f"eco hold: stub of {name} {change['stub_length'] / 1000:.2f} um")
    print(f"eco hold: {branches} branches from kept pins to new loads")
    if opened:
        first = sorted(opened)[0]
        fail(f"{len(opened)} nets fall apart where they are cut, first {first} ({opened[first]})")
    print(f"PASS eco hold: {len(held)} nets held as special wiring, {len(kept_lines)} left to the router "
          f"({len(plan) - len(keeping)} touched nets and {branches} branches)")


def splice(args):
    lines = read(args.def_file)
    tech = Tech(args.lef, lines)
    pins = read_pins(args.pins)
    _, routed = net_entries(args.routed)
    try:
        plan = json.load(open(args.plan))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.plan} ({error})")
    start, end = section(lines, "NETS")
    out = lines[:start + 1]
    replaced = 0
    bare = []
    broken = []
    for entry in entries(lines, start, end):
        name = plain(NET_START.match(entry[0]).group(1))
        if name not in plan:
            out.extend(entry)
            continue
        change = plan[name]
        if change["whole"]:
            if name not in routed:
                fail(f"{name} is not in the routed DEF")
            elements = wiring(routed[name])
        else:
            elements = wiring("+ ROUTED " + " NEW ".join(change["kept"])) if change["kept"] else []
            for branch in change["branches"]:
                if branch not in routed:
                    fail(f"the branch {branch} of {name} is not in the routed DEF")
                new = wiring(routed[branch])
                if not new:
                    fail(f"the branch {branch} of {name} was not routed")
                # A branch that meets kept wiring inside a wire, or runs
                # along it, must share its points, or the extraction parts
                # the two. Both are cut at each other's points, and pieces
                # that the kept wiring has already are dropped.
                kept = split(elements, points_of(new, tech))
                elements = kept + [e for e in dict.fromkeys(split(new, points_of(kept, tech))) if e not in set(kept)]
        current = {f"{inst}/{pin}": rects for inst, pin, state, rects in pins.get(name, []) if state != "left"}
        count, unreached = metal_pieces(elements, current, tech)
        if elements and (count > 1 or unreached):
            broken.append(f"{name} ({count} pieces{', ' + unreached[0] + ' not reached' if unreached else ''})")
        if overlaps(elements):
            broken.append(f"{name} (wires that overlap along a track)")
        elements = [text_of(e) for e in elements]
        head = " ".join(line.strip() for line in entry).rstrip(" ;")
        if "+ ROUTED" in head:
            fail(f"{name} is routed in the changed DEF")
        if not elements:
            bare.append(name)
            out.append(f"    {head} ;")
        else:
            out.append(f"    {head}")
            out.append(f"      + ROUTED {elements[0]}")
            out.extend(f"      NEW {element}" for element in elements[1:])
            out[-1] += " ;"
        replaced += 1
    out.extend(lines[end:])
    if replaced != len(plan):
        fail(f"{len(plan)} touched nets, {replaced} replaced")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    if broken:
        fail(f"{len(broken)} nets are not one clean piece of metal, first {broken[0]}")
    print(f"PASS eco splice: {replaced} nets take their wiring, each in one piece of metal with no overlap, "
          f"{len(bare)} of them without wires")


# LAYERS AND FIGURES
def compare(args):
    """Differences of the touched nets' wiring, start to final, by layer."""
    lines = read(args.start)
    tech = Tech(args.lef, lines)
    _, start = net_entries(args.start)
    _, final = net_entries(args.final)
    touched = names(args.touched)
    altered = set()
    added = Counter()
    removed = Counter()
    vias_added = Counter()
    vias_removed = Counter()
    # Wires are compared as runs along their tracks, so that a kept wire
    # that the splice cut at a branch's point counts as unchanged.
    for name in sorted(touched):
        before_tracks, before = runs(wiring(start.get(name, "")))
        after_tracks, after = runs(wiring(final.get(name, "")))
        for track in set(before_tracks) | set(after_tracks):
            old = before_tracks.get(track, [])
            new = after_tracks.get(track, [])
            if old != new:
                altered.add(track[0])
                added[track[0]] += uncovered(new, old)
                removed[track[0]] += uncovered(old, new)
        for sign, difference in ((1, after - before), (-1, before - after)):
            for element in difference.elements():
                altered.update(element_layers(element, tech))
                if element[0] == "via":
                    cut_layer = tech.via_layers(element[2])[1]
                    (vias_added if sign > 0 else vias_removed)[cut_layer] += 1
    return tech, altered, added, removed, vias_added, vias_removed


def layers(args):
    tech, altered, added, removed, vias_added, vias_removed = compare(args)
    order = sorted(altered, key=tech.rank)
    with open(args.out, "w") as handle:
        handle.write("altered " + " ".join(order) + "\n")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("layer  wire added um  wire removed um  vias added  vias removed\n")
            for layer in sorted(set(added) | set(removed) | set(vias_added) | set(vias_removed), key=tech.rank):
                handle.write(f"{layer:<6} {added[layer] / 1000:13.3f} {removed[layer] / 1000:16.3f} "
                             f"{vias_added[layer]:11d} {vias_removed[layer]:13d}\n")
    print("eco layers: the touched nets' wiring differs on " + " ".join(order))


def check(args):
    """The wiring rule: old wiring kept but for the cut, new wiring low."""
    try:
        plan = json.load(open(args.plan))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.plan} ({error})")
    lines, start = net_entries(args.start)
    tech = Tech(args.lef, lines)
    _, final = net_entries(args.final)
    allowed = set(args.new_layers)
    faults = []
    moved = [name for name in sorted(start) if name not in plan and name in final
             and Counter(wiring(start[name])) != Counter(wiring(final[name]))]
    missing = sorted(set(start) - set(final))
    if missing:
        faults.append(f"{len(missing)} nets of the start are not in the final DEF, first {missing[0]}")
    for name in moved:
        faults.append(f"{name} is not touched and its wiring differs from the start")
    for name, change in sorted(plan.items()):
        before = wiring(start.get(name, ""))
        after_tracks, after = runs(wiring(final.get(name, "")))
        if not change["whole"]:
            cut_off = Counter(change["removed"])
            kept = []
            for element in before:
                if cut_off[text_of(element)]:
                    cut_off[text_of(element)] -= 1
                else:
                    kept.append(element)
            kept_tracks, kept_rest = runs(kept)
            lost = [f"{layer} wire at {axis} {place}" for (layer, axis, place), spans in kept_tracks.items()
                    if uncovered(spans, after_tracks.get((layer, axis, place), []))]
            lost += [text_of(e) for e in (kept_rest - after).elements()]
            if lost:
                faults.append(f"{name} does not keep its old wiring but for the cut ({lost[0]})")
        before_tracks, before_rest = runs(before)
        new = [track[0] for track, spans in after_tracks.items() if uncovered(spans, before_tracks.get(track, []))]
        new += [layer for element in (after - before_rest).elements() for layer in element_layers(element, tech)]
        off = sorted(set(new) - allowed, key=tech.rank)
        if off:
            faults.append(f"{name} has new wiring on {' '.join(off)}")
    for fault in faults[:10]:
        print(f"FAIL eco wiring: {fault}")
    if faults:
        sys.exit(f"FAIL eco wiring: {len(faults)} faults")
    keeping = sum(1 for change in plan.values() if not change["whole"])
    print(f"PASS eco wiring: {len(start) - len(plan)} other nets keep their wiring, {keeping} touched nets "
          f"their old wiring but for the cut, and the new wiring of all {len(plan)} lies on {' '.join(args.new_layers)}")


def violations(args):
    """The scratch route's violations that touch the wiring it made.

    Those among held wiring alone come from the held copies, which are cut
    at the branch anchors in the scratch only, and from the cut ends of
    the touched nets; the check of the final layout judges them.
    """
    try:
        plan = json.load(open(args.plan))
        text = open(args.drc).read()
    except (OSError, ValueError) as error:
        fail(f"cannot read the plan or the report ({error})")
    routed = {name for name, change in plan.items() if change["whole"]}
    routed |= {branch for change in plan.values() for branch in change["branches"]}
    found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
    new = [(kind, sources, box) for kind, sources, box in found
           if {plain(s[4:]) for s in sources.split() if s.startswith("net:")} & routed]
    for kind, sources, box in new[:10]:
        print(f"FAIL eco route: {kind} ({sources}) at {box}")
    if new:
        sys.exit(f"FAIL eco route: {len(new)} of {len(found)} violations touch the new wiring")
    print(f"PASS eco route: no violation touches the new wiring; {len(found)} among held wiring alone "
          "are left to the check of the final layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("hold", "splice", "violations", "layers", "check"))
    parser.add_argument("--def", dest="def_file", help="the changed DEF, its touched nets unrouted (hold, splice)")
    parser.add_argument("--touched", help="names of the touched nets, one a line")
    parser.add_argument("--pins", help="pins of the touched nets with their shapes (hold, splice)")
    parser.add_argument("--lef", help="technology LEF, for widths and vias")
    parser.add_argument("--start", help="the DEF before the change")
    parser.add_argument("--plan", help="what each touched net keeps and where it branches (written by hold)")
    parser.add_argument("--routed", help="the routed scratch DEF (splice)")
    parser.add_argument("--final", help="the final DEF (layers, check)")
    parser.add_argument("--drc", help="the scratch route's violation report (violations)")
    parser.add_argument("--report", help="wire and vias added and removed by layer (layers)")
    parser.add_argument("--new-layers", nargs="+", help="layers that new wiring may use (check)")
    parser.add_argument("--tie-masters", nargs="+", default=[], help="the spare clusters' tie cells (hold)")
    parser.add_argument("--out", help="output file")
    args = parser.parse_args()
    needs = {"hold": ("def_file", "touched", "pins", "lef", "start", "plan", "out"),
             "splice": ("def_file", "routed", "plan", "pins", "lef", "out"),
             "violations": ("drc", "plan"),
             "layers": ("start", "final", "touched", "lef", "out"),
             "check": ("start", "final", "touched", "lef", "plan", "new_layers")}
    missing = [key for key in needs[args.mode] if not getattr(args, key)]
    if missing:
        fail(f"{args.mode} needs --{missing[0].replace('_', '-')}")
    {"hold": hold, "splice": splice, "violations": violations, "layers": layers, "check": check}[args.mode](args)


if __name__ == "__main__":
    main()
