#!/bin/bash
# Scan shift simulation
#
# run_shift.sh LEVEL NETLIST [PARTITION_NETLIST]

set -euo pipefail

level=${1:-}
netlist=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift/$level}
testbench=${SCAN_SHIFT_TB:-$root/tests/scan/${level}_shift_tb.sv}
threads=${SCAN_SHIFT_THREADS:-4}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

# Check the inputs
[ -n "$level" ] && [ -n "$netlist" ] || fail "usage: run_shift.sh LEVEL NETLIST [PARTITION_NETLIST]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$testbench" ] || fail "no testbench $testbench for level $level"
netlists=("$netlist")
models=()
case $level in
  acl_port)
    models=("$root"/views/sim/fakeram_256x64.v "$root"/views/sim/fakeregfile_64x64.v "$root"/views/sim/fakeram7_128x64.v)
    ;;
  groningen_acl)
    partition=${3:-$root/build/acl_port/flow/results/asap7/acl_port/base/6_final.v}
    [ -f "$partition" ] || fail "no partition netlist $partition"
    netlists+=("$partition")
    models=("$root"/views/sim/fakeram_256x64.v "$root"/views/sim/fakeregfile_64x64.v "$root"/views/sim/fakeram7_128x64.v "$root"/views/sim/acl_pll.v)
    ;;
esac
mkdir -p "$work"
echo "scan shift: level $level, netlists ${netlists[*]}"

# Trace the chains in the netlist
python3 "$root/tests/scan/chains.py" --top "$level" --table "$work/chains.tsv" --memory "$work/chains.hex" \
  --list "$work/chain_flops.tsv" "${netlists[@]}" \
  || fail "the chains could not be traced"
chain_count=$(grep -c . "$work/chains.hex")

# Build cell models for every threshold voltage
# The kit ships regular-VT models only; the others differ in name alone.
# Each primitive is kept once, and the flow's replacement flop models are
# not used. Flop and latch outputs get 10 ps, because with no delay a flop
# behind more clock buffers than its neighbour takes the neighbour's new value.
python3 - "$cells" "$work/cells.v" "${netlists[@]}" <<'PYTHON'
import re, sys
source, target, *netlists = sys.argv[1:]
names = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
seen = set()
parts = []
for flavour in ["R", "L", "SL"]:
    for name in names:
        text = open(f"{source}/asap7sc7p5t_{name}.v").read()
        def primitive(match):
            if match.group(1) in seen:
                return ""
            seen.add(match.group(1))
            return match.group(0)
        text = re.sub(r"^primitive\s+(\w+).*?^endprimitive", primitive, text, flags=re.S | re.M)
        if name.startswith("SEQ"):
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))

# Stand in for cells with no pins, such as taps and fill
defined = set(re.findall(r"^module\s+(\w+)", "".join(parts), flags=re.M))
empty = set()
for netlist in netlists:
    empty |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", open(netlist).read(), flags=re.M))
for name in sorted(empty - defined):
    parts.append(f"module {name} ();\nendmodule\n")
open(target, "w").write("".join(parts))
PYTHON

# Compile the netlist with the testbench
# The scoped pass of the dataflow optimizer took 12 of the 20 minutes that
# the top's flat netlist needed to compile, and the model shifts the same
# without it, so it is turned off.
echo "scan shift: compiling $chain_count chains with Verilator"
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --x-assign unique --x-initial unique -fno-dfg-scoped --top-module "${level}_shift_tb" \
  -Mdir "$work/obj" -o shift_sim -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/cells.v" "${models[@]}" "${netlists[@]}" "$root/tests/scan/scan_shift_check.sv" "$testbench" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "the simulation did not compile"; }

# Shift every chain
set +e
"$work/obj/shift_sim" +chains="$work/chains.hex" +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$work/shift.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
grep -q "^scan shift: PASS" "$work/shift.log" || fail "the simulation gave no verdict"
echo "scan shift: PASS level $level, $chain_count chains"
