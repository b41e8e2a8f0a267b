# ============================================================================
# grt_pre.tcl
# Flow constraints and a slew limit before global routing
# ============================================================================

# The repair after global routing works on the stage's saved SDC, so the
# flow file is read again on top of it.
set ::clock_tree_built 1
read_sdc $::env(ABT_TOP_FLOW_SDC)

# The tile's views carry no slew limit on their inputs, and the t_mask run
# to the far tile came to a 1.28 ns slew at its pin with nothing to repair
# it (run top_place_16). Every pin is held to the limit that sign-off uses.
# Set in the flow constraints, the limit stalled the tree stage's setup
# repair (run top_cts_5), so it joins here.
set_max_transition 320 [current_design]

# Repaired to 320 ps on global-routing parasitics, 150 pins came out over
# it at SS after detailed routing and sign-off's extraction (the worst
# 415.6 ps, a weak inverter's long net to a tile pin), and the output
# FIFO's leaf clock gates' SE pins at 388 ps at TT (run top_signoff_4).
# repair_design therefore keeps 20% under the limit in this stage.
set ::env(SLEW_MARGIN) 20

# The platform keeps a quarter of every layer back for pin access. M2 to
# M4 carry the cells' and the SRAMs' pins, so they keep the platform's
# share. With 0.15 on M2, 0.10 on M3 and 0.05 above, the global route ended
# without overflow and detailed routing did not converge (103,268 and
# 81,072 violations after two iterations, mostly shorts and end-of-line
# keep-out on M2 to M5, run top_route_25). M5 to M7 carry no cell pins,
# and keep back less. The band is sized for its demand at this share
# (flow/floorplan.py, BAND_ROUTED_DEMAND).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# The register tree's nets carry the tree builder's double-spacing rule.
# With an overflow, global routing drops it a few nets at a time and routes
# everything again after each drop: four rounds of five iterations had
# freed 18 of the 106 nets with it after an hour (run top_route_4). It is
# taken off those nets here. The trunk and H-tree keep their own rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "abt_clock_trunk"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt_pre: non-default rule taken off $ndr_nets nets"

# Legalization after the repairs of this stage goes through the region
# spreading with a wide reach, as in the tree stage (cts_pre.tcl). The
# stock reach of 500 sites and 100 rows left the lockup latch
# scan_lockup_14_1 without a site after repair_design had added 2,366
# buffers, and the stage stopped (DPL-0036, run top_route_17).
if {[info commands ::abt_detailed_placement_builtin] eq ""} {
  rename ::detailed_placement ::abt_detailed_placement_builtin
}
proc ::detailed_placement {args} {
  source $::env(ABT_ROOT)/flow/abt_top/regions.tcl
  if {[llength $args] == 0} {
    set args {-max_displacement {3000 100}}
  }
  abt_legalize {*}$args
}
