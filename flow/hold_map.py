# ======================================================================
# hold_map.py : picture of hold and clock buffers over a layout
# ======================================================================

import argparse
import re
import struct
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# ---------------------------------------------------------------- read
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
die = None
units = 1000
cells = []
with open(args.def_file) as lines:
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
                cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
if die is None or not cells:
    raise SystemExit(f"hold_map: no die area or no placed components in {args.def_file}")

# ---------------------------------------------------------------- draw
scale = args.width / die[0]
height = int(round(die[1] * scale))
image = np.full((height, args.width, 3), 40, dtype=np.uint8)
with open(args.macro_lef) as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
macro_size = (float(size.group(1)) * units, float(size.group(2)) * units)

def dot(x, y, colour, size):
    column = int(x * scale)
    row = height - 1 - int(y * scale)
    image[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour

counts = {"hold": 0, "clock": 0}
for name, master, x, y in cells:
    if master.startswith("fakeram"):
        left, bottom = int(x * scale), int(y * scale)
        right = int((x + macro_size[0]) * scale)
        top = int((y + macro_size[1]) * scale)
        image[height - top:height - bottom, left:right] = (120, 170, 90)
for name, master, x, y in cells:
    if re.fullmatch(r"hold\d+", name):
        dot(x, y, (235, 60, 50), 1)
        counts["hold"] += 1
    elif master.startswith(("BUF", "ICG")) and re.match(r"(clk|clkbuf)", name):
        dot(x, y, (80, 160, 255), 1)
        counts["clock"] += 1

# ---------------------------------------------------------------- write
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"hold_map: {counts['hold']} hold buffers (red), {counts['clock']} clock buffers and gates (blue) in {args.out}")
