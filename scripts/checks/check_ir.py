#!/usr/bin/env python3
# Static IR drop summed over the levels

import argparse
import csv
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="NAME=RUN_FOLDER, each with report.json and ir/")
parser.add_argument("--rails", default="VDD VSS", help="core rails, present at every level")
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--pll-rail", default="VDD_PLL")
parser.add_argument("--pll-level", default="groningen_acl")
arguments = parser.parse_args()

problems = []
drops = {}


# Read one net's worst drop from a level's ir check
def net_drop(name, folder, items, net):
    item = items.get(f"drop/{net}")
    if item is None:
        raise ValueError(f"{name}: the ir check has no item for {net}")
    match = re.match(r"^\s*([-\d.eE+]+) %", item.get("text", ""))
    if not match:
        raise ValueError(f"{name}: cannot parse the drop of {net}: '{item.get('text')}'")
    voltages = folder / "ir" / f"{net}.voltage.csv"
    if not voltages.exists():
        raise ValueError(f"{name}: {voltages} is missing")
    with open(voltages) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Voltage" not in rows[0]:
        raise ValueError(f"{name}: {voltages} has no voltages")
    return float(match.group(1)), item.get("text"), len(rows)


# Read each level's report
for level in arguments.levels:
    name, _, folder = level.partition("=")
    folder = pathlib.Path(folder)
    print(f"check-ir: reading {folder / 'report.json'}")
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        problems.append(f"{name}: cannot read {folder / 'report.json'}: {error}")
        continue
    check = report.get("checks", {}).get("ir")
    if check is None:
        problems.append(f"{name}: the report has no ir check")
        continue
    # Take an open check's figures too
    # Open is a result whose failed items stand on the pending list, so its
    # drops still go into the sum.
    if check.get("status") not in ("pass", "fail", "open"):
        problems.append(f"{name}: the ir check did not run to a result ({check.get('status')}): "
                        + "; ".join(item.get("text", "") for item in check.get("items", []))[:300])
        continue
    items = {item.get("name"): item for item in check.get("items", [])}
    figure = report.get("figures", {}).get("ir_drop_pct")
    print(f"check-ir: {name}: ir {check['status']}, ir_drop_pct {figure}")
    nets = arguments.rails.split() + ([arguments.pll_rail] if name == arguments.pll_level else [])
    for net in nets:
        try:
            share, text, count = net_drop(name, folder, items, net)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        print(f"check-ir: {name}: {net} {text} ({count} points in the voltage file)")
        drops.setdefault(net, {})[name] = share

# Add the levels' worst drops on each core rail
names = [level.partition("=")[0] for level in arguments.levels]
worst = 0.0
for net in arguments.rails.split():
    shares = drops.get(net, {})
    if set(shares) != set(names):
        problems.append(f"{net}: no drop from {' '.join(sorted(set(names) - set(shares)))}")
        continue
    total = sum(shares.values())
    worst = max(worst, total)
    print(f"check-ir: {net}: " + " + ".join(f"{shares[name]:.3f}% ({name})" for name in names)
          + f" = {total:.3f}% (limit {arguments.limit_pct:g}%)")
    if total > arguments.limit_pct:
        problems.append(f"{net}: {total:.3f}% in all, limit {arguments.limit_pct:g}%")

# Report the PLL rail, which only the top has
# Its limit is the top's own, which the top's sign-off holds it to.
if arguments.pll_rail:
    share = drops.get(arguments.pll_rail, {}).get(arguments.pll_level)
    if share is None:
        problems.append(f"{arguments.pll_rail}: no drop from {arguments.pll_level}")
    else:
        print(f"check-ir: {arguments.pll_rail}: {share:.3f}% at {arguments.pll_level}, held to the top's limit by its sign-off")

# Give the verdict
if problems:
    for problem in problems:
        print(f"check-ir: {problem}")
    print(f"check-ir: FAIL, {len(problems)} problems")
    sys.exit(1)
print(f"check-ir: PASS, worst core rail {worst:.3f}% over {len(names)} levels (limit {arguments.limit_pct:g}%)")
