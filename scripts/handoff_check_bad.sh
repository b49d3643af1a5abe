#!/bin/bash
# Hand-off read-back of damaged views

cd "$(dirname "$0")/.."
handoff=$1
check=$2
block=$3
modes=$4
main=${modes%% *}
caught=0
missed=0
misses=""

# Damage one view in a copy, read it back, and expect a failure that names the damage
# The other views of the copy are links to the hand-off's own. NAME in the
# expected message stands for what was damaged.
damage() {
  local kind=$1
  local view=$2
  local steps=$3
  local expected=$4
  local copy=$check/bad/$kind
  rm -rf "$copy"
  mkdir -p "$copy/views" "$copy/check"
  ln -s "$handoff"/* "$copy/views/"
  cp "$check/kit.txt" "$copy/check/"
  rm "$copy/views/$view"
  local line
  if ! line=$("${PYTHON_EXE:-python3}" scripts/handoff_damage.py "$kind" "$handoff/$view" "$copy/views/$view" "$block"); then
    echo "handoff-check-bad: $kind: the damaged copy could not be written"
    missed=$((missed + 1))
    misses="$misses $kind"
    return
  fi
  local name=${line##*: }
  expected=${expected//NAME/$name}
  echo "handoff-check-bad: $kind: $view with $name damaged, reading back $steps"
  if HANDOFF_STEPS="$steps" bash scripts/handoff_check.sh "$copy/views" "$copy/check" "$block" "$modes" \
      > "$copy/check.log" 2>&1; then
    echo "handoff-check-bad: $kind: the damaged view PASSED"
    missed=$((missed + 1))
    misses="$misses $kind"
  elif ! grep -qF -- "$expected" "$copy/check.log"; then
    echo "handoff-check-bad: $kind: failed, but its log does not say: $expected"
    tail -n 5 "$copy/check.log" | sed 's/^/    /'
    missed=$((missed + 1))
    misses="$misses $kind"
  else
    echo "handoff-check-bad: $kind: failed as expected"
    grep -F -- "$expected" "$copy/check.log" | head -n 1 | sed 's/^ *//; s/^/    /'
    caught=$((caught + 1))
  fi
}

damage lef-pin "$block.lef" "lef" "row NAME "
damage liberty-arc "${block}_ss.lib" "lef liberty_ss" "port NAME not found"
damage liberty-cell "${block}_ff.lib" "lef liberty_ff" "holds 0 cells named NAME"
damage gds-top "$block.gds" "gds" "the top cell is not NAME alone"
damage netlist-port "$block.v" "lef netlist" "port NAME of the netlist is not a LEF pin"
damage sdc-port "${block}_${main}_ss.sdc" "sdc_${main}_ss" "port 'NAME' not found"

echo "handoff-check-bad: $caught passed, $missed failed${misses:+ (failed:$misses)}"
if [ "$missed" -ne 0 ] || [ "$caught" -eq 0 ]; then
  exit 1
fi
