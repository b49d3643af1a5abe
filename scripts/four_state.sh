#!/bin/bash
# Four-state reset simulation

set -euo pipefail
cd "$(dirname "$0")/.."

work=${PKTZ_FOUR_STATE_WORK:-build/dft/four_state}
start=$SECONDS
mkdir -p "$work"

# Compile the RTL with the cell models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "four_state: compiling $(echo $files | wc -w) RTL files with Icarus"
if ! iverilog -g2012 -o "$work/pktz_reset_tb.vvp" -s pktz_reset_tb \
    tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv $files \
    tests/four_state/pktz_reset_tb.sv > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | tail -n 20
  exit 1
fi

# Run the bench, passing any arguments as plusargs
vvp -n "$work/pktz_reset_tb.vvp" "$@" | tee "$work/run.log" | grep --line-buffered '^four_state:' || true
echo "four_state: finished in $((SECONDS - start)) s"
if ! grep -q '^four_state: RESULT PASS' "$work/run.log"; then
  echo "four_state: FAIL"
  exit 1
fi
echo "four_state: PASS"
