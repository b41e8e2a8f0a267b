# ============================================================================
# global_route_hold.tcl
# Hold repair of the top on global-routing parasitics, and the final route
# ============================================================================
#
# Run inside the flow's environment, after global_route_congested.tcl:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/abt_top/config.mk ... run \
#     RUN_SCRIPT=flow/abt_top/global_route_hold.tcl RUN_LOG_NAME_STEM=5_1_grt
#
# The setup stage's database is routed again with the same hook and
# arguments. Hold buffers on setup paths that hold does not need are taken
# out (hold_trim.tcl), and hold endpoints under the margin then get
# delay buffers at their pins (hold_fix.tcl), sized on global-routing
# parasitics. Only the new buffers are legalized: every other cell is
# locked meanwhile. Legalizing all cells after the hold step moved 42,555
# of them, and the incremental route then stayed congested at 69 gcells
# (run top_route_22). The whole top is then routed again from the start,
# not incrementally, so that the route can settle the new nets as the
# first route did, and slew and capacitance are repaired once more on
# that route. The stage writes the database, SDC and guides for detailed
# routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_setup.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# The global router reads a block master's obstructions more widely than
# they lie (global_route_congested.tcl): for the route only, every block
# master is read as a core cell, and restored before the database is
# written.
proc abt_global_route {report} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend masters $master [$master getType]
        $master setType CORE
      }
    }
  }
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/$report {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach {master type} $masters {
    $master setType $type
  }
}

proc abt_report_slack {} {
  log_cmd estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# The cells that stand before a change are known by name and master, so
# that all of them, and only they, are locked while the new cells are
# legalized. A cell whose master changed is legalized with the new ones:
# the clock balance sizes up tree cells, and locked in their old place
# they overlapped their neighbours (DPL-0033 after the hold buffers, the
# trial after top_cts_33).
proc abt_placed_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}

proc abt_legalize_new {before label} {
  set locked {}
  set new 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]
        && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst {*}[$inst getLocation]]
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      incr new
    }
  }
  puts "global_route_hold: $label, $new new cells to legalize, [llength $locked] cells locked"
  log_cmd detailed_placement

  # The region legalization may set a cell in a channel PLACED for its
  # last pass, so the cells that moved after all are counted.
  set moved 0
  set distance 0
  foreach entry $locked {
    lassign $entry inst x y
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
      incr moved
      incr distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    }
  }
  puts [format "global_route_hold: %d locked cells moved, %.1f um in all" $moved [expr {$distance / 1000.0}]]
}

log_cmd pin_access
abt_global_route congestion_hold_before.rpt
set_propagated_clock [all_clocks]
abt_report_slack

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(ABT_ROOT)/flow/abt_top/clock_gate_leaves.tcl
set clock_gates [abt_held_clock_gates]
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Clock-pin slew and port registers' leaves on the route
# ----------------------------------------------------------------------------

# The tree stage balanced the port registers' leaves on placement
# parasitics. Routed, the fill port's registers spread from 133 ps early
# to 85 ps late at SS (run top_signoff_4), and in trials the global route
# found the t gate's tree 70 to 93 ps late or the dO leaves 30 to 36 ps
# late, so the same steps run again on the global route's parasitics,
# each round with an incremental route and only its new or resized cells
# legalized (clock_port_balance.tcl), before the hold steps.
source $::env(ABT_ROOT)/flow/abt_top/clock_port_balance.tcl
set abt_round_begin {
  set ::abt_round_cells [abt_placed_names]
  global_route -start_incremental
}
# Each round ends with placement parasitics and then the route's again,
# as in the setup stage (global_route_congested.tcl, EST-0104)
set abt_round_end {
  abt_legalize_new $::abt_round_cells "clock balance round"
  global_route -end_incremental -allow_congestion
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
abt_clock_slew_fix 75.0 3 $abt_round_begin $abt_round_end
abt_port_balance core_clk 20.0 3 $abt_round_begin $abt_round_end
abt_report_slack

# ----------------------------------------------------------------------------
# Hold buffers that setup paths carry without need
# ----------------------------------------------------------------------------

# The tree stage's hold buffers were sized on placement parasitics; on the
# route some of them hold paths far over the margin while setup misses
# (hold_trim.tcl). They are taken out first, with the route incremental.
source $::env(ABT_ROOT)/flow/abt_top/hold_trim.tcl
log_cmd global_route -start_incremental
abt_hold_trim $::env(HOLD_SLACK_MARGIN)
log_cmd global_route -end_incremental -allow_congestion
abt_report_slack

# ----------------------------------------------------------------------------
# Hold buffers, legalized alone
# ----------------------------------------------------------------------------

set before [abt_placed_names]
source $::env(ABT_ROOT)/flow/abt_top/hold_fix.tcl
set inserted [abt_hold_fix $::env(HOLD_SLACK_MARGIN) -global_routing 1]
abt_legalize_new $before "$inserted hold buffers inserted"

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final route
# ----------------------------------------------------------------------------

log_cmd pin_access
abt_global_route congestion.rpt
abt_report_slack

# The route from the start lays some nets out anew, and nothing repaired
# them after it: fill_data[254]'s last repeater came to drive 64.4 fF at an
# 830.9 ps slew, -240.1 ps (run top_route_27). Slew and capacitance are
# repaired once more on this route, incrementally, with only the new
# buffers legalized.
# The order is the setup stage's: repair, then the incremental route
# around legalization.
set before [abt_placed_names]
# repair_design inserts no clock gate and leaves clock nets alone, so
# the held gates are released for it: with the 20% slew margin
# (grt_pre.tcl) it must buffer the enable net of the fill port's V gate,
# and a held load pin stopped it with RSZ-3006 (the trial after
# top_cts_33)
unset_dont_touch $clock_gates
repair_design_helper
set_dont_touch $clock_gates
log_cmd global_route -start_incremental
abt_legalize_new $before "repair after the final route"
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt
unset_dont_touch $clock_gates
check_placement -verbose
global_connect
abt_report_slack

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
