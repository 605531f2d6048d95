#!/usr/bin/env python3
# ======================================================================
# fix_route.py : cut, hold and splice the wiring of a metal fix
# ======================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

CUT_LAYERS = ("V1", "V2", "V3")
FIX_LAYERS = ("M2", "M3", "M4") + CUT_LAYERS
TERMINAL_PREFIX = "fix_terminal_"


class FixError(Exception):
    pass


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def subtract(rect, cutter):
    if not (rect[0] < cutter[2] and cutter[0] < rect[2] and rect[1] < cutter[3] and cutter[1] < rect[3]):
        return [rect]
    pieces = []
    x0, y0, x1, y1 = rect
    if cutter[1] > y0:
        pieces.append((x0, y0, x1, cutter[1]))
    if cutter[3] < y1:
        pieces.append((x0, cutter[3], x1, y1))
    low, high = max(y0, cutter[1]), min(y1, cutter[3])
    if cutter[0] > x0:
        pieces.append((x0, low, cutter[0], high))
    if cutter[2] < x1:
        pieces.append((cutter[2], low, x1, high))
    return pieces


def covered(rect, cover):
    rest = [rect]
    for cutter in cover:
        rest = [piece for part in rest for piece in subtract(part, cutter)]
        if not rest:
            return True
    return False


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered_length, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered_length += high - low
                top = high
            elif high > top:
                covered_length += high - top
                top = high
        area += covered_length * (right - left)
    return area


def point_distance(x, y, rect):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return dx + dy


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path, dbu):
        section = None
        name = None
        pin = None
        layer = None
        with open(path) as lines:
            for line in lines:
                words = line.split("#")[0].split()
                if not words:
                    continue
                key = words[0]
                if section is None:
                    if key == "LAYER" and len(words) == 2:
                        section, name = "layer", words[1]
                        self.layers[name] = {"type": None, "width": 0, "direction": None, "area": 0,
                                             "index": len(self.layers)}
                    elif key == "VIA" and len(words) >= 2:
                        section, name, layer = "via", words[1], None
                        self.vias[name] = []
                    elif key == "MACRO":
                        section, name, pin, layer = "macro", words[1], None, None
                        self.macros[name] = {"size": (0, 0), "pins": defaultdict(list)}
                    elif key in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE"):
                        section, name = "skip", words[1] if len(words) > 1 else key
                    continue
                if key == "END" and (len(words) == 1 or words[1] == name) and pin is None:
                    section = None
                    continue
                if section == "layer":
                    if key == "TYPE":
                        self.layers[name]["type"] = words[1]
                    elif key == "WIDTH" and self.layers[name]["width"] == 0:
                        self.layers[name]["width"] = round(float(words[1]) * dbu)
                    elif key == "DIRECTION":
                        self.layers[name]["direction"] = words[1]
                    elif key == "AREA" and self.layers[name]["area"] == 0:
                        self.layers[name]["area"] = round(float(words[1]) * dbu * dbu)
                elif section == "via":
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        self.vias[name].append((layer, tuple(round(float(word) * dbu) for word in words[1:5])))
                elif section == "macro":
                    macro = self.macros[name]
                    if key == "SIZE" and pin is None:
                        macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                    elif key == "PIN":
                        pin, layer = words[1], None
                    elif key == "OBS":
                        pin, layer = "OBS", None
                    elif key == "END" and pin is not None and (len(words) == 1 and pin == "OBS" or words[1:2] == [pin]):
                        pin = None
                    elif key == "LAYER" and pin is not None:
                        layer = words[1]
                    elif key == "RECT" and pin not in (None, "OBS"):
                        macro["pins"][pin].append((layer, tuple(round(float(word) * dbu) for word in words[1:5])))
                    elif key == "POLYGON" and pin not in (None, "OBS"):
                        raise FixError(f"{path}: polygon pin {name}/{pin} is not read")

    def metal(self, name):
        return self.layers.get(name, {}).get("type") == "ROUTING"


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
WIRE_PATTERN = re.compile(r"^(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( (-?\d+) (-?\d+) \) (.*?)\s*;?\s*$")
SEGMENT_PATTERN = re.compile(r"^\( (-?\d+|\*) (-?\d+|\*) \)$")
RECT_PATTERN = re.compile(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
PIN_PATTERN = re.compile(r"\( (\S+) (\S+) \)")


class Element:
    """One wire segment, via or patch of a routed net, as written."""

    __slots__ = ("layer", "taper", "kind", "data", "body")

    def __init__(self, body):
        match = WIRE_PATTERN.match(body)
        if not match:
            raise FixError(f"unread wire: {body}")
        self.layer = match.group(1)
        self.taper = bool(match.group(2))
        x, y = int(match.group(3)), int(match.group(4))
        rest = match.group(5).strip()
        segment = SEGMENT_PATTERN.match(rest)
        patch = RECT_PATTERN.match(rest)
        if segment:
            x2 = x if segment.group(1) == "*" else int(segment.group(1))
            y2 = y if segment.group(2) == "*" else int(segment.group(2))
            self.kind, self.data = "wire", (x, y, x2, y2)
        elif patch:
            self.kind, self.data = "rect", (x, y) + tuple(int(value) for value in patch.groups())
        elif re.match(r"^\S+$", rest) and not rest.startswith("("):
            self.kind, self.data = "via", (rest, x, y)
        else:
            raise FixError(f"unread wire: {body}")
        self.body = re.sub(r"^(?:\+ ROUTED|NEW) ", "", body.strip())
        self.body = re.sub(r"\s*;\s*$", "", self.body)

    def key(self):
        return (self.layer, self.taper, self.kind, self.data)


class Net:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = start
        self.header = []
        self.wiring = []

    def pins(self):
        return PIN_PATTERN.findall(" ".join(self.header))

    def attributes(self):
        text = " ".join(self.header)
        use = re.search(r"\+ USE (\S+)", text)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        return (use.group(1) if use else "SIGNAL"), (rule.group(1) if rule else None)

    def elements(self):
        return [Element(line) for line in self.wiring]


class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        self.nets = {}
        self.net_order = []
        self.components = {}
        self.pin_shapes = defaultdict(list)
        self.vias = {}
        self.rules = defaultdict(dict)
        self.dbu = 1000
        self.index()

    def index(self):
        for number, line in enumerate(self.lines):
            if not line or line[0] == " ":
                continue
            words = line.split()
            if words[0] == "END" and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]] = (self.sections[words[1]][0], number)
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") \
                    and len(words) == 3:
                self.sections[words[0]] = (number, None)
            elif words[0] == "UNITS":
                self.dbu = int(words[3])
        for name, (start, end) in self.sections.items():
            if end is None:
                raise FixError(f"{self.path}: section {name} has no end")
        self.read_nets()
        self.read_components()
        self.read_pins()
        self.read_vias()
        self.read_rules()

    def span(self, name):
        start, end = self.sections.get(name, (0, 0))
        return range(start + 1, end)

    def read_nets(self):
        net = None
        for number in self.span("NETS"):
            line = self.lines[number]
            stripped = line.strip()
            if net is None:
                if not stripped.startswith("- "):
                    raise FixError(f"{self.path}:{number + 1}: unread net line: {stripped[:80]}")
                net = Net(stripped.split()[1], number)
            if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
                net.wiring.append(stripped)
            elif net.wiring:
                raise FixError(f"{self.path}:{number + 1}: unread net line: {stripped[:80]}")
            else:
                net.header.append(stripped)
            if stripped.endswith(";"):
                net.end = number
                self.nets[net.name] = net
                self.net_order.append(net.name)
                net = None
        if net is not None:
            raise FixError(f"{self.path}: net {net.name} has no end")

    def read_components(self):
        pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
        for number in self.span("COMPONENTS"):
            match = pattern.match(self.lines[number].strip())
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)

    def read_pins(self):
        text = " ".join(self.lines[number].strip() for number in self.span("PINS"))
        for entry in text.split(" ; "):
            entry = entry.strip()
            if not entry.startswith("- "):
                continue
            name = entry.split()[1]
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: [^(]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                if place is None:
                    continue
                px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                rect = orient_rect((int(x0), int(y0), int(x1), int(y1)), orient, 0, 0)
                self.pin_shapes[name].append((layer, (rect[0] + px, rect[1] + py, rect[2] + px, rect[3] + py)))

    def read_vias(self):
        text = " ".join(self.lines[number].strip() for number in self.span("VIAS"))
        for entry in text.split(" ; "):
            entry = entry.strip()
            if not entry.startswith("- "):
                continue
            name = entry.split()[1]
            rects = [(layer, tuple(int(value) for value in values)) for layer, *values in
                     re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
            if rects:
                self.vias[name] = rects
            elif "+ VIARULE" in entry:
                self.vias[name] = generated_via(entry)

    def read_rules(self):
        rule = None
        for number in self.span("NONDEFAULTRULES"):
            words = self.lines[number].split()
            if words[:1] == ["-"]:
                rule = words[1]
            elif words[:2] == ["+", "LAYER"] and rule:
                self.rules[rule][words[2]] = int(words[4])

    def net_text(self, name):
        net = self.nets[name]
        return "\n".join(self.lines[net.start:net.end + 1])


def generated_via(entry):
    cut = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()]
    spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups()]
    enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry).groups()
    rows, columns = 1, 1
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
    if rowcol:
        rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
    if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", entry):
        raise FixError(f"generated via with an offset is not read: {entry[:80]}")
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    half_x, half_y = width // 2, height // 2
    return [(layers[0], (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])),
            (layers[1], (-half_x, -half_y, half_x, half_y)),
            (layers[2], (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]))]


def orient_rect(rect, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient in ("N", "R0"):
        points = [(x0, y0), (x1, y1)]
    elif orient in ("S", "R180"):
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient in ("FN", "MY"):
        points = [(width - x0, y0), (width - x1, y1)]
    elif orient in ("FS", "MX"):
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient in ("W", "R90"):
        points = [(height - y0, x0), (height - y1, x1)]
    elif orient in ("E", "R270"):
        points = [(y0, width - x0), (y1, width - x1)]
    elif orient in ("FW", "MX90", "MXR90"):
        points = [(y0, x0), (y1, x1)]
    elif orient in ("FE", "MY90", "MYR90"):
        points = [(height - y0, width - x0), (height - y1, width - x1)]
    else:
        raise FixError(f"orientation {orient} is not read")
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ----------------------------------------------------------------------
# Shapes of nets and pins
# ----------------------------------------------------------------------
class Shapes:
    def __init__(self, library, design):
        self.library = library
        self.design = design

    def via(self, name):
        if name in self.design.vias:
            return self.design.vias[name]
        if name in self.library.vias:
            return self.library.vias[name]
        raise FixError(f"via {name} is in neither the LEF nor the DEF")

    def width(self, layer, rule, taper):
        if rule and not taper and layer in self.design.rules.get(rule, {}):
            return self.design.rules[rule][layer]
        return self.library.layers[layer]["width"]

    def element(self, element, rule):
        """Layer rectangles of one element; a wire ends half its width past each point."""
        if element.kind == "via":
            name, x, y = element.data
            return [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)) for layer, rect in self.via(name)]
        if element.kind == "rect":
            x, y, x0, y0, x1, y1 = element.data
            return [(element.layer, (x + x0, y + y0, x + x1, y + y1))]
        half = self.width(element.layer, rule, element.taper) // 2
        x0, y0, x1, y1 = element.data
        return [(element.layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))]

    def pin(self, instance, pin):
        if instance == "PIN":
            return list(self.design.pin_shapes.get(pin, []))
        master, x, y, orient = self.design.components[instance]
        macro = self.library.macros.get(master)
        if macro is None:
            raise FixError(f"no LEF macro {master} for {instance}")
        if pin not in macro["pins"]:
            raise FixError(f"no pin {pin} on {master}")
        width, height = macro["size"]
        shapes = []
        for layer, rect in macro["pins"][pin]:
            placed = orient_rect(rect, orient, width, height)
            shapes.append((layer, (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y)))
        return shapes

    def element_layers(self, element):
        if element.kind == "via":
            return [layer for layer, _ in self.via(element.data[0]) if not self.library.metal(layer)]
        return [element.layer]


def via_cut_layer(shapes, element):
    layers = shapes.element_layers(element)
    return layers[0] if layers else element.layer


class Graph:
    """Pieces of one net and the pins they reach, joined where shapes touch on a layer."""

    def __init__(self, shapes, net, elements, pins):
        self.shapes = shapes
        _, rule = net.attributes()
        self.elements = elements
        self.geometry = [shapes.element(element, rule) for element in elements]
        self.pins = pins
        self.pin_geometry = {pin: shapes.pin(*pin) for pin in pins}
        self.neighbours = [set() for _ in elements]
        self.pin_pieces = {pin: set() for pin in pins}
        by_layer = defaultdict(list)
        for index, rects in enumerate(self.geometry):
            for layer, rect in rects:
                by_layer[layer].append((rect, index))
        for layer, items in by_layer.items():
            items.sort(key=lambda item: item[0][0])
            for position, (rect, index) in enumerate(items):
                for other_rect, other in items[position + 1:]:
                    if other_rect[0] > rect[2]:
                        break
                    if other != index and touches(rect, other_rect):
                        self.neighbours[index].add(other)
                        self.neighbours[other].add(index)
        for pin, rects in self.pin_geometry.items():
            for layer, rect in rects:
                for piece_rect, index in by_layer.get(layer, []):
                    if touches(rect, piece_rect):
                        self.pin_pieces[pin].add(index)

    def components(self, alive):
        """Groups of pins joined by the live pieces."""
        seen = {}
        groups = []
        for pin in self.pins:
            if pin in seen:
                continue
            group = {pin}
            seen[pin] = len(groups)
            queue = deque(index for index in self.pin_pieces[pin] if alive[index])
            visited = set(queue)
            while queue:
                index = queue.popleft()
                for other in self.neighbours[index]:
                    if alive[other] and other not in visited:
                        visited.add(other)
                        queue.append(other)
            for other_pin in self.pins:
                if other_pin not in seen and self.pin_pieces[other_pin] & visited:
                    group.add(other_pin)
                    seen[other_pin] = len(groups)
            groups.append(group)
        return groups

    def sides(self, index, alive):
        """Number of separate groups that the live neighbours of a piece fall into without it."""
        start = [other for other in self.neighbours[index] if alive[other]]
        remaining = set(start)
        count = 0
        while remaining:
            count += 1
            seed = remaining.pop()
            queue = deque([seed])
            visited = {seed}
            while queue and remaining:
                current = queue.popleft()
                for other in self.neighbours[current]:
                    if other == index or not alive[other] or other in visited:
                        continue
                    visited.add(other)
                    remaining.discard(other)
                    queue.append(other)
        return count


# ----------------------------------------------------------------------
# Edits between the release DEF and the connection-edited DEF
# ----------------------------------------------------------------------
def pin_changes(start, edited):
    changes = {}
    for name in edited.net_order:
        before = set(start.nets[name].pins()) if name in start.nets else set()
        after = set(edited.nets[name].pins())
        if before != after:
            changes[name] = (sorted(before - after), sorted(after - before))
    for name in start.net_order:
        if name not in edited.nets:
            changes[name] = (sorted(start.nets[name].pins()), [])
    return changes


def read_changes(path):
    changes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            net, kind, pin = words[0], words[1], tuple(words[2].rsplit("/", 1))
            leaving, joining = changes.setdefault(net, ([], []))
            (leaving if kind == "leaves" else joining).append(pin)
    return changes


def list_changes(path):
    """Pins that leave and join each net by the edit lines of a fix list."""
    changes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words[:1] != ["edit"]:
                continue
            if len(words) != 5:
                raise FixError(f"{path}: unread edit line: {line.strip()}")
            _, instance, pin, old, new = words
            if old != "-":
                changes.setdefault(old, ([], []))[0].append((instance, pin))
            if new != "-":
                changes.setdefault(new, ([], []))[1].append((instance, pin))
    return changes


def plain(pins):
    return sorted((instance.replace("\\", ""), pin) for instance, pin in pins)


def write_changes(path, changes):
    with open(path, "w") as handle:
        handle.write("# net  leaves|joins  instance/pin\n")
        for net in sorted(changes):
            leaving, joining = changes[net]
            for pin in leaving:
                handle.write(f"{net} leaves {pin[0]}/{pin[1]}\n")
            for pin in joining:
                handle.write(f"{net} joins {pin[0]}/{pin[1]}\n")


# ----------------------------------------------------------------------
# Net text
# ----------------------------------------------------------------------
def net_block(header, bodies):
    lines = ["    " + header[0]] + ["      " + line for line in header[1:]]
    if not bodies:
        lines[-1] = re.sub(r"\s*;?\s*$", " ;", lines[-1])
        return lines
    lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1])
    for number, body in enumerate(bodies):
        prefix = "+ ROUTED " if number == 0 else "NEW "
        lines.append("      " + prefix + body)
    lines[-1] += " ;"
    return lines


def rewrite_nets(design, replacements, path):
    start, end = design.sections["NETS"]
    last = len(design.lines) - 1
    with open(path, "w") as handle:
        number = 0
        while number <= last:
            line = design.lines[number]
            if start < number < end and line.strip().startswith("- "):
                net = design.nets[line.split()[1]]
                block = replacements.get(net.name, design.lines[net.start:net.end + 1])
                handle.write("\n".join(block) + "\n")
                number = net.end + 1
                continue
            handle.write(line + ("\n" if number < last else ""))
            number += 1


# ----------------------------------------------------------------------
# cut
# ----------------------------------------------------------------------
def removable(shapes, element, metals):
    if element.kind == "via":
        return via_cut_layer(shapes, element) in CUT_LAYERS
    return element.layer in metals


def cut_net(shapes, net, leaving, report, metals=("M2",)):
    elements = net.elements()
    staying = list(net.pins())
    graph = Graph(shapes, net, elements, staying + list(leaving))
    alive = [True] * len(elements)
    stay_pieces = set().union(*(graph.pin_pieces[pin] for pin in staying)) if staying else set()
    before = graph.components(alive)
    queue = deque(sorted(set().union(*(graph.pin_pieces[pin] for pin in leaving))))
    removed = []
    while queue:
        index = queue.popleft()
        if not alive[index] or index in stay_pieces or not removable(shapes, elements[index], metals):
            continue
        if graph.sides(index, alive) > 1:
            continue
        alive[index] = False
        removed.append(index)
        queue.extend(other for other in graph.neighbours[index] if alive[other])

    # Leaving pins must be left without wiring of this net.
    for pin in leaving:
        still = [index for index in graph.pin_pieces[pin] if alive[index]]
        if still:
            shown = ", ".join(elements[index].body for index in still[:3])
            raise FixError(f"cut: {net.name}: {pin[0]}/{pin[1]} still touches wiring that is kept: {shown}")
    after = [group - set(leaving) for group in graph.components(alive)]
    staying_groups = [group for group in after if group & set(staying)]
    joined_before = len([group for group in before if group & set(staying)])
    if len(staying_groups) > max(joined_before, 1):
        raise FixError(f"cut: {net.name}: the cut splits the pins that stay")
    kept = [element.body for index, element in enumerate(elements) if alive[index]]
    for index in removed:
        report.append(f"{net.name}: cut {elements[index].body}")
    kept += restore_area(shapes, net, graph, alive, removed, report)
    if not removed:
        report.append(f"{net.name}: nothing to cut for {' '.join('/'.join(pin) for pin in leaving)}")
    return kept


def island(graph, start, alive, layer):
    """Live pieces joined to a start piece by shapes on one layer, and those shapes."""
    seen = {start}
    queue = deque([start])
    rects = []
    while queue:
        index = queue.popleft()
        own = [rect for shape_layer, rect in graph.geometry[index] if shape_layer == layer]
        rects += own
        for other in graph.neighbours[index]:
            if other in seen or not alive[other]:
                continue
            if any(touches(rect, other_rect) for rect in own
                   for other_layer, other_rect in graph.geometry[other] if other_layer == layer):
                seen.add(other)
                queue.append(other)
    return rects


def restore_area(shapes, net, graph, alive, removed, report):
    """Give back metal where a cut leaves a kept shape below the minimum area.

    A cut M2 stub comes back only as far as the area needs, and a cut via
    leaves its pad on the layer that was short of area, so that layer keeps
    the shape that it had.
    """
    restored = []
    added = set()
    for index in removed:
        for layer, rect in graph.geometry[index]:
            if layer not in ("M2", "M3", "M4"):
                continue
            seeds = [other for other in graph.neighbours[index] if alive[other]
                     and any(other_layer == layer and touches(rect, other_rect)
                             for other_layer, other_rect in graph.geometry[other])]
            if not seeds:
                continue
            rects = island(graph, seeds[0], alive, layer) + [extra for extra_layer, extra in added if extra_layer == layer]
            minimum = shapes.library.layers[layer]["area"]
            area = union_area(rects)
            if area >= minimum or (layer, rect) in added:
                continue
            element = graph.elements[index]
            if element.kind == "wire":
                body, shape = trimmed_stub(shapes, net, element, rect, rects, minimum)
            else:
                x, y = element.data[1], element.data[2]
                shape = rect
                body = f"{layer} ( {x} {y} ) RECT ( {rect[0] - x} {rect[1] - y} {rect[2] - x} {rect[3] - y} )"
            added.add((layer, shape))
            restored.append(body)
            report.append(f"{net.name}: kept {body} of the cut, since the {layer} beside it "
                          f"has {area} nm2 against {minimum}")
    return restored


def trimmed_stub(shapes, net, element, rect, rects, minimum):
    """The shortest part of a cut wire, from its kept end, that gives the kept shape its area."""
    layer = element.layer
    x0, y0, x1, y1 = element.data
    anchor_first = min(point_distance(x0, y0, other) for other in rects) <= \
        min(point_distance(x1, y1, other) for other in rects)
    (ax, ay), (bx, by) = ((x0, y0), (x1, y1)) if anchor_first else ((x1, y1), (x0, y0))
    length = abs(bx - ax) + abs(by - ay)
    half = shapes.width(layer, net.attributes()[1], element.taper) // 2
    ex, ey, stub = bx, by, rect
    for step in range(1, length + 1):
        ex = ax + (step if bx > ax else -step if bx < ax else 0)
        ey = ay + (step if by > ay else -step if by < ay else 0)
        stub = (min(ax, ex) - half, min(ay, ey) - half, max(ax, ex) + half, max(ay, ey) + half)
        if union_area(rects + [stub]) >= minimum:
            break
    taper = " TAPER" if element.taper else ""
    if ay == ey:
        return f"{layer}{taper} ( {ax} {ay} ) ( {ex} * )", stub
    return f"{layer}{taper} ( {ax} {ay} ) ( * {ey} )", stub


def command_cut(arguments):
    library = load_library(arguments.lef)
    start = Design(arguments.start)
    edited = Design(arguments.edited)
    changes = pin_changes(start, edited)
    if arguments.fix_list:
        listed = list_changes(arguments.fix_list)
        found = {name.replace("\\", ""): (plain(leaving), plain(joining)) for name, (leaving, joining) in changes.items()}
        wanted = {name: (plain(leaving), plain(joining)) for name, (leaving, joining) in listed.items()}
        for name in sorted(set(found) | set(wanted)):
            if found.get(name) != wanted.get(name):
                raise FixError(f"cut: the edited DEF and the fix list differ on {name}: "
                               f"DEF {found.get(name)}, list {wanted.get(name)}")
    if arguments.changes_out:
        write_changes(arguments.changes_out, changes)
    shapes = Shapes(library, edited)
    report = []
    replacements = {}
    for name in sorted(changes):
        leaving, joining = changes[name]
        report.append(f"{name}: leaves {len(leaving)} joins {len(joining)}: "
                      + " ".join(["-" + "/".join(pin) for pin in leaving] + ["+" + "/".join(pin) for pin in joining]))
        if not leaving or name not in edited.nets:
            continue
        net = edited.nets[name]
        kept = cut_net(shapes, net, leaving, report, arguments.cut_layers)
        replacements[name] = net_block(net.header, kept)
    rewrite_nets(edited, replacements, arguments.out)
    text = "\n".join(report) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


# ----------------------------------------------------------------------
# scratch
# ----------------------------------------------------------------------
def special_wiring(shapes, net):
    """A routed net's wiring as special wires: the same rectangles, with ends made explicit."""
    _, rule = net.attributes()
    paths = []
    rects = []
    for element in net.elements():
        if element.kind == "via":
            name, x, y = element.data
            paths.append(f"{element.layer} 0 ( {x} {y} ) {name}")
        elif element.kind == "rect":
            (layer, rect), = shapes.element(element, rule)
            rects.append(f"+ RECT {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
        else:
            width = shapes.width(element.layer, rule, element.taper)
            (layer, rect), = shapes.element(element, rule)
            x0, y0, x1, y1 = element.data
            half = width // 2
            horizontal = y0 == y1 and (x0 != x1 or shapes.library.layers[layer]["direction"] == "HORIZONTAL")
            if horizontal:
                paths.append(f"{layer} {width} ( {rect[0]} {y0} ) ( {rect[2]} {y0} )")
            else:
                paths.append(f"{layer} {width} ( {x0} {rect[1]} ) ( {x0} {rect[3]} )")
            if 2 * half != width:
                raise FixError(f"{net.name}: odd wire width {width} on {layer}")
    lines = []
    for number, path in enumerate(paths):
        lines.append(("+ ROUTED " if number == 0 else "NEW ") + path)
    return lines + rects


def pin_centres(shapes, pins):
    centres = []
    for pin in pins:
        rects = [rect for layer, rect in shapes.pin(*pin)]
        centres.append(((min(r[0] for r in rects) + max(r[2] for r in rects)) // 2,
                        (min(r[1] for r in rects) + max(r[3] for r in rects)) // 2))
    return centres


def terminal(shapes, net, joining):
    """The point of a net's own wiring on M2 to M4 nearest the pins that join it, as a pin shape."""
    _, rule = net.attributes()
    centres = pin_centres(shapes, joining)
    best = None
    for element in net.elements():
        if element.kind == "via":
            continue
        for layer, rect in shapes.element(element, rule):
            if layer not in ("M2", "M3", "M4"):
                continue
            distance = sum(point_distance(x, y, rect) for x, y in centres)
            rank = (distance, -shapes.library.layers[layer]["index"])
            if best is None or rank < best[0]:
                best = (rank, layer, rect, element)
    if best is None:
        return None
    _, layer, rect, element = best
    x = min(max(sum(c[0] for c in centres) // len(centres), rect[0]), rect[2])
    y = min(max(sum(c[1] for c in centres) // len(centres), rect[1]), rect[3])
    # A short stretch of the wire along its length, so that a track of the
    # next layer crosses it.
    reach = 72
    if rect[2] - rect[0] >= rect[3] - rect[1]:
        x0, x1 = max(rect[0], x - reach), min(rect[2], x + reach)
        shape = (x0, rect[1], x1, rect[3])
    else:
        y0, y1 = max(rect[1], y - reach), min(rect[3], y + reach)
        shape = (rect[0], y0, rect[2], y1)
    return layer, shape, best[0][0] // max(len(centres), 1)


def command_scratch(arguments):
    library = load_library(arguments.lef)
    design = Design(arguments.cut)
    changes = read_changes(arguments.changes)
    shapes = Shapes(library, design)
    branches = {}
    report = []
    for name, (leaving, joining) in sorted(changes.items()):
        if not joining or (arguments.only and name not in arguments.only):
            continue
        net = design.nets[name]
        if not net.wiring:
            branches[name] = (net.pins(), None)
            report.append(f"{name}: new net, {len(net.pins())} pins")
            continue
        point = terminal(shapes, net, joining)
        if point is None:
            raise FixError(f"scratch: {name} has no wiring on M2 to M4 to join")
        branches[name] = (joining, point)
        layer, shape, distance = point
        centres = pin_centres(shapes, joining)
        spread = max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in centres for b in centres)
        if spread > arguments.spread * design.dbu:
            report.append(f"{name}: warning: the joining pins lie {spread / design.dbu:.1f} um apart, "
                          f"and one branch from one point serves them all")
        report.append(f"{name}: {len(joining)} pins join at {layer} ({shape[0]} {shape[1]}) ({shape[2]} {shape[3]}), "
                      f"{distance / design.dbu:.2f} um from them")

    # Special nets: power as it is, then every other routed net as held wiring.
    special_start, special_end = design.sections["SPECIALNETS"]
    held = []
    for name in design.net_order:
        net = design.nets[name]
        if not net.wiring:
            continue
        use, _ = net.attributes()
        pins = "" if name in branches else " " + " ".join(f"( {a} {b} )" for a, b in net.pins())
        block = [f"    - {name}{pins} + USE {use}"]
        block += ["      " + line for line in special_wiring(shapes, net)]
        block[-1] += " ;"
        held.append(block)
    power_count = int(design.lines[special_start].split()[1])

    terminals = []
    for name, (pins, point) in sorted(branches.items()):
        if point is None:
            continue
        layer, shape, _ = point
        terminals.append(f"    - {TERMINAL_PREFIX}{name} + NET {name} + DIRECTION INOUT + USE SIGNAL\n"
                         f"      + PORT\n"
                         f"        + LAYER {layer} ( 0 0 ) ( {shape[2] - shape[0]} {shape[3] - shape[1]} )\n"
                         f"        + FIXED ( {shape[0]} {shape[1]} ) N ;")

    pins_start, pins_end = design.sections["PINS"]
    nets_start, nets_end = design.sections["NETS"]
    with open(arguments.out, "w") as handle:
        for number in range(0, pins_start):
            handle.write(design.lines[number] + "\n")
        handle.write(f"PINS {int(design.lines[pins_start].split()[1]) + len(terminals)} ;\n")
        for number in range(pins_start + 1, pins_end):
            handle.write(design.lines[number] + "\n")
        for block in terminals:
            handle.write(block + "\n")
        for number in range(pins_end, special_start):
            handle.write(design.lines[number] + "\n")
        handle.write(f"SPECIALNETS {power_count + len(held)} ;\n")
        for number in range(special_start + 1, special_end):
            handle.write(design.lines[number] + "\n")
        for block in held:
            handle.write("\n".join(block) + "\n")
        handle.write("END SPECIALNETS\n")
        handle.write(f"NETS {len(branches)} ;\n")
        for name, (pins, point) in sorted(branches.items()):
            net = design.nets[name]
            use, rule = net.attributes()
            listed = [f"( {a} {b} )" for a, b in pins]
            if point is not None:
                listed.append(f"( PIN {TERMINAL_PREFIX}{name} )")
            rule_text = f" + NONDEFAULTRULE {rule}" if rule and arguments.keep_rules else ""
            handle.write(f"    - {name} {' '.join(listed)} + USE {use}{rule_text} ;\n")
        handle.write("END NETS\n")
        for number in range(nets_end + 1, len(design.lines)):
            handle.write(design.lines[number] + ("\n" if number < len(design.lines) - 1 else ""))
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(sorted(branches)) + "\n")
    text = "\n".join(report) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


# ----------------------------------------------------------------------
# unroute
# ----------------------------------------------------------------------
def command_unroute(arguments):
    final = Design(arguments.final)
    cut = Design(arguments.cut)
    replacements = {}
    for name in arguments.nets:
        if name not in final.nets or name not in cut.nets:
            raise FixError(f"unroute: no net {name}")
        replacements[name] = cut.lines[cut.nets[name].start:cut.nets[name].end + 1]
    rewrite_nets(final, replacements, arguments.out)
    return 0


# ----------------------------------------------------------------------
# splice and compare
# ----------------------------------------------------------------------
def compare(library, start, final, touched):
    """Per-net, per-layer differences of the wiring; returns the list of faults."""
    shapes = Shapes(library, final)
    start_shapes = Shapes(library, start)
    faults = []
    lines = []
    boxes = {}

    # Everything outside the nets must be the same text.
    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if section not in start.sections and section not in final.sections:
            continue
        first = [start.lines[number] for number in start.span(section)]
        second = [final.lines[number] for number in final.span(section)]
        if first != second:
            faults.append(f"section {section} differs")
    head_start = [line for line in start.lines[:min(start.sections.values())[0]] if not line.startswith("#")]
    head_final = [line for line in final.lines[:min(final.sections.values())[0]] if not line.startswith("#")]
    if head_start != head_final:
        faults.append("the DEF header, rows or tracks differ")

    names = set(start.nets) | set(final.nets)
    for name in sorted(names):
        if name in start.nets and name in final.nets and start.net_text(name) == final.net_text(name):
            continue
        first = start.nets.get(name)
        second = final.nets.get(name)
        if first and second and first.wiring == second.wiring and name not in touched:
            faults.append(f"{name}: pins changed, but the net is not in the fix")
            continue
        old = Counter(element.key() for element in first.elements()) if first else Counter()
        new = Counter(element.key() for element in second.elements()) if second else Counter()
        removed = old - new
        added = new - old
        layers = Counter()
        bad = []
        for sign, counts, side_shapes, side in (("-", removed, start_shapes, first), ("+", added, shapes, second)):
            for key, count in counts.items():
                for layer in changed_masks(side_shapes, side, element_from_key(key)):
                    layers[sign + layer] += count
                    if layer not in FIX_LAYERS:
                        bad.append(f"{sign}{element_text(key)} ({layer})")
        if not removed and not added:
            if name not in touched:
                faults.append(f"{name}: pins changed, but the net is not in the fix")
            continue
        summary = " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items()))
        lines.append(f"{name}: {summary}")
        spots = [rect for key in list(removed) + list(added) for _, rect in
                 (start_shapes.element(element_from_key(key), first.attributes()[1]) if key in removed
                  else shapes.element(element_from_key(key), second.attributes()[1]))]
        boxes[name] = (min(r[0] for r in spots), min(r[1] for r in spots),
                       max(r[2] for r in spots), max(r[3] for r in spots))
        if name not in touched:
            faults.append(f"{name}: wiring changed, but the net is not in the fix ({summary})")
        for item in bad[:5]:
            faults.append(f"{name}: {item} is outside M2 to M4 and V1 to V3")
    return lines, faults, boxes


def element_from_key(key):
    layer, taper, kind, data = key
    element = Element.__new__(Element)
    element.layer, element.taper, element.kind, element.data = layer, taper, kind, data
    element.body = element_text(key)
    return element


def element_text(key):
    layer, taper, kind, data = key
    taper_text = " TAPER" if taper else ""
    if kind == "via":
        return f"{layer}{taper_text} ( {data[1]} {data[2]} ) {data[0]}"
    if kind == "rect":
        return f"{layer}{taper_text} ( {data[0]} {data[1]} ) RECT ( {data[2]} {data[3]} {data[4]} {data[5]} )"
    return f"{layer}{taper_text} ( {data[0]} {data[1]} ) ( {data[2]} {data[3]} )"


def changed_masks(shapes, net, element):
    """Mask layers that an element changes; a V1 via's M1 pad inside the pin's own M1 leaves M1 as it is."""
    if element.kind != "via":
        return [element.layer]
    _, rule = net.attributes()
    layers = []
    for layer, rect in shapes.element(element, rule):
        if layer == "M1":
            cover = [shape for pin in net.pins() for pin_layer, shape in shapes.pin(*pin) if pin_layer == "M1"]
            if covered(rect, cover):
                continue
        layers.append(layer)
    return layers


# The extractor joins a path to the wiring before it only at the path's
# first point, so each new piece is written from a point that the kept
# wiring or an earlier new piece already holds, and a segment that ends
# there is turned round. Pieces that reach no such point keep the router's
# order after the others.
def element_points(element):
    if element.kind == "wire":
        x, y, x2, y2 = element.data
        return [(x, y), (x2, y2)]
    if element.kind == "via":
        return [element.data[1:3]]
    return [element.data[0:2]]


def turned(element):
    x, y, x2, y2 = element.data
    end = f"( * {y} )" if x == x2 else f"( {x} * )"
    return f"{element.layer}{' TAPER' if element.taper else ''} ( {x2} {y2} ) {end}"


def branch_order(kept, new):
    known = {point for element in kept for point in element_points(element)}
    if not known:
        return [element.body for element in new]
    ordered = []
    pending = list(new)
    while pending:
        left = []
        for element in pending:
            points = element_points(element)
            if points[0] in known:
                ordered.append(element.body)
            elif element.kind == "wire" and points[1] in known:
                ordered.append(turned(element))
            else:
                left.append(element)
                continue
            known.update(points)
        if len(left) == len(pending):
            ordered.extend(element.body for element in left)
            break
        pending = left
    return ordered


def command_splice(arguments):
    library = load_library(arguments.lef)
    design = Design(arguments.cut)
    routed = Design(arguments.routed)
    changes = read_changes(arguments.changes)
    shapes = Shapes(library, design)
    replacements = {}
    report = []
    for name in open(arguments.nets).read().split():
        if name not in routed.nets:
            raise FixError(f"splice: {name} is not in the routed DEF")
        new = routed.nets[name].wiring
        if not new:
            raise FixError(f"splice: the router left {name} without wiring")
        net = design.nets[name]
        expected = set(changes[name][1]) if net.wiring else set(net.pins())
        got = {pin for pin in routed.nets[name].pins() if pin[0] != "PIN" or not pin[1].startswith(TERMINAL_PREFIX)}
        if got != expected:
            raise FixError(f"splice: {name} was routed with other pins than the fix gives it")

        # A net with a non-default rule that was routed without it gets its
        # new wires at the default width, as routed.
        bodies = branch_order([Element(line) for line in net.wiring], [Element(line) for line in new])
        if net.attributes()[1] and not routed.nets[name].attributes()[1]:
            bodies = [re.sub(r"^(\S+)( TAPER)? ", r"\1 TAPER ", body) for body in bodies]
        kept = [Element(line).body for line in net.wiring]
        replacements[name] = net_block(net.header, kept + bodies)
        layers = Counter(shapes.element_layers(Element(line))[0] for line in new)
        report.append(f"{name}: {len(bodies)} new pieces: "
                      + " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())))
    rewrite_nets(design, replacements, arguments.out)
    sys.stdout.write("\n".join(report) + "\n")
    if arguments.start:
        return command_check(argparse.Namespace(lef=arguments.lef, start=arguments.start, final=arguments.out,
                                                changes=arguments.changes, report=arguments.report,
                                                boxes=arguments.boxes))
    return 0


def command_check(arguments):
    library = load_library(arguments.lef)
    start = Design(arguments.start)
    final = Design(arguments.final)
    changes = read_changes(arguments.changes)
    touched = set(changes)
    lines, faults, boxes = compare(library, start, final, touched)
    if arguments.boxes:
        margin = 2 * final.dbu
        # Areas are named by number and net, in characters that Tcl and file names take as they are.
        with open(arguments.boxes, "w") as handle:
            for number, (name, box) in enumerate(sorted(boxes.items()), 1):
                area = f"{number:03d}_" + re.sub(r"[^A-Za-z0-9_.]", "_", name)
                handle.write(f"{area} {box[0] - margin} {box[1] - margin} {box[2] + margin} {box[3] + margin}\n")

    # Every pin of a touched net is reached by its wiring.
    shapes = Shapes(library, final)
    for name in sorted(touched):
        if name not in final.nets:
            continue
        net = final.nets[name]
        pins = net.pins()
        if len(pins) < 2:
            continue
        graph = Graph(shapes, net, net.elements(), pins)
        groups = graph.components([True] * len(graph.elements))
        if len(groups) > 1:
            apart = "; ".join(" ".join("/".join(pin) for pin in sorted(group))[:120] for group in groups[1:4])
            faults.append(f"{name}: open, {len(groups)} separate groups of pins (apart: {apart})")
        else:
            lines.append(f"{name}: {len(pins)} pins joined")
        reached = set()
        for pin in pins:
            queue = deque(graph.pin_pieces[pin])
            while queue:
                index = queue.popleft()
                if index in reached:
                    continue
                reached.add(index)
                queue.extend(graph.neighbours[index] - reached)
        islands = [graph.elements[index].body for index in range(len(graph.elements)) if index not in reached]
        if islands:
            lines.append(f"{name}: {len(islands)} pieces reach no pin, first {islands[0]}")
    text = "\n".join(lines + [f"FAULT {fault}" for fault in faults]) + "\n"
    text += f"check: {len(touched)} nets in the fix, {len(faults)} faults\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


def read_markers(path):
    markers = Counter()
    kind = sources = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                sources = " ".join(sorted(line.split()[1:]))
            elif line.startswith("bbox") and kind is not None:
                markers[(kind, sources, line.split("=", 1)[1].strip())] += 1
                kind = sources = None
            elif line:
                raise FixError(f"{path}: unread marker line: {line[:80]}")
    return markers


def command_markers(arguments):
    # Areas overlap, so a marker seen in several counts once. Every area
    # must have its report on both sides, or the check fails.
    final = Counter()
    start = Counter()
    with open(arguments.boxes) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    for name in names:
        for folder, markers in ((arguments.final, final), (arguments.start, start)):
            path = f"{folder}/{name}.rpt"
            try:
                markers |= read_markers(path)
            except OSError:
                raise FixError(f"markers: no report {path}")
    new = final - start
    for (kind, sources, box), count in sorted(new.items()):
        print(f"new marker: {kind}: {sources}: {box}")
    print(f"markers: {len(names)} areas, {sum(start.values())} markers in the release, {sum(new.values())} new")
    return 1 if new else 0


def load_library(paths):
    library = Library()
    for path in paths:
        library.read(path, 1000)
    return library


def main():
    parser = argparse.ArgumentParser(description="Metal-only routing of a fix on DEF text.")
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("cut", help="cut the stubs of pins that leave their nets")
    cut.add_argument("--lef", nargs="+", required=True)
    cut.add_argument("--start", required=True, help="release DEF")
    cut.add_argument("--edited", required=True, help="DEF with the pins moved, wiring as released")
    cut.add_argument("--out", required=True)
    cut.add_argument("--changes-out", help="pins that leave and join each net")
    cut.add_argument("--fix-list", help="fix list whose edit lines the DEF must match")
    cut.add_argument("--cut-layers", nargs="+", default=["M2"], choices=["M2", "M3", "M4"],
                     help="metal layers on which a stub left without a pin is cut (V1 to V3 always)")
    cut.add_argument("--report")

    scratch = commands.add_parser("scratch", help="DEF for the routing session, with every other wire held")
    scratch.add_argument("--lef", nargs="+", required=True)
    scratch.add_argument("--cut", required=True)
    scratch.add_argument("--changes", required=True)
    scratch.add_argument("--out", required=True)
    scratch.add_argument("--nets", required=True, help="list of the nets to route, written")
    scratch.add_argument("--keep-rules", action="store_true", help="route with the nets' non-default rules")
    scratch.add_argument("--spread", type=float, default=10.0, help="um between joining pins that is warned of")
    scratch.add_argument("--only", nargs="+", help="route these nets of the fix alone, and hold the others")
    scratch.add_argument("--report")

    splice = commands.add_parser("splice", help="add the routed branches to the cut DEF")
    splice.add_argument("--lef", nargs="+", required=True)
    splice.add_argument("--cut", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--changes", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    splice.add_argument("--start", help="release DEF, to check the result against")
    splice.add_argument("--boxes")
    splice.add_argument("--report")

    check = commands.add_parser("check", help="per-net, per-layer comparison and connectivity")
    check.add_argument("--lef", nargs="+", required=True)
    check.add_argument("--start", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--changes", required=True)
    check.add_argument("--boxes", help="areas of changed wiring, for a design rule check")
    check.add_argument("--report")

    unroute = commands.add_parser("unroute", help="put some nets back as cut, for another routing pass")
    unroute.add_argument("--final", required=True)
    unroute.add_argument("--cut", required=True)
    unroute.add_argument("--nets", nargs="+", required=True)
    unroute.add_argument("--out", required=True)

    markers = commands.add_parser("markers", help="design rule markers that the release lacks")
    markers.add_argument("--boxes", required=True, help="the areas, as written by check")
    markers.add_argument("--final", required=True, help="folder of the reports on the fixed layout")
    markers.add_argument("--start", required=True, help="folder of the reports on the release")

    arguments = parser.parse_args()
    try:
        if arguments.command == "cut":
            return command_cut(arguments) or 0
        if arguments.command == "scratch":
            return command_scratch(arguments) or 0
        if arguments.command == "splice":
            return command_splice(arguments)
        if arguments.command == "unroute":
            return command_unroute(arguments)
        if arguments.command == "markers":
            return command_markers(arguments)
        return command_check(arguments)
    except FixError as error:
        sys.stderr.write(f"fix_route: {error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
