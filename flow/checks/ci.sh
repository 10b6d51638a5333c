#!/usr/bin/env bash
# Integration run
set -u
cd "$(dirname "$0")/../.."

passed=0
failed=0
failures=()
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Run one step, its output into the log and the console
# Yosys, inside sign-off's checks, crashed, hung or read the top into a
# smaller netlist now and then while its opt_clean pass ran on several
# threads: of 100 reads with the mutant check's own script, 93 were full, one
# lost one port's result path (21,476 of 24,664 cells) without a message, and
# six crashed or hung. With one thread, 100 of 100 reads gave the same full
# netlist, so the sign-off steps run with YOSYS_MAX_THREADS = 1
# (flow/checks/rules.mk). A step that still fails on either alone runs once
# more, in full, and the log keeps both attempts.
run_step() {
  local step=$1
  local start
  local attempt
  start=$(date +%s)
  for attempt in 1 2; do
    if make --no-print-directory "$step" >> "$logs/$step.log" 2>&1; then
      echo "ci: step $step passed in $(( $(date +%s) - start )) s"
      return 0
    fi
    if grep -q "Yosys cannot read the RTL" "$logs/$step.log"; then
      [ "$attempt" -eq 1 ] && echo "ci: step $step: Yosys crashed while reading the RTL, running the step once more"
    elif grep -q "with no mutant on, .* does not pass on the RTL as Yosys reads it" "$logs/$step.log"; then
      [ "$attempt" -eq 1 ] && echo "ci: step $step: the mutant check's baseline failed on the RTL as Yosys read it, running the step once more"
    else
      break
    fi
  done
  echo "ci: step $step FAILED in $(( $(date +%s) - start )) s"
  tail -n 25 "$logs/$step.log" | sed "s/^/ci:   $step: /"
  return 1
}

# Run one lane: its groups (joined by ,) in turn, the steps of a group (joined by +) side by side
# A lane writes the name of each failed step into its own file.
run_lane() {
  local lane=$1
  local record=$2
  local group
  local step
  local index
  local pids
  local steps
  for group in ${lane//,/ }; do
    echo "ci: group $group"
    pids=()
    steps=()
    for step in ${group//+/ }; do
      run_step "$step" &
      pids+=($!)
      steps+=("$step")
    done
    for index in "${!pids[@]}"; do
      if wait "${pids[$index]}"; then
        echo "passed ${steps[$index]}" >> "$record"
      else
        echo "failed ${steps[$index]}" >> "$record"
      fi
    done
  done
}

# Run the lanes side by side
lane_pids=()
lane_number=0
for lane in "$@"; do
  lane_number=$((lane_number + 1))
  run_lane "$lane" "$logs/lane$lane_number.steps" &
  lane_pids+=($!)
done
for pid in "${lane_pids[@]}"; do
  wait "$pid"
done

# Count the steps of every lane
for lane_number in $(seq 1 "$#"); do
  record="$logs/lane$lane_number.steps"
  [ -f "$record" ] || { echo "ci: lane $lane_number left no record"; failed=$((failed + 1)); continue; }
  passed=$((passed + $(grep -c '^passed ' "$record")))
  failed=$((failed + $(grep -c '^failed ' "$record")))
  failures+=($(sed -n 's/^failed //p' "$record"))
done
expected=$(printf '%s\n' "$@" | tr ',+' '\n\n' | grep -c .)
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $expected steps named, $((passed + failed)) recorded"
  failed=$((failed + 1))
fi

# Report
[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
