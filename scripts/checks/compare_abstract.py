#!/usr/bin/env python3
# Partition abstract comparison

import argparse
import re
import sys


# Read the block's outline and pins from a LEF abstract
def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare-abstract: cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare-abstract: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare-abstract: no SIZE in {path}")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                if layer is None:
                    sys.exit(f"compare-abstract: {path}: pin {name} has a shape before any layer")
                shapes.append((layer, tuple(line.rstrip(" ;").split()[1:])))
            elif line and not re.match(r"(DIRECTION|USE|SHAPE|PORT|END|CLASS)\b", line):
                sys.exit(f"compare-abstract: {path}: pin {name}: unread line '{line}'")
        if not shapes:
            sys.exit(f"compare-abstract: {path}: pin {name} has no shape")
        pins.append((name, direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes)))
    if not pins:
        sys.exit(f"compare-abstract: no pins in {path}")
    return macro.group(1), size.groups(), origin.groups() if origin else ("0", "0"), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("new")
args = parser.parse_args()

reference = read_abstract(args.reference)
new = read_abstract(args.new)
print(f"compare-abstract: {args.reference} against {args.new}")
faults = []
if reference[0] != new[0]:
    faults.append(f"block name {reference[0]} became {new[0]}")
if reference[1] != new[1] or reference[2] != new[2]:
    faults.append(f"outline {' x '.join(reference[1])} at {' '.join(reference[2])} became {' x '.join(new[1])} at {' '.join(new[2])}")
reference_names = [pin[0] for pin in reference[3]]
new_names = [pin[0] for pin in new[3]]
if reference_names != new_names:
    missing = sorted(set(reference_names) - set(new_names))
    added = sorted(set(new_names) - set(reference_names))
    faults.append(f"pin order differs (missing {missing[:5]}, added {added[:5]})")
new_pins = {pin[0]: pin for pin in new[3]}
layers = {}
for pin in reference[3]:
    other = new_pins.get(pin[0])
    if other is None:
        continue
    if pin != other:
        faults.append(f"pin {pin[0]}: {pin[1:3]} {pin[3][:2]} became {other[1:3]} {other[3][:2]}")
    for layer, _ in pin[3]:
        layers[layer] = layers.get(layer, 0) + 1

for fault in faults[:40]:
    print(f"compare-abstract: {fault}")
if faults:
    print(f"compare-abstract: FAIL, {len(faults)} differences")
    sys.exit(1)
shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
print(f"compare-abstract: outline {' x '.join(new[1])} um, {len(new_names)} pins in the same order, shapes {shapes}, all equal")
print("compare-abstract: PASS")
