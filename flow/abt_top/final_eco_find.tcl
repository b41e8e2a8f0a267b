# ============================================================================
# final_eco_find.tcl
# Vt swaps of the top's final ECO, found on a scratch copy
# ============================================================================

# Run by final_pre.tcl in a session of its own, because extract_parasitics
# drops the router's patches from the block that it extracts. A swap
# changes no footprint and no wire, so the routed database takes it as it
# is. Clock cells (clock gates, and every cell that drives a clock net)
# are never swapped, so that the tree keeps its balance.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(ABT_ROOT)/flow/abt_top/final_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set spef $::env(RESULTS_DIR)/6_eco.spef
set swaps [open $::env(ABT_ECO_SWAPS) w]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The database keeps bus-bit instance names with escaped brackets
proc abt_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc abt_worst_slack {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1]
  return [expr {[llength $paths] == 0 ? 1e9 : [get_property [lindex $paths 0] slack]}]
}

# A cell that may step: a combinational cell of the standard library with
# a Vt flavour to step to, that drives no clock net
proc abt_swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram|abt_)} $master]
      || ![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc abt_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set pin_name [get_full_name $pin]
    set inst [abt_find_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

# One round: the worst count paths of kind (max or min) within margin of
# zero step their cells one Vt (faster for setup, slower for hold). The
# round is taken back when the other check's worst slack falls under
# floor and under its value before the round, and its endpoints are then
# left alone in later rounds.
proc abt_vt_rounds {kind margin floor count rounds} {
  set db [ord::get_db]
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set step [expr {$kind eq "max" ? {R L L SL} : {SL L L R}}]
  set blocked [dict create]
  set kept 0
  for {set round 0} {$round < $rounds} {incr round} {
    set before [abt_worst_slack $other]
    set paths [find_timing_paths -path_delay $kind -group_path_count [expr {$count + [dict size $blocked]}] \
                 -endpoint_path_count 1 -slack_max $margin]
    set round_swaps [dict create]
    set ends {}
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $blocked $end] || [llength $ends] >= $count} {
        continue
      }
      lappend ends $end
      foreach inst [abt_path_cells $path] {
        if {[dict exists $round_swaps [$inst getName]] || ![abt_swappable $inst]} {
          continue
        }
        set master [[$inst getMaster] getName]
        regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour
        if {![dict exists $step $flavour]} {
          continue
        }
        set target [$db findMaster ${base}_ASAP7_75t_[dict get $step $flavour]]
        if {$target eq "NULL"} {
          continue
        }
        dict set round_swaps [$inst getName] [list $master [$target getName]]
        $inst swapMaster $target
      }
    }
    if {[llength $ends] == 0} {
      break
    }
    set after [abt_worst_slack $other]
    if {$after < $floor && $after < $before} {
      dict for {name pair} $round_swaps {
        [abt_find_inst $name] swapMaster [$db findMaster [lindex $pair 0]]
      }
      foreach end $ends {
        dict set blocked $end 1
      }
      puts [format "final_eco: %s round %d taken back (%d swaps at %d endpoints; worst %s slack %.1f ps, %.1f before)" \
              $kind $round [dict size $round_swaps] [llength $ends] $other $after $before]
      continue
    }
    dict for {name pair} $round_swaps {
      puts $::abt_swaps "swap [list $name] [lindex $pair 1]"
    }
    incr kept [dict size $round_swaps]
    puts [format "final_eco: %s round %d, %d swaps at %d endpoints, worst %s slack %.1f ps, worst %s slack %.1f ps" \
            $kind $round [dict size $round_swaps] [llength $ends] $kind [abt_worst_slack $kind] $other $after]
  }
  return $kept
}

set ::abt_swaps $swaps
set setup_kept [abt_vt_rounds max 2.0 1.0 100 12]
set hold_kept [abt_vt_rounds min 3.0 1.0 100 6]
puts "final_eco: $setup_kept cells swapped for setup, $hold_kept for hold"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
close $swaps
file delete $spef
