#!/bin/bash
# Gather front end unit test
set -e
cd "$(dirname "$0")/../.."
out=build/gather/unit
mkdir -p $out
echo "building gather unit bench in $out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-MULTIDRIVEN --top-module pktz_gather_tb -Mdir $out \
  rtl/pktz_pkg.sv rtl/pktz_packet_sched.sv rtl/pktz_addr_gen.sv rtl/pktz_rotator.sv tests/unit/pktz_gather_tb.sv > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; exit 1; }
echo "running"
$out/Vpktz_gather_tb "$@" | tee $out/run.log
grep -q "UNIT PASS" $out/run.log
