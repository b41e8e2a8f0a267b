# ============================================================================
# hold_fix.tcl
# Delay buffers at the pins of hold endpoints that timing repair leaves
# ============================================================================

# Each endpoint whose hold slack is under margin (ps), on the parasitics
# that the second argument names, gets a chain of
# BUFx2 (RVT) at its own pin: as many as the slack needs at the fast
# corner's delay of one buffer, and no more than its setup slack takes at the
# slow corner's. Other loads of the net keep their timing. Three rounds
# settle endpoints whose paths share buffers; on global-routing parasitics
# one round is run, since the new buffers' nets have no route until the
# incremental route ends.
proc abt_hold_fix {margin {parasitics -placement} {rounds 3}} {
  set cell [get_lib_cells */BUFx2_ASAP7_75t_R]
  if {[llength $cell] == 0} {
    utl::error FLW 38 "hold_fix: BUFx2_ASAP7_75t_R is not in the libraries"
  }
  set cell [lindex $cell 0]
  set fast_delay 12.0
  set slow_delay 25.0
  set inserted 0
  set skipped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $parasitics
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 20000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # The paths are read before any change, which invalidates them. On
    # global-routing parasitics each endpoint's setup slack is read here
    # too, and the buffers go in on placement parasitics: there every
    # insertion and every later timing query routed the changed nets
    # again (GlobalRouter::updateDirtyRoutes), and the routing stage's
    # pass had inserted nothing after 30 minutes (run top_route_20).
    # A timing query invalidates the paths as well: the setup slacks are
    # read only once every path has been read (a query in between crashed
    # the routing stage in getProperty, run top_route_21).
    set endpoints {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend endpoints [list $pin [get_property $path slack]]
      }
    }
    if {$parasitics ne "-placement"} {
      set read {}
      foreach endpoint $endpoints {
        lassign $endpoint pin slack
        lappend read [list $pin $slack [get_property $pin slack_max]]
      }
      set endpoints $read
      estimate_parasitics -placement
    }
    set round_inserted 0
    foreach endpoint $endpoints {
      lassign $endpoint pin slack setup
      set name [get_full_name $pin]
      if {$parasitics eq "-placement"} {
        set setup [get_property $pin slack_max]
      }
      set count [expr {int(ceil(($margin - $slack) / $fast_delay))}]
      if {$setup ne "INF" && $setup < ($count + 1) * $slow_delay} {
        set count [expr {int(floor($setup / $slow_delay)) - 1}]
      }
      if {$count < 1} {
        dict set skipped $name [format "hold %.1f ps, setup %s ps" $slack $setup]
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        incr inserted
        insert_buffer -buffer_cell [get_name $cell] -load_pins $pin \
          -buffer_name abt_hold_fix$inserted -net_name abt_hold_fix_net$inserted
      }
      incr round_inserted $count
    }
    puts [format "hold_fix: round %d, %d endpoints under %.1f ps, %d buffers" $round [llength $paths] $margin $round_inserted]
    if {$round_inserted == 0} {
      break
    }
  }
  dict for {name reason} $skipped {
    puts "hold_fix: left $name ($reason)"
  }
  puts "hold_fix: $inserted buffers in all, [dict size $skipped] endpoints left"
  return $inserted
}
