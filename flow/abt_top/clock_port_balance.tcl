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
#   - more than target late: a subtree whose port registers are all
#     late (the output FIFO's head gate tree, 30 to 50 ps late in trials
#     on placement parasitics) has its top cell's input moved up past the
#     buffer that feeds it; a late leaf's driver is then sized up one
#     step, where it can be. Two ways of moving a late leaf earlier were tried and left
#     out: its driver's input moved up past the buffer that feeds it, and
#     a buffer of its own from that level, beside the feeding buffer. Both
#     load the upper net, whose other leaves then come later, as a lift
#     would for a single leaf: on the
#     global route of the trial after top_cts_31 the port registers went
#     from -11.4..+41.5 ps at SS to -22.1..+54.4 ps, 157 over 41.7 ps.
# A round that leaves the worst offset more than 2 ps worse ends the
# balancing.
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

# Moves an instance's clock input pin to another net. A clock gate that
# the stage holds with dont_touch (abt_held_clock_gates) is released for
# the move and held again.
proc abt_clock_swap {inst master} {
  set held [$inst isDoNotTouch]
  if {$held} {
    $inst setDoNotTouch 0
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$held} {
    $inst setDoNotTouch 1
  }
}

proc abt_clock_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  if {$held} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$held} {
    $inst setDoNotTouch 1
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
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  abt_clock_reconnect $input $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# The tree cells above a clock net, nearest first, up to the port
proc abt_clock_ancestors {net} {
  set found {}
  while {[llength $found] < 64} {
    set driver [abt_clock_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [abt_clock_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    lappend found $inst
    set net [$input getNet]
  }
  return $found
}

# The subtrees whose port registers are all more than target late: a
# tree cell above a late leaf whose port registers below it all lie over
# target, and whose own parent's do not. Such a cell's input moves up
# past the buffer that feeds it (abt_port_lift), so the whole subtree
# comes earlier by that buffer. Returns the number of cells lifted.
proc abt_port_late_subtrees {clock offsets target {max_registers 400}} {
  set lowest [dict create]
  set parent [dict create]
  dict for {register offset} $offsets {
    set net [abt_register_clock_net $register]
    if {$net eq ""} continue
    set previous ""
    foreach inst [abt_clock_ancestors $net] {
      set name [$inst getName]
      if {![dict exists $lowest $name] || $offset < [dict get $lowest $name]} {
        dict set lowest $name $offset
      }
      if {$previous ne ""} {
        dict set parent $previous $name
      }
      set previous $name
    }
  }
  # Registers of any kind below each of those cells: a lift moves them
  # all, and the mean with them, so only subtrees mostly of port
  # registers and of at most max_registers are lifted
  set ports_below [dict create]
  dict for {register offset} $offsets {
    set net [abt_register_clock_net $register]
    if {$net eq ""} continue
    foreach inst [abt_clock_ancestors $net] {
      dict incr ports_below [$inst getName]
    }
  }
  set all_below [dict create]
  lassign [::clock_arrival::measure $clock] clock_name pins means
  foreach pin [dict keys $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach inst [abt_clock_ancestors [$iterm getNet]] {
      if {[dict exists $lowest [$inst getName]]} {
        dict incr all_below [$inst getName]
      }
    }
  }
  set liftable [dict create]
  dict for {name low} $lowest {
    set ports [dict get $ports_below $name]
    set all [expr {[dict exists $all_below $name] ? [dict get $all_below $name] : $ports}]
    if {$low > $target && $all <= $max_registers && 2 * $ports >= $all} {
      dict set liftable $name 1
    }
  }
  set lifted 0
  set block [ord::get_db_block]
  dict for {name low} $lowest {
    if {![dict exists $liftable $name]} continue
    # Once a call: a second lift of the same cell climbed past a buffer of
    # the upper tree, whose other loads then came later, and the mean
    # with them (23 ps in a trial on placement parasitics)
    if {[dict exists $::abt_lifted $name]} continue
    if {[dict exists $parent $name] && [dict exists $liftable [dict get $parent $name]]} continue
    set inst [$block findInst $name]
    # A delay buffer of an earlier round that overshot is taken out
    if {[string match clock_port_delay*_buffer $name]} {
      abt_port_unbuffer $inst
      incr lifted
      puts [format "clock_port_balance: subtree below %s all over %.1f ps late (the earliest %+.1f ps), delay buffer taken out" \
        $name $target $low]
      continue
    }
    if {[abt_port_lift $inst $low]} {
      dict set ::abt_lifted $name 1
      incr lifted
      puts [format "clock_port_balance: subtree below %s all over %.1f ps late (the earliest %+.1f ps), lifted a level" \
        $name $target $low]
    } else {
      puts [format "clock_port_balance: subtree below %s all over %.1f ps late (the earliest %+.1f ps), no buffer above it to lift past within that" \
        $name $target $low]
    }
  }
  return $lifted
}

# Takes a buffer out, its loads joined to its input net
proc abt_port_unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      abt_clock_reconnect $iterm $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Latest arrival at a database pin, in ps, or "" where the timer has none
proc abt_pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return ""
  }
  set value [get_property [lindex $pins 0] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Moves inst's clock input up the tree past the buffers that feed it, as
# far as their delays add up to at most amount ps (the first buffer up to
# 15 ps more); a buffer left without loads goes. Returns 0 where the
# feeding cell is no plain buffer or the first step is too long.
proc abt_port_lift {inst {amount 0.0}} {
  set input [abt_clock_input $inst]
  set here [abt_pin_arrival $input]
  set net [$input getNet]
  set chosen ""
  set gained 0.0
  while 1 {
    set feeding [abt_clock_net_driver $net]
    if {$feeding eq ""} break
    set buffer [$feeding getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set upstream [[$buffer findITerm A] getNet]
    if {$upstream eq "NULL"} break
    set there [abt_pin_arrival [$buffer findITerm A]]
    if {$here eq "" || $there eq ""} {
      set step 0.0
    } else {
      set step [expr {$here - $there}]
    }
    # A first step far over the amount would overshoot: a trial lifted a
    # subtree 128 ps for 12 ps of lateness, and its registers and the
    # upper net's other loads moved the mean by 26 ps
    if {$step > $amount + ($chosen eq "" ? 15.0 : 0.0)} break
    set chosen $upstream
    set gained $step
    set net $upstream
  }
  if {$chosen eq ""} {
    return 0
  }
  set old [$input getNet]
  abt_clock_reconnect $input $chosen
  puts [format "clock_port_balance: %s moved up to %s, %.1f ps earlier before new wire" \
    [$inst getName] [$chosen getName] $gained]
  # Buffers of the chain that now drive nothing go, from the bottom up
  set net $old
  while {$net ne $chosen} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} break
    set feeding [abt_clock_net_driver $net]
    if {$feeding eq ""} break
    set buffer [$feeding getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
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
      abt_clock_reconnect $iterm $best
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
  if {![info exists ::abt_port_delays]} {
    set ::abt_port_delays 0
  }
  set last_worst ""
  set worst ""
  set offsets {}
  set ::abt_lifted [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set worst 0.0
    foreach corner {SS FF} {
      set worst [tcl::mathfunc::max $worst [abt_report_port_offsets $clock $corner $registers]]
    }
    if {$last_worst ne "" && $worst > $last_worst + 2.0} {
      puts [format "clock_port_balance: round %d, worst offset %.1f ps after %.1f ps, balancing ends" $round $worst $last_worst]
      return
    }
    set last_worst $worst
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
      } elseif {$middle > $target} {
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
    # Whole subtrees late first, then single late leaves
    set lifted [abt_port_late_subtrees $clock $offsets $target]
    set sized 0
    foreach entry $late {
      lassign $entry inst name middle
      set next [abt_next_size [[$inst getMaster] getName]]
      if {$next ne ""} {
        abt_clock_swap $inst $next
        incr sized
        puts [format "clock_port_balance: %s %.1f ps late, %s sized up to %s" $name $middle [$inst getName] $next]
      } else {
        puts [format "clock_port_balance: %s %.1f ps late, %s at its largest size" $name $middle [$inst getName]]
      }
    }
    puts "clock_port_balance: round $round, [llength $early] early leaves delayed, $lifted late subtrees lifted, $sized of [llength $late] late leaves' drivers sized up"
    uplevel #0 $end
    if {[llength $early] == 0 && $sized == 0 && $lifted == 0} {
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
    abt_clock_reconnect $iterm $net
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
      abt_clock_swap $inst $next
      incr resized
    }
    puts "clock_port_balance: slew round $round, $resized drivers sized up"
    uplevel #0 $end
    if {$resized == 0} {
      return
    }
  }
}
