# ======================================================================
# liberty.py : reader of a block's Liberty timing model
# ======================================================================

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise ValueError(f"unreadable Liberty text: {text[position:match.start()].strip()[:40]!r}")
        position = match.end()
        word = match.group(0)
        yield word[1:-1] if word.startswith('"') else word


def parse_group(stream, kind, arguments):
    group = {"type": kind, "args": arguments, "attrs": {}, "groups": []}
    while True:
        word = next(stream)
        if word == "}":
            return group
        follow = next(stream)
        if follow == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                value.append(item)
            group["attrs"][word] = " ".join(value)
        elif follow == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item)
            after = next(stream)
            if after == "{":
                group["groups"].append(parse_group(stream, word, values))
            else:
                group["attrs"][word] = values
                if after != ";":
                    raise ValueError(f"Liberty attribute {word} ends in {after!r}")
        else:
            raise ValueError(f"Liberty statement {word} continues with {follow!r}")


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def read_liberty(file_name):
    """The library's voltage, templates and pins with their timing arcs."""
    with open(file_name) as source:
        stream = tokens(source.read())
    kind = next(stream)
    if kind != "library" or next(stream) != "(":
        raise ValueError(f"{file_name} is not a Liberty library")
    name = next(stream)
    next(stream)
    next(stream)
    library = parse_group(stream, kind, [name])

    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            attrs = group["attrs"]
            templates[group["args"][0]] = [(attrs[f"variable_{axis}"], numbers(attrs[f"index_{axis}"]))
                                           for axis in (1, 2, 3) if f"variable_{axis}" in attrs]

    pins = {}

    def collect(group, direction):
        for child in group["groups"]:
            if child["type"] in ("bus", "pin"):
                child_direction = child["attrs"].get("direction", direction)
                if child["type"] == "pin":
                    arcs = []
                    for timing in child["groups"]:
                        if timing["type"] != "timing":
                            continue
                        arc = dict(timing["attrs"])
                        for table in timing["groups"]:
                            arc[table["type"]] = {"template": table["args"][0] if table["args"] else "scalar",
                                                  "values": numbers(table["attrs"].get("values", [])),
                                                  "index": [numbers(table["attrs"][key]) for key in ("index_1", "index_2")
                                                            if key in table["attrs"]]}
                        arcs.append(arc)
                    pins[child["args"][0]] = {"name": child["args"][0], "direction": child_direction, "timing": arcs}
                collect(child, child_direction)

    for cell in library["groups"]:
        if cell["type"] == "cell":
            collect(cell, None)
    return {"name": name, "nom_voltage": float(library["attrs"].get("nom_voltage", "nan")),
            "templates": templates, "pins": pins}


def interpolate(axis, value):
    """Neighbours on one axis and the weight of the upper one, clipped to the table."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    weight = (value - axis[lower]) / (axis[upper] - axis[lower])
    return lower, upper, min(max(weight, 0.0), 1.0)


def table_value(library, table, point):
    """A table's value at a point given by variable name, linear between entries."""
    if table["template"] == "scalar":
        return table["values"][0]
    axes = library["templates"][table["template"]]
    indices = [table["index"][at] if at < len(table["index"]) else axis for at, (_, axis) in enumerate(axes)]
    values = table["values"]
    if len(axes) == 1:
        lower, upper, weight = interpolate(indices[0], point[axes[0][0]])
        return values[lower] * (1 - weight) + values[upper] * weight
    row_lower, row_upper, row_weight = interpolate(indices[0], point[axes[0][0]])
    column_lower, column_upper, column_weight = interpolate(indices[1], point[axes[1][0]])
    width = len(indices[1])

    def at(row, column):
        return values[row * width + column]

    low = at(row_lower, column_lower) * (1 - column_weight) + at(row_lower, column_upper) * column_weight
    high = at(row_upper, column_lower) * (1 - column_weight) + at(row_upper, column_upper) * column_weight
    return low * (1 - row_weight) + high * row_weight
