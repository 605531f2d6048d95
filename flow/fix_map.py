# ======================================================================
# fix_map.py : picture of a metal fix's new wiring and spares
# ======================================================================

import argparse
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the layout before the fix")
parser.add_argument("--fix", required=True, help="DEF of the fixed layout")
parser.add_argument("--list", required=True, help="the fix list")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--margin", type=float, default=6.0, help="um around the fix in the middle view")
parser.add_argument("--detail-margin", type=float, default=3.0, help="um around the islands in the lowest views")
args = parser.parse_args()

PREFIX = "spare_"
FILL = ("FILLER", "DECAP", "TAPCELL")
DRAWN = ("M2", "M3", "M4")
ALLOWED = DRAWN + ("V1", "V2", "V3")

BACKGROUND = (40, 40, 40)
CELL = (95, 95, 95)
MACRO = (120, 170, 90)
LAYER_COLOURS = {"M2": (70, 150, 255), "M3": (60, 220, 110), "M4": (255, 160, 40)}
VIA = (235, 235, 235)
REMOVED = (200, 70, 200)
USED = (240, 50, 50)
UNUSED = (250, 230, 60)
TEXT = (240, 240, 240)


def fail(message):
    raise SystemExit(f"fix_map: {message}")


# ---------------------------------------------------------------- LEF sizes
sizes = {}
for path in args.lef:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(),
                                               re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
if not sizes:
    fail("no macro in the LEF files")

# ---------------------------------------------------------------- DEF
component = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
wire_start = re.compile(r"^(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$")


def read_def(path):
    die = None
    units = None
    cells = {}
    nets = {}
    section = None
    name = None
    lines_of_net = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = numbers[2], numbers[3]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if not text:
                continue
            if section == "components":
                match = component.match(text)
                if not match:
                    fail(f"{path}:{number}: unparsed or unplaced component: {text[:100]}")
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                           int(match.group(4)), match.group(5))
            else:
                if name is None:
                    if not text.startswith("- "):
                        fail(f"{path}:{number}: unparsed net line: {text[:100]}")
                    name = text.split()[1].replace("\\", "")
                    lines_of_net = []
                lines_of_net.append(text)
                if text.endswith(";"):
                    nets[name] = "\n".join(lines_of_net)
                    name = None
    if die is None or units is None or not cells or not nets:
        fail(f"no die area, units, placed components or nets in {path}")
    return die, units, cells, nets


def elements(name, block):
    found = set()
    wiring = False
    for text in block.split("\n"):
        if text.startswith("- "):
            if " + ROUTED" in text or " + FIXED" in text:
                fail(f"net {name}: wiring on its header line is not read")
            continue
        match = wire_start.match(text)
        if not match:
            if wiring or not text.startswith("+ ") and not text.startswith("("):
                fail(f"net {name}: unparsed wiring: {text[:100]}")
            continue
        wiring = True
        layer, rest = match.group(1), match.group(2)
        rest = re.sub(r"^(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\s+", "", rest)
        points = []
        for x, y in point.findall(rest):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        tail = point.sub("", rest).split()
        if not points:
            fail(f"net {name}: unparsed wiring: {text[:100]}")
        if tail[:1] == ["RECT"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1])]
            x, y = points[0]
            found.add((layer, "rect", (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
        elif len(points) == 1 and len(tail) == 1:
            found.add((tail[0], "via", points[0]))
        elif len(points) >= 2 and len(tail) <= 1:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.add((layer, "wire", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            if tail:
                found.add((tail[0], "via", points[-1]))
        else:
            fail(f"net {name}: unparsed wiring: {text[:100]}")
    return found


die, units, start_cells, start_nets = read_def(args.start)
fix_die, _, fix_cells, fix_nets = read_def(args.fix)
if fix_die != die:
    fail("the two layouts have different dies")
changed_cells = [name for name in set(start_cells) | set(fix_cells) if start_cells.get(name) != fix_cells.get(name)]
if changed_cells:
    fail(f"{len(changed_cells)} cells differ between the layouts, such as {sorted(changed_cells)[0]}: "
         f"a metal fix keeps every cell")

# ---------------------------------------------------------------- wiring changes
added = {}
removed = {}
for name in sorted(set(start_nets) | set(fix_nets)):
    before_block = start_nets.get(name, "")
    after_block = fix_nets.get(name, "")
    if before_block == after_block:
        continue
    before = elements(name, before_block) if before_block else set()
    after = elements(name, after_block) if after_block else set()
    if after - before:
        added[name] = after - before
    if before - after:
        removed[name] = before - after
if not added and not removed:
    fail(f"no wire changed between {args.start} and {args.fix}")


def via_layers(via):
    numbers = re.findall(r"\d", via[:6])
    return f"V{numbers[0]}" if via.upper().startswith("VIA") and numbers else via


layer_counts = {}
for name, found in added.items():
    for layer, kind, data in found:
        key = via_layers(layer) if kind == "via" else layer
        layer_counts[key] = layer_counts.get(key, 0) + 1
outside = {layer: count for layer, count in layer_counts.items() if layer not in ALLOWED}

# ---------------------------------------------------------------- spares
used = {}
with open(args.list) as lines:
    for line in lines:
        fields = line.split("#")[0].split()
        if fields[:1] == ["cell"]:
            if len(fields) < 4:
                fail(f"fix list line without a function label: {line.strip()}")
            used[fields[1]] = fields[3]
if not used:
    fail(f"no cell line in {args.list}")
missing = sorted(set(used) - set(fix_cells))
if missing:
    fail(f"{len(missing)} spares of the list are not in the layout, such as {missing[0]}")


def island_of(name):
    return name[len(PREFIX):].rsplit("_", 1)[0]


islands = sorted({island_of(name) for name in used})
unused = [name for name in fix_cells if name.startswith(PREFIX) and name not in used
          and island_of(name) in islands and not fix_cells[name][0].startswith(("TIEHI", "TIELO"))]


def centre(name):
    master, x, y, orientation = fix_cells[name]
    width, height = sizes.get(master, (0, 0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# ---------------------------------------------------------------- font
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "_": (0, 0, 0, 0, 0, 0, 0, 0x1F),
    "-": (0, 0, 0, 0x1F, 0, 0, 0),
    ".": (0, 0, 0, 0, 0, 0x0C, 0x0C),
    ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08),
    ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "/": (0x01, 0x01, 0x02, 0x04, 0x08, 0x10, 0x10),
    "+": (0, 0x04, 0x04, 0x1F, 0x04, 0x04, 0),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "a": (0, 0, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0, 0, 0x0E, 0x10, 0x10, 0x11, 0x0E),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0, 0, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08),
    "g": (0, 0, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "j": (0x02, 0, 0x06, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0, 0, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "n": (0, 0, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0, 0, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0, 0, 0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10),
    "q": (0, 0, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x01),
    "r": (0, 0, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0, 0, 0x0E, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0, 0, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "v": (0, 0, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "w": (0, 0, 0x11, 0x11, 0x15, 0x15, 0x0A),
    "x": (0, 0, 0x11, 0x0A, 0x04, 0x0A, 0x11),
    "y": (0, 0, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "z": (0, 0, 0x1F, 0x02, 0x04, 0x08, 0x1F),
}
SCALE = 2
ADVANCE = 6 * SCALE
LINE = 10 * SCALE


def write(image, column, row, text, colour=TEXT):
    for character in text:
        rows = GLYPHS.get(character)
        if rows is None:
            fail(f"no glyph for {character!r} in {text!r}")
        for index, bits in enumerate(rows):
            for bit in range(5):
                if bits >> (4 - bit) & 1:
                    top, left = row + index * SCALE, column + bit * SCALE
                    if 0 <= top and top + SCALE <= image.shape[0] and 0 <= left and left + SCALE <= image.shape[1]:
                        image[top:top + SCALE, left:left + SCALE] = colour
        column += ADVANCE


# ---------------------------------------------------------------- draw
def cell_box(name):
    master, x, y, orientation = fix_cells[name]
    width, height = sizes.get(master, (0.2, 0.27))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def view(x0, y0, x1, y1, width, level, frames=()):
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)

    def column_row(x, y):
        return int((x - x0) * scale), height - 1 - int((y - y0) * scale)

    def box(left_x, bottom_y, right_x, top_y, colour, grow=0):
        left, bottom = column_row(left_x, bottom_y)
        right, top = column_row(right_x, top_y)
        left, right = max(0, left - grow), min(width, right + grow + 1)
        top, bottom = max(0, top - grow), min(height, bottom + grow + 1)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    def frame(left_x, bottom_y, right_x, top_y, colour, line=1):
        box(left_x, bottom_y, left_x, top_y, colour, line - 1)
        box(right_x, bottom_y, right_x, top_y, colour, line - 1)
        box(left_x, bottom_y, right_x, bottom_y, colour, line - 1)
        box(left_x, top_y, right_x, top_y, colour, line - 1)

    # macros and cells
    for name, (master, x, y, orientation) in fix_cells.items():
        if master.startswith("fakeram"):
            box(*cell_box(name), MACRO)
    inset = 0.5 / scale
    for name, (master, x, y, orientation) in fix_cells.items():
        if master.startswith(("fakeram",) + FILL):
            continue
        if level == 0:
            column, row = column_row(x / units, y / units)
            if 0 <= column < width and 0 <= row < height:
                image[row, column] = CELL
            continue
        left, bottom, right, top = cell_box(name)
        if right < x0 or left > x1 or top < y0 or bottom > y1:
            continue
        if level == 2 and name in used:
            box(left, bottom, right, top, USED)
        else:
            box(left + inset, bottom + inset, right - inset, top - inset, CELL)

    # removed wiring, then new wiring by layer
    thickness = 0 if level == 0 else 1
    for found in removed.values():
        for layer, kind, data in found:
            if kind != "via" and layer in DRAWN:
                box(data[0] / units, data[1] / units, data[2] / units, data[3] / units, REMOVED, thickness)
    for drawn in DRAWN:
        for found in added.values():
            for layer, kind, data in found:
                if kind != "via" and layer == drawn:
                    box(data[0] / units, data[1] / units, data[2] / units, data[3] / units,
                        LAYER_COLOURS[layer], thickness)
    if level > 0:
        for found in added.values():
            for layer, kind, data in found:
                if kind == "via":
                    box(data[0] / units, data[1] / units, data[0] / units, data[1] / units, VIA, level)

    # spares
    for name in unused:
        if level == 2:
            frame(*cell_box(name), UNUSED, 2)
        else:
            column, row = column_row(*centre(name))
            half = 1 + level
            if 0 <= column < width and 0 <= row < height:
                image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = UNUSED
                image[max(0, row - half + 1):row + half, max(0, column - half + 1):column + half] = BACKGROUND
    for name in used:
        if level == 2:
            frame(*cell_box(name), USED, 2)
        else:
            column, row = column_row(*centre(name))
            half = 1 + level
            if 0 <= column < width and 0 <= row < height:
                image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = USED

    for bounds in frames:
        frame(*bounds, (230, 230, 230))
    return image, column_row


def text_box(image, column, row, text):
    image[max(0, row - 2):max(0, row + LINE - 2), max(0, column - 3):max(0, column + len(text) * ADVANCE + 1)] \
        = BACKGROUND
    write(image, column, row, text)


def leader(image, start, end, colour):
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
    for step in range(steps + 1):
        column = int(round(start[0] + (end[0] - start[0]) * step / steps))
        row = int(round(start[1] + (end[1] - start[1]) * step / steps))
        if 0 <= row < image.shape[0] and 0 <= column < image.shape[1]:
            image[row, column] = colour


def island_bounds(island):
    boxes = [cell_box(name) for name in fix_cells if name.startswith(PREFIX + island + "_")]
    return (min(bound[0] for bound in boxes), min(bound[1] for bound in boxes),
            max(bound[2] for bound in boxes), max(bound[3] for bound in boxes))


def label_spares(image, column_row, group):
    # Labels stand in a column beside their island, on the side away from
    # the other island of the panel, with a leader to each spare.
    for island in group:
        names = sorted((name for name in used if island_of(name) == island), key=lambda name: -centre(name)[1])
        left_x, bottom_y, right_x, top_y = island_bounds(island)
        left, bottom = column_row(left_x, bottom_y)
        right, top = column_row(right_x, top_y)
        on_left = any(island_bounds(other)[0] > right_x for other in group if other != island)
        first = (top + bottom) // 2 - len(names) * LINE // 2
        for index, name in enumerate(names):
            text = used[name]
            row = first + index * LINE
            if on_left:
                column = max(4, left - 40 - len(text) * ADVANCE)
                leader(image, (column + len(text) * ADVANCE + 4, row + 7), column_row(*centre(name)), TEXT)
            else:
                column = min(image.shape[1] - 4 - len(text) * ADVANCE, right + 40)
                leader(image, (column - 4, row + 7), column_row(*centre(name)), TEXT)
            text_box(image, column, row, text)
        text_box(image, (left + right) // 2 - len(island) * ADVANCE // 2, bottom + 8, island)


# islands of the used spares, grouped when they stand close together
groups = []
for island in sorted(islands, key=lambda name: island_bounds(name)[0]):
    bounds = island_bounds(island)
    if groups and bounds[0] - island_bounds(groups[-1][-1])[2] < 10 \
            and abs(bounds[1] - island_bounds(groups[-1][-1])[1]) < 10:
        groups[-1].append(island)
    else:
        groups.append([island])
spans = []
for group in groups:
    boxes = [island_bounds(island) for island in group]
    spans.append((min(bound[0] for bound in boxes), min(bound[1] for bound in boxes),
                  max(bound[2] for bound in boxes), max(bound[3] for bound in boxes)))
detail_width = max(span[2] - span[0] for span in spans) + 2 * args.detail_margin
detail_height = max(span[3] - span[1] for span in spans) + 2 * args.detail_margin
windows = []
for span in spans:
    middle_x, middle_y = (span[0] + span[2]) / 2, (span[1] + span[3]) / 2
    windows.append((middle_x - detail_width / 2, middle_y - detail_height / 2,
                    middle_x + detail_width / 2, middle_y + detail_height / 2))

# extent of the fix
points = [centre(name) for name in used]
for found in added.values():
    for layer, kind, data in found:
        if kind == "via":
            points.append((data[0] / units, data[1] / units))
        else:
            points += [(data[0] / units, data[1] / units), (data[2] / units, data[3] / units)]
for window in windows:
    points += [(window[0], window[1]), (window[2], window[3])]
die_x, die_y = die[0] / units, die[1] / units
x0 = max(0.0, min(x for x, y in points) - args.margin)
x1 = min(die_x, max(x for x, y in points) + args.margin)
y0 = max(0.0, min(y for x, y in points) - args.margin)
y1 = min(die_y, max(y for x, y in points) + args.margin)

# the three rows of views
whole, _ = view(0, 0, die_x, die_y, args.width, 0, [(x0, y0, x1, y1)])
zoom, zoom_place = view(x0, y0, x1, y1, args.width, 1, windows)
for group, window in zip(groups, windows):
    left, top = zoom_place(window[0], window[3])
    text_box(zoom, left, max(2, top - LINE), ", ".join(group))
panel_width = (args.width - 6 * (len(windows) - 1)) // len(windows)
panels = []
for group, window in zip(groups, windows):
    panel, panel_place = view(*window, panel_width, 2)
    label_spares(panel, panel_place, group)
    panels.append(panel)
panel_height = max(panel.shape[0] for panel in panels)
row_of_panels = np.full((panel_height, args.width, 3), 255, dtype=np.uint8)
for index, panel in enumerate(panels):
    column = index * (panel_width + 6)
    row_of_panels[:panel.shape[0], column:column + panel_width] = panel

# ---------------------------------------------------------------- legend
rows = [(LAYER_COLOURS[layer], "bar", f"new {layer} wiring ({layer_counts.get(layer, 0)} segments)") for layer in DRAWN]
rows += [(VIA, "dot", f"new vias (V1 {layer_counts.get('V1', 0)}, V2 {layer_counts.get('V2', 0)}, "
                      f"V3 {layer_counts.get('V3', 0)})"),
         (REMOVED, "bar", "wiring cut from release 1.3 on M2 to M4"),
         (USED, "square", f"used spare ({len(used)}), labelled by its function"),
         (UNUSED, "outline", f"unused spare of the islands {', '.join(islands)} ({len(unused)})"),
         (CELL, "square", "standard cell")]
legend = np.full((LINE * (len(rows) + 1), args.width, 3), BACKGROUND, dtype=np.uint8)
for index, (colour, mark, text) in enumerate(rows):
    row = LINE // 2 + index * LINE
    if mark == "bar":
        legend[row + 5:row + 9, 12:52] = colour
    elif mark == "dot":
        legend[row + 5:row + 9, 30:34] = colour
    elif mark == "square":
        legend[row + 2:row + 12, 27:37] = colour
    else:
        legend[row + 2:row + 12, 27:37] = colour
        legend[row + 4:row + 10, 29:35] = BACKGROUND
    write(legend, 64, row, text)
write(legend, args.width // 2, LINE // 2, f"upper view: core, {die_x:.1f} by {die_y:.1f} um")
write(legend, args.width // 2, LINE // 2 + LINE, f"middle view: x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um")
write(legend, args.width // 2, LINE // 2 + 2 * LINE, f"{len(added)} nets with new wiring, {len(removed)} with wiring cut")

gap = np.full((6, args.width, 3), 255, dtype=np.uint8)
image = np.concatenate([whole, gap, zoom, gap, row_of_panels, gap, legend])


# ---------------------------------------------------------------- write
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


height = image.shape[0]
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

counts = ", ".join(f"{layer} {layer_counts[layer]}" for layer in sorted(layer_counts))
print(f"fix_map: {len(added)} nets with new wiring ({counts}), {len(removed)} with wiring cut; "
      f"{len(used)} used spares, {len(unused)} unused in {', '.join(islands)}; "
      f"middle view x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um; {args.out}")
if outside:
    print(f"fix_map: new wiring outside {' '.join(ALLOWED)}: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(outside.items())))
