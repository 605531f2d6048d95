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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="the simulations' note of the netlist they ran on")
    parser.add_argument("--simulated", required=True, help="the simulations' copy of the netlist")
    parser.add_argument("--handed", required=True, help="the netlist of the folder that the simulations must have run on")
    parser.add_argument("--require", nargs="+", default=[], help="files the folder must hold")
    parser.add_argument("--start-layout", help="final DEF of the release that an ECO was made on")
    parser.add_argument("--start-release", default="", help="that release's number")
    parser.add_argument("--eco-list", help="cell list of the ECO")
    options = parser.parse_args()
    if bool(options.start_layout) != bool(options.eco_list):
        parser.error("--start-layout and --eco-list go together")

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

    # ECO start and size
    if options.start_layout:
        start_hash = sha256(options.start_layout)
        judged = report.get("inputs", {}).get(options.start_layout)
        if judged is not None and judged != start_hash:
            errors.append(f"the sign-off run read {options.start_layout} as {judged}, and it is now {start_hash}")
        with open(options.eco_list) as source:
            records = [line.split()[0] for line in source if line.strip() and not line.startswith("#")]
        eco_cells = sum(1 for record in records if record in ("cell", "flop"))
        if eco_cells == 0:
            errors.append(f"{options.eco_list} lists no cell")

    if errors:
        for line in errors:
            print(f"manifest: {line}", file=sys.stderr)
        return 1

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    with open(options.netlist) as source:
        simulated = source.read().strip()
    checks = "every check" if not report.get("not_run") else "checks " + ", ".join(sorted(report.get("checks", {})))
    print(f"# design {report.get('top')}, source {commit or 'unknown'}, sign-off {report.get('verdict')} "
          f"({checks} in {os.path.dirname(options.report)})")
    if options.start_layout:
        release = f"release {options.start_release} " if options.start_release else ""
        print(f"# layout {release}final layout (sha256 of {options.start_layout} {start_hash}) "
              f"with the ECO of {options.eco_list} ({eco_cells} cells)")
        if judged is None:
            print(f"# the sign-off run did not read {options.start_layout}")
    print(f"# written by flow/manifest.py; simulations ran on {simulated}")
    print("file\tcorner\tstage\tsha256\tbasis")
    for row in rows:
        print("\t".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
