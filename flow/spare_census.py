#!/usr/bin/env python3
# ======================================================================
# spare_census.py : count, tie and distance checks of spare islands
# ======================================================================

import argparse
import sys
from collections import defaultdict

LIBRARY = "_ASAP7_75t_R"
KINDS = {
    "sdf0": "SDFHx1", "sdf1": "SDFHx1", "icg": "ICGx1",
    "nand0": "NAND2xp5", "nand1": "NAND2xp5", "nor0": "NOR2xp33", "nor1": "NOR2xp33",
    "aoi0": "AOI22xp5", "aoi1": "AOI22xp5", "oai": "OAI21xp5", "ao": "AO21x1",
    "xnor0": "XNOR2xp5", "xnor1": "XNOR2xp5", "inv0": "INVx1", "inv1": "INVx1",
    "buf": "BUFx2", "hold": "HB1xp67", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
TIES = ("tielo", "tiehi")
CLOCKED = ("sdf0", "sdf1", "icg")
PREFIX = "spare_"


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = macros[name] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif pin is None and words[1] == name:
                        if macro["size"] is None:
                            raise LayoutError(f"{path}:{number}: macro {name} has no SIZE")
                        macro = None
    if not macros:
        raise LayoutError("no macro in the LEF files")
    return macros


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "NETS")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "END")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise LayoutError(f"{where}: unparsed component: {' '.join(words)[:120]}")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in PLACEMENTS:
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                raise LayoutError(f"{where}: unparsed placement of {name}") from None
    return name, master, place


# Returns the pins of words[start:] and the state after them: "out" at
# the end of the statement, "wires" after its first attribute, or
# "connections" when the pins go on in the next line.
def parse_connections(words, start, net, where):
    pins = []
    index = start
    while index < len(words):
        word = words[index]
        if word == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise LayoutError(f"{where}: unparsed connection of net {net}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        elif word == "+":
            return pins, "out" if words[-1].endswith(";") else "wires"
        elif word == ";":
            return pins, "out"
        else:
            raise LayoutError(f"{where}: unparsed word '{word}' in the connections of net {net}")
    return pins, "connections"


def read_def(path):
    units = None
    components = {}
    nets = {}
    declared = {}
    found = set()
    section = None
    state = "out"
    statement = []
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"

            # nets: pins, then attributes and wires up to ';'
            if section == "NETS":
                if state == "wires":
                    if text[0] != "+" and not text.startswith("NEW"):
                        raise LayoutError(f"{where}: unparsed line in net {net}")
                    if text.endswith(";"):
                        state = "out"
                elif state == "connections":
                    if text[0] == "+":
                        state = "out" if text.endswith(";") else "wires"
                    elif text == ";":
                        state = "out"
                    else:
                        pins, state = parse_connections(text.split(), 0, net, where)
                        nets[net].extend(pins)
                elif text.startswith("- "):
                    words = text.split()
                    net = words[1]
                    if net in nets:
                        raise LayoutError(f"{where}: net {net} is given twice")
                    nets[net], state = parse_connections(words, 2, net, where)
                elif text.split()[:2] == ["END", "NETS"]:
                    section = None
                else:
                    raise LayoutError(f"{where}: unparsed line in NETS")
                continue

            # components: one statement each, possibly over several lines
            if section == "COMPONENTS":
                if not statement and text.split()[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                if not statement and not text.startswith("- "):
                    raise LayoutError(f"{where}: unparsed line in COMPONENTS")
                statement.extend(text.split())
                if text.endswith(";"):
                    name, master, place = parse_component(statement, where)
                    if name in components:
                        raise LayoutError(f"{where}: component {name} is given twice")
                    components[name] = (master, place)
                    statement = []
                continue

            # other sections are read only for their end
            if section is not None:
                if text.split()[:2] == ["END", section]:
                    section = None
                continue

            words = text.split()
            if words[0] in SECTIONS:
                section = words[0]
                found.add(section)
                if len(words) >= 2 and words[1].isdigit():
                    declared[section] = int(words[1])
            elif words[0] not in STATEMENTS:
                raise LayoutError(f"{where}: unparsed line: {text[:120]}")
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[:2] == ["END", "DESIGN"]:
                found.add("END DESIGN")

    if section is not None or state != "out" or statement:
        raise LayoutError(f"{path}: ends inside {section or 'a statement'}")
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in found:
            raise LayoutError(f"{path}: no {needed} section")
    if units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
    for needed, read in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if declared.get(needed) != read:
            raise LayoutError(f"{path}: {needed} declares {declared.get(needed)}, {read} read")
    return units, components, nets


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
def pin_name(pin):
    return f"port {pin[1]}" if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


class Layout:
    def __init__(self, def_path, lef_paths):
        self.macros = read_lef(lef_paths)
        self.units, self.components, self.nets = read_def(def_path)
        unknown = sorted({master for master, _ in self.components.values() if master not in self.macros})
        if unknown:
            raise LayoutError(f"{len(unknown)} masters are in no LEF, such as {unknown[0]}")
        self.net_of = defaultdict(list)
        for net, pins in self.nets.items():
            for pin in pins:
                if pin[0] == "PIN":
                    continue
                if pin[0] not in self.components:
                    raise LayoutError(f"net {net} connects {pin_name(pin)}, which is no component")
                self.net_of[pin].append(net)

    def master(self, name):
        return self.macros[self.components[name][0]]

    def centre(self, name):
        master, (x, y, orient) = self.components[name]
        width, height = self.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def direction(self, pin):
        return self.master(pin[0])["pins"].get(pin[1], {}).get("direction", "")

    def signal_pins(self, name):
        return [(label, pin) for label, pin in sorted(self.master(name)["pins"].items())
                if pin["use"] not in ("POWER", "GROUND")]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def result(check, errors, passed, limit=10):
    if errors:
        print(f"FAIL  {check}  {len(errors)} errors")
        for line in errors[:limit]:
            print(f"      {line}")
        if len(errors) > limit:
            print(f"      and {len(errors) - limit} more")
        return 1
    print(f"PASS  {check}  {passed}")
    return 0


# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------
def find_islands(layout):
    islands = defaultdict(dict)
    errors = []
    for name, (master, place) in layout.components.items():
        if not name.startswith(PREFIX):
            continue
        island, _, kind = name[len(PREFIX):].rpartition("_")
        if kind not in KINDS or not island:
            errors.append(f"{name} ({master}) is of no known kind")
            continue
        if master != KINDS[kind] + LIBRARY:
            errors.append(f"{name} is a {master}, not a {KINDS[kind]}{LIBRARY}")
        if place is None:
            errors.append(f"{name} is not placed")
        islands[island][kind] = name
    return islands, errors


def check_count(layout, islands, expected):
    errors = []
    for island, cells in sorted(islands.items()):
        missing = [kind for kind in KINDS if kind not in cells]
        if missing:
            errors.append(f"island {island} lacks {' '.join(missing)}")
    if len(islands) != expected:
        errors.append(f"{len(islands)} islands, {expected} expected")

    box = {}
    for island, cells in islands.items():
        points = [layout.centre(name) for name in cells.values()]
        box[island] = (min(point[0] for point in points), min(point[1] for point in points),
                       max(point[0] for point in points), max(point[1] for point in points))
    spares = sum(1 for cells in islands.values() for kind in cells if kind not in TIES)
    ties = sum(1 for cells in islands.values() for kind in cells if kind in TIES)
    print(f"{len(layout.components)} components; {len(islands)} islands, {spares} spares and {ties} ties")
    print("island centre: middle of the bounding box of its cell centres, um")
    print()
    header = " ".join(f"{kind:>{len(kind)}}" for kind in KINDS)
    print(f"{'island':<16} {'x':>8} {'y':>7}  {header}")
    for island in sorted(islands, key=lambda island: (box[island][0] + box[island][2], box[island][1])):
        x0, y0, x1, y1 = box[island]
        counts = " ".join(f"{int(kind in islands[island]):>{len(kind)}}" for kind in KINDS)
        print(f"{island:<16} {(x0 + x1) / 2:8.2f} {(y0 + y1) / 2:7.2f}  {counts}")
    totals = " ".join(f"{sum(kind in cells for cells in islands.values()):>{len(kind)}}" for kind in KINDS)
    print(f"{'total':<16} {'':>8} {'':>7}  {totals}")
    print()
    return result("count", errors, f"{len(islands)} islands, each with the 17 spares and 2 ties, no other spare_ cell")


# ----------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------
def check_ties(layout, islands, used=()):
    tie_errors = []
    open_errors = []
    tied = 0
    outputs = 0
    for island, cells in sorted(islands.items()):
        own = set(cells.values())
        tie_net = None
        tie_pin = (cells.get("tielo", f"{PREFIX}{island}_tielo"), "L")
        tie_nets = layout.net_of.get(tie_pin, [])
        if len(tie_nets) != 1:
            tie_errors.append(f"{pin_name(tie_pin)} is on {len(tie_nets)} nets, not one")
        else:
            tie_net = tie_nets[0]
            for pin in layout.nets[tie_net]:
                if pin != tie_pin and (pin[0] not in own or layout.direction(pin) != "INPUT" or pin[1] == "CLK"):
                    tie_errors.append(f"tie-low net {tie_net} of island {island} also connects {pin_name(pin)}")

        for kind, name in cells.items():
            if name in used:
                continue
            for label, pin in layout.signal_pins(name):
                key = (name, label)
                on = layout.net_of.get(key, [])
                if len(on) > 1:
                    tie_errors.append(f"{pin_name(key)} is on {len(on)} nets: {' '.join(on)}")
                if pin["direction"] == "INPUT" and label != "CLK":
                    if not on:
                        tie_errors.append(f"open input {pin_name(key)}: on no net")
                    elif tie_net is None or on != [tie_net]:
                        tie_errors.append(f"input {pin_name(key)} is on net {on[0]}, not on the tie-low net of its island")
                    else:
                        tied += 1
                elif pin["direction"] == "OUTPUT" and kind != "tielo":
                    outputs += 1
                    for net in on:
                        others = [other for other in layout.nets[net] if other != key]
                        if others:
                            open_errors.append(f"output {pin_name(key)} is connected: net {net} also has "
                                               f"{len(others)} pins, such as {pin_name(others[0])}")
    spare = "inputs of unused spares" if used else "spare inputs"
    status = result("ties", tie_errors, f"{tied} {spare}, every one other than CLK on its own island's "
                                        f"tie-low net, and nothing else on those nets")
    spare = "outputs of unused spares" if used else "spare outputs"
    status |= result("outputs", open_errors, f"{outputs} {spare} (QN, GCLK, Y and the tie-high H) open")
    return status


# ----------------------------------------------------------------------
# Spares used by a fix
# ----------------------------------------------------------------------
# The fix list writes names with plain brackets, which the layout escapes.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_fix(path):
    cells = {}
    edits = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "signal" and len(words) == 3:
                continue
            if words[0] == "cell" and len(words) >= 4:
                if words[1] in cells:
                    raise LayoutError(f"{where}: spare {words[1]} is listed twice")
                cells[words[1]] = (words[2], " ".join(words[3:]))
            elif words[0] == "edit" and len(words) == 5:
                key = (escaped(words[1]), words[2])
                if key in edits:
                    raise LayoutError(f"{where}: pin {pin_name(key)} is edited twice")
                edits[key] = escaped(words[4])
            else:
                raise LayoutError(f"{where}: unparsed line: {line.strip()[:120]}")
    if not cells:
        raise LayoutError(f"{path}: no cell line")
    return cells, edits


def tie_net_of(layout, cells):
    on = layout.net_of.get((cells.get("tielo", ""), "L"), [])
    return on[0] if len(on) == 1 else None


# Pins of a spare that break the rule for unused spares (CLK is left to
# the clock check)
def departures(layout, name, tie_net):
    found = []
    for label, pin in layout.signal_pins(name):
        key = (name, label)
        on = layout.net_of.get(key, [])
        if pin["direction"] == "INPUT" and label != "CLK" and (tie_net is None or on != [tie_net]):
            found.append(f"input {label} on {' '.join(on) or 'no net'}")
        elif pin["direction"] == "OUTPUT" and any(len(layout.nets[net]) > 1 for net in on):
            found.append(f"output {label} on {' '.join(on)}")
    return found


# Pins of a listed spare that the list does not edit keep the rule of
# unused spares: inputs on the tie-low net, outputs open.
def check_fix(layout, islands, fix_path, fix_cells, edits):
    spares = {name: (island, kind) for island, cells in islands.items() for kind, name in cells.items()}
    tie_nets = {island: tie_net_of(layout, cells) for island, cells in islands.items()}

    # spares in use against the list
    use_errors = []
    for name, (function, label) in fix_cells.items():
        if name not in spares:
            use_errors.append(f"listed spare {name} ({label}) is no spare cell of the layout")
        elif spares[name][1] in TIES:
            use_errors.append(f"listed spare {name} ({label}) is a tie cell")
    for name, (island, kind) in sorted(spares.items()):
        if kind in TIES:
            continue
        found = departures(layout, name, tie_nets[island])
        if found and name not in fix_cells:
            use_errors.append(f"spare {name} is used but not in the list: {', '.join(found[:3])}")
        elif not found and name in fix_cells:
            use_errors.append(f"listed spare {name} ({fix_cells[name][1]}) is still unused: "
                              f"its inputs on the tie-low net, its outputs open")
    for instance, label in edits:
        if instance in spares and instance not in fix_cells:
            use_errors.append(f"the list edits {pin_name((instance, label))} of spare {instance}, "
                              f"which it does not use")

    # pins against the list
    pin_errors = []
    rows = []
    spare_pins = 0
    for name, (function, label) in fix_cells.items():
        if name not in spares or spares[name][1] in TIES:
            continue
        island = spares[name][0]
        for pin_label, pin in layout.signal_pins(name):
            key = (name, pin_label)
            on = layout.net_of.get(key, [])
            now = " ".join(on) or "-"
            if key in edits:
                wanted = edits[key]
                good = on == [wanted]
            elif pin_label == "CLK":
                wanted, good = "clock leaf", True
            elif pin["direction"] == "INPUT":
                wanted = tie_nets[island] or "tie-low net"
                good = on == [tie_nets[island]]
            else:
                wanted = "open"
                good = all(len(layout.nets[net]) == 1 for net in on)
            spare_pins += 1
            rows.append((island, name, function, label, pin_label, now, "" if good else wanted))
            if not good:
                pin_errors.append(f"pin {pin_name(key)} is on {'net ' + now if on else 'no net'}, "
                                  f"the list gives {wanted}")
    design_pins = 0
    for key, wanted in edits.items():
        if key[0] in spares:
            continue
        design_pins += 1
        on = layout.net_of.get(key, [])
        if key[0] not in layout.components:
            pin_errors.append(f"the list edits {pin_name(key)}, which is no component of the layout")
        elif on != [wanted]:
            pin_errors.append(f"pin {pin_name(key)} is on {'net ' + ' '.join(on) if on else 'no net'}, "
                              f"the list gives {wanted}")

    by_island = defaultdict(int)
    for name in fix_cells:
        if name in spares:
            by_island[spares[name][0]] += 1
    print()
    print(f"spares used by {fix_path}: {len(fix_cells)}, "
          f"{', '.join(f'{island} {count}' for island, count in sorted(by_island.items()))}")
    print(f"  {'island':<10} {'spare':<24} {'function':<8} {'label':<26} {'pin':<4} {'net now':<28} list gives, if other")
    last = None
    for island, name, function, label, pin_label, now, differs in sorted(rows, key=lambda row: (row[0], row[1])):
        if name == last:
            function = label = ""
        last = name
        print(f"  {island:<10} {name:<24} {function:<8} {label:<26} {pin_label:<4} {now:<28} {differs}".rstrip())

    status = result("use", use_errors, f"{len(fix_cells)} spares used, exactly the ones the list names")
    status |= result("fix pins", pin_errors, f"{spare_pins} pins of the used spares and {design_pins} pins "
                                             f"of the design on the nets the list gives")
    clocks = {(name, "CLK"): edits[(name, "CLK")] for name in fix_cells if (name, "CLK") in edits}
    return status, clocks


# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------
# Every net reached from the port through buffers, inverters and clock
# gates, with the pin that drives it and the nearest clock gate above it
def trace_tree(layout, port):
    roots = [net for net, pins in layout.nets.items() if ("PIN", port) in pins]
    if len(roots) != 1:
        raise LayoutError(f"{len(roots)} nets connect the port {port}, not one")
    driver = {roots[0]: ("PIN", port)}
    gate = {roots[0]: None}
    queue = [roots[0]]
    while queue:
        net = queue.pop()
        for pin in layout.nets[net]:
            if pin[0] == "PIN":
                continue
            master = layout.components[pin[0]][0]
            if master.startswith(("BUF", "INV", "HB")) and layout.direction(pin) == "INPUT":
                outputs = [(pin[0], label) for label, value in layout.macros[master]["pins"].items()
                           if value["direction"] == "OUTPUT"]
            elif master.startswith("ICG") and pin[1] == "CLK":
                outputs = [(pin[0], "GCLK")]
            else:
                continue
            for output in outputs:
                for following in layout.net_of.get(output, []):
                    if following not in driver:
                        driver[following] = output
                        gate[following] = pin[0] if master.startswith("ICG") else gate[net]
                        queue.append(following)
    return driver, gate


def design_clock_pins(layout, net):
    count = 0
    for pin in layout.nets[net]:
        if pin[0] == "PIN" or pin[0].startswith(PREFIX):
            continue
        master = layout.master(pin[0])
        if master["pins"].get(pin[1], {}).get("use") == "CLOCK" or master["class"].startswith("BLOCK"):
            count += 1
    return count


def check_clocks(layout, islands, clock, other_clock, fixed=None):
    driver, gate = trace_tree(layout, clock)
    other, _ = trace_tree(layout, other_clock)

    def leaf_error(key, net):
        if net is None:
            return f"clock pin {pin_name(key)} is on no net"
        if net in other:
            return f"clock pin {pin_name(key)} is on net {net} of the {other_clock} tree"
        if net not in driver:
            return f"clock pin {pin_name(key)} is on net {net}, which is not on the {clock} tree"
        if driver[net][0] == "PIN":
            return f"clock pin {pin_name(key)} is on the root net {net} of the {clock} tree"
        if design_clock_pins(layout, net) == 0:
            return f"clock pin {pin_name(key)} is on net {net}, which clocks no register of the design"
        return None

    errors = []
    leaves = defaultdict(list)
    used = []
    for island, cells in sorted(islands.items()):
        for kind in CLOCKED:
            if kind not in cells:
                continue
            key = (cells[kind], "CLK")
            on = layout.net_of.get(key, [])
            net = on[0] if on else None
            error = leaf_error(key, net)
            if error:
                errors.append(error)
            elif key not in (fixed or {}):
                leaves[net].append(key)
            elif net != fixed[key]:
                errors.append(f"clock pin {pin_name(key)} of a used spare is on net {net}, "
                              f"the list gives {fixed[key]}")
            elif gate[net] is None:
                errors.append(f"clock pin {pin_name(key)} of a used spare is on net {net}, "
                              f"which is below no clock gate of the design")
            else:
                used.append((key, net))

    clocked = sum(len(pins) for pins in leaves.values())
    if leaves:
        busiest = max(leaves, key=lambda net: len(leaves[net]))
        below_gate = sum(len(pins) for net, pins in leaves.items() if gate[net] is not None)
        farthest = max((distance(layout.centre(pin[0]), layout.centre(driver[net][0])), pin)
                       for net, pins in leaves.items() for pin in pins)
        print()
        print(f"{clock} leaves that took spare clock pins, a few of them:")
        print(f"  {'spare pin':<30} {'leaf net':<34} {'driver':<36} {'master':<22} {'design clock pins':>17}")
        for net in sorted(leaves, key=lambda net: leaves[net][0])[:: max(1, len(leaves) // 6)][:6]:
            print(f"  {pin_name(leaves[net][0]):<30} {net:<34} {pin_name(driver[net]):<36} "
                  f"{layout.components[driver[net][0]][0]:<22} {design_clock_pins(layout, net):>17}")
        print(f"{len(leaves)} leaves took {clocked} spare clock pins, at most {len(leaves[busiest])} on one "
              f"({busiest}), {below_gate} of the pins below a clock gate of the design")
        print(f"farthest spare from its leaf driver: {pin_name(farthest[1])}, {farthest[0]:.2f} um along x plus along y")
    if fixed is None:
        return result("clocks", errors, f"{clocked} spare clock pins, each on a leaf of the {clock} tree "
                                        f"that clocks registers of the design")

    if used:
        print()
        print("clock pins of the used spares, on the leaf the list gives:")
        print(f"  {'spare pin':<30} {'leaf net':<34} {'driver':<36} {'design clock pins':>17}  clock gate above")
        for key, net in used:
            print(f"  {pin_name(key):<30} {net:<34} {pin_name(driver[net]):<36} "
                  f"{design_clock_pins(layout, net):>17}  {gate[net]}")
    return result("clocks", errors, f"{clocked} clock pins of unused spares, each on a leaf of the {clock} tree "
                                    f"that clocks registers of the design, and {len(used)} of used spares "
                                    f"on the gated leaf the list gives")


# ----------------------------------------------------------------------
# Distance to the nearest island
# ----------------------------------------------------------------------
# Islands are tried in the order of the distance to their box, which is
# never more than the distance to any of their spares.
def nearest_island(point, targets, boxes):
    ranked = sorted((max(x0 - point[0], 0.0, point[0] - x1) + max(y0 - point[1], 0.0, point[1] - y1), island)
                    for island, (x0, y0, x1, y1) in boxes.items())
    best, nearest = float("inf"), None
    for bound, island in ranked:
        if bound >= best:
            break
        for target in targets[island]:
            if distance(point, target) < best:
                best, nearest = distance(point, target), island
    return best, nearest


# Cells measured, by LEF class: logic is every cell of the netlist that
# is not fill, decap, tap, tie or spare. Fill and decap (CORE SPACER),
# the spares and the macros are left out.
MEASURED = {"CORE": "logic", "CORE WELLTAP": "tap", "CORE TIEHIGH": "tie", "CORE TIELOW": "tie"}
MEASURED_CLASSES = {"logic": "CORE", "tap": "CORE WELLTAP", "tie": "CORE TIEHIGH, TIELOW"}


def check_distance(layout, islands, limit, logic_limit=None):
    targets = {island: [layout.centre(name) for kind, name in cells.items() if kind not in TIES]
               for island, cells in islands.items()}
    boxes = {island: (min(point[0] for point in points), min(point[1] for point in points),
                      max(point[0] for point in points), max(point[1] for point in points))
             for island, points in targets.items()}
    edges = (10.0, 20.0, limit)
    classes = {label: {"lef": lef, "bins": [0, 0, 0, 0], "largest": (-1.0, None, None)}
               for label, lef in MEASURED_CLASSES.items()}
    left_out = defaultdict(int)
    unplaced = []
    for name, (master, place) in layout.components.items():
        lef_class = layout.macros[master]["class"]
        if name.startswith(PREFIX):
            left_out["spare cells"] += 1
            continue
        if lef_class.startswith("BLOCK"):
            left_out["macros (CLASS BLOCK)"] += 1
            continue
        if not lef_class.startswith("CORE"):
            left_out[f"cells of CLASS {lef_class or 'none'}"] += 1
            continue
        if lef_class == "CORE SPACER":
            left_out["fill and decap cells (CLASS CORE SPACER)"] += 1
            continue
        if place is None:
            unplaced.append(name)
            continue

        # Any other CORE subclass is measured under its own name, so a new
        # kind of cell is seen in the table instead of passing as logic.
        label = MEASURED.get(lef_class, lef_class)
        if label not in classes:
            classes[label] = {"lef": lef_class, "bins": [0, 0, 0, 0], "largest": (-1.0, None, None)}
        best, nearest = nearest_island(layout.centre(name), targets, boxes)
        entry = classes[label]
        entry["bins"][sum(best > edge for edge in edges)] += 1
        if best > entry["largest"][0]:
            entry["largest"] = (best, name, nearest)

    total = {"lef": "", "bins": [sum(entry["bins"][index] for entry in classes.values()) for index in range(4)],
             "largest": max(entry["largest"] for entry in classes.values())}
    print()
    print("distance to the nearest island: along x plus along y, from a cell's centre to the nearest spare centre")
    print("of an island (ties not counted), for every placed cell of the classes below")
    print(f"  {'class':<8} {'LEF class':<21} {'cells':>6} {'to 10 um':>9} {'to 20 um':>9} {f'to {limit:g} um':>9} "
          f"{'farther':>8} {'largest um':>11}  cell (master), nearest island")
    for label, entry in list(classes.items()) + [("total", total)]:
        largest, name, nearest = entry["largest"]
        farthest = f"{largest:11.2f}  {name} ({layout.components[name][0]}), {nearest}" if name else f"{'-':>11}"
        counts = " ".join(f"{count:>{width}}" for count, width in zip(entry["bins"], (9, 9, 9, 8)))
        print(f"  {label:<8} {entry['lef']:<21} {sum(entry['bins']):>6} {counts} {farthest}")
    print(f"  left out: {', '.join(f'{count} {what}' for what, count in sorted(left_out.items()))}")

    errors = [f"{name} is not placed" for name in unplaced]
    largest, name, nearest = classes["logic"]["largest"]
    if name is None:
        errors.append("no logic cell was measured")
    else:
        x, y = layout.centre(name)
        print(f"  largest for logic cells {largest:.2f} um: {name} ({layout.components[name][0]}) "
              f"at ({x:.2f}, {y:.2f}), nearest island {nearest}")
    beyond = total["bins"][3]
    if beyond:
        errors.append(f"{beyond} cells are more than {limit:g} um from every island, "
                      f"the farthest {total['largest'][1]} at {total['largest'][0]:.2f} um")
    if logic_limit is not None and name is not None and largest > logic_limit:
        errors.append(f"logic cell {name} is {largest:.2f} um from every island, over the logic limit "
                      f"of {logic_limit:g} um")
    counted = [label for label, entry in classes.items() if sum(entry["bins"])]
    counted = " and ".join([", ".join(counted[:-1]), counted[-1]] if len(counted) > 1 else counted)
    within = f" (limit {logic_limit:g} um)" if logic_limit is not None else ""
    return result("distance", errors, f"every placed {counted} cell within {limit:g} um of an island, "
                                      f"largest {total['largest'][0]:.2f} um, for logic cells {largest:.2f} um"
                                      f"{within}")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the spare layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--islands", type=int, required=True, help="expected number of islands")
    parser.add_argument("--limit", type=float, required=True, help="largest distance to an island, um")
    parser.add_argument("--logic-limit", type=float, help="largest distance of a logic cell to an island, um")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--other-clock", default="reg_clk")
    parser.add_argument("--fix", help="fix list of a fixed layout, which names the used spares and their pins")
    options = parser.parse_args()

    try:
        fix_cells, edits = read_fix(options.fix) if options.fix else ({}, {})
        layout = Layout(options.layout, options.lef)
    except (LayoutError, OSError) as error:
        print(f"spare_census: {error}", file=sys.stderr)
        return 2

    # A spare of unknown kind or master stops the census, because the
    # checks below look up pins by kind.
    print(f"spare islands of {options.layout}" + (f", fixed by {options.fix}" if options.fix else ""))
    islands, errors = find_islands(layout)
    if errors:
        result("kinds", errors, "")
        print("spare_census: spare cells of unknown kind or master, or unplaced", file=sys.stderr)
        return 2

    status = check_count(layout, islands, options.islands)
    if not islands:
        checks = ("use", "fix pins") if options.fix else ()
        for check in checks + ("ties", "outputs", "clocks", "distance"):
            print(f"FAIL  {check}  no spare cell to check")
        return 1
    clocks = None
    if options.fix:
        fix_status, clocks = check_fix(layout, islands, options.fix, fix_cells, edits)
        status |= fix_status
    status |= check_ties(layout, islands, set(fix_cells))
    try:
        status |= check_clocks(layout, islands, options.clock, options.other_clock, clocks)
    except LayoutError as error:
        print(f"FAIL  clocks  {error}")
        status = 1
    status |= check_distance(layout, islands, options.limit, options.logic_limit)
    return status


if __name__ == "__main__":
    sys.exit(main())
