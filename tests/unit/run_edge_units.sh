#!/bin/bash
# Unit testbenches of the ingress, hash, egress and reset units
#
# Usage: tests/unit/run_edge_units.sh [OUTPUT_DIR] [TEST..]
# Prints PASS or FAIL for each test and exits 1 if any failed or could not run.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/unit/edge}
shift
tests=${*:-"hash ingress egress reset"}
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failed=0

# Build and run one testbench: name, sources, run arguments
run_test() {
    local name=$1
    local sources=$2
    local arguments=$3
    local folder="$out/tb_rve_$name"
    mkdir -p "$folder"

    echo "building tb_rve_$name"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module "tb_rve_$name" -Mdir "$folder" -o "tb_rve_$name" \
        -v "$cell_models" "$root/rtl/rve_icg.v" $sources "$here/tb_rve_$name.sv" > "$folder/build.log" 2>&1; then
        tail -n 20 "$folder/build.log"
        echo "FAIL tb_rve_$name (build)"
        failed=1
        return
    fi

    echo "running tb_rve_$name"
    "$folder/tb_rve_$name" +verilator+rand+reset+2 +verilator+seed+1 $arguments > "$folder/run.log" 2>&1
    grep -v "^- " "$folder/run.log" | grep -v "^PASS\|^FAIL" | tail -n 20
    if grep -q "^PASS tb_rve_$name" "$folder/run.log"; then
        echo "PASS tb_rve_$name"
    else
        echo "FAIL tb_rve_$name"
        failed=1
    fi
}

for name in $tests; do
    case $name in
        hash)
            # Write the vectors from the Python model first
            mkdir -p "$out"
            if python3 "$here/hash_rows.py" --vectors "$out/hash_vectors.hex" --count 400 --seed 1 > "$out/hash_rows.log"; then
                tail -n 3 "$out/hash_rows.log"
                count=$(wc -l < "$out/hash_vectors.hex")
                run_test hash "$root/rtl/rve_hash.v" "+vectors=$out/hash_vectors.hex +count=$count"
            else
                tail -n 3 "$out/hash_rows.log"
                echo "FAIL tb_rve_hash (model)"
                failed=1
            fi
            ;;
        ingress)
            run_test ingress "$root/rtl/rve_ingress.v" ""
            ;;
        egress)
            run_test egress "$root/rtl/rve_egress.v" ""
            ;;
        reset)
            run_test reset "$root/rtl/rve_reset.v $root/rtl/rve_ingress.v" ""
            ;;
        *)
            echo "FAIL unknown test $name"
            failed=1
            ;;
    esac
done

exit $failed
