# ============================================================================
# column_demand.tcl
# Nets that cross horizontal cut lines over each tile column
# ============================================================================
#
# Usage: ABT_ODB=DB openroad -no_splash -exit flow/diag/column_demand.tcl
# Counts, for cut lines at y = 120, 200, 280 and 340 um, the signal and
# clock nets whose pins lie on both sides of the line, by the tile column
# (138.24 um pitch from the core's west edge) that holds the middle of the
# net's pins. Each such net needs at least one vertical track across the
# line. The nets across y = 200 um are also split by name prefix.

read_db $::env(ABT_ODB)
set block [ord::get_db_block]
set cuts {120000 200000 280000 340000}
array set count {}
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
  if {[llength $xs] < 2} { continue }
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set column [expr {int(($middle - 2160) / 138240)}]
  regsub {[\[/].*} [$net getName] {} prefix
  foreach cut $cuts {
    if {$y_low < $cut && $y_high > $cut} {
      incr count($cut,$column)
      if {$cut == 200000} {
        if {![info exists by_name($prefix)]} { set by_name($prefix) 0 }
        incr by_name($prefix)
      }
    }
  }
}
foreach cut $cuts {
  set row {}
  for {set column 0} {$column < 5} {incr column} {
    lappend row [expr {[info exists count($cut,$column)] ? $count($cut,$column) : 0}]
  }
  puts "cut y = [expr {$cut / 1000}] um, columns 0 to 3 and east: $row"
}
set rows {}
foreach key [array names by_name] { lappend rows [list $key $by_name($key)] }
puts "cut y = 200 um, largest groups:"
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 7] { puts [format "  %-24s %5d" {*}$row] }
