#!/bin/sh
# ============================================================================
# run.sh
# Build and run the ring unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/ring
build=${BUILD_DIR:-$root/build/rtl_ring}
rtl=${RTL_DIR:-$root/rtl}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module tb_ring_unit -Mdir "$build/obj_ring" \
  "$rtl/abt_pkg.sv" "$rtl/abt_sync.sv" "$rtl/abt_clock_gate.sv" "$root/sim/ICGx1_ASAP7_75t_R.sv" \
  "$rtl/abt_reset_sync.sv" "$rtl/abt_ring_node.sv" "$rtl/abt_ring_registers.sv" \
  "$rtl/abt_job_request.sv" "$rtl/abt_ring.sv" "$bench/tb_ring_unit.sv" > "$build/ring.build.log"

# Flip-flops start from random values in every run
for seed in $seeds; do
  "$build/obj_ring/Vtb_ring_unit" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2
done
