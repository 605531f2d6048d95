# ======================================================================
# gds.py : stream the routed DEF and the cell layouts to GDS
# ======================================================================

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------- reader
# The layer map is the platform's.  Its LEF paths count from the folder
# of the DEF, so the LEFs are named here in full; without them the vias
# would be lost with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False

# Cells are placed as instances of their GDS layouts.  The SRAM has no
# layout and stays an empty cell, a black box for the decks.
config.macro_layout_files = args.cells
config.macro_resolution_mode = 0
options.lefdef_config = config

# ---------------------------------------------------------------- merge
layout = db.Layout()
layout.read(args.def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"expected one top cell, found {[cell.name for cell in tops]}")
tops[0].name = args.top

allowed = re.compile(args.allow_empty)
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != args.top and not allowed.match(cell.name)]
if empty:
    raise SystemExit(f"cells without layout: {' '.join(sorted(empty))}")

layout.write(args.out)
print(f"wrote {args.out}: top cell {args.top}, {layout.cells()} cells")
