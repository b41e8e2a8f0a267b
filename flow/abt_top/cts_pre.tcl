# ============================================================================
# cts_pre.tcl
# LVT clock gates, SRAM and tile clocks off the tree
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The RTL names the RVT gate, and the resizer leaves ICGs alone
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    incr swapped
  }
}
puts "cts_pre: $swapped clock gates swapped to LVT"

# ----------------------------------------------------------------------------
# Placement buffers on the clock nets
# ----------------------------------------------------------------------------

# Placement repair buffers the clock nets from the pins like signal nets,
# and five such buffers put 190 ps ahead of the tree (run top_cts_2). They
# are taken out so that the tree builder starts at the pin.
proc abt_strip_buffers {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}
foreach port {core_clk ring_clk} {
  puts "cts_pre: [abt_strip_buffers [[$block findBTerm $port] getNet]] placement buffers taken off $port"
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on the macro tree with the tiles, and clocks
# them well ahead of the band's registers. Their clock pins are taken off
# here and hung on the register tree once it is built.
set ::abt_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::abt_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::abt_sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tile clocks
# ----------------------------------------------------------------------------

# The tiles' clock pins are fed by the H-tree that cts_post.tcl builds from
# the pin, so the tree builder sees only the top's own registers.
set ::abt_tile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "abt_tile"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  lappend ::abt_tile_clocks [$inst getName]
  $pin disconnect
}
puts "cts_pre: [llength $::abt_tile_clocks] tile clock pins taken off the tree"

# A lockup latch between two tiles of a chain takes the launching tile's
# clock (flow/abt_top/scan_stitch.tcl), so it goes with that tile's pin.
# Left on the register tree, it was clocked at 616 ps at FF while its tile's
# pin was at 208 ps, and the 13 latches after the tiles of the west column
# missed hold by up to 134.7 ps (run top_cts_14). Each is taken off here
# and joins its tile's H-tree leaf in clock_htree.tcl.
set ::abt_tile_lockups {}
foreach inst [$block getInsts] {
  if {![regexp {^scan_lockup_[0-9]+_([1-9][0-9]*)$} [$inst getName]]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set launcher ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "abt_tile"} {
      set launcher [[$iterm getInst] getName]
    }
  }
  if {$launcher eq ""} {
    utl::error FLW 36 "cts_pre: lockup latch [$inst getName] is not driven by a tile"
  }
  lappend ::abt_tile_lockups [list [$inst getName] $launcher]
  [$inst findITerm CLK] disconnect
}
puts "cts_pre: [llength $::abt_tile_lockups] lockup latches between tiles taken off the tree"

# ----------------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------------

# The stage reads these after this hook. With the builder's own spacing,
# the register tree's long unbuffered runs kept their wire delay at FF
# while the compact gated trees got 35% faster, and registers of the two
# that were level at SS stood 146 to 166 ps apart at FF (runs top_cts_16
# and top_cts_17). With buffers at most 40 um apart and sink clusters at
# most 30 um across, both kinds kept the same ratio of FF to SS arrival
# (0.66 and 0.65), and hold repair needed 227 buffers at the pins instead
# of 497 (runs top_cts_18 and top_cts_19).
set ::env(CTS_BUF_DISTANCE)     40
set ::env(CTS_CLUSTER_DIAMETER) 30

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to
# M7, and M5 (19 ohm/um) stands for it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The clock tree stage legalizes the new buffers before its POST hook runs,
# and the band's registers beside the V SRAMs then find no site (run
# top_cts_1). Legalization is therefore routed through the region
# spreading for the rest of this stage.
if {[info commands ::abt_detailed_placement_builtin] eq ""} {
  rename ::detailed_placement ::abt_detailed_placement_builtin
}
# With the tree's repair buffers the band reaches 81%, and 60 cells found
# no site within the stock reach of 27 um (run top_cts_7), so the reach
# along the band is widened to 160 um.
proc ::detailed_placement {args} {
  source $::env(ABT_ROOT)/flow/abt_top/regions.tcl
  if {[llength $args] == 0} {
    set args {-max_displacement {3000 100}}
  }
  abt_legalize {*}$args
}

