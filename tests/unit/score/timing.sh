#!/bin/sh
# ============================================================================
# timing.sh
# Quick synthesis and stage timing of the score units
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_units}
rtl=${RTL_DIR:-$root/rtl}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
units=${*:-"fp32_add scale_t exp bf16_mul one_minus_t2"}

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

# Driver and load as the flow gives them to abc
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$build/abc.constr"

for unit in $units; do
  netlist=$build/abt_$unit.netlist.v

  TMPDIR=/tmp yosys -q -l "$build/abt_$unit.synth.log" -p "
    read_liberty -lib $lib/SEQ_RVT_SS_nldm_220123.lib
    read_slang $rtl/abt_pkg.sv $rtl/abt_clock_gate.sv $rtl/abt_$unit.sv --top abt_$unit
    synth -flatten -top abt_$unit -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
    opt -purge
    dfflibmap -liberty $lib/SEQ_LVT_SS_nldm_220123.lib
    opt
    setundef -zero
    abc -script $FLOW_HOME/scripts/abc_speed.script -D 833 -constr $build/abc.constr $combinational -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    splitnets
    opt_clean -purge
    rename -wire t:DFF*
    tee -o $build/abt_$unit.stat.txt stat -liberty $lib/SEQ_LVT_SS_nldm_220123.lib $combinational -liberty $lib/SEQ_RVT_SS_nldm_220123.lib
    write_verilog -noattr $netlist
  "

  LIB_DIR=$lib UNIT=$unit NETLIST=$netlist sta -no_init -exit "$root/tests/unit/score/unit_timing.tcl" > "$build/abt_$unit.timing.txt"

  cells=$(grep -E "^ +[0-9]+ +[0-9.]+ +cells$|Number of cells" "$build/abt_$unit.stat.txt" | tail -1 | awk '{print $1 == "Number" ? $NF : $1}')
  slack=$(grep "^worst slack" "$build/abt_$unit.timing.txt" | awk '{print $NF}')
  echo "abt_$unit: $cells cells, worst slack $slack ps"
done
