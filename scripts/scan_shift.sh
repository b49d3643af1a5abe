#!/bin/bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-${PKTZ_ODB:-build/flow/results/asap7/pktz/base/3_place.odb}}
work=${PKTZ_SCAN_WORK:-build/dft/scan}
simulator=${PKTZ_SCAN_SIM:-verilator}
start=$SECONDS

if [ ! -f "$odb" ]; then
  echo "scan: no database $odb"
  exit 1
fi
mkdir -p "$work"

# Trace the chains and write the netlist
echo "scan: tracing the chains of $odb"
if ! PKTZ_ODB=$odb PKTZ_SCAN_WORK=$work \
    openroad -exit -no_splash -threads 2 -log "$work/trace.log" scripts/scan/trace_chains.tcl > /dev/null; then
  tail -n 20 "$work/trace.log"
  exit 1
fi
grep '^scan:' "$work/trace.log"
if grep -qv -e ' traced$' -e '^off 0$' "$work/chains.txt"; then
  echo "scan: chain trace problems:"
  grep -v -e ' traced$' -e '^off 0$' "$work/chains.txt" | sed 's/^/  /'
  trace_failed=1
else
  trace_failed=0
fi

# Build the combinational cell models from the Liberty files
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT RVT; do
  for group in AO OA INVBUF SIMPLE; do
    for lib in "$libs"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
      reads="$reads read_liberty -ignore_miss_func $lib;"
    done
  done
done
echo "scan: writing the cell models"
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells_comb.v"

# Add the sequential cells that the netlist uses
{
  echo '`include "cells.v"'
  grep -oE '^ *(SDFH|DFFHQN|ICG)x[0-9A-Za-z]*_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" | sort -u |
    sed -E 's/^ *((SDFH|DFFHQN|ICG)[^ ]*) $/`PKTZ_\2(\1)/'
} > "$work/cells_seq.v"

# Check that every master has a model
grep -oE '^ *[A-Za-z][A-Za-z0-9_]* [^ ]+ +\(' "$work/netlist.v" | awk '$1 != "module" {print $1}' | sort -u > "$work/masters.txt"
{
  grep -oE '^module [A-Za-z0-9_]+' "$work/cells_comb.v" | awk '{print $2}'
  grep -oE '\(.*\)' "$work/cells_seq.v" | tr -d '()'
  echo fakeram_256x64
} | sort -u > "$work/models.txt"
missing=$(comm -23 "$work/masters.txt" "$work/models.txt")
if [ -n "$missing" ]; then
  echo "scan: no model for: $missing"
  exit 1
fi

# Compile the netlist with the bench
sources="$work/cells_comb.v $work/cells_seq.v $work/netlist.v scripts/scan/scan_shift_tb.sv"
echo "scan: compiling with $simulator"
case $simulator in
  verilator)
    verilator --binary -j 3 --top-module scan_shift_tb -Mdir "$work/obj" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      --x-initial unique -CFLAGS -O1 \
      -I"$work" -Iscripts/scan $sources > "$work/compile.log" 2>&1 ||
      { tail -n 20 "$work/compile.log"; exit 1; }
    run=("$work/obj/Vscan_shift_tb")
    ;;
  icarus)
    iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
      -I"$work" -Iscripts/scan $sources > "$work/compile.log" 2>&1 ||
      { tail -n 20 "$work/compile.log"; exit 1; }
    run=(vvp -n "$work/scan_shift.vvp")
    ;;
  *)
    echo "scan: unknown simulator $simulator"
    exit 1
    ;;
esac
echo "scan: compiled in $((SECONDS - start)) s"

# Shift the patterns
"${run[@]}" | tee "$work/shift.log" | grep --line-buffered '^scan:' || true
echo "scan: finished in $((SECONDS - start)) s"
if [ "$trace_failed" -ne 0 ] || ! grep -q '^scan: RESULT PASS' "$work/shift.log"; then
  echo "scan: FAIL"
  exit 1
fi
echo "scan: PASS"
