#!/bin/bash
# SRAM access counts of the workload run
#
# count_accesses.sh [--report REPORT.json]

set -euo pipefail
cd "$(dirname "$0")/.."
build=build/power/counts
threads=${COUNT_THREADS:-4}
mkdir -p "$build"

# List the sources: the kit cell models, the design's RTL with the PLL
# model in place of its stub, the memory models, the bench, then the
# counters and their binds
echo "access counts: collecting sources"
python3 - "$build/files.f" <<'PYTHON'
import json, sys
design = json.load(open("designs/groningen_acl.json"))
files = ["scripts/power/cell_models.sv"]
files += [name for name in design["files"] if not name.endswith("rtl/top/acl_pll.sv")]
files += [f"views/sim/{name}.v" for name in ("acl_pll", "fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64")]
files += design["bench"]["files"]
files += [f"scripts/power/{name}.sv" for name in ("field_table_monitor", "bank_monitor", "access_binds")]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PYTHON

# Build the bench in Verilator, as sign-off's power check does
# Poppy (sim and verilate alike) starts the PLL model's output one reference
# cycle earlier (links up at cycle 475 against 461), so its packets and its
# window differ from sign-off's; Verilator gives sign-off's run exactly.
echo "access counts: compiling with Verilator"
rm -rf "$build/obj"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module groningen_acl_tb -Mdir "$build/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -f "$build/files.f" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "access counts: FAIL, the bench did not compile"; exit 1; }

# Run the workload with sign-off's plusargs
log="$build/workload.1.log"
echo "access counts: running workload with seed 1"
status=0
"$build/obj/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns=0.714 > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
  grep -m 5 "ERROR" "$log" || tail -n 5 "$log"
  echo "access counts: FAIL, the workload run did not pass (see $log)"
  exit 1
fi
grep "^port 0:" "$log"

# Tabulate port 0
python3 -B scripts/power/access_table.py "$log" "$@"
