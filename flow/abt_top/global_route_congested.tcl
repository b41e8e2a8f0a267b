# ============================================================================
# global_route_congested.tcl
# Global routing of the top that keeps its result while it overflows
# ============================================================================
#
# Run inside the flow's environment:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/abt_top/config.mk ... run \
#     RUN_SCRIPT=flow/abt_top/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt_setup
#
# The stock stage routes with GLOBAL_ROUTE_ARGS, which may allow congestion,
# but its last incremental route after power recovery does not, and it
# stopped with GRT-0116 after 35 minutes without writing the database (run
# top_route_5). This stage routes once, with the same hook and arguments,
# times the result with global-routing parasitics, repairs slew, capacitance
# and setup unless SKIP_INCREMENTAL_REPAIR is set, and writes its database
# (5_1_grt_setup.odb). Hold repair and the final route are a stage of their
# own (global_route_hold.tcl), so that they can be run again from this
# hour's result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

log_cmd pin_access

# The global router reads a block master's obstructions more widely than
# they lie: it halves the layer above a blocked M4 or M6 over the block's
# whole obstruction, and blocks the top routing layer (M7) and M5 wherever
# M6 is blocked (flow/diag/grt_macro_obs.py: M5 53% blocked over a block
# whose M4 is blocked, M5 and M7 fully blocked under an M6 obstruction).
# Over the tiles, whose abstract gives M6 as routed, that took most of M5
# and M7, the layers that carry the spines. For the route only, every block
# master is read as a core cell, whose obstructions each block their own
# layer; the masters are restored before the database is written, so
# detailed routing sees the blocks as they are.
set abt_block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend abt_block_masters $master [$master getType]
      $master setType CORE
    }
  }
}
puts "global_route_congested: [expr {[llength $abt_block_masters] / 2}] block masters read as core cells for the route"
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach {master type} $abt_block_masters {
  $master setType $type
}

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on global-routing parasitics, as the stock stage runs it: each
# repair is legalized and its nets routed again incrementally, on the
# capacities of the first route. The clock gates are held, as after the
# tree, so that no gated branch is split.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  set incremental_args {}
  if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
    lappend incremental_args -allow_congestion
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  source $::env(ABT_ROOT)/flow/abt_top/clock_gate_leaves.tcl
  set clock_gates [abt_held_clock_gates]
  set_dont_touch $clock_gates

  # The port registers' leaves and the clock drivers' sizes, balanced on
  # placement parasitics in the tree stage, are balanced again on the
  # route's before any repair (clock_port_balance.tcl). Each round ends
  # with placement parasitics and then the route's again: after an
  # incremental route around odb edits, repair_design stopped with EST-0104
  # (inconsistent parasitics state; the trial after top_cts_33, and on the
  # tile's tree-stage database), and the estimate from placement first
  # cleared it there.
  source $::env(ABT_ROOT)/flow/abt_top/clock_port_balance.tcl
  set abt_round_begin {global_route -start_incremental}
  set abt_round_end "detailed_placement
    global_route -end_incremental $incremental_args
    estimate_parasitics -placement
    estimate_parasitics -global_routing"
  abt_clock_slew_fix 75.0 2 $abt_round_begin $abt_round_end
  abt_port_balance core_clk 20.0 3 $abt_round_begin $abt_round_end
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # repair_design inserts no clock gate and leaves clock nets alone, so
  # the held gates are released for it: with the 20% slew margin
  # (grt_pre.tcl) it must buffer the enable net of the fill port's V gate,
  # and a held load pin stopped it with RSZ-3006 (the trial after
  # top_cts_33)
  unset_dont_touch $clock_gates
  repair_design_helper
  set_dont_touch $clock_gates
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  # Setup repair keeps the tree stage's hold buffers: with buffer removal
  # it took out 634 buffers, and its hold pass then mended about ten of
  # 1,472 endpoints a minute (run top_route_18). Hold is mended at the
  # endpoints' pins instead, as in the tree stage.
  log_cmd estimate_parasitics -global_routing
  repair_timing_helper -setup -skip_buffer_removal
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

  # The stage ends after setup repair. Its database is the checkpoint
  # from which the hold stage (global_route_hold.tcl) routes again.
  unset_dont_touch $clock_gates
  check_placement -verbose
  log_cmd estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb
