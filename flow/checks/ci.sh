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
# Yosys, inside the mutant check, crashed now and then while reading the
# RTL (about one read in six, with the same script). It also, now and then,
# read the same RTL into a smaller netlist without any message: of 20
# reads of the top with the mutant check's own script, one lost 3,188 of
# 24,664 cells (port 1's result path), and the check's baseline run, with
# no mutant on, then fails. A step that failed on either alone runs once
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

# Run each group in turn; the steps of a group (joined by +) run side by side
for group in "$@"; do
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
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("${steps[$index]}")
    fi
  done
done

# Report
[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
