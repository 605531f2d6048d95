# ======================================================================
# fix_timing.py : slack of the fix's nets before and after
# ======================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="timing of the touched nets on the start layout")
parser.add_argument("--after", required=True, help="timing of the touched nets on the fixed layout")
parser.add_argument("--touched", help="names of the touched nets, one a line")
parser.add_argument("--out", required=True)
parser.add_argument("--setup-limit", type=float, default=178.9,
                    help="ps, cost of one spare gate from the farthest island at SS")
parser.add_argument("--hold-margin", type=float, default=5.0, help="ps of hold kept at FF")
args = parser.parse_args()


def unreadable(message):
    print(f"fix_timing: {message}", file=sys.stderr)
    sys.exit(2)


# ---------------------------------------------------------------- read
entry = re.compile(r"^(\S+)\s+(max|min)\s+(?:(-?\d+(?:\.\d+)?)\s+(\S+)|unconstrained)$")


def read_report(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = entry.match(text)
        if not match:
            unreadable(f"{path}:{number}: unparsed line: {text}")
        net, kind, slack, endpoint = match.groups()
        if kind in slacks.setdefault(net, {}):
            unreadable(f"{path}:{number}: second {kind} line for {net}")
        slacks[net][kind] = None if slack is None else (float(slack), endpoint)
    if not slacks:
        unreadable(f"no net in {path}")
    for net, kinds in slacks.items():
        if len(kinds) != 2:
            unreadable(f"{path}: {net} has no {'min' if 'max' in kinds else 'max'} line")
    return slacks


before = read_report(args.before)
after = read_report(args.after)
lost = sorted(set(before) - set(after))
if lost:
    unreadable(f"{len(lost)} nets of {args.before} are not in {args.after}, such as {lost[0]}")
if args.touched:
    try:
        touched = {line.strip() for line in open(args.touched) if line.strip()}
    except OSError as error:
        unreadable(f"cannot read {args.touched}: {error.strerror}")
    if touched != set(after):
        extra = sorted(set(after) ^ touched)
        unreadable(f"{len(extra)} nets differ between {args.touched} and {args.after}, such as {extra[0]}")

# ---------------------------------------------------------------- judge
faults = []
losses = []
for net in sorted(after):
    setup, hold = after[net]["max"], after[net]["min"]
    old = before.get(net)
    if setup is None and old is not None and old["max"] is not None:
        faults.append(f"{net}: setup was timed before the fix and is unconstrained after it")
    if hold is None and old is not None and old["min"] is not None:
        faults.append(f"{net}: hold was timed before the fix and is unconstrained after it")
    if old is None and (setup is None or hold is None):
        faults.append(f"{net}: new net with no timed path")
    if setup is not None and setup[0] <= 0:
        faults.append(f"{net}: setup slack {setup[0]:.1f} ps at {setup[1]}")
    if hold is not None and hold[0] < args.hold_margin:
        faults.append(f"{net}: hold slack {hold[0]:.1f} ps at {hold[1]}, under the {args.hold_margin:g} ps margin")
    if setup is not None and old is not None and old["max"] is not None:
        loss = old["max"][0] - setup[0]
        losses.append((loss, net))
        if loss > args.setup_limit:
            faults.append(f"{net}: setup slack fell by {loss:.1f} ps, more than the {args.setup_limit:g} ps "
                          f"of one spare gate from the farthest island")

# ---------------------------------------------------------------- table
def slack_text(value):
    return "-" if value is None else f"{value[0]:.1f}"


header = ("net", "setup before", "setup after", "change", "hold before", "hold after", "setup endpoint",
          "hold endpoint")
rows = []
for net in sorted(after):
    old = before.get(net, {"max": None, "min": None})
    setup, hold = after[net]["max"], after[net]["min"]
    change = "-" if setup is None or old["max"] is None else f"{setup[0] - old['max'][0]:+.1f}"
    rows.append((net, "new" if net not in before else slack_text(old["max"]), slack_text(setup), change,
                 "new" if net not in before else slack_text(old["min"]), slack_text(hold),
                 "unconstrained" if setup is None else setup[1], "unconstrained" if hold is None else hold[1]))
widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]


def aligned(row):
    return "  ".join(text.rjust(width) if 0 < index < 6 else text.ljust(width)
                     for index, (text, width) in enumerate(zip(row, widths))).rstrip()


timed_setup = [(after[net]["max"][0], net) for net in after if after[net]["max"] is not None]
timed_hold = [(after[net]["min"][0], net) for net in after if after[net]["min"] is not None]
below_limit = sorted(net for net in before if before[net]["max"] is not None
                     and before[net]["max"][0] < args.setup_limit)
lines = [f"Slack in ps of the worst path through each touched net, setup at SS and hold at FF.",
         f"before: {args.before}", f"after:  {args.after}", "", aligned(header),
         aligned(tuple("-" * width for width in widths))]
lines += [aligned(row) for row in rows]
lines.append("")
if timed_setup:
    worst = min(timed_setup)
    lines.append(f"setup after: {len(timed_setup)} nets timed, worst {worst[0]:.1f} ps ({worst[1]})")
if losses:
    largest = max(losses)
    lines.append(f"setup change: largest loss {largest[0]:.1f} ps ({largest[1]}) against {args.setup_limit:g} ps, "
                 f"the cost of one spare gate from the farthest island")
    lines.append(f"setup before under {args.setup_limit:g} ps: "
                 + (", ".join(f"{net} {before[net]['max'][0]:.1f}" for net in below_limit) or "none"))
if timed_hold:
    worst = min(timed_hold)
    lines.append(f"hold after: {len(timed_hold)} nets timed, worst {worst[0]:.1f} ps ({worst[1]}), "
                 f"margin {args.hold_margin:g} ps")
unconstrained = sorted(net for net in after if after[net]["max"] is None and after[net]["min"] is None)
lines.append(f"unconstrained before and after: {', '.join(unconstrained) or 'none'}")
lines += [f"FAIL {fault}" for fault in faults]
if faults:
    lines.append(f"fix_timing: FAIL, {len(faults)} faults")
else:
    lines.append(f"fix_timing: PASS, setup after positive on every timed net, no loss over {args.setup_limit:g} ps, "
                 f"hold after at least {args.hold_margin:g} ps")

with open(args.out, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
