#!/bin/bash
# Raster ingress unit test
set -e
cd "$(dirname "$0")/../.."
out=build/ingress/unit
mkdir -p $out

# Build the bench
echo "building ingress unit bench in $out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pktz_ingress_tb --Mdir $out -o pktz_ingress_tb \
  rtl/pktz_pkg.sv rtl/pktz_ingress.sv tests/unit/pktz_ingress_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# Run it and look for the verdict
$out/pktz_ingress_tb "$@" | tee $out/run.log
grep -q "^UNIT PASS" $out/run.log
