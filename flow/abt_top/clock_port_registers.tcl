# ============================================================================
# clock_port_registers.tcl
# Clock arrival of the registers on port paths, against the registers' mean
# ============================================================================

# Sign-off's clocks check holds every register on a port path within 5% of
# the period (41.7 ps) of the mean clock arrival of all registers, at every
# corner. The procedures here find those registers as the timer sees them,
# and measure them with the mean of /opt/signoff/sdc.tcl, which the flow
# SDC sources.

# Register instances on paths from the data inputs and to the outputs,
# clocked by clock. Scan ports are left out, as is each reset, which
# enters through a synchronizer whose first stage the SDC bounds by a
# set_max_delay -ignore_clock_latency, so that its clock arrival does not
# count.
proc abt_port_registers {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && ![string match *_rst_n $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin full_name]
    if {![regexp {^(.*)/D$} $inst -> inst]} continue
    dict set names $inst 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs timing] {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin full_name]
    if {![regexp {^(.*)/CLK$} $inst -> inst]} continue
    dict set names $inst 1
  }
  set registers {}
  foreach inst [dict keys $names] {
    set cell [get_cells $inst]
    if {![string match SDF* [get_property $cell ref_name]] && ![string match DFF* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [lmap item [get_property [get_pins $inst/CLK] clocks] {get_full_name $item}]
    if {$clock in $clocks} {
      lappend registers $inst
    }
  }
  return [lsort $registers]
}

# {mean {register offset_ps}} at the named corner, from the same measure
# as the SDC's at_mean_arrival
proc abt_port_offsets {clock corner registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 43 "clock_port_registers: no mean clock arrival of $clock at corner $corner ([dict keys $means])"
  }
  set mean [dict get $means $corner]
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $corners $corner]} {
      dict set offsets $inst [expr {([dict get $corners $corner] - $mean) * 1e12}]
    }
  }
  set found [dict create]
  foreach register $registers {
    if {![dict exists $offsets $register]} {
      utl::error FLW 44 "clock_port_registers: no clock arrival at $register"
    }
    dict set found $register [dict get $offsets $register]
  }
  return [list [expr {$mean * 1e12}] $found]
}

# Prints the spread and the worst registers; returns the largest offset
proc abt_report_port_offsets {clock corner registers {limit 41.7}} {
  lassign [abt_port_offsets $clock $corner $registers] mean offsets
  set values [dict values $offsets]
  set over 0
  set early 0
  set late 0
  dict for {register offset} $offsets {
    if {abs($offset) > $limit} {
      incr over
      if {$offset < 0} { incr early } else { incr late }
    }
  }
  puts [format "clock_port_registers: %s %s mean %.1f ps, %d port registers from %+.1f to %+.1f ps, %d over %.1f ps (%d early, %d late)" \
    $clock $corner $mean [llength $registers] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $over $limit $early $late]
  return [tcl::mathfunc::max [expr {-[tcl::mathfunc::min {*}$values]}] [tcl::mathfunc::max {*}$values]]
}
