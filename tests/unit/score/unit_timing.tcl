# ============================================================================
# unit_timing.tcl
# Quick stage timing of one score unit at SS
# ============================================================================

set lib_dir  $::env(LIB_DIR)
set unit     $::env(UNIT)
set netlist  $::env(NETLIST)

foreach lib [glob $lib_dir/*.lib] {
  read_liberty $lib
}
read_verilog $netlist
link_design abt_$unit

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Unit inputs come straight from tile flip-flops, so the input delay is a
# flip-flop clock-to-output time and outputs are free of external logic.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 75 -clock core_clk $data_inputs
set_driving_cell -lib_cell DFFHQx4_ASAP7_75t_L -pin Q $data_inputs
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------------
# Worst slack per stage
# ----------------------------------------------------------------------------

# A register's stage is the clock gate that drives its clock pin, and
# registers on the ungated clock are reported as clk.
set stage_slack [dict create]
foreach register [get_cells -filter "ref_name =~ DFF*"] {
  set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "name == CLK"]]
  set gate [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
  set stage [expr {[llength $gate] ? [get_full_name [get_cells -of_objects $gate]] : "clk"}]
  set slack [get_property [get_pins -of_objects $register -filter "name == D"] slack_max]
  if {![dict exists $stage_slack $stage] || $slack < [dict get $stage_slack $stage]} {
    dict set stage_slack $stage $slack
  }
}
foreach stage [lsort [dict keys $stage_slack]] {
  puts [format "stage %-36s %8.1f" $stage [dict get $stage_slack $stage]]
}

report_checks -path_delay max -digits 1
report_worst_slack -max
