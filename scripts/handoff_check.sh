#!/bin/bash
# Hand-off read-back

cd "$(dirname "$0")/.."
handoff=$1
check=$2
block=$3
modes=$4
report=${5:-}
corners="ss tt ff"
steps=${HANDOFF_STEPS:-all}
mkdir -p "$check/logs"
passed=0
failed=0
failures=""

# Take the kit's files from the flow's settings
kit_value() {
  sed -n "s/^$1: *//p" "$check/kit.txt"
}
export HANDOFF_TECH_LEF=$(kit_value TECH_LEF)
export HANDOFF_CELL_LEFS="$(kit_value SC_LEF) $(kit_value ADDITIONAL_LEFS)"
layer_map=$(kit_value PLATFORM_DIR)/KLayout/asap7.lyt
export HANDOFF_BLOCK=$block
export HANDOFF_CHECK_DIR=$check

# Signal and supply layers of the specification
export HANDOFF_SIGNAL_LAYERS="M1 M2 M3 M4 M5 M6 M7"
export HANDOFF_SUPPLY_LAYERS="M8 M9"

# Run one read-back, log it, and count the outcome
# A read-back passes when its tool ends without error and its log holds no
# warning, since a reader that skips what it can't parse only warns.
step() {
  local name=$1
  shift
  if [ "$steps" != all ] && [[ " $steps " != *" ${name%%_*} "* ]] && [[ " $steps " != *" $name "* ]]; then
    return
  fi
  local log=$check/logs/$name.log
  echo "handoff-check: $name"
  if "$@" > "$log" 2>&1 && ! grep -qE '^(\[(WARNING|ERROR)|Warning|Error)' "$log"; then
    passed=$((passed + 1))
    grep -E '^[a-z]+: ' "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "handoff-check: $name FAILED, from $log:"
    grep -E '^(\[(WARNING|ERROR)|Warning|Error)|^[a-z]+: ' "$log" | tail -n 20 | sed 's/^/    /' | grep . \
      || tail -n 5 "$log" | sed 's/^/    /'
  fi
}

# Read the abstract, and list its pins for the other views
rm -f "$check/lef_pins.txt"
step lef env HANDOFF_LEF="$handoff/$block.lef" HANDOFF_PINS="$handoff/${block}_pins.csv" \
  openroad -exit -no_splash -threads 2 scripts/handoff_read_lef.tcl

# Read each timing model
for corner in $corners; do
  step "liberty_$corner" env HANDOFF_LIB="$handoff/${block}_$corner.lib" \
    sta -no_splash -exit scripts/handoff_read_liberty.tcl
done

# Read the GDS
step gds "${PYTHON_EXE:-python3}" scripts/handoff_read_gds.py "$handoff/$block.gds" "$block" \
  --layer-map "$layer_map" --lef "$handoff/$block.lef" --pins "$handoff/${block}_pins.csv" \
  --layers "$HANDOFF_SIGNAL_LAYERS $HANDOFF_SUPPLY_LAYERS"

# Read both netlists against the LEF's pins
step netlist env HANDOFF_NETLIST="$handoff/$block.v" HANDOFF_LIBS="$(kit_value SS_LIB_FILES)" \
  sta -no_splash -exit scripts/handoff_read_netlist.tcl
step physical env HANDOFF_NETLIST="$handoff/${block}_physical.v" \
  openroad -exit -no_splash -threads 2 scripts/handoff_read_physical.tcl

# Time each mode at each corner on the netlist and parasitics
rm -f "$check"/slack_*.txt
for corner in $corners; do
  libraries=$(kit_value "$(echo "$corner" | tr a-z A-Z)_LIB_FILES")
  for mode in $modes; do
    step "sdc_${mode}_$corner" env HANDOFF_MODE="$mode" HANDOFF_CORNER="$corner" HANDOFF_LIBS="$libraries" \
      HANDOFF_NETLIST="$handoff/$block.v" HANDOFF_SPEF="$handoff/${block}_$corner.spef" \
      HANDOFF_SDC="$handoff/${block}_${mode}_$corner.sdc" \
      sta -no_splash -exit scripts/handoff_read_sdc.tcl
  done
done

# Set the slack beside sign-off's
python3 - "$report" "$check" "$corners" "$modes" <<'END'
import json, os, sys
report, check, corners, modes = sys.argv[1:]
figures = json.load(open(report))["figures"] if os.path.isfile(report) else {}
print("handoff-check: worst slack in ps, from the hand-off views and from " + (report if figures else "no sign-off report"))
print("    mode     corner     setup  sign-off      hold  sign-off")
for corner in corners.split():
    for mode in modes.split():
        path = os.path.join(check, f"slack_{mode}_{corner}.txt")
        if not os.path.isfile(path):
            continue
        setup, hold = open(path).read().split()[2:4]
        other = [figures.get(f"{kind}_slack_{mode}_{corner.upper()}_ns") for kind in ("setup", "hold")]
        other = [f"{value * 1000:.1f}" if value is not None else "-" for value in other]
        print(f"    {mode:8} {corner.upper():6} {float(setup):9.1f} {other[0]:>9} {float(hold):9.1f} {other[1]:>9}")
END

echo "handoff-check: $passed passed, $failed failed${failures:+ (failed:$failures)}"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
