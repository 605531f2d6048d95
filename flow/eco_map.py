# ======================================================================
# eco_map.py : picture of the ECO's cells over the layout
# ======================================================================

import argparse
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
parser.add_argument("--list", required=True, help="the ECO logic list")
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--margin", type=float, default=12.0, help="um around the ECO cells in the lower view")
args = parser.parse_args()

FILL = ("FILLER", "DECAP", "TAPCELL")

# ---------------------------------------------------------------- read
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    die = None
    units = 1000
    cells = {}
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None or not cells:
        raise SystemExit(f"eco_map: no die area or no placed components in {path}")
    return die, units, cells


die, units, start = read_def(args.start)
eco_die, _, eco = read_def(args.eco)
if eco_die != die:
    raise SystemExit("eco_map: the two layouts have different dies")

listed = set()
with open(args.list) as lines:
    for line in lines:
        fields = line.split()
        if fields and fields[0] in ("cell", "flop"):
            listed.add(fields[1])

added = {name: cell for name, cell in eco.items() if name not in start and not cell[0].startswith(FILL)}
missing = listed - set(added)
if missing:
    raise SystemExit(f"eco_map: {len(missing)} cells of the list are not in the layout, such as {sorted(missing)[0]}")
removed = [name for name, cell in start.items() if name not in eco and not cell[0].startswith(FILL)]

with open(args.macro_lef) as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
macro_size = (float(size.group(1)) * units, float(size.group(2)) * units)


# ---------------------------------------------------------------- draw
def view(x0, y0, x1, y1, width, dot_size):
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), 40, dtype=np.uint8)

    def place(x, y):
        return int((x - x0) * scale), height - 1 - int((y - y0) * scale)

    def dot(x, y, colour, size):
        column, row = place(x, y)
        if 0 <= column < width and 0 <= row < height:
            image[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour

    for name, (master, x, y) in eco.items():
        if master.startswith("fakeram"):
            left, top = place(x, y + macro_size[1])
            right, bottom = place(x + macro_size[0], y)
            image[max(0, top):max(0, bottom), max(0, left):max(0, right)] = (120, 170, 90)
    if dot_size > 0:
        for name, (master, x, y) in eco.items():
            if not master.startswith(("fakeram",) + FILL):
                dot(x, y, (95, 95, 95), 0)
    for name, (master, x, y) in added.items():
        if name not in listed:
            dot(x, y, (250, 210, 40), dot_size + 1)
    for name, (master, x, y) in added.items():
        if name in listed:
            dot(x, y, (235, 60, 50), dot_size + 1)
    return image


whole = view(0, 0, die[0], die[1], args.width, 0)
xs = [cell[1] for cell in added.values()]
ys = [cell[2] for cell in added.values()]
margin = args.margin * units
x0, x1 = max(0, min(xs) - margin), min(die[0], max(xs) + margin)
y0, y1 = max(0, min(ys) - margin), min(die[1], max(ys) + margin)
zoom = view(x0, y0, x1, y1, args.width, 1)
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
print(f"eco_map: {len(added)} cells added ({len(added) - len(set(added) - listed)} of the list in red, "
      f"{len(set(added) - listed)} repair cells in yellow), {len(removed)} removed; lower view "
      f"x {x0 / units:.1f} to {x1 / units:.1f} um, y {y0 / units:.1f} to {y1 / units:.1f} um; {args.out}")
