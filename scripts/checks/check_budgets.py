#!/usr/bin/env python3
# Partition budgets against flat timing

import argparse
import re
import statistics
import sys

import flat_results

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
parser.add_argument("--setup", default="func:SS")
parser.add_argument("--hold", default="func:SS func:FF")
parser.add_argument("--partitions", default="u_port0 u_port1 u_port2 u_port3")
arguments = parser.parse_args()

problems = []
partitions = arguments.partitions.split()


def fail(message):
    print(f"check-budgets: FAIL, {message}")
    sys.exit(1)


# Read the budgets from the partition's constraints
print(f"check-budgets: budgets from {arguments.sdc}")
try:
    text = open(arguments.sdc).read()
except OSError as error:
    fail(f"cannot read {arguments.sdc}: {error}")
period = re.search(r"create_clock .*-period ([\d.]+)", text)
setup_uncertainty = re.search(r"set_clock_uncertainty -setup ([\d.]+)", text)
hold_uncertainty = re.search(r"set_clock_uncertainty -hold ([\d.]+)", text)
if not (period and setup_uncertainty and hold_uncertainty):
    fail(f"{arguments.sdc} gives no period or uncertainty")
period = float(period.group(1))
setup_uncertainty = float(setup_uncertainty.group(1))
hold_uncertainty = float(hold_uncertainty.group(1))
budgets = {}
for kind, side, value, braced, single in re.findall(
        r"^set_(input|output)_delay .*?-(max|min) ([\d.]+) \[get_ports (?:\{([^}]+)\}|(\S+))\]", text, re.M):
    for port in (braced or single).split():
        pattern = re.compile(re.escape(port).replace(r"\*", r"\d+") + "$")
        budgets.setdefault((kind, port), {"pattern": pattern})[side] = float(value)
if not budgets:
    fail(f"{arguments.sdc} sets no port delay")
for (kind, port), budget in budgets.items():
    if "max" not in budget or "min" not in budget:
        fail(f"{arguments.sdc} gives {port} no -max or no -min {kind} delay")
    print(f"check-budgets:   {kind:6} {port:14} max {budget['max']:g} ps, min {budget['min']:g} ps")


# Find the budget of a partition port
def budget_of(kind, port):
    for (budget_kind, name), budget in budgets.items():
        if budget_kind == kind and budget["pattern"].match(port):
            return name, budget
    return None, None


# Measure what the top leaves, corner by corner
# Arrivals count from the edge at the PLL pin, so each partition's mean
# register clock arrival turns them into the partition's own port delays.
worst = {}
timed = {}
for name in dict.fromkeys(arguments.setup.split() + arguments.hold.split()):
    print(f"check-budgets: reading {name}")
    try:
        path = flat_results.session(arguments.folder, name)
        clocks = flat_results.table(path / "clock_pins.tsv", ["early_ps", "late_ps"])
        pins = flat_results.table(path / "partition_pins.tsv",
                                  ["max_arrival_ps", "min_arrival_ps", "max_required_ps", "min_required_ps"])
    except flat_results.Missing as error:
        problems.append(f"{name}: {error}")
        continue
    mean = {}
    for instance in partitions:
        early = [row["early_ps"] for row in clocks if row["level"] == instance]
        late = [row["late_ps"] for row in clocks if row["level"] == instance]
        if not early or None in early or None in late:
            problems.append(f"{name}: no clock arrivals for {instance}")
            continue
        mean[instance] = (statistics.mean(early), statistics.mean(late))
        print(f"check-budgets: {name} {instance} mean register clock arrival {mean[instance][0]:.1f} early, {mean[instance][1]:.1f} late (ps)")
    seen = set()
    for row in pins:
        instance, port, kind = row["instance"], row["port"], row["direction"]
        group, budget = budget_of(kind, port)
        if group is None or instance not in mean:
            continue
        seen.add((instance, group))
        early, late = mean[instance]
        checks = []
        if name in arguments.setup.split() and row["max_arrival_ps"] is not None and row["max_required_ps"] is not None:
            if kind == "input":
                checks.append(("max", row["max_arrival_ps"] - late))
            else:
                checks.append(("max", period + early - setup_uncertainty - row["max_required_ps"]))
        if name in arguments.hold.split() and row["min_arrival_ps"] is not None and row["min_required_ps"] is not None:
            if kind == "input":
                checks.append(("min", row["min_arrival_ps"] - early))
            else:
                checks.append(("min", late + hold_uncertainty - row["min_required_ps"]))
        for side, used in checks:
            timed.setdefault((kind, group), set()).add(side)
            key = (kind, group, side)
            # The top keeps to a budget when it takes no more than the maximum and no less than the minimum
            margin = budget[side] - used if side == "max" else used - budget[side]
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, used, f"{name} {instance}/{port}")
    for instance in mean:
        for kind, group in budgets:
            if (instance, group) not in seen:
                problems.append(f"{name}: {instance} has no pin of the budgeted group {group}")

# Print each port group
print(f"check-budgets: {'group':22} {'side':4} {'budget':>7} {'top takes':>10} {'margin':>8}  worst pin  (ps)")
for (kind, group), budget in budgets.items():
    for side in ("max", "min"):
        if (kind, group, side) not in worst:
            print(f"check-budgets: {kind + ' ' + group:22} {side:4} {budget[side]:7.1f} {'untimed':>10}")
            continue
        margin, used, where = worst[(kind, group, side)]
        print(f"check-budgets: {kind + ' ' + group:22} {side:4} {budget[side]:7.1f} {used:10.1f} {margin:8.1f}  {where}")
        if margin < 0:
            problems.append(f"{kind} {group} {side}: the top takes {used:.1f} ps against a budget of {budget[side]:g} ({where})")
if not worst:
    problems.append("no partition pin is timed across the boundary")

# Give the verdict
if problems:
    for problem in problems:
        print(f"check-budgets: {problem}")
    print(f"check-budgets: FAIL, {len(problems)} problems")
    sys.exit(1)
least = min(worst.values())
print(f"check-budgets: PASS, every timed port group within its budget, least margin {least[0]:.1f} ps at {least[2]}")
