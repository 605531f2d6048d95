# ======================================================================
# power_breakdown.py : clock network and register power by group
# ======================================================================

import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--list", type=int, default=15)
args = parser.parse_args()

run = pathlib.Path(args.run)
table_file = run / "power" / "instances.tsv"
groups_file = run / "power" / "clocks.log"
activity_file = run / "activity" / "activity.tcl"
def_file = pathlib.Path(args.def_file)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


for path in (table_file, groups_file, activity_file, def_file):
    if not path.is_file():
        fail(f"{path} is missing")

# ======================================================================
# Inputs
# ======================================================================

# ---------------------------------------------------------------- power table
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
power = {}
with open(table_file) as rows:
    header = rows.readline().rstrip("\n").split("\t")
    if header != HEADER:
        fail(f"{table_file}: unknown header {header}")
    for number, row in enumerate(rows, 2):
        fields = row.rstrip("\n").split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"{table_file}:{number}: cannot parse '{row.strip()}'")
        if fields[0] in power:
            fail(f"{table_file}:{number}: {fields[0]} is listed twice")
        power[fields[0]] = values

# ---------------------------------------------------------------- activity
# Names are quoted as Tcl words, with brackets and dollars escaped.  The
# file ends with the loop that applies the values, which is skipped
# as a whole once its braces balance.
activity_line = re.compile(r'^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$')
activity = {}
with open(activity_file) as lines:
    depth = 0
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if depth > 0 or line.startswith("foreach "):
            depth += line.count("{") - line.count("}")
            continue
        match = activity_line.match(line)
        if not match:
            if line.strip():
                fail(f"{activity_file}:{number}: cannot parse '{line}'")
            continue
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{activity_file}:{number}: cannot parse '{line}'")
if depth != 0:
    fail(f"{activity_file}: unbalanced braces at the end")

# ---------------------------------------------------------------- sign-off groups
# The clock lines follow the sequential ones, so a name under both ends
# up as clock, as in sign-off's own count.
signoff_group = {}
finished = False
with open(groups_file) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
            signoff_group[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK":
            continue
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif line.startswith(("[WARNING", "[INFO")) or not line.strip():
            continue
        else:
            fail(f"{groups_file}:{number}: cannot parse '{line.strip()}'")
if not finished:
    fail(f"{groups_file}: the run did not finish")

# ---------------------------------------------------------------- layout
# Only the connections of each net are read, up to its first '+'.
masters = {}
nets = {}
with open(def_file) as lines:
    section = None
    net = None
    routing = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if section is None:
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END "):
            if net is not None:
                fail(f"{def_file}:{number}: the net {net} has no end")
            section = None
            continue
        if section == "components":
            words = text.split()
            if len(words) < 4 or words[0] != "-" or words[-1] != ";":
                fail(f"{def_file}:{number}: cannot parse '{text}'")
            masters[words[1].replace("\\", "")] = words[2]
            continue
        if net is None:
            words = text.split()
            if len(words) < 2 or words[0] != "-":
                fail(f"{def_file}:{number}: cannot parse '{text}'")
            net = words[1].replace("\\", "")
            nets[net] = []
            routing = False
            words = words[2:]
        elif routing:
            if text.endswith(";"):
                net = None
            continue
        else:
            words = text.split()
        while words:
            if words[0] == "(" and len(words) >= 4 and words[3] == ")":
                nets[net].append((words[1].replace("\\", ""), words[2]))
                words = words[4:]
            elif words[0] == "+":
                routing = True
                break
            elif words[0] == ";":
                net = None
                break
            else:
                fail(f"{def_file}:{number}: cannot parse '{text}'")
        if routing and text.endswith(";"):
            net = None
if not masters or not nets:
    fail(f"{def_file}: no components or no nets")

missing = sorted(set(masters) - set(power))
if missing:
    fail(f"{len(missing)} instances of the layout are missing from {table_file}, such as {missing[0]}")
extra = sorted(set(power) - set(masters))
if extra:
    fail(f"{len(extra)} instances of {table_file} are not in the layout, such as {extra[0]}")

def_digest = hashlib.sha256(def_file.read_bytes()).hexdigest()
def_check = "not compared (the run has no report.json)"
report_file = run / "report.json"
figures = {}
if report_file.is_file():
    signoff_report = json.loads(report_file.read_text())
    figures = signoff_report.get("figures", {})
    inputs = signoff_report.get("inputs", {})
    signed = [digest for name, digest in inputs.items() if name.endswith("final.def")]
    if not signed:
        fail(f"{report_file} names no final.def")
    if def_digest not in signed:
        fail(f"{def_file} is not the layout of {run} (sha256 {def_digest[:16]})")
    def_check = "equal to the one in the run's report.json"

# ======================================================================
# Clock network
# ======================================================================

def cell(name):
    return re.sub(r"_ASAP7.*$", "", masters[name])


def is_register(name):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", masters[name]) is not None


def is_macro(name):
    return masters[name].startswith("fakeram")


net_of = {}
for net, pins in nets.items():
    for pin in pins:
        net_of[pin] = net

# ---------------------------------------------------------------- trace
# Each clock is walked from its port.  A stage that the flow places by
# name, or that gates the clock, is an anchor; the tree builder's
# buffers are filed under the nearest anchor above them.
NAMED = [
    ("root, trunk and arms", re.compile(r"clk_(root|trunk_|arm_)")),
    ("taps",                 re.compile(r"clk_tap_")),
    ("group buffers",        re.compile(r"clk_group_")),
    ("SRAM clock buffers",   re.compile(r"clk_macro_")),
    ("port delay buffers",   re.compile(r"clk_port_delay")),
]
copy_name = re.compile(r"^(.*\.u_icg)_((?:xch|itl|flow)_bank\d|centre_\d+)$")

node = {}
sink = {}
other_sinks = collections.Counter()
for port in ("clk", "reg_clk"):
    start = [net for net, pins in nets.items() if ("PIN", port) in pins]
    if len(start) != 1:
        fail(f"{def_file}: the port {port} is on {len(start)} nets")
    rate = activity.get(port, (0.0, 0.0))[0] / 2.0
    if rate <= 0:
        fail(f"{activity_file}: no activity on {port}")
    top = {"clock": port, "rate": rate, "anchor": None, "kind": port, "depth": 0, "gate": None, "gate_cell": None,
           "driver": None}
    queue = collections.deque([(start[0], top)])
    while queue:
        net, above = queue.popleft()
        for instance, pin in nets[net]:
            if instance == "PIN" or (pin in ("Y", "GCLK") and instance == above["driver"]):
                continue
            name = cell(instance)
            if name.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                output = "Y"
            elif name.startswith("ICG") and pin == "CLK":
                output = "GCLK"
            elif (is_register(instance) and pin == "CLK") or (is_macro(instance) and pin == "clk"):
                sink[instance] = above
                continue
            else:
                other_sinks[f"{name}/{pin}"] += 1
                continue
            if instance in node:
                fail(f"{instance} is reached twice on the clock network")
            output_net = net_of.get((instance, output))
            loads = nets[output_net] if output_net else []
            kind = next((label for label, pattern in NAMED if pattern.match(instance)), None)
            gate = above["gate"]
            gate_cell = above["gate_cell"]
            if name.startswith("ICG"):
                gate_cell = instance
                feeds_macro = any(load != "PIN" and is_macro(load) for load, _ in loads)
                copy = copy_name.match(instance)
                kind = "SRAM clock gates" if feeds_macro else ("gate copies" if copy else "clock gates")
                gate = copy.group(1) if copy else instance
            if kind is None:
                kind = f"buffers below {above['kind']}"
                state = dict(above, depth=above["depth"] + 1, driver=instance)
            else:
                state = dict(above, anchor=instance, kind=kind, depth=0, gate=gate, gate_cell=gate_cell,
                             driver=instance)
            node[instance] = {"kind": kind, "driver": above["driver"], "state": state,
                              "depth": state["depth"], "loads": max(0, len(loads) - 1), "registers": []}
            if output_net:
                queue.append((output_net, state))

unreached = sorted(name for name in masters if is_register(name) and name not in sink)
if unreached:
    fail(f"{len(unreached)} registers are not on a clock, such as {unreached[0]}")
if other_sinks:
    fail(f"the clock reaches pins that are neither buffers, gates nor registers: {dict(other_sinks)}")

# ---------------------------------------------------------------- shares
# Every buffer's power is shared out evenly over the registers and macros
# below it, which gives each register its part of the tree.
for instance, state in sink.items():
    driver = state["driver"]
    while driver is not None:
        node[driver]["registers"].append(instance)
        driver = node[driver]["driver"]

share = collections.defaultdict(lambda: collections.defaultdict(float))
for instance, entry in node.items():
    if entry["registers"]:
        part = power[instance][3] / len(entry["registers"])
        for register in entry["registers"]:
            share[register][entry["kind"]] += part


def sink_rate(instance):
    return node[instance]["state"]["rate"]


def toggles(pin, rate):
    if pin not in activity:
        return None
    return activity[pin][0] / rate


def output_pin(instance):
    for pin in ("QN", "Q"):
        if (instance, pin) in net_of:
            return f"{instance}.{pin}"
    return None


registers = {}
no_activity = []
for instance, state in sink.items():
    if is_macro(instance):
        continue
    data = toggles(f"{instance}.D", state["rate"])
    output = output_pin(instance)
    change = toggles(output, state["rate"]) if output else 0.0
    clock = toggles(f"{instance}.CLK", state["rate"])
    if data is None or change is None or clock is None:
        no_activity.append(instance)
        continue
    registers[instance] = {"state": state, "data": data, "change": change, "edges": clock / 2.0}
if no_activity:
    fail(f"{len(no_activity)} registers have no activity on D, CLK or the output, such as {no_activity[0]}")

# ======================================================================
# Report
# ======================================================================

out = []


def title(text):
    out.append("")
    out.append("=" * 78)
    out.append(text)
    out.append("=" * 78)


def row(columns, widths):
    cells = []
    for value, width in zip(columns, widths):
        text = f"{value:.3f}" if isinstance(value, float) else str(value)
        cells.append(text.ljust(-width) if width < 0 else text.rjust(width))
    out.append("  ".join(cells).rstrip())


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def sums(names):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index in range(4):
            total[index] += power[name][index]
    return total


POWER = ["internal", "switching", "leakage", "total"]

title("Inputs")
out.append(f"run            {run}")
out.append(f"layout         {def_file} (sha256 {def_digest[:16]}, {def_check})")
out.append(f"clk            {activity['clk'][0] / 2e6:.1f} MHz in the workload")
out.append(f"instances      {len(power)}, of which {len(node)} on the clock network, {len(registers)} registers")
out.append("units          mW at the run's corner; rates are changes per clock cycle")

# ---------------------------------------------------------------- clock network
ORDER = ["root, trunk and arms", "taps", "clock gates", "gate copies", "SRAM clock gates", "SRAM clock buffers",
         "group buffers", "port delay buffers"]
kinds = collections.defaultdict(list)
for instance, entry in node.items():
    kinds[entry["kind"]].append(instance)
ordered = [kind for kind in ORDER if kind in kinds]
ordered += sorted(kind for kind in kinds if kind not in ORDER and kind.startswith("buffers below"))
ordered += sorted(kind for kind in kinds if kind not in ordered)

title("Clock network by stage")
widths = (-34, 6) + (9,) * 4
row(["stage", "cells"] + POWER, widths)
network_total = [0.0] * 4
for kind in ordered:
    total = sums(kinds[kind])
    network_total = [a + b for a, b in zip(network_total, total)]
    row([kind, len(kinds[kind])] + total, widths)
row(["clock network", len(node)] + network_total, widths)

title("Clock network by stage and cell")
widths = (-34, -10, 6) + (9,) * 4 + (8,)
row(["stage", "cell", "cells"] + POWER + ["uW/cell"], widths)
for kind in ordered:
    by_cell = collections.defaultdict(list)
    for instance in kinds[kind]:
        by_cell[cell(instance)].append(instance)
    for name in sorted(by_cell, key=lambda name: -sums(by_cell[name])[3]):
        total = sums(by_cell[name])
        row([kind, name, len(by_cell[name])] + total + [1e3 * total[3] / len(by_cell[name])], widths)

title("Tree builder buffers by depth below their anchor")
out.append("Depth 1 is the tree builder's root buffer on the anchor's net.")
widths = (-34, 5, -10, 6, 7) + (9,) * 3
row(["below", "depth", "cell", "cells", "fanout", "internal", "switching", "total"], widths)
for kind in ordered:
    if not kind.startswith("buffers below"):
        continue
    by_depth = collections.defaultdict(list)
    for instance in kinds[kind]:
        by_depth[node[instance]["depth"], cell(instance)].append(instance)
    for depth, name in sorted(by_depth):
        members = by_depth[depth, name]
        total = sums(members)
        fanout = sum(node[member]["loads"] for member in members) / len(members)
        row([kind, depth, name, len(members), f"{fanout:.1f}", total[0], total[1], total[3]], widths)

# ---------------------------------------------------------------- registers
def module_of(instance):
    parts = instance.split(".")[:-1]
    parts = [re.sub(r"\[\d+\]", "", part) for part in parts[:2]]
    return ".".join(parts) if parts else "(top)"


def bus_of(instance):
    last = instance.split(".")[-1]
    last = re.sub(r"\$.*$", "", last)
    last = re.sub(r"\[\d+\]", "", last)
    path = ".".join(re.sub(r"\[\d+\]", "", part) for part in instance.split(".")[:-1])
    return f"{path}.{last}" if path else last


def gated(instance):
    return registers[instance]["state"]["gate"] is not None


by_module = collections.defaultdict(list)
for instance in registers:
    by_module[module_of(instance)].append(instance)

title("Registers by module")
out.append("Gated registers sit below a clock gate, ungated ones below a group buffer or on the reg_clk tree.")
out.append("ungated: total power of the ungated registers; D, Q: mean changes per cycle at the pins.")
widths = (-30, 6, 6, 8, 8, 8, 8, 6, 6)
row(["module", "regs", "gated", "int", "switch", "total", "ungated", "D", "Q"], widths)
register_total = [0.0] * 4
for module in sorted(by_module, key=lambda module: -sums(by_module[module])[3]):
    members = by_module[module]
    total = sums(members)
    register_total = [a + b for a, b in zip(register_total, total)]
    ungated = sums(member for member in members if not gated(member))[3]
    data = mean(registers[member]["data"] for member in members)
    change = mean(registers[member]["change"] for member in members)
    row([module, len(members), sum(1 for member in members if gated(member)), total[0], total[1], total[3],
         ungated, f"{data:.3f}", f"{change:.3f}"], widths)
row(["registers", len(registers), sum(1 for member in registers if gated(member))] +
    [register_total[0], register_total[1], register_total[3],
     sums(member for member in registers if not gated(member))[3], "", ""], widths)

title("Registers gated and ungated")
widths = (-30, 6) + (9,) * 4 + (7, 7, 7)
row(["class", "regs"] + POWER + ["edges", "D", "Q"], widths)
for label, members in (("gated", [r for r in registers if gated(r)]),
                       ("ungated", [r for r in registers if not gated(r)])):
    row([label, len(members)] + sums(members) +
        [f"{mean(registers[r][key] for r in members):.3f}" for key in ("edges", "data", "change")], widths)
out.append("edges: clock edges per cycle at the register; D, Q: changes per cycle at the pin.")

# ---------------------------------------------------------------- gates
gates = collections.defaultdict(lambda: {"cells": [], "registers": [], "buffers": [], "macros": []})
for instance, entry in node.items():
    gate = entry["state"]["gate"]
    if gate is None:
        continue
    if entry["state"]["anchor"] == instance and cell(instance).startswith("ICG"):
        gates[gate]["cells"].append(instance)
    else:
        gates[gate]["buffers"].append(instance)
for instance, state in sink.items():
    if state["gate"] is not None:
        gates[state["gate"]]["macros" if is_macro(instance) else "registers"].append(instance)


gate_rows = []
for gate, members in gates.items():
    enable = activity.get(f"{gate}.ENA")
    if enable is None:
        fail(f"{activity_file}: no activity on {gate}.ENA")
    own = sums(members["cells"])[3]
    buffers = sums(members["buffers"])[3]
    internal = sums(members["registers"])[0]
    changes = [registers[r]["change"] for r in members["registers"]]
    for instance in members["cells"]:
        if f"{instance}.GCLK" not in activity:
            fail(f"{activity_file}: no activity on {instance}.GCLK")
    edges = mean(activity[f"{instance}.GCLK"][0] / 2.0 / sink_rate(instance) for instance in members["cells"])
    gate_rows.append({"gate": gate, "copies": len(members["cells"]) - 1, "registers": len(members["registers"]),
                      "macros": len(members["macros"]), "duty": enable[1], "edges": edges,
                      "data": mean(registers[r]["data"] for r in members["registers"]),
                      "change": mean(changes), "most": max(changes, default=0.0),
                      "own": own, "buffers": buffers, "internal": internal, "passed": own + buffers + internal,
                      "sram": any(node[instance]["kind"] == "SRAM clock gates" for instance in members["cells"])})
gate_rows.sort(key=lambda entry: -entry["passed"])

title("Clock gates with their copies")
out.append("cp: copies; duty: ENA high; edges: clock edges per cycle out of the gate; D, Q: mean changes per cycle")
out.append("at its registers; passed: the gate, its copies, the buffers below them and the registers' internal")
out.append("power.  An SRAM gate counts its macro under regs, whose power is not included.")
widths = (-50, 3, 5, 6, 6, 6, 6, 7, 7, 7, 7)
row(["gate", "cp", "regs", "duty", "edges", "D", "Q", "gates", "buffers", "reg int", "passed"], widths)
for entry in gate_rows:
    row([entry["gate"] + (" (SRAM)" if entry["sram"] else ""), entry["copies"], entry["registers"] or entry["macros"],
         f"{entry['duty']:.3f}", f"{entry['edges']:.3f}", f"{entry['data']:.3f}", f"{entry['change']:.3f}",
         entry["own"], entry["buffers"], entry["internal"], entry["passed"]], widths)
total = [sum(entry[key] for entry in gate_rows) for key in ("own", "buffers", "internal", "passed")]
row([f"{len(gate_rows)} gates", sum(entry["copies"] for entry in gate_rows),
     sum(entry["registers"] for entry in gate_rows), "", "", "", ""] + total, widths)

# A single enable must still open whenever any of its registers changes,
# so the busiest register bounds what a better enable can save; fields
# with enables of their own come closer to the mean.
title("Gates open in most cycles with little data change")
out.append("Listed: edges at least 0.5 and mean D changes in at most a quarter of the edges.")
out.append("Q max: the busiest register.  bound 1: saving of one ideal enable,")
out.append("(buffers + reg int) x (1 - Q max/edges).")
out.append("bound n: the same with an ideal enable for every register, (1 - Q/edges).  Both are upper limits.")
widths = (-50, 5, 6, 6, 6, 6, 7, 7, 7)
row(["gate", "regs", "edges", "D", "Q", "Q max", "passed", "bound 1", "bound n"], widths)
idle_gates = [entry for entry in gate_rows if entry["registers"] and entry["edges"] >= 0.5
              and entry["data"] <= 0.25 * entry["edges"]]
for entry in idle_gates:
    clocked = entry["buffers"] + entry["internal"]
    entry["bound"] = clocked * max(0.0, 1 - entry["most"] / entry["edges"])
    entry["bound_each"] = clocked * max(0.0, 1 - entry["change"] / entry["edges"])
idle_gates.sort(key=lambda entry: -entry["bound_each"])
for entry in idle_gates[:args.list]:
    row([entry["gate"], entry["registers"], f"{entry['edges']:.3f}", f"{entry['data']:.3f}",
         f"{entry['change']:.3f}", f"{entry['most']:.3f}", entry["passed"], entry["bound"], entry["bound_each"]],
        widths)
row([f"{len(idle_gates)} gates", sum(e["registers"] for e in idle_gates), "", "", "", "",
     sum(e["passed"] for e in idle_gates), sum(e["bound"] for e in idle_gates),
     sum(e["bound_each"] for e in idle_gates)], widths)

# ---------------------------------------------------------------- ungated buses
# Each ungated bus is charged its registers' internal power and its share
# of the group buffers and of the tree builder's buffers below them.
title("Ungated registers by bus with little data change")
out.append("clocking: the registers' internal power and their share of the buffers from the group buffer down.")
out.append("Listed: mean Q changes in at most a quarter of the cycles.  bound: clocking x (1 - Q max), for one")
out.append("ideal enable on the bus, before the cost of the gate that it needs.")
by_bus = collections.defaultdict(list)
for instance in registers:
    if not gated(instance) and registers[instance]["state"]["clock"] == "clk":
        by_bus[bus_of(instance)].append(instance)
bus_rows = []
for bus, members in by_bus.items():
    clocking = sums(members)[0] + sum(share[r][kind] for r in members
                                      for kind in ("group buffers", "buffers below group buffers"))
    most = max(registers[r]["change"] for r in members)
    bus_rows.append({"bus": bus, "registers": len(members), "data": mean(registers[r]["data"] for r in members),
                     "change": mean(registers[r]["change"] for r in members), "most": most,
                     "clocking": clocking, "bound": clocking * max(0.0, 1 - most)})
widths = (-50, 5, 6, 6, 6, 8, 7)
row(["bus", "regs", "D", "Q", "Q max", "clocking", "bound"], widths)
quiet = sorted((entry for entry in bus_rows if entry["change"] <= 0.25), key=lambda entry: -entry["bound"])
for entry in quiet[:args.list]:
    row([entry["bus"], entry["registers"], f"{entry['data']:.3f}", f"{entry['change']:.3f}", f"{entry['most']:.3f}",
         entry["clocking"], entry["bound"]], widths)
row([f"{len(quiet)} buses", sum(e["registers"] for e in quiet), "", "", "",
     sum(e["clocking"] for e in quiet), sum(e["bound"] for e in quiet)], widths)
row([f"all {len(bus_rows)} ungated buses of clk", sum(e["registers"] for e in bus_rows), "", "", "",
     sum(e["clocking"] for e in bus_rows), sum(e["bound"] for e in bus_rows)], widths)

# ---------------------------------------------------------------- gate cells by load
title("Gate cells by the registers they drive")
out.append("Each original gate and copy with its own registers and the buffers below it.  edges: mean clock edges")
out.append("per cycle out of the cell.")
BUCKETS = [(1, 4), (5, 16), (17, 48), (49, 10 ** 6)]
gate_cells = collections.defaultdict(list)
for instance, state in sink.items():
    if state["gate"] is not None:
        gate_cells[state["gate_cell"]].append(instance)
below = collections.defaultdict(list)
for instance, entry in node.items():
    if not cell(instance).startswith("ICG") and entry["state"]["gate"] is not None:
        below[entry["state"]["gate_cell"]].append(instance)
widths = (-18, -12, 6, 6, 9, 9, 9)
row(["kind", "registers", "cells", "edges", "gates", "depth 1", "deeper"], widths)
for kind in ("clock gates", "gate copies", "SRAM clock gates"):
    for low, high in BUCKETS:
        members = [instance for instance in kinds.get(kind, []) if low <= len(gate_cells[instance]) <= high]
        if not members:
            continue
        first = [b for instance in members for b in below[instance] if node[b]["depth"] == 1]
        deeper = [b for instance in members for b in below[instance] if node[b]["depth"] > 1]
        edges = mean(activity[f"{instance}.GCLK"][0] / 2.0 / sink_rate(instance) for instance in members)
        label = f"{low} to {high}" if high < 10 ** 6 else f"over {low - 1}"
        row([kind, label, len(members), f"{edges:.3f}", sums(members)[3], sums(first)[3], sums(deeper)[3]], widths)

# ---------------------------------------------------------------- buffer cost
# Internal power per clock edge of each buffer size, taken from the
# buffers of this run that pass at least half the clock edges.
title("Clock buffer internal power per clock edge")
out.append("uW at one rising edge per cycle, mean over the tree's buffers that pass at least half the edges.")
cost = {}
widths = (-10, 6, 9)
row(["cell", "cells", "uW"], widths)
by_cell = collections.defaultdict(list)
for instance, entry in node.items():
    edges = activity.get(f"{instance}.A", activity.get(f"{instance}.CLK", (0.0, 0.0)))[0] / 2.0 / sink_rate(instance)
    if edges >= 0.5:
        by_cell[cell(instance)].append(power[instance][0] * 1e3 / edges)
for name in sorted(by_cell):
    cost[name] = mean(by_cell[name])
    row([name, len(by_cell[name]), cost[name]], widths)

# ---------------------------------------------------------------- estimates
# What-if figures from this run's own per-edge costs.  Each leaves out
# the change in wire and pin load and in the registers' slew, so they
# are first estimates, not results.
title("Estimates")
out.append("mW saved at this run's activity.  None of them counts the change in wire load, pin load or slew.")


def edges_of(instance):
    return activity.get(f"{instance}.A", (0.0, 0.0))[0] / 2.0 / sink_rate(instance)


widths = (-62, 6, 8)
row(["change", "cells", "saved"], widths)
for smaller in ("BUFx4", "BUFx6f"):
    for depth_label, test in (("depth 1", lambda depth: depth == 1), ("deeper", lambda depth: depth > 1)):
        members = [instance for instance, entry in node.items() if cell(instance) == "BUFx12f" and test(entry["depth"])
                   and entry["kind"] in ("buffers below clock gates", "buffers below gate copies",
                                         "buffers below group buffers")]
        if smaller in cost and "BUFx12f" in cost:
            saved = sum(edges_of(instance) for instance in members) * (cost["BUFx12f"] - cost[smaller]) / 1e3
            row([f"BUFx12f below gates, copies and groups, {depth_label}, as {smaller}", len(members), saved], widths)

# A copy also loads the net that feeds it, whose switching power is
# shared here over that net's loads.
for limit in (4, 16):
    members = [instance for instance in kinds.get("gate copies", []) if len(gate_cells[instance]) <= limit]
    buffers = [b for instance in members for b in below[instance]]
    feed = sum(power[node[instance]["driver"]][1] / node[node[instance]["driver"]]["loads"] for instance in members)
    row([f"no copy for at most {limit} registers (copy, feed, buffers below)", len(members),
         sums(members)[3] + sums(buffers)[3] + feed], widths)

gate_cost = cost.get("ICGx4", 0.0) / 1e3
for limit in (0.01, 0.05):
    members = [entry for entry in bus_rows if entry["most"] <= limit and entry["registers"] >= 8]
    row([f"a gate on each ungated bus of 8 or more with Q max at most {limit}", len(members),
         sum(entry["bound"] for entry in members) - gate_cost * len(members)], widths)
row(["one ideal enable on each listed open gate (bound 1)", len(idle_gates), sum(e["bound"] for e in idle_gates)],
    widths)

# ---------------------------------------------------------------- sign-off groups
# Sign-off files an instance under clock when an output carries a clock,
# else under sequential when the timer counts it a register, under macro
# for a macro, and under combinational for the rest.
def signoff_of(instance):
    if is_macro(instance):
        return "macro"
    return signoff_group.get(instance, "combinational")


def ours(instance):
    if instance in node:
        return node[instance]["kind"]
    if instance in registers:
        return "registers, gated" if gated(instance) else "registers, ungated"
    if is_macro(instance):
        return "macros"
    return "other cells"


title("Reconciliation with the sign-off groups")
out.append("Total power in mW of each part here, by the group that sign-off files it under. The stated macro")
out.append("power, which sign-off adds to the macro group, is not in the table.")
COLUMNS = ["clock", "sequential", "combinational", "macro"]
matrix = collections.defaultdict(lambda: collections.defaultdict(float))
counts = collections.defaultdict(lambda: collections.defaultdict(int))
for instance, values in power.items():
    matrix[ours(instance)][signoff_of(instance)] += values[3]
    counts[ours(instance)][signoff_of(instance)] += 1
widths = (-34,) + (13,) * 4
row(["part"] + COLUMNS, widths)
for part in ordered + ["registers, gated", "registers, ungated", "macros", "other cells"]:
    row([part] + [f"{matrix[part][column]:.3f} ({counts[part][column]})" if counts[part][column] else "-"
                  for column in COLUMNS], widths)
row(["sign-off group"] + [f"{sum(matrix[part][column] for part in matrix):.3f}" for column in COLUMNS], widths)
leakage = sum(values[2] for values in power.values())
out.append(f"leakage of all cells {leakage:.3f}, in the table {sum(values[3] for values in power.values()):.3f}")

# The groups above must add up to the run's own figures where it has them.
for column in COLUMNS[:3]:
    key = f"{column}_power_mw"
    if key not in figures:
        out.append(f"{column}: the run reports no {key}")
        continue
    mine = sum(matrix[part][column] for part in matrix)
    out.append(f"{column}: {mine:.4f} here, {figures[key]:.4f} in the run's report.json")
    if abs(mine - figures[key]) > 1e-3:
        fail(f"the {column} group adds up to {mine:.4f} mW against {figures[key]:.4f} mW in {report_file}")

with open(args.out, "w") as report:
    report.write("\n".join(out[1:]) + "\n")

clock_total = sum(matrix[part]["clock"] for part in matrix)
sequential_total = sum(matrix[part]["sequential"] for part in matrix)
print(f"power_breakdown: clock network {network_total[3]:.3f} mW, registers {register_total[3]:.3f} mW, "
      f"sign-off clock {clock_total:.3f} mW, sequential {sequential_total:.3f} mW; report in {args.out}")
