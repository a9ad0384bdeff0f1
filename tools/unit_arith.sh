#!/usr/bin/env bash
# ======================================================================
# unit_arith.sh
# Arithmetic unit testbench in both simulators
# ======================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

seed="${1:-1}"
cases="${2:-100000}"
build_dir="${BUILD_DIR:-build/unit/arith}"

files=(
    rtl/dot_column.sv
    rtl/fp32_adder.sv
    rtl/requantizer.sv
    rtl/clock_gate.sv
    tb/cells/ICGx1_ASAP7_75t_L.sv
    tb/unit/arith_tb.sv
)

for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "run_arith: missing $file"
        exit 1
    fi
done

mkdir -p "$build_dir"

# ----------------------------------------------------------------------
# Event-driven simulator, four states
# ----------------------------------------------------------------------

poppy sim --timescale 1ns/1ps --seed "$seed" --threads 1 --top arith_tb \
    "${files[@]}" "+random_cases=$cases" 2>&1 | tee "$build_dir/poppy.log"
grep -q '^arith_tb: PASS' "$build_dir/poppy.log"

# ----------------------------------------------------------------------
# Verilator, as sign-off runs benches
# ----------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -j 4 --Mdir "$build_dir/verilator" \
    --top-module arith_tb -o arith_tb "${files[@]}" > "$build_dir/verilator_build.log" 2>&1 \
    || { tail -n 20 "$build_dir/verilator_build.log"; exit 1; }
"$build_dir/verilator/arith_tb" "+verilator+seed+$seed" "+random_cases=$cases" 2>&1 \
    | tee "$build_dir/verilator.log"
grep -q '^arith_tb: PASS' "$build_dir/verilator.log"
