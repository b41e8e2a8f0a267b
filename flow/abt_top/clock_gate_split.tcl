# ============================================================================
# clock_gate_split.tcl
# Copies of the port-enabled clock gates, each beside its own registers
# ============================================================================

# A clock gate whose enable follows an input port in the same cycle
# (fill_valid into abt_fill_port, out_ready into abt_output_fifo) is timed
# against its own clock pin. With one gate ahead of 256 to 263 registers
# the tree builder clocked it about 220 ps before them, and the enables
# missed by 60 to 95 ps at SS (design review row D16; runs top_cts_19,
# top_route_18). Here each such gate is copied until no copy drives more
# than max_sinks clock pins: its registers are split into clusters by
# place (k-means from sinks spread along the sorted order), each cluster
# gets a copy of the gate with the same clock, enable and test enable, and
# the copy is put at its cluster's centre. The tree builder then balances
# each copy's few registers with a shallow subtree, and the gate is
# clocked that much later. Function is unchanged: every copy gates with
# the same enable. Only gates of the named clock with more than max_sinks
# loads, all of them clock pins, are copied.
#
# Not part of the flow: the trial top_cts_22 sourced it after cts_pre.tcl
# (abt_split_clock_gates 32 core_clk, in a flow variant whose cts_post.tcl
# also held the nets abt_clock_gate_enable_nets names during repair). The
# enables then missed by up to 56.1 ps instead of 71.8 ps, but the copies'
# registers stood 663 to 765 ps from the pin, and the fill data paths
# missed by 75.8 ps, TNS -6,050 ps (runs/top_route_20.rst).

proc abt_gate_port_driven {gate clock} {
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

set ::abt_gate_enables 0

# The clock gates and the nets from their own enable buffers, which timing
# repair holds
proc abt_clock_gate_cells {} {
  return [get_cells -hierarchical -filter "ref_name =~ ICG*"]
}
proc abt_clock_gate_enable_nets {} {
  return [get_nets -quiet abt_gate_enable_net_*]
}

proc abt_split_clock_gates {max_sinks clock} {
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    set clock_pins 1
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set clock_pins 0
      }
      lappend sinks $iterm
    }
    set count [llength $sinks]
    if {$count <= $max_sinks || !$clock_pins || [llength [$gclk getBTerms]] > 0} {
      continue
    }
    if {![abt_gate_port_driven $name $clock]} {
      continue
    }
    set k [expr {int(ceil(double($count) / $max_sinks))}]

    # Sink places, in an order along x then y
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    # lsort is a stable merge sort
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
      set point [lindex $points [expr {int(($c + 0.5) * $count / $k)}]]
      lappend centres [list [lindex $point 0] [lindex $point 1]]
    }
    # k-means, at most 30 rounds; an empty cluster keeps its centre
    for {set round 0} {$round < 30} {incr round} {
      set members [lrepeat $k {}]
      foreach point $points {
        lassign $point x y
        set best 0
        set best_d -1
        for {set c 0} {$c < $k} {incr c} {
          lassign [lindex $centres $c] cx cy
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best_d < 0 || $d < $best_d} {
            set best $c
            set best_d $d
          }
        }
        lset members $best [concat [lindex $members $best] [list $point]]
      }
      set moved 0
      set new_centres {}
      for {set c 0} {$c < $k} {incr c} {
        set group [lindex $members $c]
        if {[llength $group] == 0} {
          lappend new_centres [lindex $centres $c]
          continue
        }
        set sx 0
        set sy 0
        foreach point $group {
          incr sx [lindex $point 0]
          incr sy [lindex $point 1]
        }
        set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        if {$centre ne [lindex $centres $c]} {
          set moved 1
        }
        lappend new_centres $centre
      }
      set centres $new_centres
      if {!$moved} {
        break
      }
    }

    # The first cluster keeps the gate; each other cluster gets a copy
    set master [$inst getMaster]
    set clk [[$inst findITerm CLK] getNet]
    set ena [[$inst findITerm ENA] getNet]
    set se [[$inst findITerm SE] getNet]
    set enable_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set sizes {}
    set index 0
    for {set c 0} {$c < $k} {incr c} {
      set group [lindex $members $c]
      if {[llength $group] == 0} {
        continue
      }
      lassign [lindex $centres $c] cx cy
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master ${name}_copy$index]
        [$gate findITerm CLK] connect $clk
        [$gate findITerm ENA] connect $ena
        [$gate findITerm SE] connect $se
        set net [odb::dbNet_create $block ${name}_copy${index}_gclk]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
      # Each gate takes its enable through a buffer of its own beside it, so
      # that timing repair, which holds the gates, can buffer the shared
      # enable net. The short net from that buffer to the gate is held too
      # (abt_clock_gate_cells).
      incr ::abt_gate_enables
      set buffer [odb::dbInst_create $block $enable_master abt_gate_enable_$::abt_gate_enables]
      set net [odb::dbNet_create $block abt_gate_enable_net_$::abt_gate_enables]
      [$gate findITerm ENA] disconnect
      [$gate findITerm ENA] connect $net
      [$buffer findITerm A] connect $ena
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$cx - [$enable_master getWidth]}] $cy
      $buffer setPlacementStatus PLACED
      lappend sizes [llength $group]
      incr index
    }
    incr gates
    puts "clock_gate_split: $name, $count clock pins in $index groups ([join $sizes {, }])"
  }
  puts "clock_gate_split: $gates port-enabled clock gates, $copies copies"
  return $copies
}
