# ============================================================================
# clock_sram_chain.tcl
# Repeated clock runs to the SRAMs, tapped where they come early enough
# ============================================================================
#
# Each SRAM's clock buffer stands at its clock pin, 55 to 130 um from the
# leaf of the register tree whose input net feeds it (cts_post.tcl). Fed
# over that length of unbuffered wire, the SRAM's clock delay is mostly
# wire, which is about as slow at FF as at SS, while the registers' is
# mostly cells. A dO SRAM was then 29 ps late at FF and 180 ps early at SS
# against its registers (run top_route_26): its inputs needed hold buffers
# at FF and its address missed setup at SS (-159.4 ps, run top_route_29).
#
# abt_sram_chains puts repeaters of the register tree's kind at most
# SPACING um apart between the driver of the tapped net and the SRAM's
# buffer, so that the run is mostly cells like the registers' own. The tap
# starts at the leaf's input net and climbs the tree one buffer level at a
# time, the chain built again from the new tap's driver each time, until
# the SRAM is clocked at least ADVANCE ps before the registers' mean (its
# write and address paths give up that much setup, its read paths gain
# it), for at most eight levels. A level that lands the SRAM more than
# twice ADVANCE early is taken back. Uses abt_loads, abt_pin_arrival and
# abt_register_mean (clock_htree.tcl).
#
# The chain grows as the tap climbs, since the tree's upper drivers stand
# further from the SRAM row: in run top_cts_27, nine of the 13 SRAMs
# reached the eighth level. With every chain built, ten SRAMs were clocked
# less than the advance before the registers' mean at SS, from 59.5 ps
# before it to 45.6 ps after it.
# Choosing the tap by a predicted arrival over the whole tree was tried in
# a scratch tree stage; it tapped the tile H-tree's trunk, which shifted
# the trunk's arrivals by up to 80 ps, and was dropped.

proc abt_sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Removes the chain in front of buffer and connects buffer to net
proc abt_sram_unchain {buffer net} {
  set block [ord::get_db_block]
  set name [$buffer getName]
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  while {$input ne "NULL" && [string match "${name}_rep*" [[abt_sram_driver $input] getName]]} {
    set repeater [abt_sram_driver $input]
    set next [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $input
    set input $next
  }
  [$buffer findITerm A] connect $net
}

# Builds the chain from net, whose driver stands at (dx, dy), to buffer
proc abt_sram_chain {buffer net spacing master} {
  set block [ord::get_db_block]
  abt_sram_unchain $buffer $net
  set name [$buffer getName]
  lassign [[abt_sram_driver $net] getLocation] dx dy
  lassign [$buffer getLocation] px py
  set horizontal [expr {abs($px - $dx)}]
  set length [expr {$horizontal + abs($py - $dy)}]
  set count [expr {int(ceil($length / ($spacing * 1000.0))) - 1}]
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    # Along the horizontal leg at the driver's height, then up to the pin
    set along [expr {$length * $index / ($count + 1.0)}]
    if {$along <= $horizontal} {
      set x [expr {$dx + ($px > $dx ? 1 : -1) * $along}]
      set y $dy
    } else {
      set x $px
      set y [expr {$dy + ($py > $dy ? 1 : -1) * ($along - $horizontal)}]
    }
    set repeater [odb::dbInst_create $block $master ${name}_rep$index]
    set output [odb::dbNet_create $block ${name}_n$index]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set previous $output
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  return $count
}

proc abt_sram_chains {buffers advance spacing} {
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set mean [abt_register_mean]
  set pending {}
  foreach buffer $buffers {
    set tap($buffer) [[$buffer findITerm A] getNet]
    set level($buffer) 0
    lappend pending $buffer
  }
  while {[llength $pending] > 0} {
    foreach buffer $pending {
      set count($buffer) [abt_sram_chain $buffer $tap($buffer) $spacing $master]
    }
    estimate_parasitics -placement
    set climbing {}
    foreach buffer $pending {
      set sram_pin [lindex [abt_loads [[$buffer findITerm Y] getNet]] 0]
      set sram [[$sram_pin getInst] getName]
      set arrival [abt_pin_arrival $sram_pin]
      set driver [abt_sram_driver $tap($buffer)]
      if {$arrival < $mean - 2 * $advance && [info exists below($buffer)]} {
        set tap($buffer) $below($buffer)
        incr level($buffer) -1
        set count($buffer) [abt_sram_chain $buffer $tap($buffer) $spacing $master]
        puts [format "clock_sram_chain: %s would be clocked at %.1f ps, one level down again" $sram $arrival]
      } elseif {$arrival > $mean - $advance && $driver ne "" && $level($buffer) < 8
                && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set below($buffer) $tap($buffer)
        set tap($buffer) [[$driver findITerm A] getNet]
        incr level($buffer)
        lappend climbing $buffer
        continue
      }
      puts [format "clock_sram_chain: %s tapped %d levels up with %d repeaters, clocked at %.1f ps, registers' mean %.1f ps" \
        $sram $level($buffer) $count($buffer) $arrival $mean]
    }
    set pending $climbing
  }
  estimate_parasitics -placement
  foreach buffer $buffers {
    set sram_pin [lindex [abt_loads [[$buffer findITerm Y] getNet]] 0]
    puts [format "clock_sram_chain: %s at %.1f ps (max rise) after all chains" \
      [[$sram_pin getInst] getName] [abt_pin_arrival $sram_pin]]
  }
}
