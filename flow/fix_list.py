#!/usr/bin/env python3
# ======================================================================
# fix_list.py : spare-cell fix list of the outlier direction enables
# ======================================================================

import argparse
import re
import sys
from collections import defaultdict

import netlist_logic as logic
import spare_census as census

TIE_LOW = "tie_low"

# Spare kinds by function, with the stand-ins used when an island has
# run out of the first choice: an AOI22 with both inputs of each pair
# joined is a NOR2, an OAI21 with A1 and A2 joined is a NAND2, and an
# XNOR2 with one input tied low is an inverter.
KINDS = {
    "NOR2": [("nor", {}), ("aoi", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "NAND2": [("nand", {}), ("oai", {"A1": "A", "A2": "A", "B": "B"})],
    "INV": [("inv", {}), ("xnor", {"A": "A", "B": TIE_LOW})],
    "AOI22": [("aoi", {})],
    "AO21": [("ao", {})],
    "SDF": [("sdf", {})],
    "BUF": [("buf", {})],
}
PINS = {"NOR2": ("A", "B"), "NAND2": ("A", "B"), "INV": ("A",), "AOI22": ("A1", "A2", "B1", "B2"),
        "AO21": ("A1", "A2", "B"), "SDF": ("D", "SE", "SI", "CLK"), "BUF": ("A",)}

# ----------------------------------------------------------------------
# Logic of the fix
# ----------------------------------------------------------------------
# Signals in lower case are existing nets found below; names with a
# fix_ prefix become new nets. The flops store the enables in true
# polarity (QN is the complement), reset to 1, and the reset and hold
# terms are folded into D, since the spare flop has no reset. The
# enables reach the outlier queue, about 50 um away, through a buffer
# each, so that the flops' own nets stay short and within the slew limit.
REGISTER_FILE = [
    ("match",        "NOR2",  {"A": "addr_high_n", "B": "addr_low_n"}, "fix_match"),
    ("match_n",      "INV",   {"A": "fix_match"}, "fix_match_n"),
    ("write_select", "NOR2",  {"A": "fix_match_n", "B": "rst"}, "fix_write_select"),
    ("hold_select",  "NOR2",  {"A": "fix_match", "B": "rst"}, "fix_hold_select"),
    ("enable_d_0",   "AOI22", {"A1": "fix_write_select", "A2": "wdata_n_0", "B1": "fix_hold_select",
                               "B2": "fix_enable_n_0"}, "fix_enable_d_0"),
    ("enable_d_1",   "AOI22", {"A1": "fix_write_select", "A2": "wdata_n_1", "B1": "fix_hold_select",
                               "B2": "fix_enable_n_1"}, "fix_enable_d_1"),
    ("enable_0",     "SDF",   {"D": "fix_enable_d_0"}, "fix_enable_n_0"),
    ("enable_1",     "SDF",   {"D": "fix_enable_d_1"}, "fix_enable_n_1"),
    ("read_select_n", "NAND2", {"A": "fix_match", "B": "write_n"}, "fix_read_select_n"),
    ("read_term_0",  "NOR2",  {"A": "fix_read_select_n", "B": "fix_enable_n_0"}, "fix_read_term_0"),
    ("read_term_1",  "NOR2",  {"A": "fix_read_select_n", "B": "fix_enable_n_1"}, "fix_read_term_1"),
    ("read_d_0",     "AO21",  {"A1": "fix_read_term_0", "A2": "fix_read_term_0", "B": "read_d_0"}, "fix_read_d_0"),
    ("read_d_1",     "AO21",  {"A1": "fix_read_term_1", "A2": "fix_read_term_1", "B": "read_d_1"}, "fix_read_d_1"),
    ("enable_far_0", "BUF",   {"A": "fix_enable_n_0"}, "fix_enable_far_0"),
    ("enable_far_1", "BUF",   {"A": "fix_enable_n_1"}, "fix_enable_far_1"),
]
OUTLIER_QUEUE = [
    ("direction_n",  "INV",   {"A": "direction"}, "fix_direction_n"),
    ("enable_select", "AOI22", {"A1": "direction", "A2": "fix_enable_far_1", "B1": "fix_direction_n",
                                "B2": "fix_enable_far_0"}, "fix_enable_select"),
    ("stage_valid_d", "AO21", {"A1": "stage_valid_d", "A2": "fix_enable_select", "B": TIE_LOW}, "fix_stage_valid_d"),
]

# Existing pins that leave their net for a new one
MOVED = [
    ("u_reg_file.xrdata[0]", "D", "fix_read_d_0"),
    ("u_reg_file.xrdata[1]", "D", "fix_read_d_1"),
    ("u_outlier.stage_valid", "D", "fix_stage_valid_d"),
]


class FixError(Exception):
    pass


# The layout keeps the brackets of a name escaped
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register(netlist, name):
    """The flop instance of an RTL register bit."""
    found = [instance for instance in netlist.instances
             if instance == name or instance.startswith(name + "$")]
    if len(found) != 1:
        raise FixError(f"{len(found)} flops are named {name}")
    return found[0]


# ----------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------
class Signals:
    def __init__(self, netlist, layout):
        self.netlist = netlist
        self.layout = layout
        self.nets = {}
        self.proofs = {}

    def point(self, net):
        """Centre of the pins of a net, um."""
        points = [self.layout.centre(pin[0]) for pin in self.layout.nets.get(escaped(net), []) if pin[0] != "PIN"]
        if not points:
            raise FixError(f"net {net} has no placed pin")
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def nearest_pin(self, net, target):
        points = [self.layout.centre(pin[0]) for pin in self.layout.nets.get(escaped(net), []) if pin[0] != "PIN"]
        return min(census.distance(point, target) for point in points)

    def take(self, name, net, proof):
        self.nets[name] = net
        self.proofs[name] = proof

    def by_function(self, name, variables, function, target, describe):
        """The net nearest to target whose function over variables is exactly function."""
        order = list(variables)
        wanted = logic.table(function, order)
        chosen = []
        for net in self.netlist.driver:
            support = self.netlist.support(net)
            if not support or not support <= set(order):
                continue
            if self.netlist.truth(net, order) == wanted:
                chosen.append((self.nearest_pin(net, target), net))
        if not chosen:
            raise FixError(f"no net carries {describe}")
        chosen.sort()
        distance, net = chosen[0]
        self.take(name, net, f"{describe}; exhaustive over {len(order)} variables, "
                             f"{len(chosen)} nets carry it, nearest pin {distance:.1f} um")
        return net


def find_signals(netlist, layout, target, queue_point):
    signals = Signals(netlist, layout)

    # address, write and write data flops hold their value's complement on QN
    address = [f"{register(netlist, f'u_reg_file.access_addr[{bit}]')}/QN" for bit in range(12)]
    signals.by_function("addr_high_n", address,
                        lambda v: not all(v[address[bit]] for bit in range(4, 12)),
                        target, "access_addr[11:4] != 0")
    signals.by_function("addr_low_n", address[:4],
                        lambda v: not (v[address[0]] and not v[address[1]] and not v[address[2]] and v[address[3]]),
                        target, "access_addr[3:0] != 6")
    for bit in (0, 1):
        flop = register(netlist, f"u_reg_file.access_wdata[{bit}]")
        signals.by_function(f"wdata_n_{bit}", [f"{flop}/QN"], lambda v, name=f"{flop}/QN": v[name], target,
                            f"~access_wdata[{bit}] (QN of {flop})")
    flop = register(netlist, "u_reg_file.access_write")
    signals.take("write_n", netlist.net(flop, "QN"), f"QN of {flop}: ~access_write")

    # the reset synchronizer's last stage holds rst_n, so its QN is rst
    flop = register(netlist, "u_rst_sync.stage2_n")
    signals.by_function("rst", [f"{flop}/QN"], lambda v: v[f"{flop}/QN"], target, f"rst (QN of {flop})")

    # read data and the outlier stage register take their next state here
    for bit in (0, 1):
        flop = register(netlist, f"u_reg_file.xrdata[{bit}]")
        signals.take(f"read_d_{bit}", netlist.net(flop, "D"), f"D of {flop}: next xrdata[{bit}]")
    flop = register(netlist, "u_outlier.stage_valid")
    signals.take("stage_valid_d", netlist.net(flop, "D"), f"D of {flop}: rst ? 0 : record_push")
    flop = register(netlist, "u_outlier.stage_record[53]")
    net = netlist.net(flop, "D")
    support = sorted(netlist.support(net))
    signals.take("direction", net, f"D of {flop}: record[53], the direction "
                                   f"(support {len(support)}: {' '.join(support)})")

    # a net of the opposite value saves the inverter
    order = sorted(netlist.support(net))
    direction = netlist.truth(net, order)
    try:
        signals.by_function("direction_n", order, lambda v: not (direction >> sum(
            v[name] << index for index, name in enumerate(order))) & 1, queue_point, "~record[53]")
    except FixError:
        pass
    return signals


# ----------------------------------------------------------------------
# Clock leaf, chain link and scan enable of the new flops
# ----------------------------------------------------------------------
def gate_leaves(netlist, gate_pattern):
    """Leaf nets of the trees below every clone of a clock gate."""
    gates = [instance for instance in netlist.instances if re.fullmatch(gate_pattern, instance)]
    if not gates:
        raise FixError(f"no clock gate matches {gate_pattern}")
    queue = [netlist.net(gate, "GCLK") for gate in gates]
    leaves = {}
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if master.startswith(("BUF", "INV")) and pin == "A":
                following = netlist.net(instance, "Y")
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
            elif pin == "CLK" and master.startswith("SDF"):
                leaves.setdefault(net, []).append(instance)
    return gates, leaves


def scan_source(netlist, instance):
    """The flop whose QN reaches SI of instance through buffers, and the nets passed."""
    net = netlist.net(instance, "SI")
    passed = [net]
    while net in netlist.driver:
        driver, pin = netlist.driver[net]
        master = netlist.master(driver)
        if master.startswith(("BUF", "HB")):
            net = netlist.net(driver, "A")
            passed.append(net)
            continue
        if master.startswith("SDF") and pin == "QN":
            return driver, passed
        return None, passed
    return None, passed


def find_link(netlist, layout, leaves, target):
    """The chain link between two flops of one leaf nearest to target."""
    links = []
    for leaf, flops in leaves.items():
        members = set(flops)
        for following in flops:
            source, passed = scan_source(netlist, following)
            if source in members:
                middle = [(x + y) / 2 for x, y in zip(layout.centre(escaped(source)), layout.centre(escaped(following)))]
                links.append((census.distance(middle, target), leaf, source, following, passed))
    if not links:
        raise FixError("no chain link joins two flops of one leaf of the configuration gate")
    return sorted(links)[0]


# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
def free_spares(layout, islands, names):
    """Spare cells of the islands, by island and kind, that are still unused."""
    stock = {}
    for island in names:
        if island not in islands:
            raise FixError(f"no spare island {island}")
        cells = islands[island]
        tie = layout.net_of.get((cells["tielo"], "L"), [None])[0]
        for kind, name in cells.items():
            if kind in census.TIES:
                continue
            pins = layout.signal_pins(name)
            inputs_tied = all(layout.net_of.get((name, label), []) == [tie]
                              for label, pin in pins if pin["direction"] == "INPUT" and label != "CLK")
            outputs_open = all(len(layout.nets[net]) == 1
                               for label, pin in pins if pin["direction"] == "OUTPUT"
                               for net in layout.net_of.get((name, label), []))
            if not (inputs_tied and outputs_open):
                raise FixError(f"spare {name} is not free: inputs tied {inputs_tied}, outputs open {outputs_open}")
            stock.setdefault(island, []).append((kind, name))
    return stock


def allocate(layout, stock, islands, order, gates, anchor, further=()):
    """A spare for each gate, from the island nearest its anchor among the given ones, or
    from the further islands where none of those has a spare of the kind or a stand-in."""
    chosen = []
    for label, function, pins, output in gates:
        options = []
        for island in order if any(
                name for island in order for kind, name in stock.get(island, [])
                if kind.rstrip("01") in [prefix for prefix, _ in KINDS[function]]) else further:
            for rank, (prefix, mapping) in enumerate(KINDS[function]):
                free = [name for kind, name in stock.get(island, []) if kind.rstrip("01") == prefix]
                if free:
                    point = layout.centre(free[0])
                    options.append((rank, census.distance(point, anchor(label, pins)), island, free[0], mapping))
                    break
        if not options:
            raise FixError(f"no island of {' '.join(order)} has a spare for {label} ({function})")
        options.sort(key=lambda option: (option[1] + 200.0 * option[0]))
        rank, _, island, name, mapping = options[0]
        stock[island] = [(kind, cell) for kind, cell in stock[island] if cell != name]
        chosen.append((label, function, name, mapping, pins, output))
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--register-islands", nargs="+", default=["regfile", "c35"])
    parser.add_argument("--queue-islands", nargs="+", default=["outlier"])
    parser.add_argument("--further-islands", nargs="+", default=["c25"],
                        help="islands for a cell that the register file's islands cannot give")
    parser.add_argument("--avoid", help="file of spares not to use, each line NAME REASON")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = logic.read_cells(args.liberty)
    netlist = logic.Netlist(args.verilog, cells)
    layout = census.Layout(args.def_path, args.lef)
    islands, errors = census.find_islands(layout)
    if errors:
        raise FixError(errors[0])

    # register file signals are taken near the register file's islands
    register_point = layout.centre(islands[args.register_islands[0]]["sdf0"])
    queue_point = layout.centre(escaped(register(netlist, "u_outlier.stage_valid")))
    signals = find_signals(netlist, layout, register_point, queue_point)

    gates, leaves = gate_leaves(netlist, r"u_reg_file\.u_config_gate\.u_icg(_centre_\d+)?")
    distance, leaf, source, following, passed = find_link(netlist, layout, leaves, register_point)
    scan_enable = netlist.net(following, "SE")
    scan_ports = [net for net in netlist.inputs if net == "scan_en"]
    if netlist.support(scan_enable) != frozenset(scan_ports) or \
            netlist.truth(scan_enable, scan_ports) != logic.table(lambda v: v["scan_en"], scan_ports):
        raise FixError(f"{scan_enable} on {following}/SE does not carry scan_en")
    signals.take("scan_en", scan_enable, f"SE of {following}: scan_en, exhaustive over 1 variable")
    signals.take("config_leaf", leaf, f"leaf of {len(gates)} clones of u_reg_file.u_config_gate, "
                                      f"{len(leaves[leaf])} flops, {len(leaves)} leaves in all")
    signals.take("chain_in", passed[0], f"SI of {following}, from QN of {source}")

    # spare cells: the register file part from its islands, the queue part
    # from the queue's
    stock = free_spares(layout, islands, args.register_islands + args.queue_islands + args.further_islands)
    avoided = {}
    if args.avoid:
        for line in open(args.avoid):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                avoided[words[0]] = words[1].strip() if len(words) > 1 else ""
    for island in stock:
        stock[island] = [(kind, name) for kind, name in stock[island] if name not in avoided]
    pins_of = {name: signals.nets[name] for name in signals.nets}

    def anchor_of(points):
        def anchor(label, pins):
            placed = [signals.point(signals.nets[net]) for net in pins.values() if net in signals.nets]
            if placed:
                return sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed)
            return points
        return anchor

    used = allocate(layout, stock, islands, args.register_islands, REGISTER_FILE, anchor_of(register_point),
                    args.further_islands)
    queue_gates = OUTLIER_QUEUE
    if "direction_n" in signals.nets:
        queue_gates = [gate for gate in OUTLIER_QUEUE if gate[0] != "direction_n"]
        queue_gates = [(label, function, {pin: "direction_n" if source == "fix_direction_n" else source
                                          for pin, source in pins.items()}, output)
                       for label, function, pins, output in queue_gates]
    used += allocate(layout, stock, islands, args.queue_islands, queue_gates, anchor_of(queue_point))

    # pin edits: every spare pin from its tie net to its signal
    edits = []
    cell_of = {}
    for label, function, name, mapping, pins, output in used:
        cell_of[label] = name
        wanted = {}
        if mapping:
            for pin, function_pin in mapping.items():
                wanted[pin] = TIE_LOW if function_pin == TIE_LOW else pins[function_pin]
        else:
            wanted = dict(pins)
        if function == "SDF":
            wanted["SE"] = "scan_en"
            wanted["CLK"] = "config_leaf"
        for pin, signal in sorted(wanted.items()):
            if signal == TIE_LOW:
                continue
            old = plain(layout.net_of[(name, pin)][0])
            new = signals.nets.get(signal, signal)
            edits.append((name, pin, old, new, label))
        output_pin = "QN" if function == "SDF" else "Y"
        edits.append((name, output_pin, "-", output, label))

    # chain: source -> enable_0 -> enable_1 -> following
    first, second = cell_of["enable_0"], cell_of["enable_1"]
    edits.append((first, "SI", plain(layout.net_of[(first, "SI")][0]), signals.nets["chain_in"], "chain"))
    edits.append((second, "SI", plain(layout.net_of[(second, "SI")][0]), "fix_enable_n_0", "chain"))
    edits.append((following, "SI", signals.nets["chain_in"], "fix_enable_n_1", "chain"))

    for instance, pin, new in MOVED:
        flop = register(netlist, instance)
        edits.append((flop, pin, netlist.net(flop, pin), new, "moved"))

    # every pin edited once, and every new net driven exactly once
    seen = set()
    for instance, pin, old, new, label in edits:
        if (instance, pin) in seen:
            raise FixError(f"{instance}/{pin} is edited twice")
        seen.add((instance, pin))
    drivers = defaultdict(int)
    for instance, pin, old, new, label in edits:
        if pin in ("Y", "QN") and old == "-":
            drivers[new] += 1
    for instance, pin, old, new, label in edits:
        if new.startswith("fix_") and drivers[new] != 1:
            raise FixError(f"new net {new} has {drivers[new]} drivers")

    touched = sorted({net for _, _, old, new, _ in edits for net in (old, new) if net != "-"})
    with open(args.out, "w") as out:
        out.write("# " + "=" * 70 + "\n# outlier_enable.fix : spare-cell fix of the outlier direction enables\n")
        out.write("# " + "=" * 70 + "\n# Generated by flow/fix_list.py from release 1.3's netlist and layout:\n")
        out.write("# edit the script, not this list.\n#\n")
        out.write("# signal NAME NET   an existing net and the function shown for it\n")
        out.write("# cell   SPARE FUNCTION LABEL\n")
        out.write("# edit   INSTANCE PIN OLD NEW   the pin leaves OLD for NEW ('-': was open)\n\n")
        for name, reason in sorted(avoided.items()):
            out.write(f"# not used: {name}, {reason}\n")
        if avoided:
            out.write("\n")
        for name in signals.nets:
            out.write(f"signal  {name:<14} {signals.nets[name]:<34} # {signals.proofs[name]}\n")
        out.write("\n")
        for label, function, name, mapping, pins, output in used:
            stand_in = " (stand-in)" if mapping else ""
            out.write(f"cell    {name:<26} {function:<6} {label}{stand_in}\n")
        out.write("\n")
        for instance, pin, old, new, label in edits:
            out.write(f"edit    {instance:<40} {pin:<4} {old:<34} {new:<26} # {label}\n")
        count = defaultdict(int)
        for label, function, name, mapping, pins, output in used:
            count[name.split("_")[1] if not name.startswith("spare_") else name[len("spare_"):].rpartition("_")[0]] += 1
        summary = ", ".join(f"{island} {number}" for island, number in sorted(count.items()))
        out.write(f"\n# {len(used)} spare cells ({summary}), {len(edits)} pin edits, "
                  f"{len(touched)} nets touched, chain link {source} -> {following} at {distance:.1f} um\n")
    print(f"fix list: {len(used)} spare cells ({summary}), {len(edits)} pin edits, {len(touched)} nets touched")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FixError, census.LayoutError, KeyError) as error:
        print(f"fix_list: {error}", file=sys.stderr)
        sys.exit(1)
