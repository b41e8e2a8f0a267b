# ============================================================================
# floorplan.tcl
# SRAM row and tile array placement
# ============================================================================

# Positions come from flow/floorplan.py. Each macro is found by its place in
# the hierarchy, so a renamed or missing instance stops the step.
source $::env(ABT_FLOORPLAN_DATA)

set block [ord::get_db_block]

proc to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------------
# SRAMs and tiles
# ----------------------------------------------------------------------------

set placed_srams {}
set placed_tiles {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]

  if {[regexp {g_pair\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]\.u_(v|t|do)_sram} $name -> pair half kind]} {
    set role "$kind $pair $half"
  } elseif {[regexp {u_ld_sram} $name]} {
    set role ld
  } elseif {[regexp {g_row\\?\[(\d)\\?\]\.g_column\\?\[(\d)\\?\]\.u_tile} $name -> row column]} {
    lassign [dict get $abt_tiles "$row $column"] x y orient
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed_tiles $name
    continue
  } else {
    continue
  }

  lassign [dict get $abt_srams $role] expected x y orient
  if {$master ne $expected} {
    utl::error FLW 10 "floorplan: $name is $master, the $role slot holds $expected"
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend placed_srams $name
}

if {[llength $placed_srams] != [dict size $abt_srams] || [llength $placed_tiles] != [dict size $abt_tiles]} {
  utl::error FLW 11 "floorplan: placed [llength $placed_srams] SRAMs and [llength $placed_tiles] tiles"
}
puts "floorplan: placed [llength $placed_srams] SRAMs and [llength $placed_tiles] tiles"
