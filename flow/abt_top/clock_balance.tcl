# ============================================================================
# clock_balance.tcl
# Ungated registers' tree balanced to the gated registers
# ============================================================================

# The tree builder gives each clock two trees: one to the clock gates,
# which it treats as macros, and one to the ungated registers (the net
# core_clk_regs, rooted at clkbuf_regs_0_core_clk), and balances the
# gates' clock pins, from an estimate of their subtrees, against the
# registers. The ungated registers came out 34 to 80 ps after the gated
# ones at SS (runs top_cts_18 and top_cts_19). The delay buffers that the
# builder put in front of the register tree's root are taken out one at a
# time, or delay buffers added there, until the two means are within half
# a buffer's delay of each other. It runs before the SRAM clocks climb the
# register tree: run after it, it took out buffers that fed gated trees too
# and made the gated registers 140 ps later (run top_cts_21).

proc abt_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc abt_balance_arrival {inst pin} {
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Registers below a clock net, through buffers and inverters only
proc abt_balance_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        # The builder's dummy loads drive no net
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $registers
}

proc abt_balance_mean {registers} {
  set values {}
  foreach inst $registers {
    set value [abt_balance_arrival $inst CLK]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc abt_balance_trees {clock} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} {
    utl::error FLW 39 "clock_balance: no register tree root clkbuf_regs_0_$clock"
  }
  set ungated [abt_balance_registers [[$root findITerm Y] getNet]]
  set ungated_names [dict create]
  foreach inst $ungated {
    dict set ungated_names [$inst getName] 1
  }
  set gated {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $ungated_names [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch [lmap item [get_property $pin clocks] {get_full_name $item}] $clock] >= 0} {
      lappend gated $inst
    }
  }

  set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set added 0
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set ungated_mean [abt_balance_mean $ungated]
    set gated_mean [abt_balance_mean $gated]
    set lag [expr {$ungated_mean - $gated_mean}]
    puts [format "clock_balance: %s round %d, %d ungated registers at %.1f ps, %d gated at %.1f ps, ungated late by %.1f ps" \
      $clock $round [llength $ungated] $ungated_mean [llength $gated] $gated_mean $lag]

    set input [[$root findITerm A] getNet]
    set driver [abt_balance_driver $input]
    if {$lag > 0} {
      # The delay buffer right in front of the root, if it is one
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
        puts "clock_balance: $clock has no delay buffer left in front of its register tree"
        break
      }
      # Only a buffer that feeds the register tree alone
      set loads 0
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        puts "clock_balance: [$driver getName] feeds other trees too and stays"
        break
      }
      set step [expr {[abt_balance_arrival $driver Y] - [abt_balance_arrival $driver A]}]
      if {$lag < $step / 2} {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $upstream
        }
      }
      puts [format "clock_balance: %s removed from in front of the register tree (%.1f ps)" [$driver getName] $step]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $input
    } else {
      if {-$lag < 12.0} {
        break
      }
      lassign [$root getLocation] x y
      set buffer [odb::dbInst_create $block $delay_master clock_balance_delay[incr added]_$clock]
      set output [odb::dbNet_create $block clock_balance_delay${added}_$clock]
      $output setSigType CLOCK
      [$root findITerm A] disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      [$root findITerm A] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "clock_balance: [$buffer getName] added in front of the register tree"
    }
  }
}

set_propagated_clock [all_clocks]
abt_balance_trees core_clk
