#!/usr/bin/env python3
# ======================================================================
# rename_cell.py : copy of a view under another cell name
# ======================================================================

import argparse
import os
import re
import struct
import sys

# Each text view names the cell on a known set of lines, and each must be
# found exactly as often as given, so that a view of another form stops
# the copy instead of passing under two names.
TEXT_LINES = {
    "lef":     [(r"^MACRO {old}$", 1), (r"^(\s*FOREIGN) {old}(\s)", 1), (r"^END {old}$", 1)],
    "liberty": [(r"^(\s*library\s*\(\s*){old}_(\w+\s*\))", 1), (r"^(\s*cell\s*\(\s*\"?){old}(\"?\s*\))", 1)],
    "verilog": [(r"^module {old}(\s)", 1)],
    "def":     [(r"^DESIGN {old} ;$", 1)],
    "spef":    [(r'^\*DESIGN "{old}"$', 1)],
}

REPLACEMENTS = {
    "lef":     [r"MACRO {new}", r"\1 {new}\2", r"END {new}"],
    "liberty": [r"\1{new}_\2", r"\1{new}\2"],
    "verilog": [r"module {new}\1"],
    "def":     [r"DESIGN {new} ;"],
    "spef":    [r'*DESIGN "{new}"'],
}


def rename_text(kind, old, new, source, target):
    patterns = [(re.compile(pattern.format(old=re.escape(old)), re.M), count) for pattern, count in TEXT_LINES[kind]]
    replacements = [replacement.format(new=new) for replacement in REPLACEMENTS[kind]]
    with open(source) as stream:
        text = stream.read()
    for (pattern, expected), replacement in zip(patterns, replacements):
        text, found = pattern.subn(replacement, text)
        if found != expected:
            raise SystemExit(f"rename_cell: {source}: {found} lines match {pattern.pattern}, {expected} expected")
    with open(target, "w") as stream:
        stream.write(text)


# GDS records: 2-byte length, record type, data type. A structure's name
# is STRNAME and a reference's SNAME. The top cell is renamed where it is
# defined, and no other structure may refer to it.
STRNAME = 0x0606
SNAME = 0x1206
ENDLIB = 0x0400


def gds_string(name):
    data = name.encode("ascii")
    return data + b"\0" * (len(data) % 2)


def rename_gds(old, new, source, target):
    if old == new:
        raise SystemExit("rename_cell: the names are the same")
    with open(source, "rb") as stream:
        data = stream.read()
    new_name = gds_string(new)
    pieces = []
    start = 0
    defined = referenced = 0
    position = 0
    while position < len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise SystemExit(f"rename_cell: {source}: record of {length} bytes at {position}")
        if record in (STRNAME, SNAME) and data[position + 4:position + length].rstrip(b"\0") == old.encode("ascii"):
            if record == SNAME:
                referenced += 1
            else:
                defined += 1
                pieces.append(data[start:position])
                pieces.append(struct.pack(">HH", 4 + len(new_name), STRNAME) + new_name)
                start = position + length
        position += length
        if record == ENDLIB:
            break
    pieces.append(data[start:])
    if defined != 1 or referenced != 0:
        raise SystemExit(f"rename_cell: {source}: {old} is defined {defined} times and referenced {referenced} times, "
                         f"a top cell defined once expected")
    with open(target, "wb") as stream:
        stream.write(b"".join(pieces))


def main():
    parser = argparse.ArgumentParser(description="copy of a view with its cell renamed")
    parser.add_argument("kind", choices=sorted(TEXT_LINES) + ["gds"])
    parser.add_argument("--from", dest="old", required=True, help="the cell's name in the view")
    parser.add_argument("--to", dest="new", required=True, help="the name of the copy's cell")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    partial = options.target + ".part"
    if options.kind == "gds":
        rename_gds(options.old, options.new, options.source, partial)
    else:
        rename_text(options.kind, options.old, options.new, options.source, partial)
    os.replace(partial, options.target)
    print(f"{options.target}: {options.kind} of {options.source}, {options.old} renamed {options.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
