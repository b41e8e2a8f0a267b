# ============================================================================
# clock_gate_leaves.tcl
# Port-enabled clock gates moved down to their trees' leaves
# ============================================================================

# A clock gate whose enable follows an input port in the same cycle
# (fill_valid into abt_fill_port, out_ready into abt_output_fifo) is timed
# against its own clock pin, and the tree builder clocks it about 220 ps
# before its registers, the depth of the tree below it (design review row
# D16). After the tree is built, each such gate is moved down to the
# leaves of its tree: every leaf buffer below it becomes a clock gate
# (ICGx4, LVT) with the gate's enable and test enable, on the leaf's input
# and output nets and in its place, and the gate itself becomes a buffer
# (BUFx8, LVT). The tree keeps its depth and about its delays, the
# registers keep their gating, and each gate is clocked at its leaf's
# input, one level above its registers. The enable then reaches one gate
# a leaf; repair buffers it.
#
# Only gates of the named clock whose enable a path from an input port
# reaches within the clock's cycle, and whose tree has buffers below the
# gate, are moved.
#
# In the tree stage of run top_cts_25 the ten port-enabled gates (the fill
# port's t, v, dO and L/D gates, the output FIFO's five entry gates and
# its head gate) went down to 114 leaves. The stage then reported
# -34.0 ps setup, TNS -2,257.2 ps and -19.2 ps hold on placement parasitics,
# against -71.9 ps, -3,656.4 ps and -13.2 ps with the gates where they
# stood (run top_cts_24). Globally routed before repair (run top_route_28)
# the t gate's leaf enables missed by 205.1 ps: the enable's last buffer
# drove ten gates over 54.4 fF at a 643 ps slew, which the routing stage's
# repair is to mend; hold -46.4 ps, overflow 18.

proc abt_gate_port_enabled {gate clock} {
  set ena [get_pins -quiet $gate/ENA]
  if {[llength $ena] == 0} {
    return 0
  }
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $ena] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      return 1
    }
  }
  return 0
}

# The buffers below a net whose outputs drive a clocked pin
proc abt_tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set clocked 0
    foreach load [$output getITerms] {
      if {![$load isOutputSignal] && [$load isClocked]} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      lappend leaves $inst
    } else {
      lappend leaves {*}[abt_tree_leaves $output]
    }
  }
  return $leaves
}

proc abt_gate_at_leaves {clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
  set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [abt_gate_port_enabled [$inst getName] $clock]} {
      lappend gates $inst
    }
  }
  set moved 0
  set copies 0
  foreach gate $gates {
    set name [$gate getName]
    set clk [[$gate findITerm CLK] getNet]
    set gclk [[$gate findITerm GCLK] getNet]
    set ena [[$gate findITerm ENA] getNet]
    set se [[$gate findITerm SE] getNet]
    set leaves [abt_tree_leaves $gclk]
    if {[llength $leaves] == 0} {
      puts "clock_gate_leaves: $name drives its registers directly, left as it is"
      continue
    }
    # Each leaf buffer becomes a gate
    set index 0
    foreach leaf $leaves {
      set input [[$leaf findITerm A] getNet]
      set output [[$leaf findITerm Y] getNet]
      set location [$leaf getLocation]
      odb::dbInst_destroy $leaf
      set copy [odb::dbInst_create $block $gate_master ${name}_leaf$index]
      [$copy findITerm CLK] connect $input
      [$copy findITerm GCLK] connect $output
      [$copy findITerm ENA] connect $ena
      if {$se ne "NULL"} {
        [$copy findITerm SE] connect $se
      }
      $copy setLocation {*}$location
      $copy setPlacementStatus PLACED
      incr index
    }
    # The gate becomes a buffer
    set location [$gate getLocation]
    odb::dbInst_destroy $gate
    set buffer [odb::dbInst_create $block $buffer_master ${name}_root]
    [$buffer findITerm A] connect $clk
    [$buffer findITerm Y] connect $gclk
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr moved
    incr copies $index
    puts "clock_gate_leaves: $name moved down to $index leaves"
  }
  puts "clock_gate_leaves: [llength $gates] port-enabled gates, $moved moved down, $copies leaf gates"
  return $moved
}

# The clock gates that repair must leave alone. The gates that this step
# puts at the leaves are not among them: their enables must be buffered,
# and the resizer refuses a buffer before a held pin (RSZ-3006, trial
# top_cts_25).
proc abt_held_clock_gates {} {
  set gates {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    if {![regexp {_leaf[0-9]+$} [get_full_name $cell]]} {
      lappend gates $cell
    }
  }
  return $gates
}
