#!/bin/sh
# Mutant case in the simulator

set -eu
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: tools/run_mutant_case.sh PATCH TEST" >&2
  exit 2
fi
patch_file=$1
test_name=$2
name=$(basename "$patch_file" .patch)
build=build/tb/mutants/$name

error() {
  echo "mutant case $name: ERROR, $*"
  exit 2
}

[ -f "$patch_file" ] || error "no patch $patch_file"

# Take the run's seed from the sign-off bench
seed=$(python3 - "$test_name" <<'PY'
import json
import sys

design = json.load(open("designs/groningen_acl.json"))
for entry in design["bench"]["plusargs"]:
    words = dict(word.lstrip("+").split("=", 1) for word in entry.split())
    if words.get("test") == sys.argv[1]:
        print(words["seed"])
        break
PY
)
[ -n "$seed" ] || error "designs/groningen_acl.json has no bench run $test_name"

# Copy the RTL and apply the mutation
echo "mutant case $name: copying rtl/ to $build"
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
echo "mutant case $name: applying $patch_file"
patch -p1 -s -d "$build" --no-backup-if-mismatch < "$patch_file" > "$build/patch.log" 2>&1 || { cat "$build/patch.log"; error "the patch does not apply"; }
if diff -r -q rtl "$build/rtl" > /dev/null; then
  error "the patch changes nothing"
fi

# List the sources: the mutated RTL with the PLL model in place of its stub,
# the memory models, the kit's cell models, then the bench
python3 - "$build/files.f" "$build/rtl" <<'PY'
import json
import os
import sys

design = json.load(open("designs/groningen_acl.json"))
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
lines = [sys.argv[2] + name[len("rtl"):] for name in design["files"] if not name.endswith("rtl/top/acl_pll.sv")]
lines += ["views/sim/acl_pll.v", "views/sim/fakeram_256x64.v", "views/sim/fakeregfile_64x64.v", "views/sim/fakeram7_128x64.v"]
lines += [os.path.join(cells, name) for name in sorted(os.listdir(cells)) if name.startswith("asap7sc7p5t_")]
lines += design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY

# Run the test on the mutant
log=$build/$test_name.$seed.log
echo "mutant case $name: running $test_name with seed $seed, log in $log"
status=0
timeout 900 poppy sim -f "$build/files.f" --timescale 1ns/1ps --threads 4 --top groningen_acl_tb --seed "$seed" +test="$test_name" +seed="$seed" > "$log" 2>&1 || status=$?
[ "$status" -ne 124 ] || error "the simulation timed out after 900 s"

# Judge the run: 0 when it fails on the mutant, 1 when it passes, 2 when it can't be judged
# A run that stopped before its test started says nothing of the mutant.
if ! grep -q "^test $test_name, seed $seed," "$log"; then
  tail -n 5 "$log"
  error "the simulation stopped before the test started (exit $status)"
fi
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "mutant case $name: SURVIVED, $test_name passes on the mutant"
  exit 1
fi
grep -m 5 "ERROR" "$log" || tail -n 5 "$log"
echo "mutant case $name: caught, $test_name fails on the mutant"
