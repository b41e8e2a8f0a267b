# ============================================================================
# clock_htree.tcl
# Trunk and H-tree to the tile clock pins, register tree delay
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Repeaters can stand only in the channels and the band, so the tree
# follows them: a trunk along the row channel at the pin's height to the
# middle column channel, branches along that channel to the west and east
# column channels, and spines up and down those to one leaf per pin row.
# With single-width wires and repeaters every 60 um the tile pins were
# clocked 440 ps after the block pin (run top_signoff_1), ten repeater
# delays. The tree's nets now carry a rule of double width and spacing,
# which halves their resistance, so the repeaters stand up to 120 um apart.
set repeater_cell INVx13_ASAP7_75t_L
set leaf_inverter INVx8_ASAP7_75t_L
set leaf_buffer   BUFx12f_ASAP7_75t_L
set delay_cell    BUFx2_ASAP7_75t_L
set repeater_pitch 120.0

# Estimates of the tree's wires use the upper layer pair
set_wire_rc -clock -layers {M6 M7}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# A clock buffer centred on x y (um) from input to a new net, which it
# returns. Verilog gives instances and nets one name space, so the buffer
# is named after its net with _buffer added.
proc abt_clock_buffer {cell name input x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] \
    [expr {round($y * $units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc abt_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc abt_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# Each tile's clock pin is at the centre of its north edge, so the pins
# form a 4 x 4 grid, and every node of the H-tree falls in a column
# channel, a row channel or the band.
set tile_pins {}
foreach name $::abt_tile_clocks {
  set iterm [[$block findInst $name] findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  lappend tile_pins [list $iterm [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
set columns [lsort -real -unique [lmap pin $tile_pins {format %.3f [lindex $pin 1]}]]
set rows    [lsort -real -unique [lmap pin $tile_pins {format %.3f [lindex $pin 2]}]]
if {[llength $tile_pins] != 16 || [llength $columns] != 4 || [llength $rows] != 4} {
  utl::error FLW 31 "clock_htree: tile clock pins do not form a 4 x 4 grid"
}
lassign $columns column0 column1 column2 column3
lassign $rows row0 row1 row2 row3

set channel_west   [expr {($column0 + $column1) / 2}]
set channel_middle [expr {($column1 + $column2) / 2}]
set channel_east   [expr {($column2 + $column3) / 2}]

# Each leaf sits in the row channel or the band just above the pin row
# that it serves
set leaf_offset 2.97

# ----------------------------------------------------------------------------
# Trunk and spines
# ----------------------------------------------------------------------------

# The tree builder repeats the long run from the pin to its root. That
# run is replaced by the delay chain from the trunk below, so its
# repeaters are taken out.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach iterm [abt_loads $port_net] {
    set inst [$iterm getInst]
    if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [abt_loads $output] {
      $load disconnect
      $load connect $port_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
    break
  }
}
puts "clock_htree: $removed repeaters of the tree builder taken off the pin's run"
set register_roots [abt_loads $port_net]
foreach iterm $register_roots {
  $iterm disconnect
}

set pin_box [$port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set core [$block getCoreArea]
set trunk_start [expr {[$core xMin] / double($units) + 1.0}]

# The row channel that holds the pin
set spine_y ""
foreach row $rows {
  if {$pin_y >= $row - 0.5 && $pin_y <= $row + 2 * $leaf_offset + 0.5} {
    set spine_y [expr {$row + $leaf_offset}]
  }
}
if {$spine_y eq ""} {
  utl::error FLW 32 "clock_htree: the clock pin is not beside a row channel"
}

# Inverting repeaters from net towards x y, at most repeater_pitch apart
# and including one at x y. Returns the last net and the inversions.
set ::abt_repeaters 0
proc abt_run {net inversions x0 y0 x y} {
  upvar 1 repeater_cell repeater_cell repeater_pitch repeater_pitch
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set count [expr {max(1, int(ceil($length / $repeater_pitch)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [abt_clock_buffer $repeater_cell clock_tree_repeater[incr ::abt_repeaters] $net \
      [expr {$x0 + ($x - $x0) * $fraction}] [expr {$y0 + ($y - $y0) * $fraction}]]
    incr inversions
  }
  return [list $net $inversions]
}

# Trunk to the middle column channel
lassign [abt_run $port_net 0 $trunk_start $pin_y $trunk_start $spine_y] net inversions
lassign [abt_run $net $inversions $trunk_start $spine_y $channel_middle $spine_y] centre_net centre_inversions

# Both trees start where the clock is not inverted. Each starts with a
# chain of delay buffers, at first one, which balancing lengthens.
if {$centre_inversions % 2 == 0} {
  set tap_net $centre_net
} else {
  lassign [abt_run $centre_net $centre_inversions $channel_middle $spine_y $channel_middle [expr {$spine_y + 1.0}]] tap_net tap_inversions
  set centre_inversions $tap_inversions
}

# A chain of count delay buffers from input to the given loads, placed
# from x y in steps of dy, replacing the chain built before under name.
# The last one is strong, because it drives the run to the loads.
proc abt_chain {name input loads count x y dy} {
  upvar 1 delay_cell delay_cell leaf_buffer leaf_buffer
  set block [ord::get_db_block]
  if {[info exists ::abt_chains($name)]} {
    foreach inst $::abt_chains($name) {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set ::abt_chains($name) {}
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set cell [expr {$index == $count - 1 ? $leaf_buffer : $delay_cell}]
    set net [abt_clock_buffer $cell ${name}$index $net $x [expr {$y + $dy * $index}]]
    lappend ::abt_chains($name) [$block findInst ${name}${index}_buffer]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# The H-tree's chain runs down the middle column channel, the register
# tree's up it
set htree_net [odb::dbNet_create $block clock_htree_root]
$htree_net setSigType CLOCK
set htree_loads {}

# A leaf drives the two tile pins of its row on either side of its channel.
# It inverts where the path to it has an odd number of inversions.
set leaves {}
proc abt_leaf {net inversions x y pins} {
  upvar 1 leaf_inverter leaf_inverter leaf_buffer leaf_buffer leaves leaves
  set cell [expr {$inversions % 2 ? $leaf_inverter : $leaf_buffer}]
  set name clock_tree_leaf[llength $leaves]
  set leaf_net [abt_clock_buffer $cell $name $net $x $y]
  foreach iterm $pins {
    $iterm connect $leaf_net
  }
  lappend leaves [list [[ord::get_db_block] findInst ${name}_buffer] $pins]
}

foreach channel [list $channel_west $channel_east] pair [list [list $column0 $column1] [list $column2 $column3]] {
  lassign [abt_run $htree_net $centre_inversions $channel_middle $spine_y $channel $spine_y] side_net side_inversions
  set row_pins {}
  foreach row $rows {
    set pins {}
    foreach pin $tile_pins {
      lassign $pin iterm x y
      if {abs($y - $row) < 0.01 && (abs($x - [lindex $pair 0]) < 0.01 || abs($x - [lindex $pair 1]) < 0.01)} {
        lappend pins $iterm
      }
    }
    dict set row_pins [expr {$row + $leaf_offset}] $pins
  }

  # Up and down the column channel, a leaf at each pin row
  foreach direction {1 -1} {
    set net $side_net
    set count $side_inversions
    set y0 $spine_y
    set targets [lsort -real [expr {$direction > 0 ? "-increasing" : "-decreasing"}] [dict keys $row_pins]]
    foreach leaf_y $targets {
      if {($direction > 0 && $leaf_y <= $spine_y + 0.01) || ($direction < 0 && $leaf_y >= $spine_y - 0.01)} {
        continue
      }
      lassign [abt_run $net $count $channel $y0 $channel $leaf_y] net count
      abt_leaf $net $count $channel $leaf_y [dict get $row_pins $leaf_y]
      set y0 $leaf_y
    }
  }

  # The pin row beside the spine
  dict for {leaf_y pins} $row_pins {
    if {abs($leaf_y - $spine_y) < 0.01} {
      abt_leaf $side_net $side_inversions $channel [expr {$leaf_y + 0.3}] $pins
    }
  }
}
# Each lockup latch between tiles is clocked from its launching tile's
# leaf. Hung on the leaf net itself, the latches lay up to a tile's width
# from the leaf buffer and their clock pins slewed at 181.7 ps at TT
# against the 60 ps limit (255 of 5,725 clock pins, run top_signoff_4).
# The latches of each tile are therefore grouped by place, at most
# lockup_span um across (half-perimeter), and each group gets a buffer of
# its own at its centre, fed from the leaf net. The buffer clocks the
# latch a buffer's delay after the tile pin, and the tile's own tree
# clocks the launching register about 200 ps after that pin, so the
# latch's hold margin stays.
set lockup_cell BUFx4_ASAP7_75t_L
set lockup_span 40.0
proc abt_group_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set lockup_tiles [dict create]
foreach entry $::abt_tile_lockups {
  lassign $entry latch tile
  dict lappend lockup_tiles $tile $latch
}
set lockup_buffers 0
dict for {tile latches} $lockup_tiles {
  set leaf_net [[[$block findInst $tile] findITerm core_clk] getNet]
  if {$leaf_net eq "NULL"} {
    utl::error FLW 37 "clock_htree: tile $tile has no leaf for its lockup latches"
  }
  # Latches as {x y name} in um, sorted along x, then grouped greedily
  set points {}
  foreach latch $latches {
    lassign [[[$block findInst $latch] findITerm CLK] getAvgXY] found x y
    if {!$found} {
      utl::error FLW 42 "clock_htree: lockup latch $latch has no placed clock pin"
    }
    lappend points [list [expr {$x / double($units)}] [expr {$y / double($units)}] $latch]
  }
  set groups {}
  foreach point [lsort -real -index 0 $points] {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set trial [concat [lindex $groups $index] [list $point]]
      if {[abt_group_span $trial] <= $lockup_span} {
        lset groups $index $trial
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $point]
    }
  }
  foreach group $groups {
    set x [abt_mean [lmap point $group {lindex $point 0}]]
    set y [abt_mean [lmap point $group {lindex $point 1}]]
    set net [abt_clock_buffer $lockup_cell clock_lockup[incr lockup_buffers] $leaf_net $x $y]
    foreach point $group {
      [[$block findInst [lindex $point 2]] findITerm CLK] connect $net
    }
  }
}
puts "clock_htree: $lockup_buffers lockup clock buffers"
puts "clock_htree: [llength $::abt_tile_lockups] lockup latches on their tiles' leaves"
set htree_loads [abt_loads $htree_net]
abt_chain clock_htree_delay $tap_net $htree_loads 1 $channel_middle [expr {$spine_y - 4.0}] -1.5
odb::dbNet_destroy $htree_net
abt_chain clock_register_delay $tap_net $register_roots 1 $channel_middle [expr {$spine_y + 4.0}] 1.5
puts "clock_htree: $::abt_repeaters repeaters and [llength $leaves] leaves to [llength $tile_pins] tile pins"

# Double width and spacing on every net of the trunk, the H-tree and its
# leaves
if {[$block findNonDefaultRule abt_clock_trunk] eq "NULL"} {
  create_ndr -name abt_clock_trunk \
    -width   {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
}
set trunk_rule [$block findNonDefaultRule abt_clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(tree_repeater|tree_leaf|htree)} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
[[$block findBTerm core_clk] getNet] setNonDefaultRule $trunk_rule
puts "clock_htree: double width and spacing on [expr {$trunk_nets + 1}] nets"

# ----------------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------------

# Leaves near the spine are early. Delay buffers go in front of each leaf
# until it is within one buffer of the latest.
proc abt_pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

set_propagated_clock [all_clocks]
set ::clock_delays 0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach leaf $leaves {
    lassign $leaf inst pins
    lappend arrivals [abt_mean [lmap iterm $pins {abt_pin_arrival $iterm}]]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock_htree: round %d, tile pins %.1f to %.1f ps" $round [tcl::mathfunc::min {*}$arrivals] $latest]
  set inserted 0
  foreach leaf $leaves arrival $arrivals {
    set count [expr {int(($latest - $arrival) / 25.0)}]
    lassign $leaf inst pins
    set input [$inst findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      set net [$input getNet]
      lassign [$inst getLocation] x y
      set delay_net [abt_clock_buffer $delay_cell clock_tree_delay[incr ::clock_delays] $net \
        [expr {$x / double($units) - 1.0}] [expr {$y / double($units) + 0.135}]]
      $input disconnect
      $input connect $delay_net
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------

# The top's registers are clocked with the tiles' registers: at the tile
# pins' mean arrival plus the tile's own mean insertion. Whichever tree is
# early gets a longer delay chain.
proc abt_register_mean {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/CLK]
      if {[lsearch [lmap clock [get_property $pin clocks] {get_full_name $clock}] core_clk] < 0} {
        continue
      }
      set arrival [abt_pin_arrival [$inst findITerm CLK]]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend arrivals $arrival
      }
    }
  }
  return [abt_mean $arrivals]
}

set tile_insertion $::env(ABT_TILE_CLOCK_INSERTION)
set htree_delays 1
set register_delays 1
set per_buffer 20.0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set tile_mean [abt_mean [lmap pin $tile_pins {abt_pin_arrival [lindex $pin 0]}]]
  set register_mean [abt_register_mean]
  set lag [expr {$register_mean - $tile_mean - $tile_insertion}]
  puts [format "clock_htree: round %d, delays %d before the H-tree and %d before the registers, tile pins %.1f ps, registers %.1f ps, registers late by %.1f ps" \
    $round $htree_delays $register_delays $tile_mean $register_mean $lag]
  set steps [expr {int(round($lag / $per_buffer))}]
  if {$steps == 0} {
    break
  }
  if {$steps > 0} {
    incr htree_delays $steps
    abt_chain clock_htree_delay $tap_net $htree_loads $htree_delays $channel_middle [expr {$spine_y - 4.0}] -1.5
  } else {
    set register_delays [expr {max(1, $register_delays - $steps)}]
    abt_chain clock_register_delay $tap_net $register_roots $register_delays $channel_middle [expr {$spine_y + 4.0}] 1.5
  }
}
