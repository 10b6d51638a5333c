#!/usr/bin/env python3
# Partition budget constraints

import argparse
import json
import pathlib
import re
import statistics
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
import flat_results  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
parser.add_argument("--modes", required=True, help="MODE=SDC pairs of the partition's constraints, the functional mode first")
parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
parser.add_argument("--partition-limits", required=True)
parser.add_argument("--top-limits", required=True)
parser.add_argument("--top-run", required=True)
parser.add_argument("--partition-run", required=True)
parser.add_argument("--setup", default="func:SS")
parser.add_argument("--hold", default="func:SS func:FF")
parser.add_argument("--corners", default="func:SS func:TT func:FF")
parser.add_argument("--boundary", default="func:SS func:TT func:FF shift:SS shift:FF")
parser.add_argument("--partitions", default="u_port0 u_port1 u_port2 u_port3")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

partitions = arguments.partitions.split()
generator = "scripts/budgets/write_budget_sdc.py"


def fail(message):
    print(f"budgets: FAIL, {message}")
    sys.exit(1)


def number(value):
    return f"{value:g}"


def spoken(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# Read the budgets of each mode from the partition's constraints
# Each port group keeps the port list and the order of its SDC lines.
modes = {}
for pair in arguments.modes.split():
    mode, _, path = pair.partition("=")
    print(f"budgets: reading {mode} budgets from {path}")
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    clock = re.search(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports (\S+)\]", text, re.M)
    setup = re.search(r"^set_clock_uncertainty -setup ([\d.]+)", text, re.M)
    hold = re.search(r"^set_clock_uncertainty -hold ([\d.]+)", text, re.M)
    case = re.search(r"^set_case_analysis (\d) \[get_ports scan_en\]", text, re.M)
    driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", text, re.M)
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", text, re.M)
    if not (clock and setup and hold and case and driver and load):
        fail(f"{path} lacks a clock, an uncertainty, the scan_en case, a driver or a load")
    groups = {}
    for kind, side, value, braced, single in re.findall(
            r"^set_(input|output)_delay \{\*\}\$\w+ -(max|min) ([\d.]+) \[get_ports (?:\{([^}]+)\}|(\S+))\]", text, re.M):
        groups.setdefault((kind, (braced or single).strip()), {})[side] = float(value)
    if not groups:
        fail(f"{path} sets no port delay")
    for (kind, ports), budget in groups.items():
        if set(budget) != {"max", "min"}:
            fail(f"{path} gives {ports} no -max or no -min {kind} delay")
        print(f"budgets:   {kind:6} {ports:40} max {number(budget['max'])} ps, min {number(budget['min'])} ps")
    modes[mode] = {
        "clock": clock.group(1), "period": float(clock.group(2)), "clock_port": clock.group(3),
        "setup": float(setup.group(1)), "hold": float(hold.group(1)), "scan_en": case.group(1),
        "driver": driver.group(1), "driver_pin": driver.group(2), "load": float(load.group(1)), "groups": groups,
    }
functional = next(iter(modes))
function = modes[functional]


# Find the budget group of a partition port in the functional mode
def pattern_of(port):
    for kind, ports in function["groups"]:
        for name in ports.split():
            if re.fullmatch(re.escape(name).replace(r"\*", r"\d+"), port):
                return kind, name
    return None, None


# Read the clock arrivals and the pin times of each functional session
sessions = {}
for name in dict.fromkeys(arguments.corners.split() + arguments.setup.split() + arguments.hold.split()):
    print(f"budgets: reading flat session {name}")
    try:
        path = flat_results.session(arguments.flat, name)
        clocks = flat_results.table(path / "clock_pins.tsv", ["early_ps", "late_ps"])
        pins = flat_results.table(path / "partition_pins.tsv",
                                  ["max_arrival_ps", "min_arrival_ps", "max_required_ps", "min_required_ps"])
    except flat_results.Missing as error:
        fail(str(error))
    arrivals = {}
    for row in clocks:
        if row["level"] in partitions:
            if row["early_ps"] is None or row["late_ps"] is None:
                fail(f"{name}: {row['pin']} has no clock arrival")
            local = row["pin"][len(row["level"]) + 1:]
            arrivals.setdefault(row["level"], {})[local] = (row["early_ps"], row["late_ps"])
    missing = [instance for instance in partitions if not arrivals.get(instance)]
    if missing:
        fail(f"{name}: no register clock arrivals for {' '.join(missing)}")
    sessions[name] = {"arrivals": arrivals, "pins": pins}

# Take the mean register clock arrival of each copy
for name, session in sessions.items():
    session["mean"] = {}
    for instance, arrivals in session["arrivals"].items():
        early = statistics.mean(value[0] for value in arrivals.values())
        late = statistics.mean(value[1] for value in arrivals.values())
        session["mean"][instance] = (early, late)
        print(f"budgets: {name} {instance} mean register clock arrival {early:.1f} early, {late:.1f} late (ps)")

# Pick the register nearest that mean in every copy and corner
# Each register counts midway between its early and late arrival.
corners = arguments.corners.split()
registers = set.intersection(*(set(sessions[name]["arrivals"][instance])
                               for name in corners for instance in partitions))
if not registers:
    fail("no register is clocked in every copy and corner")
offsets = {}
for register in registers:
    worst = 0.0
    for name in corners:
        for instance in partitions:
            early, late = sessions[name]["arrivals"][instance][register]
            mean_early, mean_late = sessions[name]["mean"][instance]
            worst = max(worst, abs((early + late) / 2 - (mean_early + mean_late) / 2))
    offsets[register] = worst
reference = min(sorted(offsets), key=lambda register: offsets[register])
print(f"budgets: reference register {reference}, at most {offsets[reference]:.2f} ps from the mean")

# Measure the clock tree of each corner
tree = {}
for name in corners:
    late = {instance: [value[1] for value in sessions[name]["arrivals"][instance].values()] for instance in partitions}
    means = [sessions[name]["mean"][instance][1] for instance in partitions]
    skew = max(max(late[first]) - min(late[second]) for first in partitions for second in partitions if first != second)
    tree[name] = {"mean_low": min(means), "mean_high": max(means),
                  "latest": max(max(values) for values in late.values()), "skew": skew}
    print(f"budgets: {name} register mean {min(means):.1f} to {max(means):.1f} ps, latest "
          f"{tree[name]['latest']:.1f} ps, skew across partitions {skew:.1f} ps")

# Measure what the top takes of each functional budget
# Inputs count from the late mean for setup and the early mean for hold,
# outputs from the capturing edge, as the budget check does.
used = {}
for name, session in sessions.items():
    for row in session["pins"]:
        instance, port, kind = row["instance"], row["port"], row["direction"]
        group_kind, pattern = pattern_of(port)
        if pattern is None or group_kind != kind or instance not in session["mean"]:
            continue
        budget = next(value for (budget_kind, ports), value in function["groups"].items()
                      if budget_kind == kind and pattern in ports.split())
        early, late = session["mean"][instance]
        taken = []
        if name in arguments.setup.split() and row["max_arrival_ps"] is not None and row["max_required_ps"] is not None:
            if kind == "input":
                taken.append(("max", row["max_arrival_ps"] - late))
            else:
                taken.append(("max", function["period"] + early - function["setup"] - row["max_required_ps"]))
        if name in arguments.hold.split() and row["min_arrival_ps"] is not None and row["min_required_ps"] is not None:
            if kind == "input":
                taken.append(("min", row["min_arrival_ps"] - early))
            else:
                taken.append(("min", late + function["hold"] - row["min_required_ps"]))
        for side, value in taken:
            margin = budget[side] - value if side == "max" else value - budget[side]
            key = (kind, pattern, side)
            if key not in used or margin < used[key][1]:
                used[key] = (value, margin, f"{name} {instance}/{port}")
if not used:
    fail("no partition pin is timed across the boundary")
for key, (value, margin, where) in sorted(used.items()):
    print(f"budgets: {key[0]:6} {key[1]:14} {key[2]} top takes {value:7.1f} ps, margin {margin:6.1f} ps at {where}")
least = min(used.values(), key=lambda entry: entry[1])


# Read the worst slack through the partition pins of a session
def boundary_slack(name):
    path = flat_results.session(arguments.flat, name) / "boundary_paths.txt"
    if not path.exists():
        raise flat_results.Missing(f"{path} is missing")
    text = path.read_text()
    found = {}
    for side in ("setup", "hold"):
        section = re.search(rf"== {side}, worst paths through the partition pins\n(.*?)(?=\n== |\Z)", text, re.S)
        ends = re.findall(r"^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)",
                          section.group(1), re.M) if section else []
        if not ends:
            raise flat_results.Missing(f"{path} has no {side} endpoint")
        found[side] = min(float(slack) for slack in ends)
    return found


boundary = {}
for name in arguments.boundary.split():
    try:
        boundary[name] = boundary_slack(name)
    except flat_results.Missing as error:
        fail(str(error))
    print(f"budgets: {name} worst slack through the partition pins: setup {boundary[name]['setup']:.1f} ps, "
          f"hold {boundary[name]['hold']:.1f} ps")

# Read the partition's own figures and the drop shares
print(f"budgets: reading {arguments.partition_report}")
try:
    report = json.loads(pathlib.Path(arguments.partition_report).read_text())
    partition_limits = tomllib.loads(pathlib.Path(arguments.partition_limits).read_text())
    top_limits = tomllib.loads(pathlib.Path(arguments.top_limits).read_text())
    figures = report["figures"]
    power = figures["power_mw"]
    power_corner = next(re.search(r"corner (\w+)", item["text"]).group(1)
                        for item in report["checks"]["power"]["items"] if item["name"] == "total")
    macro_power = figures["macro_power_mw"]
    own_tree = {name: figures[f"clock_arrival_{function['clock']}_{name.replace(':', '_')}_ns"] * 1000 for name in corners}
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        rail = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %", item["text"])
        if rail and value:
            drops[rail.group(1)] = float(value.group(1))
    partition_share = partition_limits["limits"]["ir_drop_pct"]
    top_share = top_limits["limits"]["ir_drop_pct"]
except (OSError, KeyError, ValueError, AttributeError, StopIteration) as error:
    fail(f"cannot read the partition's figures or the limits: {error!r}")
if report.get("verdict") != "PASS":
    fail(f"{arguments.partition_report} gives {report.get('verdict')}, not PASS")
if not drops:
    fail(f"{arguments.partition_report} has no drop per rail")
print(f"budgets: partition {power:.1f} mW, drop {', '.join(f'{rail} {value:.2f}%' for rail, value in drops.items())}, "
      f"shares {number(partition_share)}% and {number(top_share)}%")

# Write the constraints
lines = [
    f"# acl_port budgets, generated by {generator} from top run {arguments.top_run} with partition run "
    f"{arguments.partition_run}",
    "",
    "# Pick the mode",
    "# Set budget_mode to shift before you read this file to time scan shift.",
    "if {![info exists ::budget_mode]} {",
    f"  set ::budget_mode {functional}",
    "}",
    "if {$::budget_mode ni {" + " ".join(modes) + "}} {",
    "  error \"budget_mode is $::budget_mode, not one of " + ", ".join(modes) + "\"",
    "}",
]
descriptions = {
    ("input", "res_ready"): "Result ready, which drives the egress advance directly",
    ("input", None): "Link and scan inputs, registered at the pins",
    ("output", None): "Link and scan outputs, registered at the pins",
}
for mode, settings in modes.items():
    clock = settings["clock"]
    lines += [
        "",
        f"if {{$::budget_mode eq \"{mode}\"}} {{",
        "",
        f"  # {clock} at the {settings['clock_port']} pin",
        f"  create_clock -name {clock} -period {number(settings['period'])} [get_ports {settings['clock_port']}]",
        f"  set_clock_uncertainty -setup {number(settings['setup'])} [get_clocks {clock}]",
        f"  set_clock_uncertainty -hold {number(settings['hold'])} [get_clocks {clock}]",
        f"  set_propagated_clock [get_clocks {clock}]",
        "",
        f"  # Hold scan_en at {settings['scan_en']} in this mode",
        f"  set_case_analysis {settings['scan_en']} [get_ports scan_en]",
        "",
        "  # Port drivers and loads",
        f"  set_driving_cell -lib_cell {settings['driver']} -pin {settings['driver_pin']} [all_inputs]",
        f"  set_load {number(settings['load'])} [all_outputs]",
        "",
        "  # Derates, as at sign-off",
        "  # The SRAM views are typical only, so their delays carry twice the derate",
        "  # and their setup and hold checks both grow by 10%.",
        "  set_timing_derate -early 0.95",
        "  set_timing_derate -late 1.05",
        "  set memories [get_lib_cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}]",
        "  set_timing_derate -early 0.90 -cell_delay $memories",
        "  set_timing_derate -late 1.10 -cell_delay $memories",
        "  set_timing_derate -early 1.10 -cell_check $memories",
        "  set_timing_derate -late 1.10 -cell_check $memories",
        "",
        "  # Take the register that the budgets count from",
        "  # Every port budget counts from the mean clock arrival at the partition's",
        f"  # registers. This register is clocked within {offsets[reference]:.1f} ps of that mean in all",
        f"  # four copies at {spoken([name.split(':')[1] for name in corners])} on {arguments.top_run}.",
        f"  set reference [get_pins {{{reference}}}]",
    ]
    if mode == functional:
        lines += [
            "",
            f"  # Clock tree in the top on {arguments.top_run}, late arrival from u_pll/clk_out (ps)",
            "  #   corner  register mean   latest register  skew across partitions  own tree from clk",
        ]
        for name in corners:
            figures_of = tree[name]
            mean = f"{figures_of['mean_low']:.1f} to {figures_of['mean_high']:.1f}"
            lines.append(f"  #   {name.split(':')[1]:6}  {mean:14}  {figures_of['latest']:15.1f}  "
                         f"{figures_of['skew']:22.1f}  {own_tree[name]:17.1f}")
        lines += [
            "  # The own tree is the partition's mean register arrival from its clk pin,",
            f"  # midway between early and late, at its sign-off ({arguments.partition_run}).",
            "  # Limits: insertion 650 ps, skew across partitions 120 ps.",
        ]
    for (kind, ports), budget in settings["groups"].items():
        names = ports.split()
        key = (kind, "res_ready") if names == ["res_ready"] else (kind, None)
        lines += ["", f"  # {descriptions[key]}"]
        if mode == functional:
            lines.append(f"  # The top's use on {arguments.top_run} (setup at SS, hold at SS and FF) and the margin (ps)")
            lines.append("  #   port          max use  margin  min use  margin")
            for name in names:
                row = f"  #   {name:12}"
                for side in ("max", "min"):
                    if (kind, name, side) in used:
                        value, margin, _ = used[(kind, name, side)]
                        row += f" {value:8.1f} {margin:7.1f}"
                    else:
                        row += f" {'untimed':>8} {'':7}"
                lines.append(row.rstrip())
        lines += [
            f"  set_{kind}_delay -clock {clock} -reference_pin $reference -max {number(budget['max'])} [get_ports {{{ports}}}]",
            f"  set_{kind}_delay -clock {clock} -reference_pin $reference -min {number(budget['min'])} [get_ports {{{ports}}}]",
        ]
    if mode == functional:
        lines += [
            "",
            "  # The top times the scan data for hold alone in this mode, because every",
            "  # scan flop ignores SI while scan_en is low and each chain ends on a gate",
            "  # with scan_en, so the setup budget of scan_in and scan_out goes untimed.",
        ]
    if mode != functional:
        lines += ["", "  # The budget check measures the top's use in the functional mode only."]
    slack = [f"{name.split(':')[1]} setup {boundary[name]['setup']:.1f}, hold {boundary[name]['hold']:.1f}"
             for name in arguments.boundary.split() if name.split(":")[0] == mode]
    if slack:
        lines += ["", f"  # Worst flat slack through the partition pins on {arguments.top_run} (ps)",
                  f"  #   {'; '.join(slack)}"]
    lines += ["", "}"]
lines += [
    "",
    "# Supply budget",
    f"# The partition draws {power:.1f} mW at {power_corner} in the sign-off workload ({arguments.partition_run}), {macro_power:.1f} mW of",
    "# it in the SRAMs, whose views are typical only, so both figures are estimates.",
    f"# Its share of the {number(partition_share + top_share)}% static drop of each core rail is {number(partition_share)}% of 0.7 V, from its M5",
    f"# supply pins to its cells; {arguments.partition_run} reads "
    + ", ".join(f"{rail} {value:.2f}%" for rail, value in drops.items()) + ".",
    f"# The top keeps {number(top_share)}% from the bumps to the partition's supply pins.",
    "",
    f"# Least margin of any budget on {arguments.top_run}: {least[1]:.1f} ps ({least[2]})",
]
out = pathlib.Path(arguments.out)
out.write_text("\n".join(lines) + "\n")
print(f"budgets: wrote {out}, {len(lines)} lines, least margin {least[1]:.1f} ps at {least[2]}")
