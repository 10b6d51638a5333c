#!/bin/bash
# Four-state reset check
#
# four_state.sh [PATCH [PLUSARG...]]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_WORK:-$root/build/four_state}
patch_file=${1:-}
plusargs=("${@:2}")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "four state: FAIL $*"
  exit 1
}

# Copy the sources, with the patch if one is given
rm -rf "$work/src"
mkdir -p "$work/src"
cp -r "$root/rtl" "$root/views" "$root/designs" "$work/src/"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  echo "four state: applying $patch_file"
  patch -d "$work/src" -p1 --quiet < "$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")" || fail "the patch does not apply"
fi

# List the RTL, the models and the kit cells that the RTL instantiates
# The PLL's simulation model stands in for its black-box stub. Each kit
# primitive is kept once, since several cell files define it.
python3 - "$work/src" "$cells" "$work/files.f" "$root/tests/four_state/control_known_tb.sv" <<'PYTHON'
import json, re, sys
source, cells, listing, harness = sys.argv[1:]
design = json.load(open(f"{source}/designs/groningen_acl.json"))
files = [f"{source}/{name}" for name in design["files"] if not name.endswith("/acl_pll.sv")]
files += [f"{source}/views/sim/{name}.v" for name in ("acl_pll", "fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64")]
seen = set()
with open(f"{source}/kit_cells.v", "w") as out:
    for name in ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"):
        text = open(f"{cells}/asap7sc7p5t_{name}.v").read()
        def primitive(match):
            if match.group(1) in seen:
                return ""
            seen.add(match.group(1))
            return match.group(0)
        out.write(re.sub(r"^primitive\s+(\w+).*?^endprimitive", primitive, text, flags=re.S | re.M))
with open(listing, "w") as out:
    out.write("\n".join([f"{source}/kit_cells.v"] + files + [harness]) + "\n")
PYTHON
echo "four state: $(grep -c . "$work/files.f") files"

# Simulate from unknown registers
status=0
poppy sim -f "$work/files.f" --top control_known_tb --timescale 1ns/1ps -nospecify --seed 1 "${plusargs[@]}" \
  > "$work/run.log" 2>&1 || status=$?
grep "four state\|rror" "$work/run.log" | head -30
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
grep -q "^four state: PASS" "$work/run.log" || fail "the simulation gave no verdict"
echo "four state: PASS"
