# ============================================================================
# clock_port_balance.tcl
# Port registers' clock leaves moved towards the registers' mean, and
# clock drivers sized for the clock-pin slew limit
# ============================================================================

# Sign-off holds every register on a port path within 41.7 ps (5% of the
# period) of the mean clock arrival of all registers, at every corner. In
# run top_signoff_4 the fill port's t, V and dO registers spread from
# 133 ps early to 85 ps late at SS (277 of 1,311 over), and the fill_data
# paths missed setup by 113.5 ps and hold by 34.5 ps on the same spread.
#
# abt_port_balance measures the port registers with the SDC's own mean
# (clock_port_registers.tcl) and works on each clock net that clocks them,
# by the middle of its port registers' offsets at the slow corner:
#   - more than target early: a delay buffer goes in front of the net's
#     driver (the leaf buffer or leaf clock gate), so the whole leaf moves
#     later by one buffer;
#   - more than target late, once for each leaf: the driver gets a buffer
#     of its own from the net in front of the buffer that feeds it, in
#     place of that buffer's shared net and wire (moving the driver itself
#     up a level loaded the upper net, and its other leaves came later by
#     up to 20 ps).
# Each round edits every such leaf once and measures again. The caller
# passes the commands that open and close a round's edits: on placement,
# nothing and estimate_parasitics; on a global route, an incremental
# route around the edits and the new cells' legalization.

source $::env(ABT_ROOT)/flow/abt_top/clock_port_registers.tcl

proc abt_clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate
proc abt_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# The next index whose net and buffer names are free: a later stage
# starts its count at 0 again, on a database that holds the earlier
# stages' cells
proc abt_free_index {counter prefix} {
  set block [ord::get_db_block]
  while 1 {
    set index [incr $counter]
    if {[$block findNet $prefix$index] eq "NULL" && [$block findInst ${prefix}${index}_buffer] eq "NULL"} {
      return $index
    }
  }
}

proc abt_port_delay_before {inst} {
  set block [ord::get_db_block]
  set input [abt_clock_input $inst]
  set net [$input getNet]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index [abt_free_index ::abt_port_delays clock_port_delay]
  set buffer [odb::dbInst_create $block $master clock_port_delay${index}_buffer]
  set output [odb::dbNet_create $block clock_port_delay$index]
  $output setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Gives inst a buffer of its own from the net in front of the buffer that
# feeds it, placed beside that buffer, in place of the shared net with
# its wire to the other leaves; returns 0 where the feeding cell is no
# plain buffer
proc abt_port_advance {inst} {
  set block [ord::get_db_block]
  set input [abt_clock_input $inst]
  set net [$input getNet]
  set feeding [abt_clock_net_driver $net]
  if {$feeding eq ""} {
    return 0
  }
  set buffer [$feeding getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return 0
  }
  set upstream [[$buffer findITerm A] getNet]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set index [abt_free_index ::abt_port_advances clock_port_advance]
  set copy [odb::dbInst_create $block $master clock_port_advance${index}_buffer]
  set output [odb::dbNet_create $block clock_port_advance$index]
  $output setSigType CLOCK
  $input disconnect
  [$copy findITerm A] connect $upstream
  [$copy findITerm Y] connect $output
  $input connect $output
  $copy setLocation {*}[$buffer getLocation]
  $copy setPlacementStatus PLACED
  # A buffer left without loads goes
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# The cell at the top of a clock net's run of buffers: the clock gate, or
# the tree's root buffer, whose leaves all carry the same gating
proc abt_clock_domain {net} {
  set seen 0
  while {[incr seen] < 64} {
    set driver [abt_clock_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$inst getName]
    }
  }
  return ""
}

# A port register over 1.5 target on a leaf that is itself within target
# lies far from its leaf buffer. It moves to the nearest leaf of the same
# clock domain whose port registers lie within target / 2 of the mean,
# within reach um. (With target alone, registers 22 ps late went to leaves
# up to 80 um away, a long clock wire for 2 ps.)
proc abt_port_rehome {offsets target reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaves [dict create]
  dict for {register offset} $offsets {
    set net [abt_register_clock_net $register]
    if {$net eq ""} continue
    dict lappend leaves [$net getName] [list [sta::sta_to_db_pin [get_pins $register/CLK]] $offset]
  }
  # Candidate leaves by domain: {net x y}
  set candidates [dict create]
  dict for {name entries} $leaves {
    set values [lmap entry $entries {lindex $entry 1}]
    if {[tcl::mathfunc::max {*}$values] > $target / 2.0 || [tcl::mathfunc::min {*}$values] < -$target / 2.0} {
      continue
    }
    set net [$block findNet $name]
    set driver [abt_clock_net_driver $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend candidates [abt_clock_domain $net] [list $net $x $y]
  }
  set moved 0
  dict for {name entries} $leaves {
    foreach entry $entries {
      lassign $entry iterm offset
      if {abs($offset) <= 1.5 * $target} continue
      set domain [abt_clock_domain [$iterm getNet]]
      if {![dict exists $candidates $domain]} continue
      lassign [$iterm getAvgXY] found px py
      set best ""
      set best_distance [expr {$reach * $units}]
      foreach candidate [dict get $candidates $domain] {
        lassign $candidate net x y
        if {[$net getName] eq $name} continue
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts [format "clock_port_balance: %s at %+.1f ps has no leaf of its domain within %.0f um" \
          [[$iterm getInst] getName] $offset $reach]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "clock_port_balance: %s at %+.1f ps moved to %s, %.1f um away" \
        [[$iterm getInst] getName] $offset [$best getName] [expr {$best_distance / double($units)}]]
    }
  }
  return $moved
}

# The database net on a register's clock pin, or "" with the reason
# printed
proc abt_register_clock_net {register} {
  set pins [get_pins -quiet $register/CLK]
  if {[llength $pins] != 1} {
    puts "clock_port_balance: $register/CLK names [llength $pins] pins"
    return ""
  }
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "clock_port_balance: $register/CLK has no database pin"
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "clock_port_balance: $register/CLK is on no net"
    return ""
  }
  return $net
}

proc abt_port_balance {clock target rounds begin end} {
  set block [ord::get_db_block]
  set registers [abt_port_registers $clock]
  if {[llength $registers] == 0} {
    utl::error FLW 45 "clock_port_balance: no register on a port path of $clock"
  }
  foreach counter {::abt_port_delays ::abt_port_advances} {
    if {![info exists $counter]} {
      set $counter 0
    }
  }
  # A leaf is advanced once: its copy buffer is already fed from the level
  # above, and a second step would load the tree's upper nets
  set advanced_leaves [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach corner {SS FF} {
      abt_report_port_offsets $clock $corner $registers
    }
    lassign [abt_port_offsets $clock SS $registers] mean offsets
    # Offsets of the port registers on each clock net
    set nets [dict create]
    set unmatched 0
    dict for {register offset} $offsets {
      set net [abt_register_clock_net $register]
      if {$net eq ""} {
        incr unmatched
        continue
      }
      dict lappend nets [$net getName] $offset
    }
    if {$unmatched > 0} {
      puts "clock_port_balance: round $round, $unmatched port registers without a clock net in the database, left as they are"
    }
    set early {}
    set late {}
    dict for {name values} $nets {
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "clock_port_balance: no net $name in the database, left as it is"
        continue
      }
      set driver [abt_clock_net_driver $net]
      if {$driver eq "" || [abt_clock_input [$driver getInst]] eq ""} {
        continue
      }
      if {$middle < -$target} {
        lappend early [$driver getInst]
      } elseif {$middle > $target && ![dict exists $advanced_leaves $name]} {
        lappend late [list [$driver getInst] $name $middle]
      }
    }
    if {[llength $early] == 0 && [llength $late] == 0} {
      puts "clock_port_balance: round $round, every leaf within $target ps"
      # Registers far from their own leaves
      uplevel #0 $begin
      set moved [abt_port_rehome $offsets $target 50.0]
      puts "clock_port_balance: round $round, $moved registers moved to other leaves"
      uplevel #0 $end
      break
    }
    uplevel #0 $begin
    foreach inst $early {
      abt_port_delay_before $inst
    }
    set advanced 0
    foreach entry $late {
      lassign $entry inst name middle
      if {[abt_port_advance $inst]} {
        dict set advanced_leaves $name 1
        incr advanced
      } else {
        puts [format "clock_port_balance: %s is %.1f ps late and has no buffer in front of its driver" $name $middle]
      }
    }
    puts "clock_port_balance: round $round, [llength $early] early leaves delayed, $advanced of [llength $late] late leaves advanced"
    uplevel #0 $end
    if {[llength $early] == 0 && $advanced == 0} {
      break
    }
  }
  foreach corner {SS FF} {
    abt_report_port_offsets $clock $corner $registers
  }
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Sign-off holds every clock pin to 60 ps of slew at TT; the slow corner's
# slews are about 1.5 times the typical ones (BUFx4, LVT). In run
# top_signoff_4 255 clock pins were over, and after the tree stage of the
# next run 181 clock pins slewed over 80 ps at SS, most of them the leaf
# clock gates of the output FIFO, whose CLK pins load the tree builder's
# small buffers more than the buffers that they replaced
# (clock_gate_leaves.tcl). Each tree cell that drives a clock pin over
# limit ps at the slow corner is sized up one step at a time, and split
# in two at its largest size. At TT in run top_signoff_4, beside the
# lockup latches, 86 clock pins of the output FIFO's head registers, 45
# of its entries and 72 of the broadcast's t registers were over 60 ps,
# most of them on leaf gates at ICGx5 and on BUFx24 repeaters.
set ::abt_clock_sizes {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

proc abt_next_size {master} {
  set index [lsearch -exact $::abt_clock_sizes $master]
  if {$index < 0} {
    # A size off the ladder joins it at the next family member up
    if {[regexp {^BUFx(\d+)} $master -> drive]} {
      foreach size {2 4 8 12 16 24} name {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24} {
        if {$size > $drive} {
          return ${name}_ASAP7_75t_L
        }
      }
    }
    return ""
  }
  set next [lindex $::abt_clock_sizes [expr {$index + 1}]]
  if {$next eq "" || [string range $next 0 2] ne [string range $master 0 2]} {
    return ""
  }
  return $next
}

# A driver at the largest size is split: a copy of it, on the same input
# (and, for a clock gate, the same enable and test enable), takes the half
# of its sinks that lies on one side of their median along the wider
# spread, and stands at their centre. Returns 1 on a split.
proc abt_clock_split {inst} {
  set block [ord::get_db_block]
  set output [[lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }] 0] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend sinks [list $x $y $iterm]
      }
    }
  }
  if {[llength $sinks] < 4} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

  set index [abt_free_index ::abt_clock_splits clock_split]
  set copy [odb::dbInst_create $block [$inst getMaster] clock_split${index}_buffer]
  set net [odb::dbNet_create $block clock_split$index]
  $net setSigType CLOCK
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    foreach pin {CLK ENA SE} {
      set source [[$inst findITerm $pin] getNet]
      if {$source ne "NULL"} {
        [$copy findITerm $pin] connect $source
      }
    }
    [$copy findITerm GCLK] connect $net
  } else {
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
  }
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $moved]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  return 1
}

proc abt_clock_slew_fix {limit rounds begin end} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      incr over
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "clock_port_balance: [get_full_name $pin] has no database net"
        continue
      }
      set driver [abt_clock_net_driver [$iterm getNet]]
      if {$driver ne ""} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    puts "clock_port_balance: slew round $round, $over clock pins over $limit ps, [dict size $drivers] drivers"
    if {$over == 0} {
      return
    }
    set resized 0
    uplevel #0 $begin
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set next [abt_next_size [[$inst getMaster] getName]]
      if {$next eq ""} {
        if {[abt_clock_split $inst]} {
          puts "clock_port_balance: $name ([[$inst getMaster] getName]) at its largest size, split"
          incr resized
        } else {
          puts "clock_port_balance: $name ([[$inst getMaster] getName]) has no larger size and too few sinks to split"
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr resized
    }
    puts "clock_port_balance: slew round $round, $resized drivers sized up"
    uplevel #0 $end
    if {$resized == 0} {
      return
    }
  }
}
