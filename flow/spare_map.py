# ======================================================================
# spare_map.py : picture of the spare islands over the layout
# ======================================================================

import argparse
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the spare layout")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--mark", type=int, default=9, help="side of an island's square, pixels")
parser.add_argument("--reach", type=float, default=0.0, help="um along x plus y drawn around each island, 0 for none")
parser.add_argument("--margin", type=float, default=8.0, help="um around the centre islands in the lower view")
args = parser.parse_args()

PREFIX = "spare_"
ISLAND_CELLS = 19
FILL = ("FILLER", "DECAP", "TAPCELL")

GROUPS = (
    ("centre grid",   re.compile(r"c\d\d"),                       (250, 170, 40)),
    ("unit islands",  re.compile(r"p6|p9|outlier|regfile"),       (240, 70, 60)),
    ("bank channels", re.compile(r"(itl|xch|flow)_bank\d_[ns]"),  (70, 200, 240)),
    ("east end",      re.compile(r"east_[ns]"),                   (225, 100, 230)),
)

# ---------------------------------------------------------------- read
sizes = {}
for path in args.lef:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(),
                                               re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
if not sizes:
    raise SystemExit("spare_map: no macro in the LEF files")

component = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
die = None
units = None
declared = None
cells = []
with open(args.def_file) as lines:
    inside = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            die = numbers[2], numbers[3]
        elif text.startswith("COMPONENTS"):
            declared = int(text.split()[1])
            inside = True
        elif text.startswith("END COMPONENTS"):
            break
        elif inside and text:
            match = component.match(text)
            if not match:
                raise SystemExit(f"spare_map: {args.def_file}:{number}: unparsed or unplaced component: {text[:100]}")
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in sizes:
                raise SystemExit(f"spare_map: no LEF size for {master} ({name})")
            width, height = sizes[master]
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            cells.append((name, master, x, y, width, height))
if die is None or units is None or not cells:
    raise SystemExit(f"spare_map: no die area, units or placed components in {args.def_file}")
if len(cells) != declared:
    raise SystemExit(f"spare_map: {len(cells)} components read, {declared} declared")
die = (die[0] / units, die[1] / units)

# ---------------------------------------------------------------- islands
members = {}
for name, master, x, y, width, height in cells:
    if name.startswith(PREFIX):
        island = name[len(PREFIX):].rsplit("_", 1)[0]
        members.setdefault(island, []).append((x + width / 2, y + height / 2))
if not members:
    raise SystemExit(f"spare_map: no {PREFIX} cell in {args.def_file}")

islands = []
for island, centres in sorted(members.items()):
    if len(centres) != ISLAND_CELLS:
        raise SystemExit(f"spare_map: island {island} has {len(centres)} cells, not {ISLAND_CELLS}")
    group = next((index for index, (_, pattern, _) in enumerate(GROUPS) if pattern.fullmatch(island)), None)
    if group is None:
        raise SystemExit(f"spare_map: island {island} belongs to no group")
    xs = [point[0] for point in centres]
    ys = [point[1] for point in centres]
    islands.append((island, group, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))


# ---------------------------------------------------------------- draw
def view(x0, y0, x1, y1, width, dot, frame=None):
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), 40, dtype=np.uint8)

    def column_row(x, y):
        return int((x - x0) * scale), height - 1 - int((y - y0) * scale)

    # macros and cells
    for name, master, x, y, cell_width, cell_height in cells:
        if master.startswith("fakeram"):
            left, top = column_row(x, y + cell_height)
            right, bottom = column_row(x + cell_width, y)
            image[max(0, top):max(0, bottom), max(0, left):max(0, right)] = (120, 170, 90)
    for name, master, x, y, cell_width, cell_height in cells:
        if not master.startswith(("fakeram",) + FILL) and not name.startswith(PREFIX):
            column, row = column_row(x + cell_width / 2, y + cell_height / 2)
            if 0 <= column < width and 0 <= row < height:
                image[max(0, row - dot):row + dot + 1, max(0, column - dot):column + dot + 1] = (95, 95, 95)

    # reach of each island, blended so that the layout stays visible
    if args.reach > 0:
        steps = int(4 * args.reach * scale) + 1
        for island, group, x, y in islands:
            colour = np.array(GROUPS[group][2])
            for step in range(steps):
                along = 4 * args.reach * step / steps
                side, offset = divmod(along, args.reach)
                dx = (args.reach - offset, -offset, offset - args.reach, offset)[int(side)]
                dy = (offset, args.reach - offset, -offset, offset - args.reach)[int(side)]
                column, row = column_row(x + dx, y + dy)
                if 0 <= column < width and 0 <= row < height:
                    image[row, column] = (0.6 * image[row, column] + 0.4 * colour).astype(np.uint8)

    # outline of the lower view
    if frame is not None:
        left, top = column_row(frame[0], die[1])
        right, bottom = column_row(frame[1], 0)
        top = max(0, top)
        image[top:bottom + 1, [left, min(right, width - 1)]] = 230
        image[[top, bottom], left:right + 1] = 230

    # islands
    half = args.mark // 2
    for island, group, x, y in islands:
        column, row = column_row(x, y)
        if not (-half <= column < width + half and -half <= row < height + half):
            continue
        image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = 255
        image[max(0, row - half + 1):row + half, max(0, column - half + 1):column + half] = GROUPS[group][2]
    return image


centre = [(x, y) for island, group, x, y in islands if group in (0, 1)]
x0 = max(0, min(x for x, y in centre) - args.margin - args.reach / 2)
x1 = min(die[0], max(x for x, y in centre) + args.margin + args.reach / 2)
whole = view(0, 0, die[0], die[1], args.width, 0, (x0, x1))
zoom = view(x0, 0, x1, die[1], args.width, 1)
gap = np.full((6, args.width, 3), 255, dtype=np.uint8)
image = np.concatenate([whole, gap, zoom])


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

counts = [sum(1 for island in islands if island[1] == index) for index in range(len(GROUPS))]
key = ", ".join(f"{count} {name} {colour}" for (name, _, colour), count in zip(GROUPS, counts))
print(f"spare_map: {len(islands)} islands of {ISLAND_CELLS} cells ({key}); reach {args.reach:g} um; "
      f"lower view x {x0:.1f} to {x1:.1f} um; {args.out}")
