#!/bin/bash
# Checks run on every landing

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one named step, log it, and count the outcome.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

step model make model-test
for script in tests/unit/run_*.sh; do
  step "unit_$(basename "$script" .sh | sed 's/^run_//')" bash "$script"
done
step formal make formal
step four_state make four-state
step four_state_bad make four-state-bad
step signoff_function make function
step place make place
step check_floorplan make check-floorplan
step check_floorplan_bad make check-floorplan-bad
step signoff_early make early
step scan_shift make scan-shift
step scan_shift_bad make scan-shift-bad
step check_narrow_test make check-narrow-test
step eco_slew_parse make check-eco-slew-parse
step eco_same_markers make check-eco-same-markers
step pin_summary make check-pin-summary

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failures"
  exit 1
fi
