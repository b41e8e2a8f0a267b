# ============================================================================
# stage_timing.tcl
# Stage slack and clock gating of a quick netlist at SS
# ============================================================================

set lib_dir $::env(LIB_DIR)
set top     $::env(TOP)
set netlist $::env(NETLIST)

foreach lib [glob $lib_dir/*.lib] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set clock_port [get_ports -quiet {clk core_clk}]
create_clock -name core_clk -period 833 $clock_port
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Inputs come from flip-flops, so their delay is a clock-to-output time
set data_inputs [delete_from_list [all_inputs] $clock_port]
set_input_delay 75 -clock core_clk $data_inputs
set_driving_cell -lib_cell DFFHQx4_ASAP7_75t_L -pin Q $data_inputs
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------------
# Worst slack per stage gate
# ----------------------------------------------------------------------------

# A register's stage is the clock gate that drives its clock pin. Gate
# levels are counted back to the clock port.
set stage_slack [dict create]
set gate_levels [dict create]
foreach register [get_cells -filter "ref_name =~ DFF*"] {
  set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "name == CLK"]]
  set gate_pin  [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
  set stage     "ungated"
  set levels    0
  while {[llength $gate_pin]} {
    set gate [get_cells -of_objects $gate_pin]
    if {$levels == 0} {
      set stage [get_full_name $gate]
    }
    incr levels
    set upstream [get_nets -of_objects [get_pins -of_objects $gate -filter "name == CLK"]]
    set gate_pin [get_pins -quiet -of_objects $upstream -filter "direction == output"]
  }
  dict incr gate_levels $levels
  set slack [get_property [get_pins -of_objects $register -filter "name == D"] slack_max]
  if {![dict exists $stage_slack $stage] || $slack < [dict get $stage_slack $stage]} {
    dict set stage_slack $stage $slack
  }
}

foreach stage [lsort [dict keys $stage_slack]] {
  puts [format "stage %-52s %8.1f" $stage [dict get $stage_slack $stage]]
}

set registers 0
set gated     0
foreach levels [lsort -integer [dict keys $gate_levels]] {
  set count [dict get $gate_levels $levels]
  puts [format "registers behind %d clock gates: %d" $levels $count]
  incr registers $count
  if {$levels > 0} {
    incr gated $count
  }
}
puts [format "registers %d, behind a clock gate %d (%.2f%%)" $registers $gated [expr {100.0 * $gated / $registers}]]
puts [format "worst slack %.1f" [sta::worst_slack -max]]
