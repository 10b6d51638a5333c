#!/usr/bin/env python3
# SLVT share of the final netlists

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="MODULE=NETLIST:COPIES")
parser.add_argument("--limit-pct", type=float, default=32)
arguments = parser.parse_args()

# Taps, ties and fill are left out, as in the flow's cell counts
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
problems = []


# Count a module's cells by threshold voltage
def count(netlist, module):
    try:
        text = open(netlist).read()
    except OSError as error:
        raise ValueError(f"cannot read {netlist}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{netlist} has no module {module}")
    flavors = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    others = {}
    skipped = 0
    statements = body.group(1).split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise ValueError(f"{netlist}: cannot parse '{statement[:80]}'")
        cell = match.group(1)
        if SKIPPED.match(cell):
            skipped += 1
            continue
        flavor = CELL.search(cell)
        if flavor:
            flavors[flavor.group(1)] += 1
        else:
            others[cell] = others.get(cell, 0) + 1
    return flavors, others, skipped


# Count each level
total = {"cells": 0, "slvt": 0}
for level in arguments.levels:
    match = re.match(r"^([^=]+)=(.+):(\d+)$", level)
    if not match:
        print(f"check-slvt: FAIL, cannot parse the level '{level}'")
        sys.exit(1)
    module, netlist, copies = match.group(1), match.group(2), int(match.group(3))
    print(f"check-slvt: counting {module} in {netlist}")
    try:
        flavors, others, skipped = count(netlist, module)
    except ValueError as error:
        problems.append(str(error))
        continue
    cells = sum(flavors.values())
    if cells == 0:
        problems.append(f"{module}: no standard cells in {netlist}")
        continue
    share = 100.0 * flavors["SL"] / cells
    print(f"check-slvt: {module}: {cells} cells ({skipped} taps, ties and fill aside), "
          f"RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']}, SRAM {flavors['SRAM']}: SLVT {share:.1f}%")
    if others:
        print(f"check-slvt: {module}: not counted, not standard cells: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())))
    if share > arguments.limit_pct:
        problems.append(f"{module}: SLVT {share:.1f}% of the cells, limit {arguments.limit_pct:g}%")
    total["cells"] += copies * cells
    total["slvt"] += copies * flavors["SL"]

# Give the verdict
if problems or total["cells"] == 0:
    for problem in problems:
        print(f"check-slvt: {problem}")
    print(f"check-slvt: FAIL, {len(problems)} problems")
    sys.exit(1)
share = 100.0 * total["slvt"] / total["cells"]
if share > arguments.limit_pct:
    print(f"check-slvt: FAIL, SLVT {share:.1f}% of all {total['cells']} cells, limit {arguments.limit_pct:g}%")
    sys.exit(1)
print(f"check-slvt: PASS, SLVT {share:.1f}% of all {total['cells']} cells (limit {arguments.limit_pct:g}%)")
