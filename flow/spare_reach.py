#!/usr/bin/env python3
# ======================================================================
# spare_reach.py : cost of a spare gate and the slack it needs
# ======================================================================

import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import math
import os
import re
import statistics
import sys

import liberty
import spare_census as census


class ReachError(Exception):
    pass


def sha256(file_name):
    digest = hashlib.sha256()
    with open(file_name, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A sign-off run hashes its inputs when it ends, so a layout written while
# it ran would pass on its hash alone. The run empties its folder first,
# so the layout must be older than every file in it.
def signed_by(signoff, layout, layout_hash):
    report = os.path.join(signoff, "report.json")
    if not os.path.isfile(report):
        return False
    with open(report) as source:
        inputs = json.load(source).get("inputs", {})
    if layout_hash not in inputs.values():
        return False
    started = min(os.path.getmtime(os.path.join(root, name)) for root, _, names in os.walk(signoff) for name in names)
    return os.path.getmtime(layout) < started


# ======================================================================
# Layout
# ======================================================================

def spare_points(layout, islands):
    return {island: [layout.centre(name) for kind, name in cells.items() if kind not in census.TIES]
            for island, cells in islands.items()}


# Every placed logic cell, measured to the nearest spare centre of an
# island as the spare census measures it
def farthest_cells(layout, islands):
    targets = spare_points(layout, islands)
    boxes = {island: (min(x for x, _ in points), min(y for _, y in points),
                      max(x for x, _ in points), max(y for _, y in points)) for island, points in targets.items()}
    measured = []
    for name, (master, place) in layout.components.items():
        lef_class = layout.macros[master]["class"]
        if name.startswith(census.PREFIX) or census.MEASURED.get(lef_class) != "logic":
            continue
        if place is None:
            raise ReachError(f"{name} is not placed")
        best, nearest = census.nearest_island(layout.centre(name), targets, boxes)
        measured.append((best, name, nearest))
    if not measured:
        raise ReachError("no placed logic cell to measure")
    measured.sort(reverse=True)
    return measured


def register_file_point(layout, pattern):
    xs, ys = [], []
    for name, (master, place) in layout.components.items():
        if re.match(r"(SDF|DFF)", master) and fnmatch.fnmatchcase(name, pattern):
            x, y = layout.centre(name)
            xs.append(x)
            ys.append(y)
    if not xs:
        raise ReachError(f"no register matches {pattern}")
    return sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2], len(xs)


# ---------------------------------------------------------------- wire
# Two-pin nets between cells, with the wire capacitance and the sum of
# the resistances of the extraction per um of the distance along x plus
# along y between the two cell centres, so that the fit carries the
# routing detours and vias that a spare's detour will see too.
def fit_wire(layout, spef, shortest):
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    units = {}
    names = {}
    section = None
    capacitance_per_um = []
    resistance_per_um = []
    unknown = []
    net = None
    plain = {name.replace("\\", ""): name for name in layout.components}
    with open(spef) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                if section == "*NAME_MAP":
                    section = None
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[1] != "1" or words[2] not in scale:
                    raise ReachError(f"{spef}:{number}: unread unit line: {line.strip()}")
                units[key] = scale[words[2]]
            elif key == "*NAME_MAP":
                section = key
            elif section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                if len(words) != 3:
                    raise ReachError(f"{spef}:{number}: unread net line: {line.strip()}")
                section = None
                net = {"cap": float(words[2]), "pins": [], "res": 0.0, "part": "head"}
            elif net is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                net["part"] = key
            elif key == "*END":
                if (len(net["pins"]) == 2 and {direction for _, direction in net["pins"]} == {"I", "O"}
                        and all(pin.startswith("*") and ":" in pin for pin, _ in net["pins"])):
                    cells = [plain.get(names.get(pin.split(":")[0])) for pin, _ in net["pins"]]
                    if None in cells:
                        unknown.append(net["pins"][0][0])
                    else:
                        length = census.distance(layout.centre(cells[0]), layout.centre(cells[1]))
                        if length >= shortest:
                            capacitance_per_um.append(net["cap"] * units["*C_UNIT"] / length)
                            resistance_per_um.append(net["res"] * units["*R_UNIT"] / length)
                net = None
            elif net["part"] == "*CONN":
                if key not in ("*I", "*P") or len(words) < 3:
                    raise ReachError(f"{spef}:{number}: unread connection: {line.strip()}")
                net["pins"].append((words[1] if key == "*I" else "port", words[2]))
            elif net["part"] == "*RES":
                if len(words) != 4:
                    raise ReachError(f"{spef}:{number}: unread resistor: {line.strip()}")
                net["res"] += float(words[3])
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        raise ReachError(f"{spef}: no *C_UNIT or *R_UNIT line")
    if unknown:
        raise ReachError(f"{spef}: {len(unknown)} nets connect cells that the layout lacks, "
                         f"such as the one of {unknown[0]}")
    if len(capacitance_per_um) < 100:
        raise ReachError(f"{spef}: only {len(capacitance_per_um)} two-pin nets of {shortest:g} um or more")
    return statistics.median(capacitance_per_um), statistics.median(resistance_per_um), len(capacitance_per_um)


def layout_step(options):
    layout = census.Layout(options.layout, options.lef)
    islands, errors = census.find_islands(layout)
    if errors:
        raise ReachError(f"{len(errors)} spare cells of unknown kind or unplaced, such as: {errors[0]}")
    if not islands:
        raise ReachError(f"no spare island in {options.layout}")
    lacking = sorted(island for island, cells in islands.items() if "nand0" not in cells or "tiehi" not in cells)
    if lacking:
        raise ReachError(f"island {lacking[0]} has no nand0 or tiehi cell")
    layout_hash = sha256(options.layout)

    # Sign-off's own extraction serves when that run read this layout.
    spef = options.router_spef
    if options.signoff and signed_by(options.signoff, options.layout, layout_hash):
        spef = os.path.join(options.signoff, "parasitics", f"{options.corner}.spef")
    if not os.path.isfile(spef):
        raise ReachError(f"no extraction {spef}")

    measured = farthest_cells(layout, islands)
    largest = measured[0]
    probes = [entry for entry in measured
              if any(pin["direction"] == "INPUT" for _, pin in layout.signal_pins(entry[1]))][:options.candidates]
    x, y, registers = register_file_point(layout, options.register_file)
    targets = spare_points(layout, islands)
    ranked = sorted((min(census.distance((x, y), target) for target in points), island)
                    for island, points in targets.items())
    capacitance, resistance, nets = fit_wire(layout, spef, options.shortest)

    with open(options.out, "w") as out:
        out.write(f"layout\t{options.layout}\n")
        out.write(f"layout_sha256\t{layout_hash}\n")
        out.write(f"spef\t{spef}\n")
        out.write(f"islands\t{len(islands)}\n")
        out.write(f"measured\t{len(measured)}\n")
        out.write(f"largest\t{largest[0]:.4f}\t{largest[1]}\t{largest[2]}\n")
        for distance, name, island in probes:
            spare = islands[island]["nand0"]
            out.write(f"probe\t{name}\t{distance:.4f}\t{island}\t{spare}\t{islands[island]['tiehi']}\t"
                      f"{census.distance(layout.centre(name), layout.centre(spare)):.4f}\n")
        out.write(f"wire\t{capacitance:.5f}\t{resistance:.3f}\t{nets}\t{options.shortest:g}\n")
        out.write(f"register_file\t{x:.3f}\t{y:.3f}\t{registers}\t{options.register_file}\n")
        for rank, (distance, island) in enumerate(ranked, 1):
            out.write(f"rank\t{rank}\t{island}\t{distance:.4f}\n")
    print(f"spare_reach: {len(islands)} islands; largest distance {largest[0]:.2f} um ({largest[1]}, "
          f"island {largest[2]}); wire {capacitance:.3f} fF/um and {resistance:.1f} ohm/um from {nets} nets "
          f"of {spef}")


# ======================================================================
# Liberty
# ======================================================================

def cell_text(text, name):
    opening = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if opening is None:
        return None
    depth = 0
    for brace in re.finditer(r"[{}]", text[opening.end() - 1:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opening.start():opening.end() - 1 + brace.end()]
    raise ReachError(f"cell {name} has no end")


def table(group):
    return {"template": group["args"][0] if group["args"] else "scalar",
            "values": liberty.numbers(group["attrs"].get("values", [])),
            "index": [liberty.numbers(group["attrs"][key]) for key in ("index_1", "index_2") if key in group["attrs"]]}


# Each cell is read from the first view of its threshold flavour that
# holds it, as the timing session reads the views.
def read_cells(directory, corner, masters):
    files = {}
    for flavour in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_*")))
            if not found:
                raise ReachError(f"no {group} {flavour}VT view at {corner} in {directory}")
            files.setdefault(flavour, []).append(found[0])
    wanted = {}
    for master in masters:
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour is None:
            raise ReachError(f"{master} is no cell of the kit")
        wanted.setdefault(flavour.group(1), set()).add(master)

    cells = {}
    for flavour, names in wanted.items():
        for file_name in files[flavour]:
            opener = gzip.open if file_name.endswith(".gz") else open
            with opener(file_name, "rt") as source:
                text = source.read()
            found = {name: cell_text(text, name) for name in names - set(cells)}
            found = {name: body for name, body in found.items() if body is not None}
            if not found:
                continue
            # Some views end a simple attribute at the line without a
            # semicolon (area in the buffer cells), which the reader needs.
            first = re.search(r"\bcell\s*\(", text)
            text = text[:first.start()] + "\n".join(found.values()) + "\n}\n"
            text = re.sub(r"^(\s*[A-Za-z_]\w*\s*:[^;{}\n]*[^;{}\s\\])[ \t]*$", r"\1;", text, flags=re.M)
            stream = liberty.tokens(text)
            if next(stream) != "library" or next(stream) != "(":
                raise ReachError(f"{file_name} is not a Liberty library")
            library_name = next(stream)
            next(stream)
            next(stream)
            library = liberty.parse_group(stream, "library", [library_name])
            if library["attrs"].get("time_unit") != "1ps" or library["attrs"].get("capacitive_load_unit") != ["1", "ff"]:
                raise ReachError(f"{file_name}: time unit {library['attrs'].get('time_unit')}, load unit "
                                 f"{library['attrs'].get('capacitive_load_unit')}, not ps and fF")
            templates = {}
            for group in library["groups"]:
                if group["type"] == "lu_table_template":
                    attrs = group["attrs"]
                    templates[group["args"][0]] = [(attrs[f"variable_{axis}"], liberty.numbers(attrs[f"index_{axis}"]))
                                                   for axis in (1, 2, 3) if f"variable_{axis}" in attrs]
            for group in library["groups"]:
                if group["type"] != "cell":
                    continue
                pins = {}
                for pin in group["groups"]:
                    if pin["type"] != "pin":
                        continue
                    arcs = []
                    for timing in pin["groups"]:
                        if timing["type"] == "timing":
                            arc = dict(timing["attrs"])
                            arc.update({part["type"]: table(part) for part in timing["groups"]})
                            arcs.append(arc)
                    pins[pin["args"][0]] = {"capacitance": float(pin["attrs"].get("capacitance", "0")),
                                            "direction": pin["attrs"].get("direction"), "arcs": arcs}
                cells[group["args"][0]] = {"library": {"templates": templates}, "pins": pins, "file": file_name}
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise ReachError(f"{len(missing)} cells are in no view at {corner}, such as {missing[0]}")
    return cells


def arcs(cell, related, output):
    found = [arc for arc in cell["pins"][output]["arcs"] if related in arc.get("related_pin", "").split()
             and "cell_rise" in arc and "cell_fall" in arc]
    if not found:
        raise ReachError(f"no timing arc from {related} to {output}")
    return found


# The worst of the arcs that the conditions of a cell give the pin pair
def lookup(cell, found, name, slew, load):
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
    return max(liberty.table_value(cell["library"], arc[name], point) for arc in found)


def output_edges(found, edge):
    other = "fall" if edge == "rise" else "rise"
    edges = set()
    for sense in {arc.get("timing_sense", "non_unate") for arc in found}:
        edges |= {"positive_unate": {edge}, "negative_unate": {other}}.get(sense, {"rise", "fall"})
    return sorted(edges)


# ======================================================================
# Model
# ======================================================================
# A spare gate cut into a net at one sink: the driver takes the wire out
# to the island and the gate input in place of the sink pin, and the
# gate drives the same length of wire back to the sink. Wire delays are
# Elmore, and each slew is widened by the wire it crosses. The sink's own
# delay grows with its slower input slew. Both edges at the driver are
# tried, since an inverting gate may make the other one the worse.
def detour_cost(stage, cells, gate, distance, wire, derate, inputs=None):
    capacitance, resistance = wire
    driver = cells[stage["driver_master"]]
    driver_arcs = arcs(driver, stage["from_pin"], stage["to_pin"])
    sink_arcs = arcs(cells[stage["sink_master"]], stage["sink_pin"], stage["sink_out"]) \
        if stage["sink_out"] != "-" else None
    wire_cap = capacitance * distance
    wire_res = resistance * distance / 1000.0
    back_wire = wire_res * (wire_cap / 2 + stage["sink_cap"])
    worst = None
    for pin, data in sorted(cells[gate]["pins"].items()):
        if data["direction"] != "input" or (inputs and pin not in inputs):
            continue
        gate_arcs = arcs(cells[gate], pin, "Y")
        load = stage["load"] - stage["sink_cap"] + wire_cap + data["capacitance"]
        out_wire = wire_res * (wire_cap / 2 + data["capacitance"])
        for edge in ("rise", "fall"):
            before = lookup(driver, driver_arcs, f"cell_{edge}", stage["slew"], stage["load"])
            after = lookup(driver, driver_arcs, f"cell_{edge}", stage["slew"], load)
            gate_slew = math.hypot(lookup(driver, driver_arcs, f"{edge}_transition", stage["slew"], load),
                                   math.log(9) * out_wire)
            for out_edge in output_edges(gate_arcs, edge):
                gate_load = wire_cap + stage["sink_cap"]
                gate_delay = lookup(cells[gate], gate_arcs, f"cell_{out_edge}", gate_slew, gate_load)
                new_slew = math.hypot(lookup(cells[gate], gate_arcs, f"{out_edge}_transition", gate_slew, gate_load),
                                      math.log(9) * back_wire)
                sink = 0.0
                if sink_arcs:
                    sink = max(lookup(cells[stage["sink_master"]], sink_arcs, f"cell_{sink_edge}", new_slew,
                                      stage["sink_load"])
                               - lookup(cells[stage["sink_master"]], sink_arcs, f"cell_{sink_edge}", stage["sink_slew"],
                                        stage["sink_load"])
                               for sink_edge in ("rise", "fall"))
                cost = derate * (after - before + out_wire + gate_delay + back_wire + sink)
                if worst is None or cost > worst[0]:
                    worst = (cost, pin, edge)
    return worst


# ======================================================================
# Inputs of the report
# ======================================================================

def read_places(file_name):
    places = {"probe": [], "rank": []}
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            key = fields[0]
            if key in ("probe", "rank"):
                places[key].append(fields[1:])
            elif key in ("layout", "layout_sha256", "spef", "islands", "measured", "largest", "wire",
                         "register_file") and len(fields) >= 2:
                places[key] = fields[1:]
            else:
                raise ReachError(f"{file_name}:{number}: unparsed line: {line.strip()[:100]}")
    for key in ("layout", "layout_sha256", "spef", "largest", "wire", "register_file"):
        if key not in places:
            raise ReachError(f"{file_name}: no {key} line")
    if not places["rank"] or not places["probe"]:
        raise ReachError(f"{file_name}: no island ranking or probe candidates")
    return places


STAGE_FIELDS = ("driver", "driver_master", "from_pin", "to_pin", "edge", "slew", "load",
                "sink", "sink_master", "sink_pin", "net", "sink_out", "sink_load", "sink_cap", "sink_slew")


def stage_entry(fields, where):
    if len(fields) != len(STAGE_FIELDS) or fields[4] not in ("rise", "fall"):
        raise ReachError(f"{where}: unparsed stage")
    stage = dict(zip(STAGE_FIELDS, fields))
    for key in ("slew", "load", "sink_load", "sink_cap", "sink_slew"):
        stage[key] = float(stage[key])
    return stage


def read_timing(file_name):
    timing = {"ends": {}, "stages": [], "probe": {}, "probe_stage": None, "worst": None}
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{file_name}:{number}"
            try:
                if fields[0] == "end" and len(fields) == 5:
                    slack = float(fields[1])
                    if fields[3] not in timing["ends"] or slack < timing["ends"][fields[3]][0]:
                        timing["ends"][fields[3]] = (slack, fields[2], fields[4])
                elif fields[0] == "stage":
                    timing["stages"].append((int(fields[1]), stage_entry(fields[2:], where)))
                elif fields[0] == "probe_stage":
                    timing["probe_stage"] = stage_entry(fields[1:], where)
                elif fields[0] == "probe" and len(fields) == 3:
                    timing["probe"][fields[1]] = fields[2]
                elif fields[0] == "worst" and len(fields) == 2:
                    timing["worst"] = float(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise ReachError(f"{where}: unparsed line: {line.strip()[:100]}") from None
    if not timing["ends"] or not timing["stages"] or timing["worst"] is None:
        raise ReachError(f"{file_name}: no endpoint, stage or worst slack line")
    if abs(min(slack for slack, _, _ in timing["ends"].values()) - timing["worst"]) > 0.01:
        raise ReachError(f"{file_name}: the endpoints do not hold the worst slack {timing['worst']} ps")
    for key in ("cell", "pin", "net", "driver", "spare", "tiehi", "slack_extracted", "slack_before", "slack_after",
                "driver_to_sink", "driver_to_spare", "spare_to_sink"):
        if key not in timing["probe"]:
            raise ReachError(f"{file_name}: the probe gives no {key}")
    if timing["probe_stage"] is None:
        raise ReachError(f"{file_name}: no probe stage line")
    return timing


# Sign-off's own session of the mode and corner gives every endpoint with
# its slack in ns and its start point.
def read_signoff_ends(file_name):
    ends = {}
    worst = None
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
                worst = float(fields[2]) * 1000.0
            if fields[0] != "slack" or fields[1:2] != ["max"]:
                continue
            try:
                if len(fields) != 7 or fields[3] not in ("0", "1"):
                    raise ValueError
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise ReachError(f"{file_name}:{number}: unparsed slack line: {line.strip()[:100]}") from None
            if fields[5] not in ends or slack < ends[fields[5]][0]:
                ends[fields[5]] = (slack, fields[2], fields[6])
    if not ends or worst is None:
        raise ReachError(f"{file_name}: no setup slack or worst line")
    if abs(min(slack for slack, _, _ in ends.values()) - worst) > 0.001:
        raise ReachError(f"{file_name}: the endpoints do not hold the worst setup slack {worst:.3f} ps")
    return ends


def read_derate(sdc):
    found = []
    with open(sdc) as source:
        for line in source:
            match = re.fullmatch(r"\s*set_timing_derate\s+-late\s+([\d.]+)\s*", line.rstrip("\n"))
            if match:
                found.append(float(match.group(1)))
    if len(found) != 1:
        raise ReachError(f"{sdc}: {len(found)} late derates on every cell and net, not one")
    return found[0]


def start_group(start):
    if "/" not in start:
        return re.sub(r"\d+", "N", re.sub(r"\[\d+\]$", "", start)), "port"
    instance = start.rsplit("/", 1)[0]
    return re.sub(r"\[\d+\]$", "", instance.split("$")[0]), "register"


# ======================================================================
# Report
# ======================================================================

def span(low, high):
    return f"{low:.1f}-{high:.1f}"


def report_step(options):
    places = read_places(options.places)
    timing = read_timing(options.timing)
    derate = read_derate(options.sdc)
    if sha256(places["layout"][0]) != places["layout_sha256"][0]:
        raise ReachError(f"{places['layout'][0]} changed after {options.places} was written")
    largest = float(places["largest"][0])
    capacitance, resistance = float(places["wire"][0]), float(places["wire"][1])
    distances = [(f"{value:g} um", value) for value in options.distances]
    distances.append((f"{largest:.2f} um, largest", largest))

    source = "the project's own session"
    ends = timing["ends"]
    sta_facts = os.path.join(options.signoff, "timing", options.mode, options.corner, "sta.tsv") \
        if options.signoff else None
    if sta_facts and signed_by(options.signoff, places["layout"][0], places["layout_sha256"][0]):
        if not os.path.isfile(sta_facts):
            raise ReachError(f"sign-off read this layout, but {sta_facts} is missing")
        ends = read_signoff_ends(sta_facts)
        source = f"sign-off, {sta_facts}"
    elif sta_facts:
        source += f", since no finished sign-off run in {options.signoff} read this layout"

    stages = [stage for _, stage in timing["stages"]]
    masters = {stage["driver_master"] for stage in stages + [timing["probe_stage"]]}
    masters |= {stage["sink_master"] for stage in stages + [timing["probe_stage"]] if stage["sink_out"] != "-"}
    masters |= {gate + "_ASAP7_75t_R" for gate in options.gates}
    cells = read_cells(options.liberty, options.corner, masters)

    costs = {}
    for gate in options.gates:
        for label, distance in distances:
            values = [(detour_cost(stage, cells, gate + "_ASAP7_75t_R", distance, (capacitance, resistance), derate)[0],
                       position) for position, stage in enumerate(stages)]
            costs[gate, label] = (min(values)[0], max(values)[0], sorted(values, reverse=True))
    first = options.gates[0]
    limit = costs[first, distances[-1][0]][1]
    highest = costs[first, distances[-1][0]][2][:5]
    if (first, "10 um") not in costs:
        raise ReachError("the model has no distance of 10 um")
    near = costs[first, "10 um"][1]

    lines = []
    rule = "=" * 78
    lines += [rule, f"Reach of a spare gate, mode {options.mode}, corner {options.corner}", rule]
    lines.append(f"{'layout':<14} {places['layout'][0]}")
    lines.append(f"{'':<14} sha256 {places['layout_sha256'][0]}")
    lines.append(f"{'parasitics':<14} {places['spef'][0]}")
    lines.append(f"{'constraints':<14} {options.sdc}, late derate {derate:g} on cells and nets")
    lines.append(f"{'libraries':<14} {options.liberty}, R L SL at {options.corner}")
    lines.append(f"{'timing':<14} {options.timing}")
    lines.append(f"{'endpoints':<14} {source}")
    lines.append("")

    lines += ["-" * 78, "Wire and islands", "-" * 78]
    lines.append(f"wire per um     {capacitance:.3f} fF and {resistance:.1f} ohm, medians of {places['wire'][2]} "
                 f"two-pin nets of {places['wire'][3]} um or more")
    lines.append(f"                between cell centres (along x plus along y) in the extraction")
    lines.append(f"islands         {places['islands'][0]}, {places['measured'][0]} placed logic cells measured")
    lines.append(f"largest         {largest:.2f} um from {places['largest'][1]} to island {places['largest'][2]}, "
                 f"measured as the spare census measures it")
    lines.append("")

    lines += ["-" * 78, "Cost of one spare gate", "-" * 78]
    lines.append(f"Added delay in ps, times the derate {derate:g}: the driver's delay at its new load, the wire")
    lines.append("out to the island and the gate input, the gate on its worst input, the same length of wire")
    lines.append("back to the sink, and the sink's own delay at its slower input slew, on the worse edge at")
    lines.append(f"the driver. The range is over {len(stages)} stages of the worst paths of the "
                 f"{len({index for index, _ in timing['stages']})} worst endpoints")
    lines.append("in the project's session, whose drivers are:")
    drivers = sorted({stage["driver_master"].replace("_ASAP7_75t", "") for stage in stages})
    for start in range(0, len(drivers), 6):
        lines.append("  " + " ".join(drivers[start:start + 6]))
    lines.append("")
    lines.append(f"{'distance':<20}" + "".join(f"{gate:>16}" for gate in options.gates))
    for label, _ in distances:
        lines.append(f"{label:<20}" + "".join(f"{span(*costs[gate, label][:2]):>16}" for gate in options.gates))
    lines.append("")
    lines.append(f"The stages of the highest {first} cost at {largest:.2f} um are:")
    lines.append("")
    lines.append(f"{'driver':<22} {'master':<20} {'arc':<10} {'slew ps':>7} {'load fF':>7}  {'sink':<28} {'cost':>6}")
    for cost, position in highest:
        stage = stages[position]
        lines.append(f"{stage['driver'][:22]:<22} {stage['driver_master'].replace('_ASAP7_75t', ''):<20} "
                     f"{stage['from_pin'] + '-' + stage['to_pin']:<10} {stage['slew']:>7.1f} {stage['load']:>7.2f}  "
                     f"{(stage['sink'] + '/' + stage['sink_pin'])[:28]:<28} {cost:>6.1f}")
    lines.append("")
    lines.append(f"slack limit     {limit:.1f} ps: a path with less setup slack cannot take a {first} from")
    lines.append(f"                the island {largest:.2f} um away")
    lines.append(f"cost at 10 um   {near:.1f} ps")
    lines.append("")

    lines += ["-" * 78, f"Setup endpoints below the limit, mode {options.mode}, corner {options.corner}", "-" * 78]
    roles = {}
    for slack, role, _ in ends.values():
        roles[role] = roles.get(role, 0) + 1
    lines.append(f"{len(ends)} endpoints (" + ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
                 + f"), worst {min(slack for slack, _, _ in ends.values()):.1f} ps")
    if source.startswith("sign-off"):
        lines.append(f"the project's own session: {len(timing['ends'])} endpoints, worst {timing['worst']:.1f} ps")
    groups = {}
    for end, (slack, role, start) in ends.items():
        if slack >= limit:
            continue
        group = groups.setdefault(start_group(start), [0, 0, slack])
        group[0] += 1
        group[1] += slack < near
        group[2] = min(group[2], slack)
    lines.append(f"below {limit:.1f} ps: {sum(group[0] for group in groups.values())}; "
                 f"below {near:.1f} ps: {sum(group[1] for group in groups.values())}")
    lines.append("")
    lines.append(f"{'start point group':<44} {'kind':<9} {'below limit':>11} {'below 10 um':>11} {'worst':>8}")
    for (name, kind), (count, closer, worst) in sorted(groups.items(), key=lambda item: (-item[1][0], item[0])):
        lines.append(f"{name:<44} {kind:<9} {count:>11} {closer:>11} {worst:>8.1f}")
    lines.append("")

    probe = timing["probe"]
    stage = timing["probe_stage"]
    measured = float(probe["slack_before"]) - float(probe["slack_after"])
    spare_distance = float(probe["spare_to_sink"])
    modelled = detour_cost(stage, cells, first + "_ASAP7_75t_R", spare_distance, (capacitance, resistance), derate,
                           inputs=["A"])
    offered = [entry for entry in places["probe"] if entry[0] == probe["cell"]]
    if not offered:
        raise ReachError(f"the probe cell {probe['cell']} is not among the cells of {options.places}")
    lines += ["-" * 78, "Insertion probe", "-" * 78]
    lines.append(f"{probe['cell']} stands {float(offered[0][1]):.2f} um from island {offered[0][2]}, the farthest "
                 f"cell with a timed input")
    lines.append(f"driven by a cell. In the session, never saved, {probe['spare']} is cut into net {probe['net']}")
    lines.append(f"at the sink {probe['cell']}/{probe['pin']}: A from the old driver, Y to the sink, and B moved from "
                 f"the tie-low")
    lines.append(f"net to {probe['tiehi']}, because a low B holds Y high and the timer then sees no path")
    lines.append("through the gate. Every net is estimated from placement before and after the change.")
    lines.append("")
    lines.append(f"{'driver':<24} {probe['driver']} ({stage['driver_master']}), {stage['edge']} on the worst path "
                 f"before")
    lines.append(f"{'distances':<24} driver to sink {float(probe['driver_to_sink']):.2f} um, driver to spare "
                 f"{float(probe['driver_to_spare']):.2f} um, spare to sink {spare_distance:.2f} um")
    lines.append(f"{'slack, extracted':<24} {float(probe['slack_extracted']):8.1f} ps at the sink")
    lines.append(f"{'slack, estimated':<24} {float(probe['slack_before']):8.1f} ps before, "
                 f"{float(probe['slack_after']):.1f} ps after")
    lines.append(f"{'measured cost':<24} {measured:8.1f} ps")
    lines.append(f"{'model':<24} {modelled[0]:8.1f} ps at {spare_distance:.2f} um, this driver and sink, input A, "
                 f"{modelled[2]} at the driver")
    lines.append("")

    x, y, registers, pattern = places["register_file"]
    lines += ["-" * 78, "Islands nearest the register file", "-" * 78]
    lines.append(f"From the median place of the {registers} registers of {pattern} ({float(x):.2f}, {float(y):.2f}) um")
    lines.append(f"to the nearest spare of each island, along x plus along y, with the {first} cost at that")
    lines.append("distance:")
    lines.append("")
    lines.append(f"{'rank':>4}  {'island':<16} {'distance':>9} {'cost':>16}")
    for rank, island, distance in places["rank"][:max(options.ranks)]:
        values = [detour_cost(stage, cells, first + "_ASAP7_75t_R", float(distance), (capacitance, resistance),
                              derate)[0] for stage in stages]
        lines.append(f"{rank:>4}  {island:<16} {float(distance):9.2f} {span(min(values), max(values)):>16}")
    lines.append("")
    for rank in options.ranks:
        if rank > len(places["rank"]):
            raise ReachError(f"rank {rank} asked of {len(places['rank'])} islands")
        island, distance = places["rank"][rank - 1][1:]
        lines.append(f"nearest island {rank:>2}: {island} at {float(distance):.2f} um")

    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ======================================================================
# Command line
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    layout = steps.add_parser("layout", help="islands, the largest distance, probe cells and the wire fit")
    layout.add_argument("--def", dest="layout", required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    layout.add_argument("--router-spef", required=True, help="extraction of the layout by the router")
    layout.add_argument("--signoff", help="sign-off run folder, whose extraction serves when it read this layout")
    layout.add_argument("--corner", default="SS")
    layout.add_argument("--candidates", type=int, default=20, help="farthest cells offered to the probe")
    layout.add_argument("--register-file", default="u_reg_file.*")
    layout.add_argument("--shortest", type=float, default=5.0, help="shortest two-pin net of the wire fit, um")
    layout.add_argument("--out", required=True)

    report = steps.add_parser("report", help="the cost model and the report")
    report.add_argument("--places", required=True)
    report.add_argument("--timing", required=True)
    report.add_argument("--signoff")
    report.add_argument("--sdc", required=True)
    report.add_argument("--liberty", required=True, help="folder of the kit's NLDM views")
    report.add_argument("--mode", default="func")
    report.add_argument("--corner", default="SS")
    report.add_argument("--gates", nargs="+", default=["NAND2xp5", "AOI22xp5", "XNOR2xp5"])
    report.add_argument("--distances", type=float, nargs="+", default=[5, 10, 15, 20, 25])
    report.add_argument("--ranks", type=int, nargs="+", default=[8, 16])
    report.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        if options.step == "layout":
            layout_step(options)
        else:
            report_step(options)
    except (ReachError, census.LayoutError, OSError, ValueError, KeyError) as error:
        print(f"spare_reach: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
