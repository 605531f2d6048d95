#!/usr/bin/env python3
# ======================================================================
# manifest.py : list of the hand-off folder with checksums
# ======================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

# Every file of the folder matches exactly one entry: pattern, corner,
# stage it comes from, and the basis where a figure is an estimate.
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
ENTRIES = [
    ("*.gds",                  "-",      "final layout, merged GDS",
     "SRAM macros are empty cells, since fakeram_256x128 has no layout"),
    ("*.lef",                  "-",      "final layout, abstract", ""),
    ("*_pg.v",                 "-",      "final layout, netlist with supply pins", ""),
    ("*.v",                    "-",      "final layout, netlist", ""),
    ("liberty/*_{corner}.lib", "corner", "timing model of the final layout with sign-off parasitics",
     "estimate: SRAM arcs from the typical view, derated by 10%"),
    ("spef/*_{corner}.spef",   "corner", "sign-off extraction of the final layout", ""),
    ("sdc/*_func_{corner}.sdc",  "corner", "constraints/func.sdc with the final layout's clock arrival", ""),
    ("sdc/*_shift_{corner}.sdc", "corner", "constraints/shift.sdc with the final layout's clock arrival", ""),
    ("ir/*",                   "TT",     "drop maps at the stated load (make ir-maps)",
     "estimate: SRAM power as stated, 2.5 mW a macro"),
    ("simulation/*.log",       "-",      "netlist simulation of the final netlist (make gate-scan, gate-bist)", ""),
    ("simulation/summary.txt", "-",      "results of the netlist simulations", ""),
    ("reports/port_budgets.txt", "SS",   "slow timing model against the port budgets",
     "estimate where a path runs through an SRAM"),
    ("reports/port_slacks.txt",  "SS",   "port slacks under the hand-off and sign-off SDCs", ""),
    ("reports/views.txt",        "-",    "checks of the sign-off run, the corners and the abstract", ""),
    ("reports/changed_masks.txt", "-",   "layers changed by the metal-only fix, GDS against its start (make fix-masks)", ""),
]


def classify(path):
    for pattern, corner, stage, basis in ENTRIES:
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


def describe_stage(kind, source, def_path, errors, where):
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
    if kind == "spares":
        if not source:
            errors.append(f"{where}: no name prefix of the spare cells given")
            return ""
        cells, islands = count_cells(def_path, source)
        if cells == 0:
            errors.append(f"{where}: {def_path} holds no cell named {source}*")
        return f"{islands} spare islands ({source}*), {cells:,} cells"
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


def read_stages(options, report, errors):
    """Each stage with what it added, its final DEF's hash and what that hash was checked against."""
    hashes = read_hashes(options.release_hashes, errors)
    judged = {os.path.normpath(name): value for name, value in report.get("inputs", {}).items()}
    stages = []
    for words in options.stage:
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
        added = describe_stage(kind, source, def_path, errors, where)
        stages.append((release, kind, added, def_path, digest, ", ".join(held) or "nothing"))
    for key, (_, hash_file) in sorted(hashes.items()):
        errors.append(f"{hash_file} names {key}, which is no stage's final DEF")
    if stages and os.path.normpath(stages[-1][3]) != os.path.normpath(options.layout):
        errors.append(f"the last stage ends in {stages[-1][3]}, not in {options.layout}, the layout handed over")
    if not options.stage:
        errors.append("no stage given")
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True, help="report of the run whose extraction the folder holds")
    parser.add_argument("--signoff", required=True,
                        help="report of the whole sign-off run that judged the layout, which must end in SIGNOFF PASS")
    parser.add_argument("--netlist", required=True, help="the simulations' note of the netlist they ran on")
    parser.add_argument("--simulated", required=True, help="the simulations' copy of the netlist")
    parser.add_argument("--handed", required=True, help="the netlist of the folder that the simulations must have run on")
    parser.add_argument("--require", nargs="+", default=[], help="files the folder must hold")
    parser.add_argument("--layout", required=True, help="final DEF of the layout handed over")
    parser.add_argument("--stage", nargs="+", action="append", default=[], metavar="WORD",
                        help="RELEASE KIND DEF [SOURCE] of each stage, in order; KIND is layout, eco "
                             "(SOURCE the ECO cell list) or spares (SOURCE the name prefix)")
    parser.add_argument("--release-hashes", nargs="*", default=[],
                        help="committed sha256sum files of release DEFs, each held to the stage that ends in it")
    options = parser.parse_args()

    files = sorted(os.path.relpath(os.path.join(root, name), options.folder)
                   for root, _, names in os.walk(options.folder) for name in names
                   if name != "manifest.tsv" and not name.endswith(".next"))
    rows = []
    errors = []
    for path in files:
        found = classify(path)
        if found is None:
            errors.append(f"{path} matches no entry of the manifest")
            continue
        rows.append((path, *found[:2], sha256(os.path.join(options.folder, path)), found[2]))
    for path in options.require:
        if path not in files:
            errors.append(f"{path} is missing")
    if sha256(options.simulated) != sha256(os.path.join(options.folder, options.handed)):
        errors.append(f"the simulations ran on {options.simulated}, which differs from {options.handed}")

    with open(options.report) as source:
        report = json.load(source)
    stages = read_stages(options, report, errors)

    # Verdict of the run that judged the layout
    try:
        with open(options.signoff) as source:
            signoff = json.load(source)
    except (OSError, ValueError) as error:
        errors.append(f"no sign-off report to read, so no verdict: {error}")
        signoff = {}
    verdict = signoff.get("verdict") if isinstance(signoff, dict) else None
    if verdict != "PASS":
        errors.append(f"{options.signoff} ends in SIGNOFF {verdict or '(no verdict)'}, and only SIGNOFF PASS is signed off")

    if errors:
        for line in errors:
            print(f"manifest: {line}", file=sys.stderr)
        return 1

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    with open(options.netlist) as source:
        simulated = source.read().strip()
    extraction = "" if os.path.samefile(options.report, options.signoff) else f", extraction of {os.path.dirname(options.report)}"
    print(f"# design {signoff.get('top')}, source {commit or 'unknown'}, sign-off PASS "
          f"(every check in {os.path.dirname(options.signoff)}{extraction})")

    # Stages
    heading = ("release", "stage", "added", "final DEF", "sha256", "checked against")
    widths = [max(len(row[column]) for row in [heading] + stages) for column in range(len(heading) - 1)]
    for row in [heading] + stages:
        print("# " + "  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    print(f"# written by flow/manifest.py; simulations ran on {simulated}")
    print("file\tcorner\tstage\tsha256\tbasis")
    for row in rows:
        print("\t".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
