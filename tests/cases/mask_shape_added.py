#!/usr/bin/env python3
# ======================================================================
# mask_shape_added.py : a GDS copy with one extra shape on a layer
# ======================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype, such as 50/0")
parser.add_argument("--out", required=True)
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
layer, datatype = (int(number) for number in options.layer.split("/"))
top = layout.top_cell()

# A 1 um square at the middle of the die, away from the outline
middle = top.bbox().center()
half = int(0.5 / layout.dbu)
top.shapes(layout.layer(layer, datatype)).insert(db.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half))
layout.write(options.out)
print(f"wrote {options.out}: one box on {options.layer} at ({middle.x * layout.dbu:.3f}, {middle.y * layout.dbu:.3f}) um")
