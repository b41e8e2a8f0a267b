# ============================================================================
# dump_placement.tcl
# Instance outlines of a placed database as a table
# ============================================================================

read_db $::env(ABT_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(ABT_TABLE) w]

# Die outline
set die [$block getDieArea]
puts $out "die\tdie\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"

# Instances by master class
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {$kind eq "CORE_WELLTAP" || [string match "*FILL*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[$inst getName]\t$kind\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $out
