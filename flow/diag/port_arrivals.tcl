# ============================================================================
# port_arrivals.tcl
# Port registers' clock arrivals and clock-pin slews of a top database
# ============================================================================

# Run through the flow's make with the top's design config:
#   make -C $FLOW_HOME WORK_HOME=... DESIGN_CONFIG=flow/abt_top/config.mk \
#     run RUN_SCRIPT=flow/diag/port_arrivals.tcl ABT_DB=4_cts.odb ABT_OUT=DIR
# It reads the database with both flow corners, the flow SDC after the
# tree, placement parasitics, and writes per-leaf offsets of the port
# registers and the clock pins that slew over 60 ps at SS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABT_DB) 4_cts.sdc
set out $::env(ABT_OUT)
file mkdir $out

set ::clock_tree_built 1
read_sdc $::env(ABT_TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(ABT_ROOT)/flow/abt_top/wire_rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(ABT_ROOT)/flow/abt_top/clock_port_registers.tcl

set registers [abt_port_registers core_clk]
set channel [open $out/port_offsets.txt w]
foreach corner {SS FF} {
  abt_report_port_offsets core_clk $corner $registers
  lassign [abt_port_offsets core_clk $corner $registers] mean offsets
  # Per clock net: count, min, max offset
  set nets [dict create]
  dict for {register offset} $offsets {
    set net [get_full_name [get_nets -of_objects [get_pins $register/CLK]]]
    dict lappend nets $net $offset
  }
  dict for {net values} $nets {
    puts $channel [format "%s %-60s %4d %+7.1f %+7.1f %+7.1f" $corner $net [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}
close $channel

# Clock pins of registers, latches and SRAMs over 60 ps of slew at SS
set channel [open $out/clock_slew.txt w]
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 60.0} {
    incr over
    puts $channel [format "%-70s %7.1f %s" [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
  }
}
close $channel
puts "port_arrivals: $over clock pins over 60 ps of slew at the slow corner"
