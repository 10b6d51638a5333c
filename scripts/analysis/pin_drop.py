#!/usr/bin/env python3
"""Drop along a partition's supply pins between the top's crossings.

The partition's own drop analysis holds each supply pin at the supply along
its whole length, and the top's analyses feed each pin at its crossings, so
neither counts the drop on the pin itself between two crossings. This script
takes the partition's own segment currents (sign-off's ir/NET.current.csv of
the partition's run), finds the current that each V4 cut draws from each M5
pin, and solves each pin as a resistive line held at the supply at every
crossing of the top's straps, with those currents drawn along it. It gives
the worst drop on any pin for the crossings' actual phase and over every
phase of the crossing pitch.
"""
import argparse
import math
import re
import sys
from collections import defaultdict


def sheet_resistance(script, layer):
    text = open(script).read()
    ohms = re.search(r'set ::so::ohms \[list (.*?)\]\n', text)
    if not ohms:
        sys.exit(f"pin_drop: no layer resistances in {script}")
    values = ohms.group(1).replace('"', '').split()
    table = dict(zip(values[0::2], values[1::2]))
    if layer not in table:
        sys.exit(f"pin_drop: no resistance of {layer} in {script}")
    return float(table[layer])


def read_loads(path):
    """Current drawn from each M5 pin at each V4 cut, by pin x."""
    loads = defaultdict(lambda: defaultdict(float))
    with open(path) as handle:
        header = next(handle, "")
        if not header.startswith("Node0 Layer"):
            sys.exit(f"pin_drop: {path} is not a segment current file")
        for line in handle:
            fields = line.rstrip().split(",")
            if len(fields) != 7:
                sys.exit(f"pin_drop: unparsed line: {line!r}")
            pair = {fields[0], fields[3]}
            if pair != {"M4", "M5"}:
                continue
            m5 = (fields[1], fields[2]) if fields[0] == "M5" else (fields[4], fields[5])
            loads[round(float(m5[0]), 3)][float(m5[1])] += abs(float(fields[6]))
    if not loads:
        sys.exit(f"pin_drop: no V4 segment between M4 and M5 in {path}")
    return loads


def worst_on_pin(points, crossings, ohms_per_um):
    """Largest drop on a line held at zero at each crossing, with point loads."""
    worst = 0.0
    for low, high in zip(crossings, crossings[1:]):
        inside = [(y, amps) for y, amps in points if low <= y < high]
        if not inside:
            continue
        span = high - low
        for y, _ in inside:
            # Superpose each load's drop at y on a line fixed at both ends
            drop = 0.0
            for yk, amps in inside:
                near, far = min(y, yk), max(y, yk)
                drop += ohms_per_um * amps * (near - low) * (high - far) / span
            worst = max(worst, drop)
    return worst


def crossings_at(phase, pitch, height):
    first = phase - pitch * math.ceil(phase / pitch)
    count = int(math.ceil((height - first) / pitch)) + 1
    return [first + pitch * k for k in range(count + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the partition's sign-off ir folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--width", type=float, required=True, help="the pins' width, um")
    parser.add_argument("--height", type=float, required=True, help="the pins' length, um")
    parser.add_argument("--pitch", type=float, required=True, help="the top's crossing pitch along a pin, um")
    parser.add_argument("--phase", type=float, required=True, help="a crossing's y in the partition's frame, um")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    sheet = sheet_resistance(f"{args.dir}/{args.net}.tcl", "M5")
    ohms_per_um = sheet / args.width
    loads = read_loads(f"{args.dir}/{args.net}.current.csv")
    total = sum(sum(pin.values()) for pin in loads.values())
    heaviest = max(loads, key=lambda x: sum(loads[x].values()))
    print(f"pin_drop: {args.net}, {len(loads)} pins, {total * 1e3:.1f} mA through V4, "
          f"heaviest pin x = {heaviest} with {sum(loads[heaviest].values()) * 1e3:.2f} mA; "
          f"M5 {sheet} ohm/sq, {args.width} um wide: {ohms_per_um:.3f} ohm/um")

    def worst(phase):
        crossings = crossings_at(phase, args.pitch, args.height)
        return max((worst_on_pin(sorted(pin.items()), crossings, ohms_per_um), x) for x, pin in loads.items())

    actual, actual_x = worst(args.phase)
    phases = [args.pitch * k / 54 for k in range(54)]
    over_phases = max((worst(phase), phase) for phase in phases)
    (phase_drop, phase_x), phase = over_phases
    print(f"pin_drop: crossings every {args.pitch} um from y = {args.phase}: worst {actual * 1e3:.3f} mV "
          f"({100 * actual / args.volts:.3f}%) on the pin at x = {actual_x}")
    print(f"pin_drop: worst over {len(phases)} phases: {phase_drop * 1e3:.3f} mV ({100 * phase_drop / args.volts:.3f}%) "
          f"on the pin at x = {phase_x}, crossings from y = {phase:.3f}")


if __name__ == "__main__":
    main()
