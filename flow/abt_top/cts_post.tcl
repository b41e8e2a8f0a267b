# ============================================================================
# cts_post.tcl
# SRAM clocks, tile H-tree, port budgets, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gated trees' leaves
# ----------------------------------------------------------------------------

# The tree builder leaves the fill port's t, v and dO trees with one leaf
# of 24 registers over 118 to 158 um each. Their leaves are clustered
# again, at most 16 registers a leaf (clock_leaf_recluster.tcl).
source $::env(ABT_ROOT)/flow/abt_top/clock_leaf_recluster.tcl
abt_recluster_leaves 60.0 16

# ----------------------------------------------------------------------------
# Port-enabled clock gates
# ----------------------------------------------------------------------------

# A gate whose enable follows an input port within the cycle is moved down
# to its tree's leaves, where it is clocked one level above its registers
# (clock_gate_leaves.tcl, design review row D16).
source $::env(ABT_ROOT)/flow/abt_top/clock_gate_leaves.tcl
abt_gate_at_leaves core_clk

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM is clocked from the nearest leaf of the free-running core_clk
# tree that clocks flip-flops, so that it sees about the same arrival as
# the band's registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net ""
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set flops 0
  foreach sink [$net getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      incr flops
    }
  }
  # Only leaves of the free-running core_clk tree, never a gated branch
  if {$flops > 0 && [regexp {^clknet_.*_core_clk(_regs)?$} [$net getName]]} {
    lappend leaves [list $inst $net]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 30 "cts_post: no leaf buffer of the register tree found"
}

set ::abt_sram_buffers 0
foreach entry $::abt_sram_clocks {
  lassign $entry name original
  set sram [$block findInst $name]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $buffer
    }
  }

  # The leaves lie 30 to 150 um from the SRAM clock pins, and such a run
  # from a leaf gave a 300 ps slew and 134 ps of wire (run top_cts_2). Each
  # SRAM gets a buffer of its own at its pin, fed from the net in front of
  # the nearest leaf buffer.
  set input [[$chosen findITerm A] getNet]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clock_sram[incr ::abt_sram_buffers]_buffer]
  set output [odb::dbNet_create $block clock_sram$::abt_sram_buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$sram findITerm clk] connect $output
  $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts_post: $name clock from [$input getName] through [$buffer getName], [format %.1f [expr {$best / 1000.0}]] um from its leaf"
}

# ----------------------------------------------------------------------------
# Tile clocks
# ----------------------------------------------------------------------------

source $::env(ABT_ROOT)/flow/abt_top/clock_balance.tcl
source $::env(ABT_ROOT)/flow/abt_top/clock_htree.tcl

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------

# Every SRAM input needs 50 ps of hold. Clocked with the registers, the
# SRAMs' 2,100 inputs took most of 8,400 hold buffers, and the band could
# not legalize them (run top_cts_3). Each SRAM's clock is therefore tapped
# up the tree until the SRAM is clocked at least sram_advance ps before the
# registers' mean, over repeaters of the tree's kind at most 40 um apart,
# so that its delay is mostly cells at every corner like the registers'
# (clock_sram_chain.tcl). Its write and address paths give up that much
# setup, and its read paths gain it.
set sram_advance 60.0
set sram_buffers {}
for {set index 1} {$index <= $::abt_sram_buffers} {incr index} {
  lappend sram_buffers [$block findInst clock_sram${index}_buffer]
}
source $::env(ABT_ROOT)/flow/abt_top/clock_sram_chain.tcl
abt_sram_chains $sram_buffers $sram_advance 40.0
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# SDC_FILE is erased by this stage, so the flow SDC comes by a name of its
# own. Read after the tree, at_mean_arrival ties the port budgets to the
# registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(ABT_TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(ABT_ROOT)/flow/abt_top/wire_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock-pin slew and port registers' leaves
# ----------------------------------------------------------------------------

# Tree drivers whose clock pins slew over 75 ps at SS (about 50 ps at TT)
# are sized up, and the leaves of the port registers are then moved
# towards the registers' mean (clock_port_balance.tcl). The global-routing
# stage does the same again on the route's parasitics.
source $::env(ABT_ROOT)/flow/abt_top/clock_port_balance.tcl
abt_clock_slew_fix 75.0 4 {} {estimate_parasitics -placement}
abt_port_balance core_clk 20.0 4 {} {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set clock_gates [abt_held_clock_gates]
set_dont_touch $clock_gates
# The SRAM inputs need 50 ps of hold at every corner, about five buffers
# each on the 2,100 inputs, which is over the repair's default share.
repair_timing_helper -max_buffer_percent 50

# The slew limit that grt_pre.tcl sets joins here too, after setup repair,
# which it stalled (run top_cts_5). Left to the routing stage alone, 1,199
# nets over it took repair_design 52 minutes on global-routing parasitics
# (run top_route_17); most of them are long on placement already.
set_max_transition 320 [current_design]
repair_design_helper
unset_dont_touch $clock_gates

# Hold endpoints that the repair leaves
# ----------------------------------------------------------------------------
# The register tree and the gated trees agree at SS but not at FF, where
# the register tree's longer wires keep more of their delay: registers of
# the two were 166 ps apart at FF, and repair_timing stopped with RSZ-0064
# at -67.8 ps on scan links between them, having added 116 buffers (run
# top_cts_16). Each endpoint that it leaves gets a chain of delay buffers
# at its own pin, as many as its slack needs, where its setup slack allows.
source $::env(ABT_ROOT)/flow/abt_top/hold_fix.tcl
abt_hold_fix 6.0

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
