# ============================================================================
# cut_demand.tcl
# Nets that cross each vertical cut line in the SRAM row and the band
# ============================================================================
#
# Usage: ABT_ODB=DB ABT_Y_MIN=376 openroad -no_splash -exit flow/diag/cut_demand.tcl
# Counts, for cut lines every 25 um, the signal and clock nets that have a
# pin at or above ABT_Y_MIN (um) and whose pins lie on both sides of the
# line. Each such net needs at least one horizontal track across the line,
# so the count is a lower bound of the horizontal demand there. The three
# cuts at 150, 275 and 425 um are also split by the net's name prefix.

read_db $::env(ABT_ODB)
set y_min [expr {int($::env(ABT_Y_MIN) * 1000)}]
set block [ord::get_db_block]
set cuts {}
for {set x 25} {$x < 572} {incr x 25} { lappend cuts [expr {$x * 1000}] }
foreach cut $cuts { set count($cut) 0 }
array set by_name {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$ys] < $y_min} { continue }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  regsub {[\[/].*} [$net getName] {} prefix
  foreach cut $cuts {
    if {$x_low < $cut && $x_high > $cut} {
      incr count($cut)
      if {$cut in {150000 275000 425000}} {
        if {![info exists by_name($cut,$prefix)]} { set by_name($cut,$prefix) 0 }
        incr by_name($cut,$prefix)
      }
    }
  }
}
foreach cut $cuts { puts [format "cut x = %3d um: %5d nets" [expr {$cut / 1000}] $count($cut)] }
foreach cut {150000 275000 425000} {
  set rows {}
  foreach key [array names by_name "$cut,*"] { lappend rows [list [lindex [split $key ,] 1] $by_name($key)] }
  puts [format "cut x = %3d um, largest groups:" [expr {$cut / 1000}]]
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 7] {
    puts [format "  %-24s %5d" {*}$row]
  }
}
