#!/usr/bin/env bash
# Whole sign-off from the sources
set -u
cd "$(dirname "$0")/../.."

logs=build/signoff_run
rm -rf "$logs"
mkdir -p "$logs/home"
results="$logs/results.txt"
: > "$results"

# Give sign-off an empty HOME
# The synthesizer inside sign-off crashed while reading the RTL under a
# HOME that held the shell's own settings.
export HOME=$PWD/$logs/home

# Run one make step and record its verdict
run() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff: $name started"
  if make --no-print-directory "$@" > "$logs/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  local line=$(grep -ho 'SIGNOFF [A-Z]*' "$logs/$name.log" | tail -1)
  [ -n "$line" ] && verdict=${line#SIGNOFF }
  echo "$name $verdict $(( ($(date +%s) - start) / 60 ))" >> "$results"
  echo "signoff: $name $verdict in $(( ($(date +%s) - start) / 60 )) min"
  [ "$verdict" = PASS ] || [ "$verdict" = OPEN ]
}

# Build the partition to GDS and views
run layout-acl_port port-layout || { echo "signoff: the partition did not build"; }

# Sign off the partition beside the top's layout
if grep -q '^layout-acl_port PASS' "$results"; then
  run signoff-acl_port signoff-acl_port SIGNOFF_JOBS=4 &
  partition=$!
  run layout-groningen_acl top-layout
  wait $partition
fi

# Apply the ECO to release 1.1's routed top, which ships
if grep -q '^layout-groningen_acl PASS' "$results"; then
  run layout-groningen_acl_eco eco-layout
fi

# Run the shipped top's sign-off, and the simulations beside it
# Release 1.1's top without the ECO is built on the way and can be signed
# off by make signoff-groningen_acl; it is not shipped.
if grep -q '^layout-groningen_acl_eco PASS' "$results"; then
  run scan-shift-acl_port scan-shift-acl_port &
  run scan-shift-groningen_acl_eco scan-shift-groningen_acl_eco &
  run four-state-eco four-state-eco &
  run signoff-groningen_acl_eco signoff-groningen_acl_eco SIGNOFF_JOBS=8
  wait
fi

# Run the own checks on the signed-off layouts
top_checks="CHECKS_TOP_RUN=build/signoff/groningen_acl_eco CHECKS_TOP_DB=build/groningen_acl_eco/flow/results/asap7/groningen_acl/base/6_final.odb"
if grep -q '^signoff-groningen_acl_eco ' "$results" && grep -q '^signoff-acl_port ' "$results"; then
  rm -rf build/checks/flat
  for check in check-flat check-clocks check-budgets check-slvt check-dont-use check-ir check-top-ir check-utilization; do
    run "$check" "$check" $top_checks
  done
fi

# Compare the partition's abstract with release 1.2's, built from its commit
if grep -q '^layout-acl_port PASS' "$results"; then
  run abstract-compare abstract-compare
fi

# Report one line a level and a script
echo "signoff: results"
expected="layout-acl_port signoff-acl_port layout-groningen_acl layout-groningen_acl_eco signoff-groningen_acl_eco \
  scan-shift-acl_port scan-shift-groningen_acl_eco four-state-eco check-flat check-clocks check-budgets check-slvt check-dont-use check-ir \
  check-top-ir check-utilization abstract-compare"
status=0
for name in $expected; do
  line=$(grep "^$name " "$results")
  if [ -z "$line" ]; then
    echo "  $name: NOT RUN"
    status=1
    continue
  fi
  set -- $line
  echo "  $name: $2 ($3 min)"
  [ "$2" = PASS ] || status=1
done
if [ "$status" -eq 0 ]; then
  echo "signoff: every level passed sign-off and every check passed"
else
  echo "signoff: NOT signed off"
fi
exit "$status"
