#!/bin/bash
# Header and output unit test
set -e
cd "$(dirname "$0")/../.."
out=build/output/unit
mkdir -p $out

# Build the bench
echo "building header and output unit bench in $out"
verilator --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -Wno-fatal -Wno-lint -Wno-style \
  --top-module pktz_output_tb --Mdir $out -o pktz_output_tb \
  rtl/pktz_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/pktz_clock_gate.sv rtl/pktz_header.sv rtl/pktz_output.sv tests/unit/pktz_output_tb.sv \
  > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Run it and look for the verdict
$out/pktz_output_tb "$@" | tee $out/run.log
grep -q "^UNIT PASS" $out/run.log
