#!/bin/sh
cd "$(dirname "$0")/../.." && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pktz_ingress_tb --Mdir build/ingress/unit -o pktz_ingress_tb rtl/pktz_pkg.sv rtl/pktz_ingress.sv tests/unit/pktz_ingress_tb.sv && build/ingress/unit/pktz_ingress_tb "$@"
