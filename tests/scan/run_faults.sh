#!/bin/bash
# Scan check faults
#
# run_faults.sh LEVEL NETLIST [PARTITION_NETLIST]

set -uo pipefail

level=${1:-}
netlist=${2:-}
partition=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/scan_shift/$level-faults
missed=0

fail() {
  echo "scan faults: FAIL $*"
  exit 1
}

# Run the shift check where it must fail
expect_failure() {
  local name=$1
  shift
  echo "scan faults: $name"
  if SCAN_SHIFT_WORK="$work/$name" "$root/tests/scan/run_shift.sh" "$@" > "$work/$name.log" 2>&1; then
    echo "scan faults:   MISSED, the check passed"
    missed=$((missed + 1))
  else
    grep "FAIL" "$work/$name.log" | head -4 | sed 's/^/scan faults:   /'
    echo "scan faults:   caught"
  fi
}

[ -n "$level" ] && [ -f "$netlist" ] || fail "usage: run_faults.sh LEVEL NETLIST [PARTITION_NETLIST]"
mkdir -p "$work"
extra=()
[ -n "$partition" ] && extra=("$partition")

# Pick a flop in the middle of one of this level's own chains
python3 "$root/tests/scan/chains.py" --top "$level" --list "$work/flops.tsv" "$netlist" "${extra[@]}" > "$work/trace.log" \
  || fail "the good netlist does not trace"
flop=$(awk -F'\t' '$3 !~ /\// { count[$1]++; name[$1, $2] = $3 }
  END { for (chain in count) { print name[chain, int(count[chain] / 2)]; exit } }' "$work/flops.tsv")
[ -n "$flop" ] || fail "no chain of this level found"
echo "scan faults: damaging flop $flop"

# Damage the flop in three copies
# Cut its scan input, stop its clock, and clock it on the falling edge
# through an added inverter. Only the simulation can see the last one, since
# the flop keeps its chain and its clock domain.
python3 - "$netlist" "$flop" "$work" <<'PYTHON' || fail "the flop could not be edited"
import re, sys
netlist, flop, work = sys.argv[1:]
text = open(netlist).read()
name = re.escape(flop) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else re.escape("\\" + flop) + r"\s"
instance = re.search(r"\b[A-Za-z0-9_]+\s+" + name + r"\s*\(.*?\);", text, re.S)
if not instance:
    sys.exit(f"no instance {flop}")
clock = re.search(r"\.CLK\s*\(([^)]*)\)", instance.group(0))
if not clock:
    sys.exit(f"{flop} has no clock pin")
changes = {
    "cut_chain": ("", re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", instance.group(0))),
    "stopped_clock": ("", instance.group(0).replace(clock.group(0), ".CLK(1'b0)")),
    "falling_clock": (f"wire fault_falling_clock;\nINVx1_ASAP7_75t_R fault_clock_inverter (.A({clock.group(1)}), .Y(fault_falling_clock));\n",
                      instance.group(0).replace(clock.group(0), ".CLK(fault_falling_clock)")),
}
for copy, (added, body) in changes.items():
    open(f"{work}/{copy}.v", "w").write(text[:instance.start()] + added + body + text[instance.end():])
PYTHON

expect_failure missing_netlist "$level" "$work/missing.v" "${extra[@]}"
expect_failure cut_chain "$level" "$work/cut_chain.v" "${extra[@]}"
expect_failure stopped_clock "$level" "$work/stopped_clock.v" "${extra[@]}"
expect_failure falling_clock "$level" "$work/falling_clock.v" "${extra[@]}"

# Verdict
[ "$missed" -eq 0 ] || fail "$missed faults passed the check"
echo "scan faults: PASS every fault caught"
