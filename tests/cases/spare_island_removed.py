#!/usr/bin/env python3
# ======================================================================
# spare_island_removed.py : a DEF copy without one spare island
# ======================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--island", required=True, help="island name, such as c11")
parser.add_argument("--out", required=True)
options = parser.parse_args()

prefix = f"spare_{options.island}_"
own_pin = re.compile(r" \( " + re.escape(prefix) + r"\S+ \S+ \)")
lines = open(options.layout).read().split("\n")

# Components and nets of the island are dropped, and its pins taken off
# every other net, so that the copy stays a complete DEF.
kept = []
section = None
skipping = False
cells = nets = pins = 0
for line in lines:
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]):
        section = words[0]
    elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
        section = None
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    if section == "COMPONENTS" and line.startswith(f"    - {prefix}"):
        cells += 1
        skipping = not line.rstrip().endswith(";")
        continue
    if section == "NETS" and line.startswith(f"    - {prefix}"):
        nets += 1
        skipping = not line.rstrip().endswith(";")
        continue
    if section == "NETS":
        line, count = own_pin.subn("", line)
        pins += count
    kept.append(line)

if cells == 0:
    sys.exit(f"spare_island_removed: no component {prefix}* in {options.layout}")

# Declared counts
text = "\n".join(kept)
text, done = re.subn(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - cells} ;", text,
                     count=1, flags=re.M)
text, again = re.subn(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - nets} ;", text,
                      count=1, flags=re.M)
if not (done and again):
    sys.exit(f"spare_island_removed: no COMPONENTS or NETS count in {options.layout}")
open(options.out, "w").write(text)
print(f"wrote {options.out}: island {options.island} removed, {cells} cells, {nets} nets, {pins} pins on other nets")
