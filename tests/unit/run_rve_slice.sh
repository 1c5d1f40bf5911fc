#!/bin/sh
# Partition unit testbench
#
# Usage: tests/unit/run_rve_slice.sh [OUTPUT_DIR]
# Prints PASS or FAIL for each test and exits 1 if any failed or could not run.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/unit/rve_slice}
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# Build with random start values, so that init has to clear every word
echo "building tb_rve_slice in $out"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module tb_rve_slice -Mdir "$out" -o tb_rve_slice \
    -v "$cell_models" -F "$here/rve_slice.f" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "FAIL tb_rve_slice (build)"
    exit 1
fi

echo "running tb_rve_slice"
"$out/tb_rve_slice" +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$out/run.log"
if ! grep -q "^PASS rve_slice unit" "$out/run.log"; then
    echo "FAIL tb_rve_slice"
    exit 1
fi
