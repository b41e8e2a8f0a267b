# ============================================================================
# clock_leaf_split.tcl
# Copies of the tree builder's leaf buffers whose sinks lie far apart
# ============================================================================

# The tree builder leaves one leaf of each of the fill port's t, v and dO
# gated trees with 24 registers spread over 118 to 158 um (its other
# leaves span 29 um on average), where sink clustering ran out of
# registers. On placement parasitics the wire looked cheap; on the global
# route's the v leaf's farthest register was clocked 82 ps after its leaf
# buffer at a slew of 261 ps, about 150 ps after its neighbours, and the
# fill data inputs then missed hold by up to 130.7 ps at 540 of the 1,091
# hold endpoints (run top_route_22's checkpoint, globally routed again in
# a scratch session). Each leaf whose sinks span more than max_span um
# (half-perimeter) is split by place (k-means, one group for each
# max_span / 2 um of span), and each group but the first gets a copy of
# the leaf buffer, driven from the leaf buffer's input net and put at the
# group's centre. The depth of the tree is unchanged.
#
# Not part of the flow: the trial top_cts_23 sourced it at the start of
# cts_post.tcl (abt_split_long_leaves 60.0, in a flow variant). Its global
# route before repair (top_route_23) missed hold by 71.7 ps against 94.5 ps,
# but the level above the split leaves then drove ten loads in 93 ps
# (runs/top_route_20.rst section 4).

proc abt_leaf_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc abt_split_long_leaves {max_span} {
  set block [ord::get_db_block]
  set split 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    if {[llength $points] < 2} {
      continue
    }
    set span [abt_leaf_span $points]
    if {$span <= $max_span} {
      continue
    }
    set k [expr {min([llength $points], int(ceil($span / ($max_span / 2.0))))}]

    # k-means from sinks spread along the order in x then y; lsort is a
    # stable merge sort
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set count [llength $points]
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
      set point [lindex $points [expr {int(($c + 0.5) * $count / $k)}]]
      lappend centres [lrange $point 0 1]
    }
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

    set master [$inst getMaster]
    set name [$inst getName]
    set spans {}
    set index 0
    for {set c 0} {$c < $k} {incr c} {
      set group [lindex $members $c]
      if {[llength $group] == 0} {
        continue
      }
      lassign [lindex $centres $c] cx cy
      if {$index == 0} {
        set buffer $inst
      } else {
        set buffer [odb::dbInst_create $block $master ${name}_copy$index]
        set net [odb::dbNet_create $block ${name}_copy${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] $cy
      $buffer setPlacementStatus PLACED
      lappend spans [format "%d at %.1f um" [llength $group] [abt_leaf_span $group]]
      incr index
    }
    incr split
    puts [format "clock_leaf_split: %s, %d sinks over %.1f um in %d groups (%s)" \
            $name $count $span $index [join $spans {, }]]
  }
  puts "clock_leaf_split: $split leaves split, $copies leaf buffer copies"
  return $copies
}
