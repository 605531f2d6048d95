#!/usr/bin/env python3
# ======================================================================
# port_budgets.py : slow timing view against the port budgets
# ======================================================================

import argparse
import csv
import re
import sys

from liberty import read_liberty, table_value


def port_pattern(words):
    """A regular expression for the SDC's port names, with brackets taken as bus indices."""
    parts = []
    for word in words.split():
        parts.append("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in word))
    return re.compile("^(?:" + "|".join(parts) + ")$")


# ----------------------------------------------------------------------
# Budgets of the sign-off constraints
# ----------------------------------------------------------------------
def read_budgets(file_name):
    with open(file_name) as source:
        text = source.read()
    periods = {name: float(period) for name, period in
               re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", text)}
    uncertainty = float(re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", text).group(1))
    arrivals = dict(re.findall(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", text))
    ports = r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]"
    groups = {name: port_pattern(braced or bare) for name, braced, bare in
              re.findall(r"set\s+(\w+)\s+" + ports, text)}

    loads = []
    for value, everything, braced, bare in re.findall(r"set_load\s+([\d.]+)\s+(?:(\[all_outputs\])|" + ports + ")", text):
        loads.append((re.compile(".*") if everything else port_pattern(braced or bare), float(value)))

    budgets = []
    for command, variable, budget, group in re.findall(
            r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-max\s+([\d.]+)\s+\$(\w+)", text):
        if variable not in arrivals or group not in groups:
            raise SystemExit(f"{file_name}: cannot read the budget of ${group} on ${variable}")
        clock = arrivals[variable]
        budgets.append({"group": group, "direction": "input" if command == "set_input_delay" else "output",
                        "clock": clock, "budget": float(budget), "period": periods[clock], "pattern": groups[group]})
    if not budgets:
        raise SystemExit(f"{file_name}: no port budget counted from the clock arrival")
    return budgets, uncertainty, loads


# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------
def worst_arc(library, pin, clock, kinds, point):
    worst = None
    for arc in pin["timing"]:
        if arc.get("related_pin") != clock or arc.get("timing_type") not in kinds or "sdf_cond" in arc:
            continue
        for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if table in arc:
                value = table_value(library, arc[table], point)
                worst = value if worst is None else max(worst, value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--transition", type=float, default=20.0)
    options = parser.parse_args()

    budgets, uncertainty, loads = read_budgets(options.sdc)
    library = read_liberty(options.liberty)
    with open(options.arrivals) as source:
        arrivals = {row["clock"]: row for row in csv.DictReader(source, delimiter="\t")}
    with open(options.slacks) as source:
        slacks = {row["port"]: row for row in csv.DictReader(source, delimiter="\t")}

    rows = []
    errors = []
    for budget in budgets:
        ports = sorted(name for name in library["pins"] if budget["pattern"].match(name))
        if not ports:
            errors.append(f"${budget['group']} matches no pin of {options.liberty}")
            continue
        late = float(arrivals[budget["clock"]]["late_ps"])
        timed = {}
        for name in ports:
            pin = library["pins"][name]
            if budget["direction"] == "input":
                value = worst_arc(library, pin, budget["clock"], ("setup_rising",),
                                  {"related_pin_transition": options.transition,
                                   "constrained_pin_transition": options.transition})
            else:
                load = [value for pattern, value in loads if pattern.match(name)][-1]
                value = worst_arc(library, pin, budget["clock"], ("rising_edge",),
                                  {"input_net_transition": options.transition, "total_output_net_capacitance": load})
            if value is not None:
                timed[name] = value
        if not timed:
            errors.append(f"${budget['group']} has no arc from {budget['clock']} in {options.liberty}")
            continue
        view = max(timed.values())
        used = view + late if budget["direction"] == "input" else view - late
        allowed = budget["period"] - budget["budget"] - uncertainty
        slack = min(float(slacks[name]["setup_ps"]) for name in timed)
        rows.append((budget["group"], f"{len(timed)}/{len(ports)}", budget["clock"], budget["period"], budget["budget"],
                     "setup" if budget["direction"] == "input" else "clock-to-output",
                     view, late, used, allowed, allowed - used, slack))

    print(f"Slow view {library['name']} ({library['nom_voltage']} V) against the port budgets, functional mode.")
    print(f"Setup and clock-to-output are the view's worst over each group's pins at {options.transition:g} ps")
    print("clock and data transition and the constraints' output load. The clock arrives at the reference")
    print("register at the late time given, so the block uses the view's setup plus that arrival, or its")
    print(f"clock-to-output less it, of the period less the outside budget and {uncertainty:g} ps of uncertainty.")
    print("Times in ps.")
    print()
    header = ("ports", "timed", "clock", "period", "outside", "view arc", "view", "arrival",
              "inside used", "inside allowed", "margin", "sign-off slack")
    widths = (20, 7, 7, 6, 7, 15, 6, 7, 11, 14, 6, 14)
    print("  ".join(f"{word:<{width}}" for word, width in zip(header, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    for row in rows:
        cells = (row[0], row[1], row[2], f"{row[3]:g}", f"{row[4]:g}", row[5], f"{row[6]:.1f}", f"{row[7]:.1f}",
                 f"{row[8]:.1f}", f"{row[9]:.1f}", f"{row[10]:.1f}", f"{row[11]:.1f}")
        print("  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())
    print()
    print("The view times the SRAM arcs from the macro's typical view, derated by 10%, so its figures are")
    print("estimates wherever a path runs through a macro. The sign-off slack is the worst setup slack of the")
    print("group's ports at SS under the hand-off SDC, with the final netlist and parasitics. Pins that")
    print("the view gives no arc (the reserved event bits, which nothing reads) are left out.")
    if errors:
        for line in errors:
            print(f"ERROR {line}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
