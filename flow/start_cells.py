# ======================================================================
# start_cells.py : table of a DEF's placed cells
# ======================================================================

import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--expect-sha256", help="refuse a DEF with another hash")
parser.add_argument("--with-fill", action="store_true", help="keep fill and decap cells in the table")
parser.add_argument("--out", required=True)
args = parser.parse_args()

FILL = ("FILLER", "DECAP")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def refuse(message):
    sys.exit(f"start_cells: {args.def_file}: {message}")


with open(args.def_file, "rb") as file:
    content = file.read()
digest = hashlib.sha256(content).hexdigest()
if args.expect_sha256 and digest != args.expect_sha256:
    refuse(f"sha256 {digest}, not {args.expect_sha256}")

# ---------------------------------------------------------------- components
# A component may span lines, so the section is read as statements that
# end at a lone semicolon.
lines = content.decode().splitlines()
start = next((index for index, line in enumerate(lines) if line.split()[:1] == ["COMPONENTS"]), None)
if start is None:
    refuse("no COMPONENTS section")
header = lines[start].split()
if len(header) != 3 or not header[1].isdigit() or header[2] != ";":
    refuse(f"line {start + 1}: cannot parse '{lines[start].strip()}'")
declared = int(header[1])

statements = []
tokens = []
first_line = None
end = None
for index in range(start + 1, len(lines)):
    words = lines[index].split()
    if not tokens and words[:2] == ["END", "COMPONENTS"]:
        end = index
        break
    if not words:
        continue
    if first_line is None:
        first_line = index + 1
    tokens += words
    if tokens[-1] == ";":
        statements.append((first_line, tokens[:-1]))
        tokens = []
        first_line = None
if end is None:
    refuse("COMPONENTS section has no end")
if tokens:
    refuse(f"line {first_line}: component without its semicolon")
if len(statements) != declared:
    refuse(f"COMPONENTS declares {declared} components, the section holds {len(statements)}")


def parse(line, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        refuse(f"line {line}: cannot parse '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    place = None
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            refuse(f"line {line}: cannot parse '{' '.join(tokens)}'")
        keyword = tokens[position + 1]
        if keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER") and position + 2 < len(tokens):
            position += 3
        elif keyword in PLACEMENTS and tokens[position + 2:position + 3] == ["("] \
                and tokens[position + 5:position + 6] == [")"] and position + 6 < len(tokens):
            x, y, orient = tokens[position + 3], tokens[position + 4], tokens[position + 6]
            if not (x.lstrip("-").isdigit() and y.lstrip("-").isdigit() and orient in ORIENTS):
                refuse(f"line {line}: cannot parse '{' '.join(tokens)}'")
            place = (int(x), int(y), orient)
            position += 7
        elif keyword == "UNPLACED":
            position += 2
        else:
            refuse(f"line {line}: cannot parse '{' '.join(tokens)}'")
    if place is None:
        refuse(f"line {line}: component {name} is not placed")
    return name, master, place


# ---------------------------------------------------------------- table
rows = []
names = set()
for line, tokens in statements:
    name, master, (x, y, orient) = parse(line, tokens)
    if name in names:
        refuse(f"line {line}: component {name} is given twice")
    names.add(name)
    if master.startswith(FILL) and not args.with_fill:
        continue
    rows.append(f"{name} {master} {x} {y} {orient}")
if not rows:
    refuse("no placed cell other than fill")

temporary = args.out + ".part"
with open(temporary, "w") as table:
    kind = "with" if args.with_fill else "without"
    table.write(f"# {args.def_file} sha256 {digest}: {len(rows)} cells {kind} fill\n")
    table.write("\n".join(rows) + "\n")
os.replace(temporary, args.out)
print(f"start cells: {len(rows)} of {declared} components of {args.def_file}, "
      f"fill {'kept' if args.with_fill else 'left out'}")
