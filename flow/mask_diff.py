#!/usr/bin/env python3
# ======================================================================
# mask_diff.py : layer-by-layer comparison of two GDS files
# ======================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------
# Base layers are every layer of the kit's map below M1: the front-end
# masks, their implant and threshold-voltage layers, and the markers
# that the cells carry with them. A change to any of them means a cell
# was added, removed, moved or swapped.
BASE_LAYERS = (
    "well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
    "LIG", "LISD", "V0", "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY", "P_SUB",
)
METAL_LAYER = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")


class MaskError(Exception):
    pass


def layer_class(name):
    if name is None:
        return "unnamed"
    if name in BASE_LAYERS:
        return "base"
    if METAL_LAYER.match(name):
        return "metal"
    return "other"


# ----------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------
# Names come from the display file (such as "19 / 0 M1 drawing"), and
# the technology file's layer_map() fills in the layers that it lacks.
def read_layer_names(properties_path, technology_path):
    names = {}
    try:
        root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer properties {properties_path}: {error}") from None
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).split()
        if match and words:
            names[(int(match.group(1)), int(match.group(2)))] = (words[0], " ".join(words[1:]))

    try:
        with open(technology_path) as technology:
            text = technology.read()
    except OSError as error:
        raise MaskError(f"cannot read the technology file {technology_path}: {error}") from None
    for mapping in re.findall(r"layer_map\((.*?)\)", text):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))

    if not any(layer_class(name) == "base" for name, _ in names.values()):
        raise MaskError(f"no base layer named in {properties_path}")
    return names


# ----------------------------------------------------------------------
# Comparison of one layer
# ----------------------------------------------------------------------
# Set by main before the workers fork, so that each worker shares the
# two layouts instead of reading them again.
LAYOUTS = {}


def flat_shapes(side, key):
    layout = LAYOUTS[side]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), set()
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = False
    texts = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror()))
        shapes.next()
    return region, texts


# Two shapes are equal when their flattened polygons (or labels) match
# point for point in database units, with no merging, so a shape that
# was cut up differently counts as changed even where the mask is not.
# The mask itself is judged on the merged geometry below.
def compare_layer(key):
    start = time.time()
    region_a, texts_a = flat_shapes("a", key)
    region_b, texts_b = flat_shapes("b", key)
    only_a = region_a.not_in(region_b)
    only_b = region_b.not_in(region_a)
    texts_only_a = texts_a - texts_b
    texts_only_b = texts_b - texts_a
    box = only_a.bbox() + only_b.bbox()
    for text in texts_only_a | texts_only_b:
        box += db.Point(text[1], text[2])
    count_a = region_a.count() + len(texts_a)
    count_b = region_b.count() + len(texts_b)
    only_a_count = only_a.count() + len(texts_only_a)
    only_b_count = only_b.count() + len(texts_only_b)

    # The set test above cannot see a shape drawn twice, so the counts
    # are compared as well.
    duplicates = only_a_count == 0 and only_b_count == 0 and count_a != count_b

    # A via pad drawn inside a pin adds a shape but no area, so the mask is
    # the merged geometry: it changed where the two merged layers differ.
    # Shapes outside the changed box are equal on both sides, so the
    # comparison is clipped to that box, one um wider.
    mask_area = 0
    if not box.empty():
        margin = int(round(1.0 / LAYOUTS["a"].dbu))
        clip = db.Region(box.enlarged(margin, margin))
        merged_a = region_a.dup()
        merged_b = region_b.dup()
        merged_a.merged_semantics = True
        merged_b.merged_semantics = True
        mask_area = ((merged_a & clip) ^ (merged_b & clip)).area()
    mask_changed = mask_area > 0 or bool(texts_only_a or texts_only_b) or duplicates
    return {
        "key": key, "count_a": count_a, "count_b": count_b,
        "only_a": only_a_count, "only_b": only_b_count,
        "changed": only_a_count > 0 or only_b_count > 0 or duplicates, "duplicates": duplicates,
        "mask_changed": mask_changed, "mask_area": mask_area,
        "box": None if box.empty() else box, "seconds": time.time() - start,
    }


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------
def read_gds(path):
    if not os.path.isfile(path):
        raise MaskError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def um_box(box, dbu):
    if box is None:
        return ""
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def allowed_text(options):
    text = " ".join(options.allowed) if options.allowed is not None else "metal layers (M1 and up)"
    if options.base_may_change:
        return text + ", base layers"
    return text if options.allowed is not None else text + ", base layers fixed"


def write_report(path, options, tops, results, names, verdict, failures, seconds):
    dbu = LAYOUTS["a"].dbu
    lines = [
        f"A       {options.a} (top cell {tops[0]})",
        f"B       {options.b} (top cell {tops[1]})",
        f"allowed {allowed_text(options)}",
        f"base    {' '.join(BASE_LAYERS)}",
        "",
        f"{'layer':<8} {'name':<22} {'class':<8} {'shapes A':>10} {'shapes B':>10} {'only A':>8} {'only B':>8}  "
        f"{'mask':<8} changed region, um",
    ]
    changed = [result for result in results if result["changed"]]
    for result in changed:
        layer, datatype = result["key"]
        name, purpose = names.get(result["key"], (None, ""))
        label = f"{name} {purpose}".strip() if name else "not in the kit's map"
        note = " (a shape drawn twice)" if result["duplicates"] else ""
        lines.append(f"{layer:>3}/{datatype:<4} {label:<22} {layer_class(name):<8} {result['count_a']:>10} "
                     f"{result['count_b']:>10} {result['only_a']:>8} {result['only_b']:>8}  "
                     f"{'changed' if result['mask_changed'] else 'equal':<8} {um_box(result['box'], dbu)}{note}")
    if not changed:
        lines.append("no layer changed")
    lines.append("")
    masks = [result for result in changed if result["mask_changed"]]
    lines.append(f"{len(changed)} of {len(results)} layer/datatype pairs changed, "
                 f"{len(results) - len(changed)} equal, compared in {seconds:.0f} s")
    lines.append(f"masks changed: {len(masks)}, "
                 f"{' '.join(names.get(result['key'], (str(result['key']), ''))[0] or str(result['key']) for result in masks) or 'none'}")
    for failure in failures:
        lines.append(f"not allowed: {failure}")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(path, "w") as report:
        report.write(text)
    return text


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, help="GDS before the change")
    parser.add_argument("--b", required=True, help="GDS after the change")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--allowed", nargs="*", help="the only layers that may change, by name or as L/D")
    parser.add_argument("--base-may-change", action="store_true",
                        help="base layers may change, as after an ECO that places cells")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="table of changed layers")
    options = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(options.layer_properties, options.technology)
        known = {name for name, _ in names.values()}
        allowed_names = set()
        allowed_keys = set()
        for item in options.allowed or []:
            match = re.match(r"^(\d+)/(\d+)$", item)
            if match:
                allowed_keys.add((int(match.group(1)), int(match.group(2))))
            elif item in known:
                allowed_names.add(item)
            else:
                raise MaskError(f"allowed layer {item} is not in the kit's layer map")
        LAYOUTS["a"] = read_gds(options.a)
        LAYOUTS["b"] = read_gds(options.b)
        if abs(LAYOUTS["a"].dbu - LAYOUTS["b"].dbu) > 1e-12:
            raise MaskError(f"database units differ: {LAYOUTS['a'].dbu} and {LAYOUTS['b'].dbu}")
    except MaskError as error:
        print(f"mask_diff: {error}", file=sys.stderr)
        return 2
    tops = (LAYOUTS["a"].top_cell().name, LAYOUTS["b"].top_cell().name)
    print(f"mask_diff: read both files in {time.time() - start:.0f} s")

    # compare every layer on a worker of its own
    keys = sorted(layer_keys(LAYOUTS["a"]) | layer_keys(LAYOUTS["b"]))
    with multiprocessing.get_context("fork").Pool(max(1, options.jobs)) as pool:
        results = sorted(pool.imap_unordered(compare_layer, keys), key=lambda result: result["key"])

    # verdict
    failures = []
    for result in results:
        if not result["changed"]:
            continue
        name, _ = names.get(result["key"], (None, ""))
        kind = layer_class(name)
        label = f"{result['key'][0]}/{result['key'][1]} {name or '(not in the kit map)'}"
        # a base layer may not change even in shapes; another layer outside
        # the allowed set may not change its mask
        if kind == "base" and options.base_may_change:
            continue
        if kind in ("base", "unnamed"):
            failures.append(f"{label}, a {kind} layer")
        elif options.allowed is not None and result["mask_changed"] \
                and name not in allowed_names and result["key"] not in allowed_keys:
            failures.append(f"{label}, a {kind} layer")
    verdict = "FAIL" if failures else "PASS"
    verdict += f"  {len(failures)} layers changed outside the allowed set" if failures else "  only allowed layers changed"

    text = write_report(options.out, options, tops, results, names, verdict, failures, time.time() - start)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
