#!/bin/sh
# Top-level smoke test
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-build/unit/rve_top_smoke}
mkdir -p "$out"

# The top takes the partition's default banks, so the test has no bank count of its own
echo "building tb_rve_top_smoke in $out"
verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_rve_top_smoke -Mdir "$out" -o tb_rve_top_smoke \
    "$here/tb_rve_top_smoke.sv" "$root"/rtl/*.v "$root/sim/fakeram_256x64.v" \
    -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    echo "FAIL rve_top smoke (build)"
    exit 1
}

echo "running tb_rve_top_smoke"
"$out/tb_rve_top_smoke" +verilator+rand+reset+2 +verilator+seed+1 | tee "$out/run.log"
grep -q "^PASS rve_top smoke" "$out/run.log"
