# ============================================================================
# flat_timing.tcl
# Setup and hold across both levels, flat
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set figures {}
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e20} {
    abt_stop "no $check path was timed (worst slack $wns)"
  }
  dict set figures $check [list $wns $tns]

  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
  report_checks -path_delay $side -group_path_count 10 -format end -digits 1 > $out/${check}_ends.rpt
}

# ----------------------------------------------------------------------------
# Untimed endpoints
# ----------------------------------------------------------------------------

# A register input that no clock captures would leave its paths out of the
# slack, so any such pin fails the run. A constant 1 on the enable or test
# pin of an ASAP7 clock gate disables its clock arc in the timer and causes
# exactly this. The timer also lists inputs that only a set_max_delay
# bounds, such as the first stage of a reset synchronizer, and inputs held
# constant, so both are left out, as are the clock gate pins that shift
# mode holds at 1 and flat_design.tcl freed for the clock arc.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set channel [open $out/unconstrained.rpt]
set untimed_pins {}
set untimed_ports 0
set bounded_pins 0
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} continue
  if {[string first / $name] < 0} {
    incr untimed_ports
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin in $abt_freed_pins} {
    # A clock gate pin that shift mode holds at 1, freed only for the clock arc
    incr bounded_pins
  } elseif {$pin ne "NULL" && ([sta::pin_sim_logic_value $pin] in {0 1}
                          || [llength [find_timing_paths -to $pin -path_delay max]])} {
    incr bounded_pins
  } else {
    lappend untimed_pins $name
  }
}
close $channel
puts "untimed endpoints: [llength $untimed_pins] register pins, $untimed_ports ports\
  ($bounded_pins constant, freed or bounded by set_max_delay), see $out/unconstrained.rpt"

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

set tile_cells [get_cells $tile_instances]
set boundary {}
foreach {direction label} {input into_tiles output out_of_tiles} {
  set pins [get_pins -quiet -filter "direction == $direction" -of_objects $tile_cells]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    dict set boundary $check $label $slack
    report_checks -through $pins -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/${check}_${label}.rpt
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach check {setup hold} {
  puts "worst $check endpoints, $mode $corner:"
  set channel [open $out/${check}_ends.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { puts "  $line" }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set failed 0
foreach check {setup hold} {
  lassign [dict get $figures $check] wns tns
  set label flat_${check}_${mode}_$corner
  puts "FIGURE ${label}_wns_ps [format %.1f $wns]"
  puts "FIGURE ${label}_tns_ps [format %.1f $tns]"
  dict for {crossing slack} [dict get $boundary $check] {
    puts "FIGURE ${label}_${crossing}_ps $slack"
  }
  if {$wns < 0} {
    puts "FAIL $label: worst slack [format %.1f $wns] ps, bar at least 0 ps"
    set failed 1
  } else {
    puts "PASS $label: worst slack [format %.1f $wns] ps, bar at least 0 ps"
  }
}
if {[llength $untimed_pins]} {
  puts "FAIL flat_${mode}_$corner: [llength $untimed_pins] register pins are untimed, for example [lindex $untimed_pins 0]"
  set failed 1
}
puts "reports: $out"
exit $failed
