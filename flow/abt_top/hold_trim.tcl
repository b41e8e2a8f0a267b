# ============================================================================
# hold_trim.tcl
# Hold buffers taken out of setup paths where hold no longer needs them
# ============================================================================

# The tree stage pads hold on placement parasitics, and repair puts its
# buffers at the driver, where every load of the net shares them. On the
# global route the padding can be far more than hold needs. In run
# top_route_26 a dO SRAM's write data carried eleven hold buffers and
# missed setup by 128.0 ps at SS while its hold slack at FF was 249.5 ps:
# the SRAM's clock runs over 130 um of wire, which is about as slow at FF
# as at SS, while the register's clock is mostly cells and scales with the
# corner (the SRAM's clock came 29 ps after the register's at FF and
# 180 ps before it at SS).
#
# Each hold buffer (named hold* by repair, abt_hold_fix* by hold_fix.tcl)
# on a path that misses setup is taken out when the hold slack at its
# output, less its own delay at the fast corner, stays over margin (ps).
# The slack at a pin is the worst of every endpoint behind it, so the
# other loads of a shared buffer keep their hold. Buffers go one at a
# time, with timing updated after each, worst paths first, and a removal
# that makes the setup slack at the net's driver worse is undone. Run with
# the global route in incremental mode, so that each query routes the
# changed nets again.
#
# On run top_route_25's route (a scratch session), 580 buffers went, and
# setup went from -121.6 to -105.3 ps, TNS from -14,645.9 to -5,417.0 ps,
# hold from -43.4 to -46.6 ps; no removal was undone. Without the driver
# check, 1,231 went and an input buffer left alone with its long net
# brought setup to -285.2 ps.
proc abt_hold_buffer {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  return [expr {[regexp {^(hold[0-9]+|abt_hold_fix[0-9]+)$} $leaf]
                && [regexp {^BUF} [[$inst getMaster] getName]]}]
}

proc abt_pin {inst term} {
  set name "[$inst getName]/$term"
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc abt_hold_trim {margin {count 2000} {rounds 3}} {
  set block [ord::get_db_block]
  set removed 0
  set restored 0
  set delay 0.0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Every path is read before any change or query, which would
    # invalidate them
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $count -endpoint_path_count 1]
    set candidates {}
    set seen [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        if {$name ne "" && ![dict exists $seen $name]} {
          dict set seen $name 1
          lappend candidates $name
        }
      }
    }
    set round_removed 0
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL" || ![abt_hold_buffer $inst]} {
        continue
      }
      set input [abt_pin $inst A]
      set output [abt_pin $inst Y]
      if {[llength $input] != 1 || [llength $output] != 1
          || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} {
        continue
      }
      set slack [get_property $output slack_min]
      set own [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
      if {$slack eq "" || $slack eq "INF" || $slack - $own <= $margin} {
        continue
      }
      # The net's driver, whose worst setup slack must not fall: a hold
      # buffer also splits the net, and without it a weak driver took a
      # long net alone (an input buffer came to a 732 ps slew, -285.2 ps,
      # in a trial of this step on run top_route_25's route)
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [abt_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
      }
      if {[llength $driver] != 1} {
        continue
      }
      set before [get_property $driver slack_max]

      # The loads move to the buffer's input net by database edits, which
      # timing and the incremental route follow, so that a move that
      # makes the driver's setup worse is undone in the same way (the
      # resizer's insert_buffer stopped in the legalizer here)
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      set after [get_property $driver slack_max]
      if {$before ne "INF" && ($after eq "INF" ? 0 : $after < $before - 0.5)} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $out_net
        }
        incr restored
        continue
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr round_removed
      set delay [expr {$delay + $own}]
    }
    incr removed $round_removed
    puts [format "hold_trim: round %d, %d setup endpoints, %d hold buffers taken out" \
            $round [llength $paths] $round_removed]
    if {$round_removed == 0} {
      break
    }
  }
  puts [format "hold_trim: %d hold buffers taken out, %.1f ps of fast-corner delay; %d put back" $removed $delay $restored]
  return $removed
}
