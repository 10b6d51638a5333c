#!/usr/bin/env python3
# Flat timing check

import argparse
import re
import sys

import flat_results

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--setup", default="func:SS shift:SS")
parser.add_argument("--hold", default="func:SS func:FF shift:SS shift:FF")
arguments = parser.parse_args()

problems = []
rows = []
keys = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_drivers", "top_parasitics", "leaf_cells"]
names = list(dict.fromkeys(arguments.setup.split() + arguments.hold.split()))

# Judge each session
for name in names:
    print(f"check-flat: reading {name}")
    try:
        path = flat_results.session(arguments.folder, name)
        values = flat_results.summary(path, keys)
        figures = {key: float(values[key]) for key in keys}
    except (flat_results.Missing, ValueError) as error:
        problems.append(f"{name}: {error}")
        continue
    # Count parasitics that name what the netlists lack
    mismatches = len(re.findall(r"^Warning \d+: \S+\.spef line", (path / "session.log").read_text(), re.M))
    if mismatches:
        problems.append(f"{name}: {mismatches} warnings while reading the parasitics, which do not match the netlists")
    if figures["top_parasitics"] != 1:
        problems.append(f"{name}: the top's parasitics were not read")
    if figures["unannotated_drivers"] > 0:
        problems.append(f"{name}: {figures['unannotated_drivers']:.0f} loaded nets without parasitics (see {path}/unannotated.txt)")
    if name in arguments.setup.split() and figures["setup_wns_ps"] < 0:
        problems.append(f"{name}: setup WNS {figures['setup_wns_ps']:.1f} ps")
    if name in arguments.hold.split() and figures["hold_wns_ps"] < 0:
        problems.append(f"{name}: hold WNS {figures['hold_wns_ps']:.1f} ps")
    rows.append((name, figures, path))

# Print the slack of each mode and corner
print(f"check-flat: {'mode:corner':12} {'cells':>8} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
for name, figures, _ in rows:
    setup = name in arguments.setup.split()
    hold = name in arguments.hold.split()
    print(f"check-flat: {name:12} {figures['leaf_cells']:8.0f} "
          + (f"{figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:12.1f} " if setup else f"{'-':>10} {'-':>12} ")
          + (f"{figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:12.1f}" if hold else f"{'-':>10} {'-':>12}"))

# Print the worst paths across the boundary
for name, figures, path in rows:
    report = path / "boundary_paths.txt"
    if not report.exists():
        problems.append(f"{name}: {report} is missing")
        continue
    text = report.read_text()
    for side in ("setup", "hold"):
        if name not in getattr(arguments, side).split():
            continue
        section = re.search(rf"== {side}, worst paths through the partition pins\n(.*?)(?=\n== |\Z)", text, re.S)
        ends = re.findall(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", section.group(1), re.M) if section else []
        if not ends:
            problems.append(f"{name}: no {side} path through the partition pins was reported")
            continue
        print(f"check-flat: {name} {side}, worst endpoints across the boundary:")
        for endpoint, cell, required, actual, slack, state in sorted(ends, key=lambda end: float(end[4]))[:5]:
            print(f"check-flat:   {float(slack):8.1f} ps  {endpoint}")

# Give the verdict
if problems:
    for problem in problems:
        print(f"check-flat: {problem}")
    print(f"check-flat: FAIL, {len(problems)} problems")
    sys.exit(1)
setup = min(figures["setup_wns_ps"] for name, figures, _ in rows if name in arguments.setup.split())
hold = min(figures["hold_wns_ps"] for name, figures, _ in rows if name in arguments.hold.split())
print(f"check-flat: PASS, setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps over {len(rows)} sessions")
