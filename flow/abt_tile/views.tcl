# ============================================================================
# views.tcl
# Abstract and one corner's Liberty of the routed tile
# ============================================================================

# Run once per corner, each in a fresh session. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output, which would
# hide hold misses at the top.

set corner   $::env(ABT_CORNER)
set design   $::env(ABT_DESIGN)
set results  $::env(ABT_RESULTS)
set views    $::env(ABT_VIEWS)
set platform /opt/orfs/flow/platforms/asap7

foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_db $results/6_final.odb

# The SDC leaves out the clock port's driver for views, because
# write_timing_model would add its delay to every arc.
set ::abt_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(ABT_SDC)

# ASAP7 has one set of extraction rules, so the one SPEF serves every corner
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The top's own tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
# The abstract blocks M1 to M4 over the whole tile and gives M5 and M6
# as routed, so that the top can use their free tracks (flow/abstract_obs.py).
# With every layer bloated, global routing at the top found horizontal room
# only in the 5.94 um row channels and the band, and stayed congested
# (run top_route_1).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/${design}_bloated.lef
  write_abstract_lef $views/${design}_shapes.lef
  if {[catch {exec python3 [file dirname [info script]]/../abstract_obs.py \
                 --bloated $views/${design}_bloated.lef --shapes $views/${design}_shapes.lef \
                 --layers M5,M6 --out $views/$design.lef} message]} {
    puts stderr $message
    exit 1
  }
  puts $message
}
