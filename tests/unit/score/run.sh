#!/bin/sh
# ============================================================================
# run.sh
# Build and run the score unit testbenches
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/score
build=${BUILD_DIR:-$root/build/rtl_units}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
units=${*:-"fp32_add scale_t exp bf16_mul one_minus_t2"}

mkdir -p "$build"

for unit in $units; do
  python3 "$bench/score_vectors.py" "$unit" "$build/$unit.hex" --seed "$seed"

  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-fatal \
    --top-module tb_score_unit -GUNIT="\"$unit\"" \
    -Mdir "$build/obj_$unit" \
    "$rtl/abt_pkg.sv" "$rtl/abt_clock_gate.sv" "$root/sim/ICGx1_ASAP7_75t_R.sv" \
    "$rtl/abt_fp32_add.sv" "$rtl/abt_scale_t.sv" "$rtl/abt_exp.sv" \
    "$rtl/abt_bf16_mul.sv" "$rtl/abt_one_minus_t2.sv" "$bench/tb_score_unit.sv" > "$build/$unit.build.log"

  "$build/obj_$unit/Vtb_score_unit" +vectors="$build/$unit.hex" +seed="$seed"
done
