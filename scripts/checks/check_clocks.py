#!/usr/bin/env python3
# Core clock insertion delay and skew across partitions

import argparse
import statistics
import sys

import flat_results

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--sessions", default="func:SS func:TT func:FF")
parser.add_argument("--partitions", default="u_port0 u_port1 u_port2 u_port3")
parser.add_argument("--insertion-ps", type=float, default=650)
parser.add_argument("--skew-ps", type=float, default=120)
arguments = parser.parse_args()

problems = []
results = []
partitions = arguments.partitions.split()

# Measure each corner
for name in arguments.sessions.split():
    print(f"check-clocks: reading {name}")
    try:
        path = flat_results.session(arguments.folder, name)
        pins = flat_results.table(path / "clock_pins.tsv", ["early_ps", "late_ps"])
    except flat_results.Missing as error:
        problems.append(f"{name}: {error}")
        continue
    late = {}
    for row in pins:
        if row["late_ps"] is None or row["early_ps"] is None:
            problems.append(f"{name}: {row['pin']} has no clock arrival")
            continue
        late.setdefault(row["level"], []).append(row["late_ps"])
    missing = [level for level in partitions + ["top"] if not late.get(level)]
    if missing:
        problems.append(f"{name}: no registers of {' '.join(missing)} are clocked")
        continue

    # Print each level's arrivals
    print(f"check-clocks: {name} {'level':8} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7}  (late arrival from the PLL pin, ps)")
    for level in partitions + ["top"]:
        values = late[level]
        print(f"check-clocks: {name} {level:8} {len(values):9d} {min(values):7.1f} {statistics.mean(values):7.1f} {max(values):7.1f}")

    # Print the SRAM clock pins, which the tree serves ahead of the registers
    try:
        macro_pins = flat_results.table(path / "macro_clock_pins.tsv", ["early_ps", "late_ps"])
    except flat_results.Missing as error:
        problems.append(f"{name}: {error}")
        continue
    for level in partitions:
        values = [row["late_ps"] for row in macro_pins if row["level"] == level and row["late_ps"] is not None]
        if not values:
            print(f"check-clocks: {name} {level:8} has no SRAM clock pins")
            continue
        advance = statistics.mean(late[level]) - statistics.mean(values)
        print(f"check-clocks: {name} {level:8} {len(values):4d} SRAM clock pins {min(values):7.1f} to {max(values):7.1f} ps, "
              f"{advance:.1f} ps ahead of the register mean")

    # Insertion delay to every register
    insertion = max(max(values) for values in late.values())
    where = max(late, key=lambda level: max(late[level]))

    # Skew between registers of different partitions
    # The SRAM clock pins are advanced by design and take no part in it.
    skew = max(max(late[first]) - min(late[second]) for first in partitions for second in partitions if first != second)
    means = [statistics.mean(late[level]) for level in partitions]
    print(f"check-clocks: {name} insertion {insertion:.1f} ps (in {where}), skew across partitions {skew:.1f} ps, "
          f"partition means within {max(means) - min(means):.1f} ps")
    if insertion > arguments.insertion_ps:
        problems.append(f"{name}: insertion delay {insertion:.1f} ps, limit {arguments.insertion_ps:g}")
    if skew > arguments.skew_ps:
        problems.append(f"{name}: skew across partitions {skew:.1f} ps, limit {arguments.skew_ps:g}")
    results.append((name, insertion, skew))

# Give the verdict
if problems or not results:
    for problem in problems:
        print(f"check-clocks: {problem}")
    print(f"check-clocks: FAIL, {len(problems)} problems")
    sys.exit(1)
insertion = max(result[1] for result in results)
skew = max(result[2] for result in results)
print(f"check-clocks: PASS, insertion at most {insertion:.1f} ps (limit {arguments.insertion_ps:g}), "
      f"skew across partitions at most {skew:.1f} ps (limit {arguments.skew_ps:g}) at {len(results)} corners")
