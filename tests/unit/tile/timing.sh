#!/bin/sh
# ============================================================================
# timing.sh
# Quick synthesis and stage timing of the half-dot and tile
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_tile/timing}
rtl=${RTL_DIR:-$root/rtl}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
tops=${*:-"abt_halfdot abt_tile"}

# SS Liberty, unpacked once
lib=$build/lib
mkdir -p "$lib"
for group in AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  [ -f "$lib/$group.lib" ] || gunzip -c "$nldm/asap7sc7p5t_$group.lib.gz" > "$lib/$group.lib"
done
for group in SEQ_LVT_SS_nldm_220123 SEQ_RVT_SS_nldm_220123; do
  [ -f "$lib/$group.lib" ] || cp "$nldm/asap7sc7p5t_$group.lib" "$lib/$group.lib"
done

combinational="-liberty $lib/AO_LVT_SS_nldm_211120.lib -liberty $lib/OA_LVT_SS_nldm_211120.lib"
combinational="$combinational -liberty $lib/SIMPLE_LVT_SS_nldm_211120.lib -liberty $lib/INVBUF_LVT_SS_nldm_220122.lib"

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$build/abc.constr"

# abc times logic only, so its target is the period less clock-to-output,
# setup, uncertainty and derate
logic_ps=${LOGIC_PS:-650}

halfdot="$rtl/abt_halfdot_lane.sv $rtl/abt_halfdot_leading_one.sv $rtl/abt_halfdot_compress.sv"
halfdot="$halfdot $rtl/abt_halfdot_adder.sv $rtl/abt_halfdot.sv"
units="$rtl/abt_fp32_add.sv $rtl/abt_scale_t.sv $rtl/abt_exp.sv $rtl/abt_one_minus_t2.sv $rtl/abt_bf16_mul.sv"
tile="$halfdot $units $rtl/abt_row_buffer.sv $rtl/abt_tile_delay.sv $rtl/abt_tile.sv"

for top in $tops; do
  case $top in
    abt_halfdot) sources=$halfdot ;;
    *)           sources=$tile ;;
  esac
  netlist=$build/$top.netlist.v

  TMPDIR=/tmp yosys -q -l "$build/$top.synth.log" -p "
    read_liberty -lib $lib/SEQ_RVT_SS_nldm_220123.lib
    read_slang $rtl/abt_pkg.sv $rtl/abt_clock_gate.sv $sources --top $top
    synth -flatten -top $top -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
    opt -purge
    dfflibmap -liberty $lib/SEQ_LVT_SS_nldm_220123.lib
    opt
    setundef -zero
    abc -script $FLOW_HOME/scripts/abc_speed.script -D $logic_ps -constr $build/abc.constr $combinational -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    splitnets
    opt_clean -purge
    rename -wire t:DFF*
    tee -o $build/$top.stat.txt stat -liberty $lib/SEQ_LVT_SS_nldm_220123.lib $combinational -liberty $lib/SEQ_RVT_SS_nldm_220123.lib
    write_verilog -noattr $netlist
  "

  LIB_DIR=$lib TOP=$top NETLIST=$netlist sta -no_init -exit "$root/tests/unit/tile/stage_timing.tcl" > "$build/$top.timing.txt"

  cells=$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$|Number of cells" "$build/$top.stat.txt" | tail -1 | awk '{print $1 == "Number" ? $NF : $1}')
  slack=$(grep "^worst slack" "$build/$top.timing.txt" | awk '{print $NF}')
  echo "$top: $cells cells, worst stage slack $slack ps"
done
