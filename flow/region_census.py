#!/usr/bin/env python3
# ======================================================================
# region_census.py : cell area by floorplan region of a DEF
# ======================================================================

import argparse
import bisect
import re
import statistics
import sys
from collections import defaultdict

MACRO_COUNT = 12
SIDE_COUNT = 6
SPARE_PREFIX = "spare_"
BANK_NAME = re.compile(r"(xch|itl|flow)_bank\d+")
ROTATED = ("E", "W", "FE", "FW")
MIRRORED_X = ("S", "FN")
TOLERANCE = 0.1
RULE_PCT = 60.0


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        power_pin = False
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                where = f"{path}:{number}"
                keyword = words[0]

                # sites
                if keyword == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif site is not None:
                    if keyword == "SIZE":
                        sites[site] = parse_size(words, where)
                    elif words == ["END", site]:
                        site = None

                # macros
                elif keyword == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = {"class": "", "size": None, "pins": []}
                    name = words[1]
                elif master is None:
                    continue
                elif pin is None and keyword == "CLASS":
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and keyword == "SIZE":
                    master["size"] = parse_size(words, where)
                elif pin is None and keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    power_pin = False
                elif pin is not None and keyword == "USE":
                    power_pin = words[1] in ("POWER", "GROUND")
                elif pin is not None and keyword == "RECT" and not power_pin:
                    numbers = [word for word in words[1:] if word != ";"][-4:]
                    try:
                        x0, y0, x1, y1 = (float(word) for word in numbers)
                    except ValueError:
                        raise LayoutError(f"{where}: unparsed RECT of pin {pin}") from None
                    master["pins"].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif keyword == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif pin is None and words[1] == name:
                        if master["size"] is None:
                            raise LayoutError(f"{where}: macro {name} has no SIZE")
                        master = None
    if not masters:
        raise LayoutError("no MACRO in the LEF files")
    return masters, sites


def parse_size(words, where):
    try:
        if words[2] != "BY":
            raise ValueError
        return float(words[1]), float(words[3])
    except (IndexError, ValueError):
        raise LayoutError(f"{where}: unparsed SIZE") from None


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
SKIPPED = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
           "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "COMPONENTMASKSHIFT")
READ = ("COMPONENTS", "BLOCKAGES")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "END")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def point(words, index, where):
    try:
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError
        return int(words[index + 1]), int(words[index + 2])
    except (IndexError, ValueError):
        raise LayoutError(f"{where}: unparsed point in: {' '.join(words)[:120]}") from None


def parse_component(words, where):
    if len(words) < 4 or words[0] != "-":
        raise LayoutError(f"{where}: unparsed component: {' '.join(words)[:120]}")
    place = None
    halo = None
    for index, word in enumerate(words):
        if word in PLACEMENTS and words[index - 1] == "+":
            x, y = point(words, index + 1, where)
            if index + 5 >= len(words):
                raise LayoutError(f"{where}: no orientation for {words[1]}")
            place = (x, y, words[index + 5])
        elif word == "HALO" and words[index - 1] == "+":
            values = [value for value in words[index + 1:index + 6] if value != "SOFT"][:4]
            try:
                halo = tuple(int(value) for value in values)
            except ValueError:
                raise LayoutError(f"{where}: unparsed HALO of {words[1]}") from None
    return words[1], words[2], place, halo


def parse_blockage(words, where):
    if len(words) < 2 or words[0] != "-":
        raise LayoutError(f"{where}: unparsed blockage: {' '.join(words)[:120]}")
    if words[1] != "PLACEMENT":
        return None, []
    if "POLYGON" in words:
        raise LayoutError(f"{where}: placement blockage drawn as a polygon")
    hard = "SOFT" not in words and "PARTIAL" not in words
    rects = []
    for index, word in enumerate(words):
        if word == "RECT":
            (x0, y0), (x1, y1) = point(words, index + 1, where), point(words, index + 5, where)
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not rects:
        raise LayoutError(f"{where}: placement blockage without RECT")
    return hard, rects


def parse_row(words, where):
    try:
        site, x, y = words[2], int(words[3]), int(words[4])
        across, up, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            index = words.index("DO")
            across, up = int(words[index + 1]), int(words[index + 3])
            if "STEP" in words:
                index = words.index("STEP")
                step_x, step_y = int(words[index + 1]), int(words[index + 2])
    except (IndexError, ValueError):
        raise LayoutError(f"{where}: unparsed ROW: {' '.join(words)[:120]}") from None
    return site, x, y, across, up, step_x, step_y


def read_def(path):
    layout = {"units": None, "divider": "/", "design": "", "rows": [], "components": [],
              "blockages": [], "soft_blockages": 0}
    declared = {}
    section = None
    statement = []
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):

            # nets and the like are skipped whole
            if section in SKIPPED:
                if line.lstrip().startswith("END ") and line.split()[1:2] == [section]:
                    section = None
                continue

            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"

            # components and blockages: statements up to ';'
            if section in READ:
                if not statement and text.split()[:2] == ["END", section]:
                    section = None
                    continue
                if not statement and not text.startswith("-"):
                    raise LayoutError(f"{where}: unparsed line in {section}")
                statement.extend(text.split())
                if not text.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    layout["components"].append(parse_component(statement, where))
                else:
                    hard, rects = parse_blockage(statement, where)
                    if hard:
                        layout["blockages"].extend(rects)
                    elif hard is not None:
                        layout["soft_blockages"] += 1
                statement = []
                continue

            # header and rows
            words = text.split()
            if words[0] in SKIPPED or words[0] in READ:
                section = words[0]
                if len(words) >= 2 and words[1].isdigit():
                    declared[section] = int(words[1])
            elif words[0] not in STATEMENTS:
                raise LayoutError(f"{where}: unparsed line: {text[:120]}")
            elif words[0] == "UNITS":
                try:
                    layout["units"] = int(words[3])
                except (IndexError, ValueError):
                    raise LayoutError(f"{where}: unparsed UNITS line") from None
            elif words[0] == "DIVIDERCHAR" and len(words) >= 2:
                layout["divider"] = words[1].strip('"')
            elif words[0] == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif words[0] == "ROW":
                layout["rows"].append(parse_row(words, where))
            elif words[:2] == ["END", "DESIGN"]:
                ended = True

    if section is not None or statement or not ended:
        raise LayoutError(f"{path}: ends inside {section or 'a statement'} or has no END DESIGN")
    if layout["units"] is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not layout["rows"]:
        raise LayoutError(f"{path}: no ROW")
    if declared.get("COMPONENTS") != len(layout["components"]):
        raise LayoutError(f"{path}: COMPONENTS declares {declared.get('COMPONENTS')}, "
                          f"{len(layout['components'])} read")
    return layout


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
def union_area(rects):
    rects = [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]
    if not rects:
        return 0
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def unit_of(name, divider):
    plain = name.replace("\\", "")
    for index, char in enumerate(plain):
        if char in (".", divider):
            return plain[:index]
    prefix = re.match(r"[A-Za-z_]*", plain).group(0).strip("_")
    return prefix or "other"


# ----------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------
def census(def_path, lef_paths, halo_um):
    masters, sites = read_lef(lef_paths)
    layout = read_def(def_path)
    units = layout["units"]
    to_dbu = lambda value: int(round(value * units))

    # rows
    rows = []
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise LayoutError(f"row site {site} is in no LEF")
        width, height = (to_dbu(value) for value in sites[site])
        rows.append((x, y, x + (across - 1) * step_x + width if step_x else x + width,
                     y + (up - 1) * step_y + height if step_y else y + height))

    # components by kind
    unknown = sorted({master for _, master, _, _ in layout["components"] if master not in masters})
    if unknown:
        more = f" (and {len(unknown) - 1} other masters)" if len(unknown) > 1 else ""
        raise LayoutError(f"master {unknown[0]} is in no LEF{more}")
    macros = []
    cells = []
    fill_area = 0
    for name, master_name, place, halo in layout["components"]:
        master = masters[master_name]
        kind = master["class"].split()
        width, height = (to_dbu(value) for value in master["size"])
        if place is not None and place[2] in ROTATED:
            width, height = height, width
        if kind[:1] == ["BLOCK"]:
            if place is None:
                raise LayoutError(f"macro {name} is not placed")
            macros.append((name, master, place, width, height, halo))
            continue
        if kind[:1] != ["CORE"] and kind[:1] != ["ENDCAP"]:
            raise LayoutError(f"component {name} is a {master_name} of class {master['class'] or 'none'}, "
                              f"which the census does not count")
        if "SPACER" in kind or master_name.startswith(("FILLER", "DECAP")):
            fill_area += width * height
            continue
        if "WELLTAP" in kind or kind[:1] == ["ENDCAP"] or master_name.startswith("TAPCELL"):
            group = "tap"
        elif name.startswith(SPARE_PREFIX):
            group = "spare"
        else:
            group = "logic"
        cells.append((name, group, width * height,
                      None if place is None else (2 * place[0] + width, 2 * place[1] + height)))

    if not macros:
        raise LayoutError("no macro in the DEF")
    if len(macros) != MACRO_COUNT:
        raise LayoutError(f"{len(macros)} macros in the DEF, {MACRO_COUNT} expected")

    # macros west to east, with bank and pin side
    banks = []
    for name, master, (x, y, orient), width, height, halo in sorted(macros, key=lambda macro: macro[2][0]):
        found = BANK_NAME.search(name)
        if not found:
            raise LayoutError(f"macro {name} belongs to no known bank")
        if orient in ROTATED:
            raise LayoutError(f"macro {name} is turned ({orient}), so its pins face north or south")
        if not master["pins"]:
            raise LayoutError(f"macro {name} has no signal pin in its LEF")
        pin_x = statistics.mean(pin[0] for pin in master["pins"])
        pins_west = (pin_x < master["size"][0] / 2) != (orient in MIRRORED_X)
        if halo is None:
            halo = (to_dbu(halo_um),) * 4
        banks.append({"bank": found.group(0), "name": name, "box": (x, y, x + width, y + height),
                      "halo": halo, "pins_west": pins_west})
    if len({bank["bank"] for bank in banks}) != MACRO_COUNT:
        raise LayoutError("two macros carry the same bank name")

    # core from rows and macros
    core = (min([row[0] for row in rows] + [bank["box"][0] for bank in banks]),
            min(row[1] for row in rows),
            max([row[2] for row in rows] + [bank["box"][2] for bank in banks]),
            max(row[3] for row in rows))
    middle = (core[1] + core[3]) // 2

    # Bank channels are the gaps on the pin side.  The widest gap holds
    # the centre with the two innermost channels, each as wide as the
    # narrowest gap.
    gaps = [banks[index + 1]["box"][0] - banks[index]["box"][2] for index in range(MACRO_COUNT - 1)]
    widest = gaps.index(max(gaps))
    if widest != SIDE_COUNT - 1:
        raise LayoutError(f"the widest gap lies after macro {widest + 1}, not between the two halves")
    channel = min(gaps)
    for index, bank in enumerate(banks):
        if bank["pins_west"] != (index >= SIDE_COUNT):
            side = "west" if bank["pins_west"] else "east"
            raise LayoutError(f"macro {bank['name']} has its pins on the {side} edge, away from the centre")

    # regions west to east
    columns = []
    if banks[0]["box"][0] > core[0]:
        columns.append(("west end", core[0], banks[0]["box"][0], None))
    for index, bank in enumerate(banks[:SIDE_COUNT]):
        right = banks[index + 1]["box"][0] if index < SIDE_COUNT - 1 else bank["box"][2] + channel
        columns.append((bank["bank"], bank["box"][2], right, bank))
    columns.append(("centre", banks[SIDE_COUNT - 1]["box"][2] + channel, banks[SIDE_COUNT]["box"][0] - channel, None))
    for index, bank in enumerate(banks[SIDE_COUNT:], SIDE_COUNT):
        left = banks[index - 1]["box"][2] if index > SIDE_COUNT else bank["box"][0] - channel
        columns.append((bank["bank"], left, bank["box"][0], bank))
    if core[2] > banks[-1]["box"][2]:
        columns.append(("east end", banks[-1]["box"][2], core[2], None))

    regions = []
    for name, x0, x1, bank in columns:
        if bank is None:
            halves = [(name, core[1], core[3])]
        else:
            halves = [(f"{name} N", middle, core[3]), (f"{name} S", core[1], middle)]
        for label, y0, y1 in halves:
            regions.append({"name": label, "box": (x0, y0, x1, y1), "bank": bank and bank["bank"],
                            "free": 0, "logic": 0, "spare": 0, "tap": 0, "cells": 0,
                            "units": defaultdict(int)})

    # Rows above and below each macro, blocked as slivers in the plan's
    # floorplan, and open where a layout gives them rows
    for bank in banks:
        x0, y0, x1, y1 = bank["box"]
        for label, low, high in ((f"{bank['bank']} above", y1, core[3]), (f"{bank['bank']} below", core[1], y0)):
            if high > low:
                regions.append({"name": label, "box": (x0, low, x1, high), "bank": None,
                                "free": 0, "logic": 0, "spare": 0, "tap": 0, "cells": 0,
                                "units": defaultdict(int)})

    # free row area: rows less hard blockages, macros and halos
    obstacles = list(layout["blockages"])
    for bank in banks:
        box, halo = bank["box"], bank["halo"]
        obstacles.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    for row in rows:
        for region in regions:
            piece = clip(row, region["box"])
            if piece[2] <= piece[0] or piece[3] <= piece[1]:
                continue
            covered = [clip(obstacle, piece) for obstacle in obstacles]
            region["free"] += (piece[2] - piece[0]) * (piece[3] - piece[1]) - union_area(covered)

    # cells by the region that holds their centre
    starts = sorted({region["box"][0] for region in regions})
    by_column = defaultdict(list)
    for region in regions:
        by_column[region["box"][0]].append(region)
    outside = []
    schedulers = defaultdict(list)
    for name, group, area, centre in cells:
        home = None
        if centre is not None:
            column = bisect.bisect_right(starts, centre[0] // 2) - 1
            if column >= 0:
                for region in by_column[starts[column]]:
                    x0, y0, x1, y1 = region["box"]
                    last_x, last_y = x1 == core[2], y1 == core[3]
                    if (2 * x0 <= centre[0] and (centre[0] < 2 * x1 or last_x and centre[0] == 2 * x1)
                            and 2 * y0 <= centre[1] and (centre[1] < 2 * y1 or last_y and centre[1] == 2 * y1)):
                        home = region
                        break
        if home is None:
            outside.append((name, centre))
            continue
        home[group] += area
        home["cells"] += 1
        if group == "logic":
            unit = unit_of(name, layout["divider"])
            home["units"][unit] += area
            if unit.startswith("u_") and BANK_NAME.fullmatch(unit[2:]):
                schedulers[unit[2:]].append((area, centre[0], home))

    return {"layout": layout, "units": units, "core": core, "middle": middle, "channel": channel,
            "banks": banks, "regions": regions, "cells": cells, "outside": outside,
            "schedulers": schedulers, "fill": fill_area, "soft_blockages": layout["soft_blockages"]}


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def report(result, def_path, csv_path):
    units = result["units"]
    square = units * units
    um = lambda value: value / units
    um2 = lambda value: value / square
    regions = result["regions"]
    core = result["core"]

    print(f"Region census of {def_path} (design {result['layout']['design']})")
    print(f"Core {um(core[0]):.3f} to {um(core[2]):.3f} um by {um(core[1]):.3f} to {um(core[3]):.3f} um, "
          f"mid-height {um(result['middle']):.3f} um, innermost channels {um(result['channel']):.3f} um, "
          f"halo {um(result['banks'][0]['halo'][0]):.3f} um.")
    if result["soft_blockages"]:
        print(f"{result['soft_blockages']} soft or partial placement blockages are counted as free rows.")
    print()

    # regions
    print("Each region holds the free row area and the cell area whose centres lie in it (um2).")
    header = (f"{'region':<14} {'x0 um':>8} {'x1 um':>8} {'free':>9} {'logic':>9} {'spare':>7} "
              f"{'tap':>7} {'cells':>6} {'density':>8}")
    print(header)
    print("-" * len(header))
    totals = defaultdict(int)
    lines = []
    for region in regions:
        used = region["logic"] + region["spare"] + region["tap"]
        density = 100.0 * used / region["free"] if region["free"] else None
        region["density"] = density
        for key in ("free", "logic", "spare", "tap", "cells"):
            totals[key] += region[key]
        if region["name"].endswith((" above", " below")) and not region["free"] and not region["cells"]:
            continue
        shown = f"{density:7.1f}%" if density is not None else f"{'-':>8}"
        print(f"{region['name']:<14} {um(region['box'][0]):8.2f} {um(region['box'][2]):8.2f} "
              f"{um2(region['free']):9.1f} {um2(region['logic']):9.1f} {um2(region['spare']):7.1f} "
              f"{um2(region['tap']):7.1f} {region['cells']:6d} {shown}")
        lines.append(f"{region['name']},{um(region['box'][0]):.3f},{um(region['box'][2]):.3f},"
                     f"{um2(region['free']):.3f},{um2(region['logic']):.3f},{um2(region['spare']):.3f},"
                     f"{um2(region['tap']):.3f},{'' if density is None else f'{density:.2f}'}")
    used = totals["logic"] + totals["spare"] + totals["tap"]
    print("-" * len(header))
    print(f"{'all regions':<14} {um(core[0]):8.2f} {um(core[2]):8.2f} {um2(totals['free']):9.1f} "
          f"{um2(totals['logic']):9.1f} {um2(totals['spare']):7.1f} {um2(totals['tap']):7.1f} "
          f"{totals['cells']:6d} {100.0 * used / max(totals['free'], 1):7.1f}%")
    print()

    # units
    print("The largest units of each region's logic are listed below (um2, share of the region's logic).")
    header = f"{'region':<14} {'unit':<22} {'area':>8} {'share':>7}"
    print(header)
    print("-" * len(header))
    for region in regions:
        if region["name"].endswith((" above", " below")) and not region["cells"]:
            continue
        ranked = sorted(region["units"].items(), key=lambda item: (-item[1], item[0]))
        if len(ranked) > 7:
            rest = sum(area for _, area in ranked[6:])
            ranked = ranked[:6] + [(f"others ({len(ranked) - 6})", rest)]
        label = region["name"]
        for unit, area in ranked:
            share = 100.0 * area / region["logic"]
            print(f"{label:<14} {unit:<22} {um2(area):8.1f} {share:6.1f}%")
            label = ""
        if not ranked:
            print(f"{label:<14} {'(no logic)':<22}")
    print()

    # schedulers
    print("Each bank scheduler's logic is split by place, with the median x distance of its cells "
          "from its macro's pin edge.")
    header = f"{'scheduler':<14} {'area um2':>9} {'cells':>6} {'channel':>8} {'centre':>7} {'elsewhere':>9} {'median um':>9}"
    print(header)
    print("-" * len(header))
    for bank in result["banks"]:
        members = result["schedulers"].get(bank["bank"], [])
        edge = bank["box"][0] if bank["pins_west"] else bank["box"][2]
        total = sum(area for area, _, _ in members)
        own = sum(area for area, _, home in members if home["bank"] == bank["bank"])
        centre = sum(area for area, _, home in members if home["name"] == "centre")
        if not total:
            print(f"{'u_' + bank['bank']:<14} {0.0:9.1f} {0:6d} {'-':>8} {'-':>7} {'-':>9} {'-':>9}")
            continue
        median = statistics.median(abs(x / 2 - edge) for _, x, _ in members)
        print(f"{'u_' + bank['bank']:<14} {um2(total):9.1f} {len(members):6d} {100.0 * own / total:7.1f}% "
              f"{100.0 * centre / total:6.1f}% {100.0 * (total - own - centre) / total:8.1f}% {um(median):9.2f}")
    print()

    # summary against the outline rule
    channels = defaultdict(lambda: [0, 0])
    for region in regions:
        if region["bank"]:
            channels[region["bank"]][0] += region["free"]
            channels[region["bank"]][1] += region["logic"] + region["spare"] + region["tap"]
    whole_channels = sorted(((100.0 * used_area / free, bank) for bank, (free, used_area) in channels.items()
                             if free), reverse=True)
    halves = sorted(((region["density"], region["name"]) for region in regions
                     if region["bank"] and region["density"] is not None), reverse=True)
    centre = next(region for region in regions if region["name"] == "centre")
    slivers = sum(region["logic"] + region["spare"] + region["tap"] for region in regions
                  if region["name"].endswith((" above", " below")))
    print(f"Against {RULE_PCT:.0f}%: centre {centre['density']:.1f}%, densest channel "
          f"{whole_channels[0][1]} {whole_channels[0][0]:.1f}% ({sum(value > RULE_PCT for value, _ in whole_channels)} "
          f"of {len(whole_channels)} over), densest half {halves[0][1]} {halves[0][0]:.1f}% "
          f"({sum(value > RULE_PCT for value, _ in halves)} of {len(halves)} over), {um2(slivers):.1f} um2 "
          f"above and below the macros")
    print()

    # totals
    whole = sum(area for _, _, area, _ in result["cells"])
    difference = um2(whole - used)
    print("The region sum is checked against the DEF's own cell area (logic, spares and taps, um2).")
    print(f"{'DEF cell area':<28} {um2(whole):10.3f}")
    print(f"{'sum over regions':<28} {um2(used):10.3f}")
    print(f"{'difference':<28} {difference:10.3f}")
    print(f"{'cells outside every region':<28} {len(result['outside']):10d}")
    print(f"{'fill and decap (not counted)':<28} {um2(result['fill']):10.3f}")
    print()

    if csv_path:
        with open(csv_path, "w") as table:
            table.write("region,x0,x1,free_um2,logic_um2,spare_um2,tap_um2,density_pct\n")
            table.write("\n".join(lines) + "\n")

    if abs(difference) > TOLERANCE or result["outside"]:
        for name, centre in result["outside"][:5]:
            place = "unplaced" if centre is None else f"centre {um(centre[0] / 2):.3f} {um(centre[1] / 2):.3f} um"
            print(f"outside: {name} ({place})")
        print(f"FAIL  totals  regions hold {um2(used):.3f} of {um2(whole):.3f} um2, "
              f"cells outside every region: {len(result['outside'])}")
        return 1
    print(f"PASS  totals  regions hold all {um2(whole):.3f} um2")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEF files")
    parser.add_argument("--halo", type=float, default=1.0, help="macro halo where the DEF gives none, um")
    parser.add_argument("--csv", help="one row per region")
    options = parser.parse_args()

    try:
        result = census(options.layout, options.lef, options.halo)
        return report(result, options.layout, options.csv)
    except (LayoutError, OSError) as error:
        print(f"region_census: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
