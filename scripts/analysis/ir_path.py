#!/usr/bin/env python3
"""Drop along the path from a node to the supply, from sign-off's segment currents."""
import argparse
import heapq
import re
import sys
from collections import defaultdict

# Strap widths of the top grid, and the cuts of its via arrays
# The analysis script gives each layer's sheet resistance and each cut's
# resistance. It splits a via array into several segments, so each segment
# is given an even share of the array's cuts: the via figures are estimates.
WIDTH = {"M5": 0.12, "M6": 0.544, "M7": 0.544, "M8": 2.0, "M9": 2.0}
CUTS = {("M5", "M6"): 16, ("M6", "M7"): 49, ("M7", "M8"): 182, ("M8", "M9"): 306}
STAGE = {("M5", "M5"): "M5", ("M5", "M6"): "V5", ("M6", "M6"): "M6", ("M6", "M7"): "V6", ("M7", "M7"): "M7",
         ("M7", "M8"): "V7", ("M8", "M8"): "M8", ("M8", "M9"): "V8", ("M9", "M9"): "M9"}


def parse_script(path):
    text = open(path).read()
    ohms = re.search(r'set ::so::ohms \[list (.*?)\]\n', text)
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    sources = [tuple(int(v) / 1000.0 for v in box) for box in
               re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)]
    if not ohms or not volts or not sources:
        sys.exit("ir_path: no resistances, voltage or sources in the analysis script")
    values = ohms.group(1).replace('"', '').split()
    return {k: float(v) for k, v in zip(values[0::2], values[1::2])}, float(volts.group(1)), sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="sign-off's ir folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--node", required=True, help="LAYER,X,Y of the worst node")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--area", default=None, help="X1,Y1,X2,Y2 of a partition, to list where its current enters")
    args = parser.parse_args()
    ohms, volts, sources = parse_script(f"{args.dir}/{args.net}.tcl")

    # Read the segments of M5 and above
    print(f"ir_path: reading {args.net}.current.csv", flush=True)
    edges = defaultdict(list)
    per_pair = defaultdict(int)
    rows = []
    with open(f"{args.dir}/{args.net}.current.csv") as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip().split(",")
            if len(fields) != 7:
                sys.exit(f"ir_path: unparsed line: {line!r}")
            if fields[0] not in WIDTH or fields[3] not in WIDTH:
                continue
            rows.append(fields)
            if fields[0] != fields[3]:
                per_pair[(fields[0], fields[3])] += 1
    print(f"ir_path: {len(rows)} segments on M5 to M9", flush=True)

    # List where a partition's current enters the grid
    # A segment on M5 whose ends differ in x joins a node of a partition's
    # supply pin to the nearest node of the grid.
    if args.area:
        x1, y1, x2, y2 = (float(v) for v in args.area.split(","))
        feeds = defaultdict(lambda: [0, 0.0])
        for fields in rows:
            if fields[0] != "M5" or fields[3] != "M5" or fields[1] == fields[4]:
                continue
            if not (x1 <= float(fields[1]) <= x2 and y1 <= float(fields[2]) <= y2):
                continue
            feeds[fields[5]][0] += 1
            feeds[fields[5]][1] += float(fields[6])
        total = sum(current for _, current in feeds.values())
        if not feeds:
            sys.exit("ir_path: no feed segments in the area")
        print(f"feeds into the grid in {args.area}: {total * 1000:.1f} mA")
        for y, (count, current) in sorted(feeds.items(), key=lambda item: float(item[0])):
            print(f"  pin nodes at y {y}: {count} segments, {current * 1000:.1f} mA ({100 * current / total:.1f}%)")

    # Count the net's vias of each pair in the DEF, to share each via's cuts among its segments
    via_count = defaultdict(int)
    names = {"VIA56": ("M5", "M6"), "via6_7": ("M6", "M7"), "via7_8": ("M7", "M8"), "via8_9": ("M8", "M9")}
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                net = ""
            elif line.startswith("END SPECIALNETS"):
                break
            elif net is not None:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                if net == args.net:
                    for name, pair in names.items():
                        if re.search(r"\b" + name, line):
                            via_count[pair] += 1
    print(f"ir_path: vias of {args.net}: " + ", ".join(f"{a}-{b} {n}" for (a, b), n in via_count.items()), flush=True)
    for fields in rows:
        a = (fields[0], fields[1], fields[2])
        b = (fields[3], fields[4], fields[5])
        current = float(fields[6])
        if fields[0] == fields[3]:
            length = abs(float(fields[1]) - float(fields[4])) + abs(float(fields[2]) - float(fields[5]))
            resistance = ohms[fields[0]] * length / WIDTH[fields[0]]
        else:
            pair = (fields[0], fields[3])
            resistance = ohms[STAGE[pair]] / CUTS[pair] * per_pair[pair] / via_count[pair]
        drop = current * resistance
        stage = STAGE[(fields[0], fields[3])]
        if stage == "M5" and fields[1] != fields[4]:
            stage = "pin"
        edges[a].append((b, drop, current, resistance, stage))
        edges[b].append((a, drop, current, resistance, stage))

    # Start from every M9 node inside a source box
    distance = {}
    previous = {}
    heap = []
    for node in edges:
        if node[0] != "M9":
            continue
        x, y = float(node[1]), float(node[2])
        if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in sources):
            distance[node] = 0.0
            heap.append((0.0, node))
    heapq.heapify(heap)
    print(f"ir_path: {len(heap)} source nodes", flush=True)
    target = tuple(args.node.split(","))
    while heap:
        dist, node = heapq.heappop(heap)
        if dist > distance[node]:
            continue
        if node == target:
            break
        for other, drop, current, resistance, stage in edges[node]:
            if dist + drop < distance.get(other, 1e9):
                distance[other] = dist + drop
                previous[other] = (node, drop, current, resistance, stage)
                heapq.heappush(heap, (dist + drop, other))
    if target not in distance:
        sys.exit(f"ir_path: node {args.node} not reached")

    # Walk back to the source
    print(f"ir_path: drop at {args.node}: {distance[target] * 1000:.2f} mV ({100 * distance[target] / volts:.2f}%)")
    split = defaultdict(float)
    node = target
    path = []
    while node in previous:
        parent, drop, current, resistance, stage = previous[node]
        path.append((node, parent, drop, current, resistance, stage))
        split[stage] += drop
        node = parent
    print("path, from the worst node to the source:")
    for node, parent, drop, current, resistance, stage in path:
        print(f"  {stage:3s} {node[0]} ({node[1]}, {node[2]}) -> {parent[0]} ({parent[1]}, {parent[2]})"
              f"  I {current * 1000:8.3f} mA  R {resistance:7.3f} ohm  dV {drop * 1000:7.3f} mV")
    print("split by stage:")
    for stage in ["pin", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]:
        print(f"  {stage}: {split[stage] * 1000:.2f} mV")


if __name__ == "__main__":
    main()
