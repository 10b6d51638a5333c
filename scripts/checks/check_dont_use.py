#!/usr/bin/env python3
# Barred masters in the final netlists

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="MODULE=NETLIST")
parser.add_argument("--dont-use", required=True, help="the flow's list of barred cells, as glob patterns")
parser.add_argument("--fill", default="FILLER* DECAP*", help="the fill stage's cells, counted apart")
arguments = parser.parse_args()

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
patterns = arguments.dont_use.split()
fill = arguments.fill.split()
problems = []
if not patterns:
    print("check-dont-use: FAIL, the list of barred cells is empty")
    sys.exit(1)


# Count a module's instances by master
def masters(netlist, module):
    try:
        text = open(netlist).read()
    except OSError as error:
        raise ValueError(f"cannot read {netlist}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{netlist} has no module {module}")
    counts = {}
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        if statement.split(None, 1)[0] in KEYWORDS:
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise ValueError(f"{netlist}: cannot parse '{statement[:80]}'")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# Match each level's masters against the list
for level in arguments.levels:
    match = re.match(r"^([^=]+)=(.+)$", level)
    if not match:
        print(f"check-dont-use: FAIL, cannot parse the level '{level}'")
        sys.exit(1)
    module, netlist = match.group(1), match.group(2)
    print(f"check-dont-use: reading {module} in {netlist}")
    try:
        counts = masters(netlist, module)
    except ValueError as error:
        problems.append(str(error))
        continue
    if not counts:
        problems.append(f"{module}: no instances in {netlist}")
        continue
    barred = {}
    filled = {}
    for master, number in counts.items():
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill):
            filled[master] = number
        else:
            barred[master] = number
    print(f"check-dont-use: {module}: {sum(counts.values())} instances of {len(counts)} masters")
    if filled:
        print(f"check-dont-use: {module}: fill on the list, placed by the fill stage: "
              + ", ".join(f"{number} {master}" for master, number in sorted(filled.items())))
    if barred:
        problems.append(f"{module}: barred masters " + ", ".join(f"{number} {master}" for master, number in sorted(barred.items())))
    else:
        print(f"check-dont-use: {module}: no barred master")

# Give the verdict
if problems:
    for problem in problems:
        print(f"check-dont-use: {problem}")
    print(f"check-dont-use: FAIL, {len(problems)} problems")
    sys.exit(1)
print(f"check-dont-use: PASS, no barred master in {len(arguments.levels)} netlists")
