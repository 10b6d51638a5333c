#!/usr/bin/env python3
# Hand-off manifest

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("folder")
parser.add_argument("--views-from", required=True, help="the constraints that the timing views were written from")
parser.add_argument("--layout", default="layout", help="what the GDS holds")
parser.add_argument("--note", default="", help="a sentence for the reader of the views")
arguments = parser.parse_args()

level = arguments.level
folder = pathlib.Path(arguments.folder)
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


# Give a Liberty file's corner from its nominal conditions
def corner(path, suffix):
    text = path.read_text(errors="replace")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)", text, re.M)
    if not voltage or not temperature:
        sys.exit(f"manifest: {path} states no nominal voltage and temperature")
    return f"{CORNERS[suffix]}, {float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C"


# Describe each file
def describe(path):
    name = path.name
    lib = re.fullmatch(r"(\w+)_(ss|tt|ff)\.lib", name)
    mode = re.fullmatch(rf"{level}\.(\w+)\.sdc", name)
    if name == f"{level}.gds":
        return "all", arguments.layout
    if name == f"{level}.lef":
        return "all", "abstract (LEF)"
    if name == f"{level}.v":
        return "all", "final netlist, without taps, fill and decap cells"
    if name == f"{level}.spef":
        return "SS, TT and FF", "extracted parasitics; the kit has one extraction model, so this one file serves every corner"
    if lib and lib.group(1) == level:
        return corner(path, lib.group(2)), f"timing view (Liberty), written in a session with this corner alone from {arguments.views_from}"
    if mode:
        return f"mode {mode.group(1)}", "constraints as the timer resolved them on the final layout; they need no other file"
    if name == "acl_pll.lef":
        return "all", "PLL abstract, as in views/"
    if lib and lib.group(1) == "acl_pll":
        return corner(path, lib.group(2)), "PLL timing view, as in views/"
    if name == "acl_pll.v":
        return "all", "PLL simulation model, as in views/sim/"
    if re.fullmatch(r"fake\w+\.v", name):
        return "all", "SRAM simulation model, with the kit's module and pin names, as in views/sim/"
    return None


# List every file of the folder
rows = []
for path in sorted(folder.iterdir()):
    if not path.is_file() or path.name == "manifest.txt":
        continue
    description = describe(path)
    if description is None:
        sys.exit(f"manifest: no description for {path}")
    rows.append((path.name, *description))
for needed in (f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", f"{level}_ss.lib", f"{level}_tt.lib", f"{level}_ff.lib"):
    if not (folder / needed).is_file():
        sys.exit(f"manifest: {folder / needed} is missing")

# Write the manifest
widths = [max(len(row[column]) for row in rows + [("File", "Corner or mode", "Contents")]) for column in range(3)]
title = f"{level} hand-off views"
with open(folder / "manifest.txt", "w") as stream:
    stream.write(f"{title}\n{'=' * len(title)}\n\n")
    stream.write(f"Written by flow/handoff/manifest.py. The layout, netlist, parasitics, views and constraints of {level} "
                 "come from its final layout, and the other files are copied from the repository as they stand.\n")
    if arguments.note:
        stream.write(f"{arguments.note}\n")
    stream.write("\n")
    for row in [("File", "Corner or mode", "Contents"), tuple("-" * width for width in widths)] + rows:
        stream.write("| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |\n")
print(f"manifest: {len(rows)} files in {folder / 'manifest.txt'}")
