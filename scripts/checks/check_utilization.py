#!/usr/bin/env python3
# Partition utilization report

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("floorplan_log", help="output of the floorplan check on the placed partition")
parser.add_argument("--reports", nargs="*", default=[], help="sign-off report.json files of the routed partition")
parser.add_argument("--target-pct", type=float, default=62)
arguments = parser.parse_args()

# Take the placed figure from the floorplan check
print(f"check-utilization: reading {arguments.floorplan_log}")
try:
    text = open(arguments.floorplan_log).read()
except OSError as error:
    print(f"check-utilization: FAIL, cannot read {arguments.floorplan_log}: {error}")
    sys.exit(1)
match = re.search(r"^check: partition/utilization: (PASS|FAIL) ([\d.]+)% of the core", text, re.M)
if not match:
    print("check-utilization: FAIL, the floorplan check gave no partition utilization")
    sys.exit(1)
placed = float(match.group(2))
print(f"check-utilization: placed {placed:.1f}% of the core, start target {arguments.target_pct:g}% "
      f"({placed - arguments.target_pct:+.1f} points); the floorplan check says {match.group(1)}")

# Add the routed figure from sign-off, where a run has it
for path in arguments.reports:
    try:
        figure = json.load(open(path))["figures"]["utilisation_pct"]
        print(f"check-utilization: routed {figure:.1f}% in {path} ({figure - arguments.target_pct:+.1f} points)")
    except (OSError, ValueError, KeyError, TypeError):
        print(f"check-utilization: no routed figure in {path}")

print(f"check-utilization: PASS, reported {placed:.1f}% placed against the {arguments.target_pct:g}% start target")
