#!/bin/bash
# Sustained rate at 20 banks
cd "$(dirname "$0")/../.."
out=build/tb-rate/rate20
mkdir -p $out

# check tools
for tool in verilator sed grep; do
  command -v $tool > /dev/null || { echo "$tool not found"; echo "UNIT FAIL"; exit 1; }
done

# set 20 banks in a copy of the top
# The bench never overrides the design's parameters, so the top's default is changed in a copy. The bench's
# own NUM_BANKS is set with -G, and its CONFIG read checks that the two agree.
sed 's/^\(  parameter int NUM_BANKS = \)16$/\120/' rtl/pktz.sv > $out/pktz.sv
grep -q "^  parameter int NUM_BANKS = 20$" $out/pktz.sv || { echo "no NUM_BANKS default of 16 in rtl/pktz.sv"; echo "UNIT FAIL"; exit 1; }
files=$(grep -o '"rtl/[^"]*\.sv"' design.json | tr -d '"' | grep -v "^rtl/pktz\.sv$")

# build the top-level bench
# The C++ is compiled without optimization, which saves more build time than the run loses.
echo "building the top-level bench at 20 banks in $out"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pktz_tb \
  -GNUM_BANKS=20 --Mdir $out -o pktz_tb -CFLAGS -O0 $files $out/pktz.sv tb/models/*.sv tb/pktz_tb.sv \
  > $out/build.log 2>&1 || { tail -30 $out/build.log; echo "UNIT FAIL"; exit 1; }

# run the workload in every DMA order
echo "running the workload in every DMA order"
$out/pktz_tb +test=workload "$@" | grep -v "^- " | tee $out/run.log
if grep -q "^BENCH PASS$" $out/run.log && ! grep -q "BENCH FAIL" $out/run.log; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL"
  exit 1
fi
