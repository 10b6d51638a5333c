#!/usr/bin/env python3
# Checks on bad inputs

import os
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
os.chdir(root)
build = pathlib.Path(os.environ.get("CHECKS_BUILD", "build/checks")) / "cases"
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
scripts = "scripts/checks"
tiny = "tests/cases/flat_tiny"


# Run the tiny flat design with some inputs replaced
def flat(name, sdc=f"{tiny}/tiny.MODE.sdc", partition_spef=f"{tiny}/tiny_part.spef", top_netlist=f"{tiny}/tiny_top.v"):
    return ["python3", "-B", f"{scripts}/flat_run.py", "--out", str(build / name), "--sessions", "func:SS func:FF",
            "--top", "tiny_top", "--partition", "tiny_part", "--instances", "u_port0 u_port1",
            "--top-netlist", top_netlist, "--partition-netlist", f"{tiny}/tiny_part.v",
            "--top-spef", f"{tiny}/tiny_top.spef", "--partition-spef", partition_spef,
            "--sdc", sdc, "--lib-dir", lib_dir, "--jobs", "2", "--timeout", "300"]


flat_check = ["--setup", "func:SS", "--hold", "func:SS func:FF"]
dont_use = os.environ.get("DONT_USE", "*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4*")
tiny_partitions = ["--partitions", "u_port0 u_port1"]

# Each case: name, commands to run first, the check, and what its failure must say
# The tiny design itself must pass, so that each failure below comes from its bad input.
cases = [
    ("flat_tiny (good)", [flat("flat_tiny")],
     ["python3", "-B", f"{scripts}/check_flat.py", str(build / "flat_tiny"), *flat_check], None),
    ("flat_tiny clocks (good)", [],
     ["python3", "-B", f"{scripts}/check_clocks.py", str(build / "flat_tiny"), "--sessions", "func:SS func:FF", *tiny_partitions], None),
    ("flat_tiny budgets (good)", [],
     ["python3", "-B", f"{scripts}/check_budgets.py", str(build / "flat_tiny"), "--sdc", f"{tiny}/tiny_part.func.sdc", *tiny_partitions], None),
    ("flat_negative", [flat("flat_negative", sdc="tests/cases/flat_negative/tiny.MODE.sdc")],
     ["python3", "-B", f"{scripts}/check_flat.py", str(build / "flat_negative"), *flat_check], "setup WNS"),
    ("flat_wrong_spef", [flat("flat_wrong_spef", partition_spef="tests/cases/flat_wrong_spef/tiny_part.spef")],
     ["python3", "-B", f"{scripts}/check_flat.py", str(build / "flat_wrong_spef"), *flat_check], "do not match the netlists"),
    ("flat_missing_netlist", [flat("flat_missing_netlist", top_netlist="tests/cases/flat_missing_netlist/tiny_top.v")],
     ["python3", "-B", f"{scripts}/check_flat.py", str(build / "flat_missing_netlist"), *flat_check], "failed (exit 2)"),
    ("clocks_late_partition", [],
     ["python3", "-B", f"{scripts}/check_clocks.py", "tests/cases/clocks_late_partition", "--sessions", "func:SS", *tiny_partitions],
     "skew across partitions 210.0 ps"),
    ("clocks_missing_partition", [],
     ["python3", "-B", f"{scripts}/check_clocks.py", "tests/cases/clocks_missing_partition", "--sessions", "func:SS", *tiny_partitions],
     "no registers of u_port1"),
    ("budgets_tight", [],
     ["python3", "-B", f"{scripts}/check_budgets.py", str(build / "flat_tiny"), "--sdc", "tests/cases/budgets_tight/tiny_part.func.sdc",
      *tiny_partitions], "input d max: the top takes"),
    ("slvt_heavy", [],
     ["python3", "-B", f"{scripts}/check_slvt.py", "heavy=tests/cases/slvt_heavy/heavy.v:1"], "SLVT 66.7%"),
    ("slvt_unparsable", [],
     ["python3", "-B", f"{scripts}/check_slvt.py", "broken=tests/cases/slvt_unparsable/broken.v:1"], "cannot parse"),
    ("dont_use_clean (good)", [],
     ["python3", "-B", f"{scripts}/check_dont_use.py", "clean=tests/cases/dont_use_barred/clean.v", "--dont-use", dont_use], None),
    ("dont_use_barred", [],
     ["python3", "-B", f"{scripts}/check_dont_use.py", "barred=tests/cases/dont_use_barred/barred.v", "--dont-use", dont_use],
     "barred masters 1 HB1xp67_ASAP7_75t_R"),
    ("ir_over_limit", [],
     ["python3", "-B", f"{scripts}/check_ir.py", "acl_port=tests/cases/ir_over_limit/acl_port",
      "groningen_acl=tests/cases/ir_over_limit/groningen_acl"], "VDD: 3.100% in all"),
    ("ir_missing_net", [],
     ["python3", "-B", f"{scripts}/check_ir.py", "acl_port=tests/cases/ir_missing_net/acl_port",
      "groningen_acl=tests/cases/ir_missing_net/groningen_acl"], "no item for VSS"),
    ("utilization_missing", [],
     ["python3", "-B", f"{scripts}/check_utilization.py", "tests/cases/utilization_missing/floorplan.log"], "gave no partition utilization"),
    ("power_breakdown_missing", [],
     ["python3", "-B", "scripts/power/breakdown.py", "tests/cases/power_breakdown_missing"], "missing file"),
    ("access_counts_short", [],
     ["python3", "-B", "scripts/power/access_table.py", "tests/cases/access_counts_short/access.log"], "the kinds sum to 4600"),
]

# Run every case
build.mkdir(parents=True, exist_ok=True)
wrong = []
for name, first, check, phrase in cases:
    for command in first:
        subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    result = subprocess.run(check, capture_output=True, text=True)
    output = result.stdout + result.stderr
    verdict = output.strip().splitlines()[-1] if output.strip() else "(no output)"
    if phrase is None:
        ok = result.returncode == 0 and "PASS" in verdict
    else:
        ok = result.returncode != 0 and "FAIL" in verdict and phrase in output
    print(f"checks-bad: {name}: {'as expected' if ok else 'WRONG'}: {verdict}")
    if phrase and ok:
        print(f"checks-bad:   says '{phrase}'")
    if not ok:
        wrong.append(name)

# Give the verdict
if wrong:
    print(f"checks-bad: FAIL, {len(wrong)} of {len(cases)} cases did not end as they must: {' '.join(wrong)}")
    sys.exit(1)
print(f"checks-bad: PASS, every bad input failed its check and the tiny design passed ({len(cases)} cases)")
