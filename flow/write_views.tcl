# ============================================================================
# write_views.tcl
# Abstract LEF and one corner's Liberty of a block
# ============================================================================

# Run once per corner, each in a fresh session. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output, which would
# hide hold misses at the top.

set corner  $::env(ABT_CORNER)
set design  $::env(ABT_DESIGN)
set results $::env(ABT_RESULTS)
set views   $::env(ABT_VIEWS)
set stage   [expr {[info exists ::env(ABT_STAGE)] ? $::env(ABT_STAGE) : "3_place"}]
set platform /opt/orfs/flow/platforms/asap7

# The same library releases as the platform's lists
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_db $results/$stage.odb

# The SDC leaves out the clock port's driver for views
set ::abt_timing_view 1
read_sdc $::env(ABT_SDC)
source $platform/setRC.tcl

if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# The top's own tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
