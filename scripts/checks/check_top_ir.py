#!/usr/bin/env python3
# Top IR drop with each partition's current spread over its supply pins

import argparse
import csv
import fnmatch
import json
import os
import pathlib
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="place-and-route binary that runs top_ir.tcl")
parser.add_argument("--db", required=True, help="the top's final database")
parser.add_argument("--sources", required=True, help="TOML with sources.NET feed points on M9")
parser.add_argument("--top-power", required=True, help="instances.tsv of the top's sign-off power run")
parser.add_argument("--block", action="append", default=[],
                    help="PATTERN=REPORT: instances fed at a hardened block's own sign-off power, whose drop adds on")
parser.add_argument("--macro-mw", action="append", default=[], help="PATTERN=MW added to each matching instance")
parser.add_argument("--macro-libs", default="", help="typical views of the macros and blocks")
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--nets", default="VDD VSS")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--share-pct", type=float, default=2.0, help="the top's own share of the limit")
parser.add_argument("--limit-pct", type=float, default=3.0, help="the limit of both levels together")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
nets = arguments.nets.split()
problems = []


def fail(message):
    print(f"check-top-ir: {message}")
    print("check-top-ir: FAIL, the check could not run")
    sys.exit(1)


# Read the top's instance powers
powers = {}
print(f"check-top-ir: reading {arguments.top_power}")
try:
    with open(arguments.top_power) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            powers[row["instance"]] = float(row["total_w"])
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {arguments.top_power}: {error}")
if not powers:
    fail(f"{arguments.top_power} lists no instance")

# Feed each hardened block at its own sign-off power
block_drops = {}
for entry in arguments.block:
    pattern, _, value = entry.partition("=")
    try:
        report = json.loads(pathlib.Path(value).read_text())
        block_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the power and drop of {pattern} from {value}: {error}")
    for net in nets:
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"{value} has no drop for {net}")
        try:
            block_drops.setdefault(net, {})[pattern] = float(item["text"].split("%")[0])
        except ValueError:
            fail(f"cannot parse the drop of {net} in {value}: '{item['text']}'")
    matched = [name for name in powers if fnmatch.fnmatchcase(name, pattern)]
    if not matched:
        fail(f"no instance matches {pattern}")
    for name in matched:
        powers[name] = block_mw / 1000.0
    print(f"check-top-ir: {len(matched)} instances of {pattern} at {block_mw:.1f} mW, the block's own sign-off figure")

# Add the macros' stated power
for entry in arguments.macro_mw:
    pattern, _, value = entry.partition("=")
    matched = [name for name in powers if fnmatch.fnmatchcase(name, pattern)]
    if not matched:
        fail(f"no instance matches {pattern}")
    for name in matched:
        powers[name] += float(value) / 1000.0
    print(f"check-top-ir: {len(matched)} instances of {pattern} get {value} mW more")
if not powers:
    fail("no instance has a power")
with open(out / "powers.tsv", "w") as stream:
    stream.write("instance\twatts\n")
    for name, watts in sorted(powers.items()):
        stream.write(f"{name}\t{watts!r}\n")

# Write each rail's feed points
try:
    sources = tomllib.loads(pathlib.Path(arguments.sources).read_text())["power"]["sources"]
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the feed points in {arguments.sources}: {error}")
for net in nets:
    points = sources.get(net)
    if not points:
        fail(f"{arguments.sources} has no feed points for {net}")
    volts = arguments.volts if net != "VSS" else 0.0
    with open(out / f"{net}.vsrc", "w") as stream:
        for layer, x, y in points:
            stream.write(f"{x}, {y}, 0.5, {volts}\n")
    print(f"check-top-ir: {net} fed at {len(points)} points")

# Run the analysis
environment = dict(os.environ, IR_OUT=str(out), IR_VOLTS=str(arguments.volts), IR_DB=arguments.db,
                   IR_POWERS=str(out / "powers.tsv"), IR_LIB_DIR=arguments.lib_dir,
                   IR_MACRO_LIBS=arguments.macro_libs, IR_NETS=" ".join(nets))
script = pathlib.Path(__file__).with_name("top_ir.tcl")
print(f"check-top-ir: analyzing {arguments.db}")
try:
    result = subprocess.run([arguments.layout, "-threads", "4", "-exit", str(script)], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"the analysis did not finish: {error}")
(out / "analysis.log").write_text(result.stdout)
for line in result.stdout.splitlines():
    if line.startswith("top-ir:"):
        print(f"check-top-ir:   {line[8:]}")
if result.returncode != 0 or not (out / "done.txt").exists():
    print("\n".join(result.stdout.splitlines()[-15:]))
    fail(f"the analysis failed (exit {result.returncode})")

# Take the worst drop of each rail from its voltage file
for net in nets:
    path = out / f"{net}.voltage.csv"
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
        nominal = arguments.volts if net != "VSS" else 0.0
        worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - nominal))
        drop_mv = abs(float(worst["Voltage"]) - nominal) * 1000.0
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    share = drop_mv / arguments.volts / 10.0
    where = f"{worst['Instance']} ({worst['X location']}, {worst['Y location']})"
    print(f"check-top-ir: {net}: {share:.3f}% ({drop_mv:.1f} mV) at {where}, over {len(rows)} pins "
          f"(top share {arguments.share_pct:g}%)")
    if share > arguments.share_pct:
        problems.append(f"{net}: {share:.3f}% at the top, its share is {arguments.share_pct:g}%")
    for pattern, block_share in block_drops.get(net, {}).items():
        total = share + block_share
        print(f"check-top-ir: {net}: {share:.3f}% (top) + {block_share:.3f}% ({pattern}) = {total:.3f}% "
              f"(limit {arguments.limit_pct:g}%)")
        if total > arguments.limit_pct:
            problems.append(f"{net}: {total:.3f}% with {pattern}, limit {arguments.limit_pct:g}%")

# Give the verdict
if problems:
    for problem in problems:
        print(f"check-top-ir: {problem}")
    print(f"check-top-ir: FAIL, {len(problems)} problems")
    sys.exit(1)
print(f"check-top-ir: PASS on {' '.join(nets)}")
