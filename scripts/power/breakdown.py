#!/usr/bin/env python3
# Power breakdown of a sign-off run
import argparse
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock|test_clock)")
CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE_CELLS = re.compile(r"^ICG")
TOLERANCE_MW = 0.05


def fail(message):
    print(f"breakdown: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        return report, float(figures["power_mw"]), float(figures["workload_ns"])
    except (ValueError, KeyError) as error:
        fail(f"{path} has no power figures ({error})")


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error})")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the parts do not sum to the total")
            rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = False
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if trailer:
                continue
            match = setting.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line")
            elif line.startswith("foreach {objects setter}") and activity:
                trailer = True
            else:
                fail(f"{path}:{number}: unparsed line")
    if not trailer:
        fail(f"{path} ends before the lines that apply the activity")
    return activity


def liberty_groups(text, path):
    # Split a Liberty file into nested groups of (kind, name, attributes, children)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    arguments = r'((?:"[^"]*"|[^)"])*)'
    token = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][\w.]*)\s*\(' + arguments + r'\)\s*(?=\{)|'
                       r'([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|'
                       r'([A-Za-z_][\w.]*)\s*\(' + arguments + r'\)\s*;?)')
    # A complex attribute may end without its semicolon, as the SRAM views' tables do
    root = ("library_file", "", {}, [])
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        if match.group(3):
            group = (match.group(3), match.group(4).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            brace = token.match(text, position)
            if not brace or not brace.group(1):
                fail(f"{path}: group {group[0]} without a brace")
            position = brace.end()
        elif match.group(2):
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip().strip('"')
        elif match.group(7):
            stack[-1][2].setdefault(match.group(7), []).append(match.group(8))
        else:
            fail(f"{path}: stray brace")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root[3]


def unit_value(text, path, default_unit):
    match = re.match(r"^\s*([\d.]+)\s*([a-zA-Z]*)\s*$", text)
    if not match:
        fail(f"{path}: unit {text!r}")
    scale = {"": 1.0, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    prefix = match.group(2)[:-len(default_unit)] if match.group(2).lower().endswith(default_unit.lower()) else match.group(2)
    if prefix not in scale:
        fail(f"{path}: unit {text!r}")
    return float(match.group(1)) * scale[prefix]


def read_macros(folder):
    # Clock-pin energy of each macro cell, in pJ a transition
    # Liberty gives internal energy in capacitive_load_unit times voltage_unit
    # squared, as the power check's reader takes it, and the power check
    # averages a pin's rise and fall energies and multiplies by its
    # transitions a second.
    paths = sorted(p for p in os.listdir(os.path.join(folder, "power")) if re.match(r"macro\d+\.lib$", p))
    if not paths:
        fail(f"no macro Liberty in {folder}/power")
    cells = {}
    for name in paths:
        path = os.path.join(folder, "power", name)
        for library in liberty_groups(open(path).read(), path):
            if library[0] != "library":
                continue
            load = library[2].get("capacitive_load_unit")
            if not load:
                fail(f"{path}: no capacitive_load_unit")
            value, unit = (part.strip() for part in load[0].split(","))
            farads = float(value) * {"ff": 1e-15, "pf": 1e-12}[unit.lower()]
            volts = unit_value(library[2].get("voltage_unit", "1V"), path, "V")
            energy_pj = farads * volts * volts / 1e-12
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                clocks = {}
                for pin in cell[3]:
                    if pin[0] != "pin" or pin[2].get("clock") != "true":
                        continue
                    energies = []
                    for power in pin[3]:
                        if power[0] != "internal_power":
                            continue
                        if "when" in power[2]:
                            fail(f"{path}: clock pin {cell[1]}/{pin[1]} has conditional energy")
                        for table in power[3]:
                            numbers = [float(v) for values in table[2].get("values", []) for v in re.findall(r"[-\d.eE+]+", values)]
                            if not numbers:
                                fail(f"{path}: empty table on {cell[1]}/{pin[1]}")
                            if max(numbers) - min(numbers) > 1e-9:
                                fail(f"{path}: {cell[1]}/{pin[1]} energy depends on slew, which this script does not have")
                            energies.append(numbers[0])
                    if energies:
                        clocks[pin[1]] = sum(energies) / len(energies) * energy_pj
                cells[cell[1]] = {"clock_pj": clocks, "library": name, "energy_unit_pj": energy_pj}
    return cells


def read_macro_mw(config_path):
    # Follow the configuration's includes for [power] macro_mw
    need(config_path)
    values = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        try:
            data = tomllib.load(open(need(path), "rb"))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        included = data.get("include", [])
        pending += [os.path.join(ROOT, name) for name in ([included] if isinstance(included, str) else included)]
        values.update(data.get("power", {}).get("macro_mw", {}))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a sign-off output folder, such as build/signoff/acl_port")
    parser.add_argument("--config", help="the level's sign-off configuration (default signoff/NAME.toml)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="report.json of a hardened block (default FOLDER/../CELL/report.json)")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")

    # Read the run
    print(f"breakdown: reading {folder}")
    report, power_mw, workload_ns = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    macros = read_macros(folder)
    config = args.config or os.path.join(ROOT, "signoff", f"{report['name']}.toml")
    macro_mw = read_macro_mw(config)
    print(f"breakdown: {len(rows)} instances, {len(activity)} pin activities, {len(macros)} macro cells, "
          f"macro_mw from {os.path.relpath(config, ROOT)}")

    # Check the table against sign-off's own sums
    internal = sum(row[2] for row in rows)
    switching = sum(row[3] for row in rows)
    leakage = sum(row[4] for row in rows)
    figures = report["figures"]
    for label, value in (("internal", internal), ("switching", switching), ("leakage", leakage)):
        if abs(value - figures[f"{label}_power_mw"]) > 0.01:
            fail(f"instances.tsv gives {value:.3f} mW of {label} power, report.json {figures[label + '_power_mw']:.3f}")
    print(f"breakdown: instances.tsv sums to {internal + switching + leakage:.3f} mW, "
          f"as report.json's internal, switching and leakage figures; power_mw is {power_mw:.3f} mW")

    # Find the hardened blocks
    blocks = {}
    for entry in args.block:
        cell, _, path = entry.partition("=")
        blocks[cell] = path
    for cell in macros:
        sibling = os.path.join(os.path.dirname(os.path.abspath(folder)), cell, "report.json")
        if cell not in blocks and os.path.isfile(sibling) and cell != report["name"]:
            blocks[cell] = sibling
    block_mw = {}
    for cell, path in blocks.items():
        block_report, block_power, _ = read_report(os.path.dirname(path))
        block_mw[cell] = macro_mw.get(cell, block_power)
        print(f"breakdown: hardened block {cell} counts {block_mw[cell]:.3f} mW, from {path}")

    # Rate of the fastest clock, from the ports
    port_rates = [density for name, (density, _) in activity.items() if "." not in name]
    fastest = max(port_rates) / 2.0
    print(f"breakdown: fastest port clock {fastest / 1e9:.4f} GHz (activity), {fastest * workload_ns * 1e-9:.1f} cycles "
          f"in the {workload_ns:.3f} ns workload")

    # Sort the instances
    groups = {}
    counts = {}
    sram_pins = {}
    sram_internal = {}
    clock_by_name = clock_by_activity = 0
    added_mw = {}
    for name, cell, internal_mw, switching_mw, leakage_mw in rows:
        dynamic = internal_mw + switching_mw
        kind = None
        if cell in blocks:
            kind = "hardened blocks"
            dynamic += block_mw[cell]
        elif cell in macros and macros[cell]["clock_pj"]:
            clock_mw = 0.0
            for pin, energy in macros[cell]["clock_pj"].items():
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity for SRAM clock pin {key}")
                pin_mw = energy * 1e-12 * activity[key][0] * 1e3
                entry = sram_pins.setdefault((cell, pin), [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += pin_mw
                entry[2] += activity[key][0] * workload_ns * 1e-9
                clock_mw += pin_mw
            sram_internal.setdefault(cell, [0.0, 0.0])
            sram_internal[cell][0] += internal_mw
            sram_internal[cell][1] += clock_mw
            kind = "SRAM other power"
            dynamic -= clock_mw
        elif cell in macros:
            kind = "other macros"
        elif GATE_CELLS.match(cell):
            kind = "clock gates"
        elif ".u_" in name and re.search(r"clock_mux\.", name):
            kind = "clock muxes"
        elif CLOCK_CELLS.match(cell) and (CLOCK_NAMES.match(name) or activity.get(f"{name}.A", (0.0, 0.0))[0] > 1.05 * fastest):
            kind = "clock buffers and inverters"
            if CLOCK_NAMES.match(name):
                clock_by_name += 1
            else:
                clock_by_activity += 1
        elif SEQUENTIAL_CELLS.match(cell):
            kind = "other sequential cells"
        else:
            kind = "combinational cells"
        if cell in macro_mw and cell not in blocks:
            added_mw[cell] = added_mw.get(cell, 0.0) + macro_mw[cell]
        groups[kind] = groups.get(kind, 0.0) + dynamic
        counts[kind] = counts.get(kind, 0) + 1
        groups["leakage"] = groups.get("leakage", 0.0) + leakage_mw
        counts["leakage"] = len(rows)
    print(f"breakdown: clock buffers and inverters found by name (clkbuf_, clkload, sram_clock, test_clock): "
          f"{clock_by_name}; by an input that toggles more than once a cycle of the fastest clock: {clock_by_activity}")

    # Cross-check the clock-pin power with the macros' internal power
    for cell, (internal_mw, clock_mw) in sorted(sram_internal.items()):
        if clock_mw > internal_mw * 1.0001 + 1e-6:
            fail(f"{cell}: clock pins give {clock_mw:.3f} mW, more than its {internal_mw:.3f} mW of internal power")
        unit = macros[cell]["energy_unit_pj"]
        print(f"breakdown: {cell} clock pins {clock_mw:.3f} mW of {internal_mw:.3f} mW internal "
              f"({internal_mw - clock_mw:.3f} mW on its other pins), energy unit {unit:g} pJ")

    # Print the groups
    lines = []
    for (cell, pin), (number, pin_mw, edges) in sorted(sram_pins.items()):
        energy = macros[cell]["clock_pj"][pin]
        lines.append((f"SRAM clock pins, {cell} {pin}", number, pin_mw,
                      f"{energy:.3f} pJ an edge, {edges / number:.0f} edges a pin"))
    for kind in ("SRAM other power", "hardened blocks", "other macros", "clock buffers and inverters", "clock gates",
                 "clock muxes", "other sequential cells", "combinational cells", "leakage"):
        if kind in groups:
            lines.append((kind, counts[kind], groups[kind], ""))
    for cell, value in sorted(added_mw.items()):
        lines.append((f"limits' macro_mw, {cell}", round(value / macro_mw[cell]), value, f"{macro_mw[cell]} mW each"))
    total = sum(line[2] for line in lines)
    print()
    print(f"{'group':46} {'count':>7} {'mW':>10}  note")
    for label, number, value, note in lines:
        print(f"{label:46} {number:>7} {value:>10.3f}  {note}")
    print(f"{'sum':46} {'':>7} {total:>10.3f}")
    print(f"{'report.json power_mw':46} {'':>7} {power_mw:>10.3f}")
    if blocks:
        own = power_mw - sum(block_mw[row[1]] for row in rows if row[1] in blocks)
        print(f"{'own power without the hardened blocks':46} {'':>7} {own:>10.3f}")
    print()

    # Close the sum
    if math.isnan(total) or abs(total - power_mw) > TOLERANCE_MW:
        fail(f"the groups sum to {total:.3f} mW, report.json's power_mw is {power_mw:.3f} mW")
    for note in report["checks"].get("power", {}).get("notes", []):
        match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match and match.group(1) in block_mw and abs(block_mw[match.group(1)] - float(match.group(2))) > 0.05:
            fail(f"{match.group(1)} counts {block_mw[match.group(1)]:.3f} mW here, sign-off says {match.group(2)} mW")
    print(f"breakdown: PASS, the groups close to {power_mw:.3f} mW within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
