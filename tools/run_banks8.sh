#!/bin/sh
# Bank-size simulation at NUM_BANKS = 8

set -eu
cd "$(dirname "$0")/.."
build=build/tb/banks8
mkdir -p "$build"

# List the sources: the design's RTL with the PLL model in place of its stub,
# the memory models, the kit's cell models, then the bench
echo "collecting sources"
python3 - "$build/files.f" <<'EOF'
import json
import os
import sys

design = json.load(open("designs/groningen_acl.json"))
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
lines = [f for f in design["files"] if not f.endswith("rtl/top/acl_pll.sv")]
lines += ["views/sim/acl_pll.v", "views/sim/fakeram_256x64.v", "views/sim/fakeregfile_64x64.v", "views/sim/fakeram7_128x64.v"]
lines += [os.path.join(cells, name) for name in sorted(os.listdir(cells)) if name.startswith("asap7sc7p5t_")]
lines += design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF

# Run the tests that reach the missing banks
failed=0
for run in "config 11" "config 12" "workload 13" "conflicts 14" "epoch 15" "back_to_back 16" "ties 17" "scrub 18"; do
  set -- $run
  log="$build/$1.$2.log"
  echo "running $1 with seed $2 at NUM_BANKS = 8"
  if poppy sim -f "$build/files.f" +define+ACL_NUM_BANKS=8 --timescale 1ns/1ps --threads 4 --top groningen_acl_tb --seed "$2" +test="$1" +seed="$2" > "$log" 2>&1 \
     && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "  passed"
  else
    echo "  FAILED, see $log"
    grep -m 5 "ERROR" "$log" || tail -n 5 "$log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "NUM_BANKS = 8: FAIL"
  exit 1
fi
echo "NUM_BANKS = 8: PASS"
