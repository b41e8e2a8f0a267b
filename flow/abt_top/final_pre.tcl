# ============================================================================
# final_pre.tcl
# Supply layer resistance and the Vt swaps of the final ECO
# ============================================================================

source $::env(ABT_ROOT)/flow/abt_top/final_rc.tcl

# The swaps are found in a session of their own (final_eco_find.tcl) on
# extracted parasitics, and only applied here. The stock report then
# extracts the changed database.
set swaps $::env(RESULTS_DIR)/6_eco_swaps.tcl
set ::env(ABT_ECO_SWAPS) $swaps
exec openroad -exit -no_init -threads $::env(NUM_CORES) \
  $::env(ABT_ROOT)/flow/abt_top/final_eco_find.tcl >@ stdout 2>@ stderr
if {![file exists $swaps]} {
  utl::error FLW 40 "final_pre: the ECO search wrote no swap list"
}

proc swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 41 "final_pre: no instance $name for its swap"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
source $swaps
