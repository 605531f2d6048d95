# ======================================================================
# netlist_logic.py : gate netlist reader and exhaustive net functions
# ======================================================================

import glob
import gzip
import os
import re
from functools import lru_cache

# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------
CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION_RE = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
SEQUENTIAL_RE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


def read_cells(liberty_dir, corner="TT"):
    """Masters with their pin directions, output functions and a sequential flag."""
    cells = {}
    names = sorted(glob.glob(os.path.join(liberty_dir, f"*_{corner}_nldm_*.lib*")))
    if not names:
        raise SystemExit(f"netlist_logic: no {corner} Liberty file in {liberty_dir}")
    for name in names:
        opener = gzip.open if name.endswith(".gz") else open
        cell = pin = None
        with opener(name, "rt") as text:
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if SEQUENTIAL_RE.match(line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION_RE.match(line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    """A Liberty function as a Python expression over integers used as bit vectors."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text.strip(), function, "eval")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION_RE = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"|[^()]*?)\s*\)")
ASSIGN_RE = re.compile(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r"|1'b[01])\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, verilog, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(verilog).read()
        body = text[text.index(";", text.index("module")) + 1:]
        self.inputs = set()
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                if kind == "input":
                    self.inputs.add(clean(name))
        for match in INSTANCE_RE.finditer(body):
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION_RE.findall(connections) if net.strip()}
            self.instances[instance] = (master, pins)
            outputs = cells[master]["outputs"] if master in cells else {}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.assigns = {clean(left): clean(right) for left, right in ASSIGN_RE.findall(body)}

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def is_cut(self, net):
        """A net whose value is a variable: a sequential or macro output, or an input port."""
        if net in self.assigns:
            return False
        if net in self.inputs or net not in self.driver:
            return True
        instance, _ = self.driver[net]
        master = self.master(instance)
        return master not in self.cells or self.cells[master]["sequential"]

    def variable(self, net):
        """The name of a cut net's variable: a flop's state for QN, else the net or pin."""
        if net in self.inputs or net not in self.driver:
            return net
        instance, pin = self.driver[net]
        return f"{instance}/{pin}"

    @lru_cache(maxsize=None)
    def support(self, net):
        if net in self.assigns:
            source = self.assigns[net]
            return frozenset() if source.startswith("1'b") else self.support(source)
        if self.is_cut(net):
            return frozenset([self.variable(net)])
        instance, _ = self.driver[net]
        master, pins = self.instances[instance]
        if not self.cells[master]["inputs"]:
            return frozenset()
        found = set()
        for pin in self.cells[master]["inputs"]:
            found |= self.support(pins[pin])
        return frozenset(found)

    def truth(self, net, order):
        """Exhaustive truth table of a net over the variables in order, as an integer."""
        rows = 1 << len(order)
        mask = (1 << rows) - 1
        columns = {}
        for index, name in enumerate(order):
            block = 1 << index
            pattern = 0
            for row in range(rows):
                if row & block:
                    pattern |= 1 << row
            columns[name] = pattern
        memo = {}

        def value(name):
            if name in memo:
                return memo[name]
            if name in self.assigns:
                source = self.assigns[name]
                result = mask if source == "1'b1" else 0 if source == "1'b0" else value(source)
            elif self.is_cut(name):
                variable = self.variable(name)
                if variable not in columns:
                    raise KeyError(f"{name} depends on {variable}, outside the variables given")
                result = columns[variable]
            else:
                instance, pin = self.driver[name]
                master, pins = self.instances[instance]
                function = self.cells[master]["outputs"][pin]
                if function is None:
                    raise KeyError(f"{master}/{pin} has no function")
                inputs = {input_pin: value(pins[input_pin]) for input_pin in self.cells[master]["inputs"]}
                result = eval(python_expression(function), {}, {"v": inputs}) & mask
            memo[name] = result
            return result

        return value(net)


def table(function, order):
    """Truth table of a Python predicate over named variables in order."""
    result = 0
    for row in range(1 << len(order)):
        values = {name: (row >> index) & 1 for index, name in enumerate(order)}
        if function(values):
            result |= 1 << row
    return result
