#!/bin/bash
# Full sign-off of the routed block

cd "$(dirname "$0")/.."
mkdir -p build/signoff_own
final=build/flow/results/asap7/pktz/base/6_final.odb
passed=0
failed=0
failures=""

# Run one own check, log it, and count the outcome
step() {
  local name=$1
  shift
  local log=build/signoff_own/$name.log
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Own checks of the targets that the command does not measure
step check_final make check-final
step check_final_bad make check-final-bad
step scan_shift make scan-shift SCAN_ODB=$final SCAN_WORK=build/dft/scan_final
step scan_shift_bad make scan-shift-bad SCAN_ODB=$final SCAN_WORK=build/dft/scan_final
step four_state make four-state
step four_state_bad make four-state-bad

# Run every check of the command in both modes
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
command=(signoff run signoff/pktz.toml -j "${SIGNOFF_JOBS:-4}" ${SIGNOFF_FLAGS:-} --out build/signoff/pktz)
echo "signoff: ${command[*]}"
"${command[@]}" 2>&1 | tee build/signoff_own/signoff.log
status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF ' build/signoff_own/signoff.log | tail -n 1)

# Read back the hand-off views beside this run's figures
step handoff_check make handoff-check
step handoff_check_bad make handoff-check-bad

echo "signoff: own checks $passed passed, $failed failed${failures:+ (failed:$failures)}"
echo "signoff: command verdict: ${verdict:-none}"
if [ "$failed" -ne 0 ] || [ -z "$verdict" ]; then
  exit 1
fi
exit "$status"
