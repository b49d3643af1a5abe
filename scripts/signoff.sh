#!/bin/bash
# Full sign-off of a revision's routed block
# REVISION is pktz (the first outline, the default) or pktz_narrow.

cd "$(dirname "$0")/.."
revision=${REVISION:-pktz}
case $revision in
  pktz)
    final=build/flow/results/asap7/pktz/base/6_final.odb
    prefix=""
    ;;
  pktz_narrow)
    final=build/narrow/results/asap7/pktz/base/6_final.odb
    prefix="narrow-"
    ;;
  *)
    echo "signoff: unknown revision $revision"
    exit 1
    ;;
esac
own=build/signoff_own/$revision
mkdir -p "$own"
passed=0
failed=0
failures=""

# Run one own check, log it, and count the outcome
step() {
  local name=$1
  shift
  local log=$own/$name.log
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
step check_final make ${prefix}check-final
step check_final_bad make ${prefix}check-final-bad
step scan_shift make scan-shift SCAN_ODB=$final SCAN_WORK=build/dft/${revision}_scan_final
step scan_shift_bad make scan-shift-bad SCAN_ODB=$final SCAN_WORK=build/dft/${revision}_scan_final
step four_state make four-state
step four_state_bad make four-state-bad
if [ "$revision" = pktz_narrow ]; then
  step check_narrow make check-narrow
  step check_narrow_bad make check-narrow-bad
fi

# Run every check of the command in both modes
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
command=(signoff run signoff/$revision.toml -j "${SIGNOFF_JOBS:-4}" ${SIGNOFF_FLAGS:-} --out build/signoff/$revision)
echo "signoff: ${command[*]}"
"${command[@]}" 2>&1 | tee $own/signoff.log
status=${PIPESTATUS[0]}
verdict=$(grep -E '^SIGNOFF ' $own/signoff.log | tail -n 1)

# Read back the hand-off views beside this run's figures
step handoff_check make handoff-check REVISION=$revision
step handoff_check_bad make handoff-check-bad REVISION=$revision

echo "signoff: $revision: own checks $passed passed, $failed failed${failures:+ (failed:$failures)}"
echo "signoff: $revision: command verdict: ${verdict:-none}"
if [ "$failed" -ne 0 ] || [ -z "$verdict" ]; then
  exit 1
fi
exit "$status"
