# ============================================================================
# scan_paths.tcl
# Proof for the func-mode false paths to the scan data inputs
# ============================================================================
#
# The func SDC of the top sets a false path for setup to every scan data
# input (SI of the scan flip-flops, D of the lockup latches and the tiles'
# scan_in pins), inside core_clk and ring_clk. That holds only if, in func
# mode, no such input can reach a functional register:
#   1. every scan flip-flop's SE pin is held at 0 by the mode's case on
#      scan_en, so the flop takes D and never SI, and
#   2. every lockup latch drives only SI pins of scan flip-flops or scan_out
#      ports, so its D reaches nothing else.
# Both are checked on the flat netlist of both levels with the mode's SDC.
# A single scan flip-flop or lockup latch that breaks either fails the run,
# and so does a design with none of them.

source [file join [file dirname [info script]] flat_design.tcl]

# Loads of one lockup latch's output, through buffers and inverters (hold
# repair puts them on scan paths): each must be an SI pin or a scan_out port.
proc abt_scan_loads {latch driver leaks_name} {
  upvar 1 $leaks_name leaks
  set others [$driver connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other eq $driver} continue
    if {[$other is_top_level_port]} {
      if {![string match scan_out* [get_full_name $other]]} {
        lappend leaks "$latch drives port [get_full_name $other]"
      }
      continue
    }
    if {![$other is_leaf] || [get_property $other direction] ne "input"} continue
    set load [[$other instance] liberty_cell]
    if {$load eq "NULL"} {
      lappend leaks "$latch drives [get_full_name $other], which has no Liberty"
    } elseif {[$load is_buffer] || [$load is_inverter]} {
      set output [get_pins -quiet -of_objects [$other instance] -filter "direction == output"]
      abt_scan_loads $latch [lindex $output 0] leaks
    } elseif {![string match SDFH* [$load name]] || [get_property $other lib_pin_name] ne "SI"} {
      lappend leaks "$latch drives [get_full_name $other] of [$load name]"
    }
  }
  $others finish
}

if {$mode ne "func"} {
  abt_stop "scan_paths.tcl proves the func mode's false paths: ABT_MODE must be func"
}

set scan_flops 0
set loose {}
set lockups 0
set leaks {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} continue
  set name [get_full_name $instance]
  set master [$cell name]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set pin [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name == SE"]
    if {[llength $pin] != 1 || [sta::pin_sim_logic_value [lindex $pin 0]] ne "0"} {
      lappend loose $name
    }
  } elseif {[string match DLL* $master]} {
    incr lockups
    set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $output] != 1} {
      lappend leaks "$name has [llength $output] outputs"
      continue
    }
    abt_scan_loads $name [lindex $output 0] leaks
  }
}

puts "scan flip-flops: $scan_flops, [llength $loose] with SE not held at 0 in func mode"
foreach name [lrange $loose 0 9] { puts "  SE not at 0: $name" }
puts "lockup latches: $lockups, [llength $leaks] loads other than scan inputs"
foreach leak [lrange $leaks 0 9] { puts "  $leak" }

set failed 0
if {$scan_flops == 0} {
  puts "FAIL scan_paths: the design has no scan flip-flop, so the proof has nothing to prove"
  exit 2
}
if {[llength $loose]} {
  puts "FAIL scan_paths_enable: [llength $loose] scan flip-flops have SE not held at 0 in func mode, for example [lindex $loose 0]"
  set failed 1
} else {
  puts "PASS scan_paths_enable: all $scan_flops scan flip-flops have SE held at 0 in func mode"
}
if {[llength $leaks]} {
  puts "FAIL scan_paths_lockup: [lindex $leaks 0]"
  set failed 1
} else {
  puts "PASS scan_paths_lockup: all $lockups lockup latches drive only scan inputs and scan outputs"
}
exit $failed
