#!/usr/bin/env python3
# ======================================================================
# manifest.py : list of the hand-off folder with checksums
# ======================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

# Every file of a grade's folder matches exactly one entry: pattern,
# corner, stage it comes from, and the basis where a figure is an
# estimate. The constraints and the macro power are the grade's own.
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def entries(grade):
    return [
        ("*.gds",                  "-",      "final layout, merged GDS",
         "SRAM macros are empty cells, since fakeram_256x128 has no layout"),
        ("*.lef",                  "-",      "final layout, abstract", ""),
        ("*.def",                  "-",      "final layout, DEF", ""),
        ("*_pg.v",                 "-",      "final layout, netlist with supply pins", ""),
        ("*.v",                    "-",      "final layout, netlist", ""),
        ("liberty/*_{corner}.lib", "corner", "timing model of the final layout with sign-off parasitics",
         "estimate: SRAM arcs from the typical view, derated by 10%"),
        ("spef/*_{corner}.spef",   "corner", "sign-off extraction of the final layout", ""),
        ("sdc/*_func_{corner}.sdc",  "corner", f"{grade.func_sdc} with the final layout's clock arrival", ""),
        ("sdc/*_shift_{corner}.sdc", "corner", f"{grade.shift_sdc} with the final layout's clock arrival", ""),
        ("ir/*",                   "TT",     "drop maps at the stated load (make ir-maps)",
         f"estimate: SRAM power as stated, {grade.macro_mw:g} mW a macro"),
        ("simulation/*.log",       "-",      "netlist simulation of the final netlist (make gate-scan, gate-bist)", ""),
        ("simulation/summary.txt", "-",      "results of the netlist simulations", ""),
        ("reports/port_budgets.txt", "SS",   "slow timing model against the port budgets",
         "estimate where a path runs through an SRAM"),
        ("reports/port_slacks.txt",  "SS",   "port slacks under the hand-off and sign-off SDCs", ""),
        ("reports/views.txt",        "-",    "checks of the sign-off run, the corners and the abstract", ""),
        ("reports/changed_masks.txt", "-",   "layers changed by the final stage, its GDS against its start's (lines A and B name both)", ""),
    ]


def classify(path, grade):
    for pattern, corner, stage, basis in entries(grade):
        if corner == "corner":
            for name, tag in CORNER_NAMES.items():
                if fnmatch.fnmatch(path, pattern.format(corner=name)):
                    return tag, stage, basis
        elif fnmatch.fnmatch(path, pattern) and path.count("/") == pattern.count("/"):
            return corner, stage, basis
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_hashes(paths, errors):
    """Release hash files in sha256sum's format, by the DEF each names."""
    hashes = {}
    for path in paths:
        try:
            with open(path) as source:
                lines = [line.split() for line in source if line.strip()]
        except OSError as error:
            errors.append(f"release hash file {path} cannot be read: {error.strerror}")
            continue
        for words in lines:
            if len(words) != 2 or len(words[0]) != 64:
                errors.append(f"{path}: not a sha256sum line: {' '.join(words)}")
                continue
            hashes[os.path.normpath(words[1].lstrip("*"))] = (words[0], path)
    return hashes


def count_cells(def_path, prefix):
    """Components of a DEF whose names start with the prefix, and their islands."""
    cells = 0
    islands = set()
    inside = False
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-" and len(words) > 1 and words[1].startswith(prefix):
                cells += 1
                islands.add(words[1].rsplit("_", 1)[0])
    return cells, len(islands)


def microns(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def read_die(def_path):
    """Design name, units and die of a DEF, from its header."""
    design, units = None, None
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                width = max(points[0::2]) - min(points[0::2])
                height = max(points[1::2]) - min(points[1::2])
                return design, units, width, height
            elif words[0] in ("ROW", "TRACKS", "COMPONENTS", "PINS", "NETS"):
                break
    return design, units, None, None


def check_abstract(grade, files, errors):
    """Cell and size of the grade's abstract, the size held to the die of its final DEF."""
    abstracts = [path for path in files if fnmatch.fnmatch(path, "*.lef") and "/" not in path]
    if len(abstracts) != 1:
        errors.append(f"{len(abstracts)} abstracts, one expected")
        return None
    try:
        _, units, width, height = read_die(grade.layout)
    except OSError as error:
        errors.append(f"the die of {grade.layout} cannot be read: {error.strerror}")
        return None
    if not units or width is None:
        errors.append(f"{grade.layout} gives no DIEAREA in microns")
        return None
    die = f"{microns(width, units)} x {microns(height, units)} um"
    with open(os.path.join(grade.folder, abstracts[0])) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if not size or len(macros) != 1:
        errors.append(f"{abstracts[0]} gives {len(macros)} macros and {'a' if size else 'no'} SIZE, one of each expected")
        return None
    if (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) != (width, height):
        errors.append(f"{abstracts[0]} is {size.group(1)} x {size.group(2)} um, "
                      f"and the die of {grade.layout} is {die}")
        return None
    return macros[0], die


def clock_period(sdc, errors):
    """Period of clk in the grade's functional SDC, in ps."""
    try:
        with open(sdc) as source:
            found = re.findall(r"^\s*create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)\s", source.read(), re.M)
    except OSError as error:
        errors.append(f"{sdc} cannot be read: {error.strerror}")
        return None
    if len(found) != 1:
        errors.append(f"{sdc}: {len(found)} create_clock lines for clk, one expected")
        return None
    return float(found[0])


def describe_stage(kind, source, def_path, errors, where, period):
    """What a stage added to the layout before it."""
    if kind == "layout":
        return "layout of the RTL, synthesis to routing"
    if kind == "eco":
        if not source or not os.path.isfile(source):
            errors.append(f"{where}: no ECO cell list {source or '(none given)'}")
            return ""
        with open(source) as lines:
            records = [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]
        cells = sum(1 for record in records if record in ("cell", "flop"))
        if cells == 0:
            errors.append(f"{where}: {source} lists no cell")
        return f"ECO of {source}, {cells:,} cells"
    if kind in ("spares", "grade", "derivative"):
        if not source:
            errors.append(f"{where}: no name prefix of the spare cells given")
            return ""
        cells, islands = count_cells(def_path, source)
        if cells == 0:
            errors.append(f"{where}: {def_path} holds no cell named {source}*")
        spares = f"{islands} spare islands ({source}*), {cells:,} cells"
        if kind == "spares":
            return spares
        clock = f"clk {period:g} ps" if period else "its own clock"
        if kind == "grade":
            return f"new layout of the RTL at {clock}, synthesis to routing, {spares}"
        _, units, width, height = read_die(def_path)
        if not units or width is None:
            errors.append(f"{where}: {def_path} gives no DIEAREA in microns")
            return ""
        return (f"new layout of the RTL on a die of {microns(width, units)} x {microns(height, units)} um "
                f"at {clock}, synthesis to routing, {spares}")
    if kind == "fix":
        if not source or not os.path.isfile(source):
            errors.append(f"{where}: no fix list {source or '(none given)'}")
            return ""
        with open(source) as lines:
            records = [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]
        cells = records.count("cell")
        edits = records.count("edit")
        if cells == 0 or edits == 0:
            errors.append(f"{where}: {source} lists no spare cell or no pin edit")
        return f"metal-only fix of {source}, {cells} spare cells used, {edits:,} pin edits, no cell added"
    errors.append(f"{where}: unknown stage kind {kind}")
    return ""


def read_stages(grade, judged, errors, period):
    """Each stage with what it added, its final DEF's hash and what that hash was checked against."""
    hashes = read_hashes(grade.release_hashes, errors)
    stages = []
    for words in grade.stage:
        if len(words) not in (3, 4):
            errors.append(f"stage {' '.join(words)}: give RELEASE KIND DEF [SOURCE]")
            continue
        release, kind, def_path = words[:3]
        source = words[3] if len(words) == 4 else ""
        where = f"stage {release}"
        key = os.path.normpath(def_path)
        if not os.path.isfile(def_path):
            errors.append(f"{where}: its final DEF {def_path} is missing")
            hashes.pop(key, None)
            continue
        digest = sha256(def_path)
        held = []
        if key in hashes:
            expected, hash_file = hashes.pop(key)
            if expected != digest:
                errors.append(f"{where}: {def_path} is {digest}, and {hash_file} gives {expected}")
            held.append(hash_file)
        if key in judged:
            if judged[key] != digest:
                errors.append(f"{where}: the sign-off run read {def_path} as {judged[key]}, and it is now {digest}")
            held.append("sign-off run's input")
        added = describe_stage(kind, source, def_path, errors, where, period)
        stages.append((release, kind, added, def_path, digest, ", ".join(held) or "nothing"))
    for key, (_, hash_file) in sorted(hashes.items()):
        errors.append(f"{hash_file} names {key}, which is no stage's final DEF")
    if stages and os.path.normpath(stages[-1][3]) != os.path.normpath(grade.layout):
        errors.append(f"the last stage ends in {stages[-1][3]}, not in {grade.layout}, the layout handed over")
    if not grade.stage:
        errors.append("no stage given")
    return stages


# ----------------------------------------------------------------------
# Grades
# ----------------------------------------------------------------------
# Each grade's arguments come from a file of its own, one argument a
# line, which its hand-off rules write.
GRADE = argparse.ArgumentParser(prog="manifest.py grade", fromfile_prefix_chars="@")
GRADE.add_argument("--folder", required=True, help="the grade's views, the hand-off folder or one inside it")
GRADE.add_argument("--report", required=True, help="report of the run whose extraction the folder holds")
GRADE.add_argument("--signoff", required=True,
                   help="report of the whole sign-off run that judged the layout, which must end in SIGNOFF PASS")
GRADE.add_argument("--netlist", required=True, help="the simulations' note of the netlist they ran on")
GRADE.add_argument("--simulated", required=True, help="the simulations' copy of the netlist")
GRADE.add_argument("--handed", required=True, help="the netlist of the folder that the simulations must have run on")
GRADE.add_argument("--require", nargs="+", default=[], help="files the folder must hold")
GRADE.add_argument("--layout", required=True, help="final DEF of the layout handed over")
GRADE.add_argument("--func-sdc", required=True, help="the grade's functional SDC, which the sign-off run must have read")
GRADE.add_argument("--shift-sdc", required=True, help="the grade's shift SDC, which the sign-off run must have read")
GRADE.add_argument("--macro-mw", type=float, required=True, help="stated power of a macro in the drop maps")
GRADE.add_argument("--stage", nargs="+", action="append", default=[], metavar="WORD",
                   help="RELEASE KIND DEF [SOURCE] of each stage, in order; KIND is layout, eco "
                        "(SOURCE the ECO cell list), spares, grade or derivative (SOURCE the spare name prefix) "
                        "or fix (SOURCE the fix list)")
GRADE.add_argument("--release-hashes", nargs="*", default=[],
                   help="committed sha256sum files of release DEFs, each held to the stage that ends in it")


def read_report(path, errors, what):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        errors.append(f"no {what} to read: {error}")
        return {}
    return report if isinstance(report, dict) else {}


def check_grade(grade, files):
    """Rows of the grade's files, its stages, its line of the grade table and its errors."""
    errors = []
    rows = []
    for path in files:
        found = classify(path, grade)
        if found is None:
            errors.append(f"{path} matches no entry of the manifest")
            continue
        rows.append((path, *found[:2], sha256(os.path.join(grade.folder, path)), found[2]))
    for path in grade.require:
        if path not in files:
            errors.append(f"{path} is missing")
    handed = os.path.join(grade.folder, grade.handed)
    if not (os.path.isfile(grade.simulated) and os.path.isfile(handed) and sha256(grade.simulated) == sha256(handed)):
        errors.append(f"the simulations ran on {grade.simulated}, which differs from {handed}")

    # Verdict of the run that judged the layout, and the constraints it read
    report = read_report(grade.report, errors, "extraction report")
    signoff = read_report(grade.signoff, errors, "sign-off report, so no verdict")
    verdict = signoff.get("verdict")
    if verdict != "PASS":
        errors.append(f"{grade.signoff} ends in SIGNOFF {verdict or '(no verdict)'}, and only SIGNOFF PASS is signed off")
    judged = {os.path.normpath(name): value for name, value in (signoff.get("inputs") or {}).items()}
    for sdc in (grade.func_sdc, grade.shift_sdc):
        key = os.path.normpath(sdc)
        if key not in judged:
            errors.append(f"{grade.signoff} did not read {sdc}")
        elif os.path.isfile(sdc) and judged[key] != sha256(sdc):
            errors.append(f"{grade.signoff} read {sdc} as {judged[key]}, and it is now {sha256(sdc)}")
    judged.update({os.path.normpath(name): value for name, value in (report.get("inputs") or {}).items()})
    period = clock_period(grade.func_sdc, errors)
    stages = read_stages(grade, judged, errors, period)
    abstract = check_abstract(grade, files, errors)
    if errors:
        return rows, stages, None, errors

    with open(grade.netlist) as source:
        simulated = source.read().strip()
    extraction = "" if os.path.samefile(grade.report, grade.signoff) else f", extraction of {os.path.dirname(grade.report)}"
    summary = {"top": signoff.get("top"), "clock": f"clk {period:g} ps", "cell": abstract[0], "die": abstract[1],
               "layout": grade.layout, "simulated": simulated,
               "signoff": f"PASS, every check in {os.path.dirname(grade.signoff)}{extraction}"}
    return rows, stages, summary, errors


# ----------------------------------------------------------------------
# Folder
# ----------------------------------------------------------------------
def table(heading, rows):
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading) - 1)]
    return ["# " + "  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1]
            for row in [heading] + rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("grades", nargs="+", metavar="GRADE_FILE", help="arguments of each grade, one a line")
    options = parser.parse_args()
    grades = [GRADE.parse_args([f"@{name}"]) for name in options.grades]

    # Each file goes to the grade of the deepest folder that holds it.
    errors = []
    root = os.path.normpath(options.folder)
    places = {}
    for grade in grades:
        place = os.path.relpath(os.path.normpath(grade.folder), root)
        if place == ".." or place.startswith("../"):
            errors.append(f"{grade.folder} is not inside {root}")
        elif place in places:
            errors.append(f"two grades in {grade.folder}")
        places[place] = []
    for folder, _, names in os.walk(root):
        for name in names:
            if (name == "manifest.tsv" and folder == root) or name.endswith(".next"):
                continue
            path = os.path.relpath(os.path.join(folder, name), root)
            owners = [place for place in places if place == "." or path.startswith(place + "/")]
            if not owners:
                errors.append(f"{path} is in no grade's folder")
                continue
            owner = max(owners, key=lambda place: 0 if place == "." else len(place))
            places[owner].append(path if owner == "." else os.path.relpath(path, owner))

    rows, stages, summaries = [], [], []
    for grade in grades:
        place = os.path.relpath(os.path.normpath(grade.folder), root)
        grade_rows, grade_stages, summary, grade_errors = check_grade(grade, sorted(places.get(place, [])))
        rows += [(os.path.normpath(os.path.join(place, row[0])), *row[1:]) for row in grade_rows]
        stages += grade_stages
        errors += [f"{grade.folder}: {line}" for line in grade_errors]
        if summary:
            summaries.append((place, summary))

    # One cell name, one footprint: abstracts of one name but two sizes
    # would connect at integration and fail only at chip placement.
    footprints = {}
    for place, summary in summaries:
        footprints.setdefault(summary["cell"], {}).setdefault(summary["die"], []).append(place)
    for cell, sizes in sorted(footprints.items()):
        if len(sizes) > 1:
            errors.append(f"cell {cell} has {len(sizes)} footprints: " +
                          ", ".join(f"{size} in {' '.join(places)}" for size, places in sorted(sizes.items())))

    if errors:
        for line in errors:
            print(f"manifest: {line}", file=sys.stderr)
        return 1

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    designs = ", ".join(sorted({str(summary["top"]) for _, summary in summaries}))
    count = f"{len(summaries)} grades, each" if len(summaries) > 1 else "1 grade,"
    print(f"# design {designs}, source {commit or 'unknown'}, {count} signed off by SIGNOFF PASS")
    print("\n".join(table(("folder", "clock", "cell", "abstract and die", "final DEF", "simulations ran on", "sign-off"),
                          [(place, summary["clock"], summary["cell"], summary["die"], summary["layout"],
                            summary["simulated"], summary["signoff"]) for place, summary in summaries])))
    print("\n".join(table(("release", "stage", "added", "final DEF", "sha256", "checked against"), stages)))
    print("# written by flow/manifest.py")
    print("file\tcorner\tstage\tsha256\tbasis")
    for row in rows:
        print("\t".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
