#!/usr/bin/env python3
# Hand-off views read back

import argparse
import concurrent.futures
import filecmp
import glob
import os
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="hand-off folder with one folder a level")
parser.add_argument("--work", required=True)
parser.add_argument("--levels", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--blocks", default="", help="cells that a level instantiates and whose views the hand-off carries")
parser.add_argument("--kit-macros", default="", help="kit macros whose Liberty the partition netlist needs")
parser.add_argument("--copied", default="", help="folders whose files the hand-off carries as they stand")
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--timer", default="sta")
parser.add_argument("--layout-reader", default="openroad")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()

folder = pathlib.Path(arguments.folder)
work = pathlib.Path(arguments.work)
script_dir = pathlib.Path(__file__).resolve().parent
levels = arguments.levels.split()
blocks = arguments.blocks.split()
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
lines = []
failures = []


# Count a noun
def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# Give one view's verdict
def verdict(name, problems, summary):
    if problems:
        lines.append(f"handoff-check: {name}: FAIL, {'; '.join(problems)}")
        failures.append(name)
    else:
        lines.append(f"handoff-check: {name}: PASS, {summary}")


# Run one session and keep its output
def session(job):
    name, command, environment = job
    log = work / (name.replace("/", "_") + ".log")
    session_dir = work / name.replace("/", "_")
    session_dir.mkdir(parents=True, exist_ok=True)
    full = dict(os.environ)
    full.update(environment)
    full["WORK_DIR"] = str(session_dir)
    try:
        result = subprocess.run(command, env=full, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = f"timed out after {arguments.timeout} s\n"
        status = -1
    log.write_text(output)
    done = status == 0 and "view: done" in output.splitlines()
    return name, done, status, output


def timer(script):
    return [arguments.timer, "-no_init", "-no_splash", "-exit", str(script_dir / script)]


def reader(script):
    return [arguments.layout_reader, "-no_init", "-no_splash", "-exit", str(script_dir / script)]


# Say why a session gave nothing
def reason(status, output):
    errors = [line for line in output.splitlines() if re.search(r"\b(ERROR|Error)\b", line)]
    if errors:
        return errors[0].strip()[:160]
    tail = output.strip().splitlines()[-1:] or ["no output"]
    return f"the session ended with {status}: {tail[0][:160]}"


# Compare pins with a reference
# Directions count only where the reference has one, which a black box has not.
def compare_pins(view_pins, reference, what):
    problems = []
    missing = sorted(set(reference) - set(view_pins))
    extra = sorted(set(view_pins) - set(reference))
    if missing:
        problems.append(f"{len(missing)} of the {what} missing ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{count(len(extra), 'pin')} beyond the {what} ({', '.join(extra[:4])})")
    turned = sorted(pin for pin in set(view_pins) & set(reference)
                    if reference[pin] is not None and view_pins[pin] != reference[pin])
    if turned:
        problems.append(f"{count(len(turned), 'pin')} of the wrong direction ({', '.join(f'{pin} {view_pins[pin]}' for pin in turned[:4])})")
    return problems


# Read the nominal conditions that a Liberty file states
def nominal(path):
    found = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            if re.match(r"\s*cell\s*\(", line):
                break
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


# Run sessions a few side by side
def run_all(jobs):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, done, status, output in pool.map(session, jobs):
            results[name] = (done, status, output)
            print(f"handoff-check: read {name}{'' if done else ' (failed)'}", flush=True)
    return results


# Read the netlists first, for their ports and the pins of their blocks
work.mkdir(parents=True, exist_ok=True)
print(f"handoff-check: reading the hand-off of {', '.join(levels)}", flush=True)
results = run_all([(f"{level}/{level}.v", timer("check_netlist.tcl"),
                    {"NETLIST": str(folder / level / f"{level}.v"), "LEVEL": level, "BLOCKS": " ".join(blocks)})
                   for level in levels])
ports = {}
block_pins = {}
netlist_lines = {}
for level in levels:
    name = f"{level}/{level}.v"
    done, status, output = results[name]
    found = {}
    pins = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "port":
            found[words[1]] = words[2]
        elif len(words) == 3 and words[0] == "block":
            pins.setdefault(words[1], {})[words[2]] = None
    problems = []
    if not done:
        problems.append(reason(status, output))
    elif not found:
        problems.append("no ports")
    ports[level] = found
    block_pins[level] = pins
    netlist_lines[name] = (problems, f"{len(found)} ports")

# Hold each hardened block's instance pins to its own netlist's ports
for level in levels:
    name = f"{level}/{level}.v"
    problems, summary = netlist_lines[name]
    for block, names in sorted(block_pins[level].items()):
        if ports.get(block):
            problems += [f"{block} instance: {problem}" for problem in compare_pins(ports[block], names, "instance pins")]
            summary += f", {len(names)} pins on {block} as its netlist"
        else:
            summary += f", {len(names)} pins on {block}"
    verdict(name, problems, summary)


# Find a block's folder: its own level's, else the one that carries its abstract
def block_folder(block):
    for level in levels:
        if level == block or (folder / level / f"{block}.lef").exists():
            return folder / level
    return None


# List the views of each level
jobs = []
views = []
for level in levels:
    level_dir = folder / level
    for cell in [level] + [block for block in blocks if block != level and (level_dir / f"{block}.lef").exists()]:
        lef = level_dir / f"{cell}.lef"
        views.append((level, cell, "lef", lef, None))
        jobs.append((f"{level}/{lef.name}", reader("check_lef.tcl"),
                     {"TECH_LEF": arguments.tech_lef, "VIEW": str(lef), "CELL": cell}))
        for suffix, tag in CORNERS.items():
            lib = level_dir / f"{cell}_{suffix}.lib"
            kit = sorted(glob.glob(f"{arguments.lib_dir}/asap7sc7p5t_INVBUF_RVT_{tag}_nldm_*.lib*"))
            views.append((level, cell, "lib", lib, suffix))
            jobs.append((f"{level}/{lib.name}", timer("check_lib.tcl"),
                         {"VIEW": str(lib), "CELL": cell, "KIT_LIB": kit[0] if kit else "none"}))

    # Read each mode's constraints at the slow and the fast corner, with the kit's cells and the blocks' views
    for tag in ("SS", "FF"):
        libraries = []
        for vt in ("RVT", "LVT", "SLVT"):
            libraries += sorted(path for path in glob.glob(f"{arguments.lib_dir}/asap7sc7p5t_*_{vt}_{tag}_nldm_*.lib*")
                                if "FAKE" not in path)
        libraries += [f"{arguments.lib_dir}/{macro}.lib" for macro in arguments.kit_macros.split()]
        for block in block_pins[level]:
            block_dir = block_folder(block)
            libraries.append(str(block_dir / f"{block}_{tag.lower()}.lib") if block_dir else f"{block}_{tag.lower()}.lib")
        for mode in arguments.modes.split():
            sdc = level_dir / f"{level}.{mode}.sdc"
            jobs.append((f"{level}/{sdc.name}@{tag}", timer("check_sdc.tcl"),
                         {"VIEW": str(sdc), "NETLIST": str(level_dir / f"{level}.v"), "LEVEL": level, "LIBS": " ".join(libraries)}))
    for mode in arguments.modes.split():
        views.append((level, level, "sdc", level_dir / f"{level}.{mode}.sdc", mode))
results.update(run_all(jobs))

# Take each abstract's pins
lef_pins = {}
for level, cell, kind, path, _ in views:
    if kind != "lef":
        continue
    name = f"{level}/{path.name}"
    done, status, output = results[name]
    problems = []
    signal = {}
    supplies = []
    macro = None
    for line in output.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "pin":
            if words[3] in ("power", "ground"):
                supplies.append(f"{words[1]} {words[3]}")
            else:
                signal[words[1]] = words[2]
        elif len(words) == 4 and words[0] == "macro":
            macro = words[1:]
    lef_pins[(level, cell)] = signal
    if not done:
        problems.append(reason(status, output))
    else:
        reference = ports[level] if cell == level else block_pins[level].get(cell, {})
        problems += compare_pins(signal, reference, "netlist ports" if cell == level else "instance pins")
        if macro and macro[0] != "BLOCK":
            problems.append(f"class {macro[0]}, not BLOCK")
        if not any(supply.endswith(" power") for supply in supplies) or not any(supply.endswith(" ground") for supply in supplies):
            problems.append(f"supply pins {', '.join(supplies) or 'none'}, not a power and a ground")
    size = f"{float(macro[1]):.2f} x {float(macro[2]):.2f} um, " if macro else ""
    verdict(name, problems, f"{size}{len(signal)} signal pins as the {'netlist' if cell == level else 'instance'}, "
            f"supplies {', '.join(supply.split()[0] for supply in supplies)}")

# Take each timing view's pins, conditions and clock-to-output
arrivals = {}
lib_lines = {}
for level, cell, kind, path, suffix in views:
    if kind != "lib":
        continue
    name = f"{level}/{path.name}"
    done, status, output = results[name]
    problems = []
    pins = {}
    library = conditions = kit = None
    arcs = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "pin":
            pins[words[1]] = words[2]
        elif len(words) == 2 and words[0] == "library":
            library = words[1]
        elif words[:1] == ["conditions"]:
            conditions = words[1:]
        elif words[:1] == ["kit"]:
            kit = words[2:]
        elif len(words) == 4 and words[0] == "arrival":
            arcs[(words[1], words[2])] = float(words[3])
    arrivals[(level, cell, suffix)] = arcs if done else None
    summary = ""
    if not done:
        problems.append(reason(status, output))
    else:
        if library != path.stem:
            problems.append(f"library {library}, not {path.stem}")
        if cell == level:
            problems += compare_pins(pins, ports[level], "netlist ports")
        else:
            problems += compare_pins(pins, block_pins[level].get(cell, {}), "instance pins")
            problems += [f"against its abstract: {problem}" for problem in compare_pins(pins, lef_pins.get((level, cell), {}), "abstract pins")]

        # Hold the stated corner to the kit's cells of that corner
        stated = nominal(path)
        if conditions and conditions != ["none"]:
            stated = {"voltage": float(conditions[0]), "temperature": float(conditions[1])}
        if not kit or kit == ["none"]:
            problems.append(f"no kit conditions for {CORNERS[suffix]}")
        elif set(stated) != {"voltage", "temperature"}:
            problems.append("states no voltage and temperature")
        elif abs(stated["voltage"] - float(kit[0])) > 1e-4 or abs(stated["temperature"] - float(kit[1])) > 1e-3:
            problems.append(f"states {stated['voltage']:g} V and {stated['temperature']:g} C, "
                            f"but {CORNERS[suffix]} is {float(kit[0]):.2f} V and {float(kit[1]):g} C")
        if set(stated) == {"voltage", "temperature"}:
            summary = f"corner {CORNERS[suffix]} ({stated['voltage']:.2f} V, {stated['temperature']:g} C), "
        summary += f"{len(pins)} pins as the {'netlist' if cell == level else 'instance and abstract'}, {count(len(arcs), 'clock-to-output arc')}"
    lib_lines[name] = (problems, summary)

# Hold each fast view's clock-to-output below the slow view's, arc by arc
for (level, cell, suffix), arcs in arrivals.items():
    if suffix != "ff":
        continue
    name = f"{level}/{cell}_ff.lib"
    problems, summary = lib_lines[name]
    slow = arrivals.get((level, cell, "ss"))
    if arcs is None or slow is None:
        if arcs is not None:
            problems.append("no slow view to compare with")
    elif not slow or not arcs:
        problems.append(f"no clock-to-output arcs to compare ({len(arcs)} fast, {len(slow)} slow)")
    else:
        unmatched = sorted(set(arcs) ^ set(slow))
        if unmatched:
            problems.append(f"{len(unmatched)} arcs in one of the fast and slow views only ({', '.join(' to '.join(arc) for arc in unmatched[:3])})")
        common = sorted(set(arcs) & set(slow))
        late = [arc for arc in common if arcs[arc] >= slow[arc]]
        if late:
            arc = max(late, key=lambda arc: arcs[arc] / slow[arc])
            problems.append(f"clock-to-output not below SS on {len(late)} of {len(common)} arcs "
                            f"({arc[0]} to {arc[1]}: {arcs[arc]:.1f} ps, SS {slow[arc]:.1f} ps)")
        elif common:
            ratio = max(arcs[arc] / slow[arc] for arc in common)
            summary += f", each below SS (largest ratio {ratio:.2f})"
    lib_lines[name] = (problems, summary)
for name, (problems, summary) in lib_lines.items():
    verdict(name, problems, summary)

# Read each mode's constraints in plain sessions
for level, cell, kind, path, mode in views:
    if kind != "sdc":
        continue
    name = f"{level}/{path.name}"
    problems = []
    clocks = {}
    for tag in ("SS", "FF"):
        done, status, output = results[f"{name}@{tag}"]
        if not done:
            problems.append(f"at {tag}: {reason(status, output)}")
            continue
        inside = False
        messages = []
        for line in output.splitlines():
            if line == "sdc: start":
                inside = True
            elif line == "sdc: end":
                inside = False
            elif inside and re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line):
                messages.append(line.strip())
            elif line.startswith("clocks "):
                clocks[tag] = int(line.split()[1])
        if messages:
            problems.append(f"{len(messages)} messages while reading at {tag} ({messages[0][:120]})")
        if not clocks.get(tag):
            problems.append(f"no clock at {tag}")
    if path.exists():
        text = path.read_text(errors="replace")
        for pattern, what in ((r"^\s*source\b", "sources another file"), (r"/opt/signoff", "names a file of the sign-off command"),
                              (r"at_mean_arrival|mean_clock_arrival", "calls procedures of the sign-off command")):
            if re.search(pattern, text, re.M):
                problems.append(what)
    verdict(name, problems, f"mode {mode}, {count(clocks.get('SS', 0), 'clock')}, read at SS and at FF without a message")

# Compare the copied files with their sources
for level in levels:
    for source_dir in arguments.copied.split():
        for source in sorted(pathlib.Path(source_dir).glob("*")):
            copy = folder / level / source.name
            if source.is_file() and copy.exists():
                same = filecmp.cmp(source, copy, shallow=False)
                verdict(f"{level}/{copy.name} (copy)", [] if same else [f"differs from {source}"], f"same as {source}")

# Hold the manifest to the folder
for level in levels:
    manifest = folder / level / "manifest.txt"
    problems = []
    if not manifest.exists():
        problems.append("missing")
        listed = set()
    else:
        listed = {name for name in re.findall(r"^\|\s*(\S+)\s*\|", manifest.read_text(), re.M)
                  if name != "File" and set(name) != {"-"}}
    present = {path.name for path in (folder / level).iterdir() if path.is_file()} - {"manifest.txt"} if (folder / level).exists() else set()
    if present - listed:
        problems.append(f"lists not {', '.join(sorted(present - listed))}")
    if listed - present:
        problems.append(f"lists missing {', '.join(sorted(listed - present))}")
    verdict(f"{level}/manifest.txt", problems, f"lists the {len(present)} files of the folder")

# Give the verdict
for line in lines:
    print(line)
if failures:
    print(f"handoff-check: FAIL, {len(failures)} of {len(lines)} views failed: {' '.join(failures)}")
    sys.exit(1)
print(f"handoff-check: PASS, {len(lines)} views read back")
