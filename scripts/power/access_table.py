#!/usr/bin/env python3
"""SRAM access counts of one partition"""
import argparse
import json
import re
import sys

KINDS = ["init", "write", "readback", "lookup", "update", "scrub", "scrub_clean", "other", "idle", "unknown"]
EXPECTED = {("fakeram_256x64", "clk"): 12, ("fakeram7_128x64", "clk"): 16,
            ("fakeregfile_64x64", "rclk"): 16, ("fakeregfile_64x64", "wclk"): 16}
LINE = re.compile(r"ACCESS (\S+) (\S+) (\S+) cycles=(\d+) ((?:\w+=\d+ )+)end_ns=([\d.]+)$")


def fail(message):
    print(f"access counts: FAIL, {message}")
    sys.exit(1)


def short(path):
    path = path.replace(".u_access_monitor", "").replace(".u_macro", "")
    return re.sub(r"^.*?\.u_port\d\.", "", path)


parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--instance", default="groningen_acl_tb.dut.u_port0.")
parser.add_argument("--report", help="sign-off report.json whose workload_ns the run must match")
args = parser.parse_args()

# Read the counters of the chosen partition
print(f"access counts: reading {args.log}")
pins = []
for line in open(args.log):
    if not line.startswith("ACCESS "):
        continue
    match = LINE.match(line.strip())
    if not match:
        fail(f"unparsed line: {line.strip()}")
    path, cell, pin, cycles, fields, end_ns = match.groups()
    if not path.startswith(args.instance):
        continue
    counts = {key: int(value) for key, value in (item.split("=") for item in fields.split())}
    if sorted(counts) != sorted(KINDS):
        fail(f"unexpected fields: {line.strip()}")
    if sum(counts.values()) != int(cycles):
        fail(f"{path} {pin}: the kinds sum to {sum(counts.values())}, not {cycles} cycles")
    pins.append((short(path), cell, pin, int(cycles), float(end_ns), counts))

# Check the set of pins and the window
found = {}
for _, cell, pin, *_ in pins:
    found[(cell, pin)] = found.get((cell, pin), 0) + 1
if found != EXPECTED:
    fail(f"found pins {found}, expected {EXPECTED}")
cycles = {entry[3] for entry in pins}
ends = {entry[4] for entry in pins}
if len(cycles) != 1 or len(ends) != 1:
    fail("the counters saw different windows")
cycles = cycles.pop()
end_ns = ends.pop()
print(f"access counts: {len(pins)} clock pins of {args.instance.rstrip('.')}, {cycles} clock edges from 0 to {end_ns:.3f} ns")
if args.report:
    workload_ns = json.load(open(args.report))["figures"]["workload_ns"]
    if abs(workload_ns - end_ns) > 0.001:
        fail(f"the run ends at {end_ns:.3f} ns, sign-off's workload at {workload_ns:.3f} ns")
    print(f"access counts: the run ends at sign-off's workload_ns, {workload_ns:.3f} ns")
for path, cell, pin, _, _, counts in pins:
    if counts["other"] or counts["unknown"]:
        print(f"access counts: note {path} {pin}: {counts['other']} cycles of no known kind, {counts['unknown']} unknown")

# Print each pin
columns = ["init", "write", "readback", "lookup", "update", "scrub", "scrub_clean", "idle", "unknown"]
print()
print(f"{'macro':44} {'pin':4} " + " ".join(f"{name:>11}" for name in columns) + f" {'clocked':>8}")
for path, cell, pin, _, _, counts in sorted(pins, key=lambda entry: (entry[1], entry[2], entry[0])):
    clocked = cycles - counts["idle"] - counts["unknown"]
    print(f"{path:44} {pin:4} " + " ".join(f"{counts[name]:>11}" for name in columns) + f" {clocked:>8}")

# Sum each kind of pin
print()
print(f"{'kind':24} {'pins':>4} " + " ".join(f"{name:>11}" for name in columns) + f" {'clocked':>8} {'per pin':>8} {'range':>11}")
for (cell, pin), number in EXPECTED.items():
    group = [entry for entry in pins if entry[1] == cell and entry[2] == pin]
    totals = {name: sum(entry[5][name] for entry in group) for name in columns}
    clocked = [cycles - entry[5]["idle"] - entry[5]["unknown"] for entry in group]
    print(f"{cell + ' ' + pin:24} {number:>4} " + " ".join(f"{totals[name]:>11}" for name in columns)
          + f" {sum(clocked):>8} {sum(clocked) / number:>8.1f} {min(clocked):>5}-{max(clocked):<5}")
print("access counts: PASS")
