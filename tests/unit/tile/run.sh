#!/bin/sh
# ============================================================================
# run.sh
# Build and run the tile testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/tile
build=${BUILD_DIR:-$root/build/rtl_tile/tile}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}

mkdir -p "$build"
python3 "$bench/tile_vectors.py" "$build/cycles.txt" "$build/expected.txt" --seed "$seed"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-fatal \
  --top-module tb_tile -Mdir "$build/obj" \
  "$rtl/abt_pkg.sv" "$rtl/abt_clock_gate.sv" "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$rtl/abt_halfdot_lane.sv" "$rtl/abt_halfdot_leading_one.sv" \
  "$rtl/abt_halfdot_compress.sv" "$rtl/abt_halfdot_adder.sv" "$rtl/abt_halfdot.sv" \
  "$rtl/abt_fp32_add.sv" "$rtl/abt_scale_t.sv" "$rtl/abt_exp.sv" \
  "$rtl/abt_one_minus_t2.sv" "$rtl/abt_bf16_mul.sv" \
  "$rtl/abt_row_buffer.sv" "$rtl/abt_tile_delay.sv" "$rtl/abt_tile.sv" \
  "$bench/tb_tile.sv" > "$build/build.log"

# Without hold, then with random hold
"$build/obj/Vtb_tile" +cycles="$build/cycles.txt" +expected="$build/expected.txt" +seed="$seed" +hold=0
"$build/obj/Vtb_tile" +cycles="$build/cycles.txt" +expected="$build/expected.txt" +seed="$seed" +hold=25
