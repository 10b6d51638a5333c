#!/usr/bin/env python3
# Flat timing sessions

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--sessions", required=True, help="MODE:CORNER pairs")
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-spef", required=True, help="CORNER is replaced; none leaves the top's wires ideal")
parser.add_argument("--partition-spef", required=True, help="CORNER is replaced")
parser.add_argument("--sdc", required=True, help="MODE is replaced")
parser.add_argument("--macro-libs", default="", help="CORNER and corner are replaced")
parser.add_argument("--typical-only", default="")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
status_file = out / "sessions.txt"
status_file.unlink(missing_ok=True)
script = pathlib.Path(__file__).with_name("flat_session.tcl")


# Run one session and give its status
def run(session):
    mode, corner = session.split(":")
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(folder),
        "FLAT_TOP": arguments.top,
        "FLAT_PARTITION": arguments.partition,
        "FLAT_INSTANCES": arguments.instances,
        "FLAT_CLOCK": arguments.clock,
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_PARTITION_NETLIST": arguments.partition_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef.replace("CORNER", corner),
        "FLAT_PARTITION_SPEF": arguments.partition_spef.replace("CORNER", corner),
        "FLAT_SDC": arguments.sdc.replace("MODE", mode),
        "FLAT_MACRO_LIBS": arguments.macro_libs,
        "FLAT_TYPICAL_ONLY": arguments.typical_only,
        "FLAT_LIB_DIR": arguments.lib_dir,
    })
    start = time.time()
    print(f"flat: {mode} at {corner} started", flush=True)
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            code = result.returncode
            status = "complete" if code == 0 and (folder / "done.txt").exists() else f"failed (exit {code})"
        except subprocess.TimeoutExpired:
            status = f"timed out after {arguments.timeout} s"
    seconds = time.time() - start
    print(f"flat: {mode} at {corner} {status} in {seconds:.0f} s", flush=True)
    return session, status


# Run the sessions side by side, one thread each
sessions = arguments.sessions.split()
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(run, sessions))

# Gather the sessions' reports into one flat timing report
report_file = out / "flat_timing.rpt"
with open(report_file, "w") as report:
    report.write(f"Flat timing of {arguments.top} with {arguments.partition} as {', '.join(arguments.instances.split())}\n")
    report.write(f"top netlist {arguments.top_netlist}\npartition netlist {arguments.partition_netlist}\n")
    report.write(f"top parasitics {arguments.top_spef}\npartition parasitics {arguments.partition_spef}\n")
    report.write(f"constraints {arguments.sdc}\n")
    for session, status in results:
        report.write(f"\n\n######## {session}: {status}\n\n")
        folder = out / session.replace(":", "_")
        for part in ("summary.txt", "timing_report.txt", "boundary_paths.txt"):
            path = folder / part
            if status == "complete" and path.exists():
                report.write(path.read_text())
            else:
                report.write(f"{part} is missing\n")
print(f"flat: full report in {report_file}")

# Record each session's status for the checks
with open(status_file, "w") as stream:
    for session, status in results:
        stream.write(f"{session} {status}\n")
failed = [session for session, status in results if status != "complete"]
print(f"flat: {len(results) - len(failed)} of {len(results)} sessions complete" + (f", failed: {' '.join(failed)}" if failed else ""))
