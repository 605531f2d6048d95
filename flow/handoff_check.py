#!/usr/bin/env python3
# ======================================================================
# handoff_check.py : checks of the hand-off views
# ======================================================================

import argparse
import hashlib
import json
import os
import re
import sys

from liberty import read_liberty, table_value


def fail(lines):
    for line in lines:
        print(line)
    return 1


def file_sha256(file_name):
    digest = hashlib.sha256()
    with open(file_name, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------
# Verdict of the sign-off run
# ----------------------------------------------------------------------
# Only a whole run that ended in SIGNOFF PASS signs the layout off, and
# only if it read the DEF handed over, and the GDS where it read one, as
# they are now. Any other verdict, or a report without one, stops the
# hand-off.
def check_verdict(options):
    try:
        with open(options.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        return fail([f"FAIL  verdict  no sign-off report to read, so no verdict: {error}"])
    verdict = report.get("verdict") if isinstance(report, dict) else None
    if not isinstance(verdict, str) or not verdict.strip():
        return fail([f"FAIL  verdict  {options.report} holds no verdict, and only SIGNOFF PASS is signed off"])
    checks = report.get("checks") or {}
    status = {name: check.get("status") if isinstance(check, dict) else None for name, check in checks.items()}
    failed = sorted(name for name, value in status.items() if value not in ("pass", "n/a"))
    if verdict != "PASS":
        return fail([f"FAIL  verdict  {options.report} ends in SIGNOFF {verdict}, and only SIGNOFF PASS is signed off",
                     f"      not passed: {' '.join(failed) or 'none listed'}; "
                     f"not run: {' '.join(report.get('not_run') or []) or 'none'}"])
    judged = {os.path.normpath(name): value for name, value in (report.get("inputs") or {}).items()}
    errors = []
    for position, file_name in enumerate(options.layout):
        key = os.path.normpath(file_name)
        if position > 0 and key not in judged:
            continue
        try:
            digest = file_sha256(file_name)
        except OSError as error:
            errors.append(f"      {file_name} cannot be read: {error.strerror}")
            continue
        if judged.get(key) != digest:
            errors.append(f"      the run read {file_name} as {judged.get(key) or 'never'}, and it is now {digest}")
    if errors:
        return fail([f"FAIL  verdict  {options.report} ends in SIGNOFF PASS of another layout"] + errors)
    passed = sum(1 for value in status.values() if value == "pass")
    print(f"PASS  verdict  {options.report} ends in SIGNOFF PASS on {options.layout[0]}, {passed} passed, "
          f"{len(status) - passed} not applicable")
    return 0


# ----------------------------------------------------------------------
# Layout of the sign-off run
# ----------------------------------------------------------------------
def check_layout(options):
    try:
        with open(options.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        return fail([f"FAIL  layout  no sign-off report to read: {error}"])
    judged = report.get("inputs", {})
    errors = []
    notes = []

    # A run hashes its inputs when it ends, so a layout written while it
    # ran would pass on its hash alone. Every file of the run is newer
    # than its start, since the run empties its folder first.
    folder = os.path.dirname(os.path.abspath(options.report))
    started = min(os.path.getmtime(os.path.join(root, name)) for root, _, names in os.walk(folder) for name in names)
    if os.path.getmtime(options.layout[0]) >= started:
        errors.append(f"      {options.layout[0]} was written after the run in {folder} had started")
    for position, file_name in enumerate(options.layout):
        digest = file_sha256(file_name)
        if position > 0 and file_name not in judged:
            notes.append(f"      note: the run did not read {file_name}")
        elif judged.get(file_name) != digest:
            errors.append(f"      the run judged {file_name} {judged.get(file_name) or 'never'}, "
                          f"and it is now {digest}")
    if errors:
        return fail([f"FAIL  layout  {options.report} is not of this layout"] + errors)
    print(f"PASS  layout  {options.report} judged {options.layout[0]}, verdict {report.get('verdict')}")
    for line in notes:
        print(line)
    return 0


# ----------------------------------------------------------------------
# Port slacks under both SDCs
# ----------------------------------------------------------------------
def read_slacks(file_name):
    slacks = {}
    with open(file_name) as source:
        header = source.readline().split()
        if header != ["port", "setup_ps", "hold_ps"]:
            raise SystemExit(f"{file_name}: not a port slack table")
        for line in source:
            name, setup, hold = line.rstrip("\n").split("\t")
            slacks[name] = (setup, hold)
    return slacks


def port_group(name):
    return re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "", name))


def check_slacks(options):
    signoff = read_slacks(options.signoff)
    handoff = read_slacks(options.handoff)
    if set(signoff) != set(handoff):
        return fail([f"FAIL  slacks  the port lists differ: {sorted(set(signoff) ^ set(handoff))[:5]}"])

    worst = {}
    errors = []
    for name in sorted(signoff):
        for side, reference, value in zip(("setup", "hold"), signoff[name], handoff[name]):
            try:
                gap = abs(float(value) - float(reference))
            except ValueError:
                gap = 0.0 if value == reference else float("inf")
            group = (port_group(name), side)
            worst[group] = max(worst.get(group, 0.0), gap)
            if gap > options.tolerance:
                errors.append(f"      {name} {side}: {reference} under sign-off's SDC, {value} under the hand-off SDC")

    print(f"{'ports':<20} {'side':<6} largest difference (ps)")
    for (group, side), gap in sorted(worst.items()):
        print(f"{group:<20} {side:<6} {gap:.3f}")
    if errors:
        return fail([f"FAIL  slacks  {len(errors)} port slacks differ by more than {options.tolerance} ps"] + errors[:10])
    print(f"PASS  slacks  {len(signoff)} ports, every slack within {options.tolerance} ps of sign-off's")
    return 0


# ----------------------------------------------------------------------
# Corners of the Liberty views
# ----------------------------------------------------------------------
def clock_to_output(library, clock, transition, loads):
    """Late clock-to-output of each output at one clock transition and load."""
    delays = {}
    for pin in library["pins"].values():
        if pin["direction"] != "output":
            continue
        load = loads(pin["name"])
        for arc in pin["timing"]:
            if arc.get("related_pin") != clock or arc.get("timing_type") != "rising_edge" or "sdf_cond" in arc:
                continue
            for table in ("cell_rise", "cell_fall"):
                if table in arc:
                    value = table_value(library, arc[table], {"input_net_transition": transition,
                                                              "total_output_net_capacitance": load})
                    delays[pin["name"]] = max(delays.get(pin["name"], 0.0), value)
    return delays


def check_corners(options):
    slow = read_liberty(options.slow)
    fast = read_liberty(options.fast)
    errors = []
    if slow["nom_voltage"] >= fast["nom_voltage"]:
        errors.append(f"      {options.fast} is rated {fast['nom_voltage']} V, {options.slow} {slow['nom_voltage']} V")
    slow_delays = clock_to_output(slow, options.clock, options.transition, lambda name: options.load)
    fast_delays = clock_to_output(fast, options.clock, options.transition, lambda name: options.load)
    if not slow_delays or set(slow_delays) != set(fast_delays):
        return fail([f"FAIL  corners  the views time different outputs from {options.clock}"])
    ratios = {name: fast_delays[name] / slow_delays[name] for name in slow_delays}
    slowest = max(slow_delays, key=slow_delays.get)
    print(f"clock-to-output from {options.clock} at {options.transition} ps and {options.load} fF, largest of the outputs:")
    print(f"  slow {slow_delays[slowest]:8.1f} ps  fast {max(fast_delays.values()):8.1f} ps  ({slowest} in the slow view)")
    print(f"  fast over slow, per output: {min(ratios.values()):.3f} to {max(ratios.values()):.3f}")
    for name, ratio in sorted(ratios.items()):
        if ratio > options.ratio:
            errors.append(f"      {name}: {fast_delays[name]:.1f} ps fast, {slow_delays[name]:.1f} ps slow")
    if errors:
        return fail([f"FAIL  corners  the fast view is not faster than the slow one by the factor {options.ratio}"] + errors[:10])
    print(f"PASS  corners  every output of the fast view is at most {options.ratio} times as slow as in the slow view")
    return 0


# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------
def check_lef(options):
    with open(options.lef) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    errors = []

    edges = {}
    supplies = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = [(layer, [float(value) for value in rect.split()])
                  for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s*RECT [^;]*;\n)+)", body)
                  for rect in re.findall(r"RECT ([^;]*);", rects)]
        if use in ("POWER", "GROUND"):
            straps = {layer for layer, (x1, y1, x2, y2) in shapes if max(x2 - x1, y2 - y1) >= 0.9 * min(width, height)}
            supplies[name] = (use, straps, len(shapes))
            continue
        for layer, (x1, y1, x2, y2) in shapes:
            edge = ("west" if x1 <= 0 else "east" if x2 >= width else
                    "south" if y1 <= 0 else "north" if y2 >= height else "inside")
            edges[(edge, layer)] = edges.get((edge, layer), 0) + 1
            if edge == "inside":
                errors.append(f"      signal pin {name} is not on an edge")

    print("signal pins by edge and layer:")
    for (edge, layer), count in sorted(edges.items()):
        print(f"  {edge:<6} {layer:<4} {count}")
    for name, use in options.supplies:
        if name not in supplies:
            errors.append(f"      no supply pin {name}")
            continue
        found_use, layers, count = supplies[name]
        print(f"supply pin {name}: USE {found_use}, {count} shapes, straps across the block on {' '.join(sorted(layers)) or 'no layer'}")
        if found_use != use or layers != set(options.strap_layers):
            errors.append(f"      {name} is USE {found_use} on {sorted(layers)}, not USE {use} on {options.strap_layers}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    blocked = re.findall(r"LAYER (\w+) ;", obstruction.group(1)) if obstruction else []
    print(f"obstructions on {' '.join(blocked)}")
    if blocked != options.obstruction_layers:
        errors.append(f"      obstructions on {blocked}, not on {options.obstruction_layers}")

    if errors:
        return fail([f"FAIL  lef  {options.lef}"] + errors[:10])
    print(f"PASS  lef  pins on edges, supplies as strap pins, obstructions on {options.obstruction_layers[0]} "
          f"to {options.obstruction_layers[-1]}")
    return 0


# ----------------------------------------------------------------------
# Cell name in every view
# ----------------------------------------------------------------------
# Two footprints under one name would connect cleanly at integration and
# fail only at chip placement, so each view must carry the top module's
# name: the abstract's macro, each timing model's cell and library (the
# library named after its file), the netlists' module, the DEF's and
# each parasitics file's design and the GDS top cell.
def read_text(file_name):
    with open(file_name) as source:
        return source.read()


def def_design(file_name):
    with open(file_name) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                return [words[1]]
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
    return []


def spef_design(file_name):
    with open(file_name) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                return [line.split(None, 1)[1].strip().strip('"')]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return []


def gds_top_cells(file_name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(file_name)
    return [cell.name for cell in layout.top_cells()]


def check_names(options):
    views = [("LEF macro", options.lef, re.findall(r"^MACRO\s+(\S+)", read_text(options.lef), re.M)),
             ("LEF foreign cell", options.lef, re.findall(r"^\s*FOREIGN\s+(\S+)", read_text(options.lef), re.M))]
    for file_name in options.liberty:
        text = read_text(file_name)
        views.append(("Liberty library", file_name, re.findall(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)))
        views.append(("Liberty cell", file_name, re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)))
    for file_name in options.netlist:
        views.append(("netlist module", file_name, re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", read_text(file_name), re.M)))
    views.append(("DEF design", options.def_file, def_design(options.def_file)))
    for file_name in options.spef:
        views.append(("SPEF design", file_name, spef_design(file_name)))
    views.append(("GDS top cell", options.gds, gds_top_cells(options.gds)))

    errors = []
    print(f"cell names, {options.top} expected:")
    for view, file_name, names in views:
        expected = options.top
        if view == "Liberty library":
            expected = os.path.basename(file_name)[:-len(".lib")]
            if not expected.startswith(options.top + "_"):
                errors.append(f"      {file_name} is not named after {options.top}")
        print(f"  {view:<17} {' '.join(names) or '(none)':<40} {file_name}")
        if names != [expected]:
            errors.append(f"      {view} of {file_name} is {' '.join(names) or 'missing'}, not {expected}")
    if errors:
        return fail([f"FAIL  names  not every view is named {options.top}"] + errors[:10])
    print(f"PASS  names  {options.top} in the LEF macro, the Liberty cells and libraries, the netlist module, "
          f"the DEF and SPEF design and the GDS top cell")
    return 0


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--layout", nargs="+", required=True,
                         help="the DEF handed over, which the run must have read, then files it must have read if it read them")

    layout = commands.add_parser("layout")
    layout.add_argument("--report", required=True)
    layout.add_argument("--layout", nargs="+", required=True,
                        help="the DEF, which the run must have read, then files it must have read if it read them")

    slacks = commands.add_parser("slacks")
    slacks.add_argument("--signoff", required=True)
    slacks.add_argument("--handoff", required=True)
    slacks.add_argument("--tolerance", type=float, default=2.0)

    corners = commands.add_parser("corners")
    corners.add_argument("--slow", required=True)
    corners.add_argument("--fast", required=True)
    corners.add_argument("--clock", default="clk")
    corners.add_argument("--transition", type=float, default=20.0)
    corners.add_argument("--load", type=float, default=4.0)
    corners.add_argument("--ratio", type=float, default=0.9)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--supplies", nargs="+", type=lambda word: tuple(word.split(":")), default=[("VDD", "POWER"), ("VSS", "GROUND")])
    lef.add_argument("--strap-layers", nargs="+", default=["M8", "M9"])
    lef.add_argument("--obstruction-layers", nargs="+", default=[f"M{level}" for level in range(1, 8)])

    names = commands.add_parser("names")
    names.add_argument("--top", required=True, help="the top module, which every view must be named after")
    names.add_argument("--lef", required=True)
    names.add_argument("--liberty", nargs="+", required=True)
    names.add_argument("--netlist", nargs="+", required=True)
    names.add_argument("--def", dest="def_file", required=True)
    names.add_argument("--spef", nargs="+", required=True)
    names.add_argument("--gds", required=True)

    options = parser.parse_args()
    check = {"verdict": check_verdict, "layout": check_layout, "slacks": check_slacks, "corners": check_corners,
             "lef": check_lef, "names": check_names}[options.command]
    return check(options)


if __name__ == "__main__":
    sys.exit(main())
