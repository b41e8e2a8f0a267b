# ============================================================================
# clock_leaf_recluster.tcl
# New leaf clusters for the gated trees whose registers lie far apart
# ============================================================================

# The tree builder gives each of the fill port's t, v and dO gated trees
# nine leaves of 30 registers, spanning 16 to 59 um, and a tenth with the
# 24 registers left over, spanning 118 to 158 um (the tree stage of run
# top_route_18). On
# global-routing parasitics these trees' registers were clocked late
# against the compact ld tree, and 628 of the 1,091 hold endpoints under
# 6 ps were their data inputs (runs/top_route_20.rst section 4). Splitting
# only the leftover leaf moved the lateness to the level above
# (clock_leaf_split.tcl, trial top_cts_23).
#
# Here every sink of such a tree's leaves is clustered again by place
# (k-means, into as many clusters as sinks_per_leaf sinks a cluster would
# take; sizes vary around it). The existing leaf buffers
# are kept and copies added, each put at its cluster's centre. The
# clusters are dealt to the level above in order along x, and each buffer
# of that level is moved to the centre of its clusters. The tree keeps its
# depth. A tree is rebuilt when one of its leaves spans more than max_span
# um (half-perimeter of the sinks).
#
# In the tree stage of run top_cts_24 each of the three trees got 17
# leaves of 7 to 29 registers over 4 to 20 um. After the tree stage it
# reported -71.9 ps setup, TNS -3,656.4 ps and -13.2 ps hold on placement
# parasitics (-71.8 ps, -2,941 ps and -13.2 ps before). Globally routed
# without repair (run top_route_26), it missed hold by 38.8 ps at 662
# endpoints under 6 ps, against 94.5 ps for the tree stage before
# (run top_route_24); 174 of the 662 end at the t data registers and 53 at
# the v and dO write data registers.

proc abt_points_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc abt_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# k-means on {x y payload} points with Manhattan distance, started from
# points spread along the order in x
proc abt_kmeans {points k} {
  set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  set count [llength $points]
  set centres {}
  for {set c 0} {$c < $k} {incr c} {
    lappend centres [lrange [lindex $points [expr {int(($c + 0.5) * $count / $k)}]] 0 1]
  }
  for {set round 0} {$round < 50} {incr round} {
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
  set groups {}
  for {set c 0} {$c < $k} {incr c} {
    if {[llength [lindex $members $c]] > 0} {
      lappend groups [list [lindex $centres $c] [lindex $members $c]]
    }
  }
  return $groups
}

proc abt_recluster_leaves {max_span sinks_per_leaf} {
  set block [ord::get_db_block]

  # Leaves by tree: a leaf's tree is the clock gate found up its drivers
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set gate ""
    set net $input
    for {set level 0} {$level < 8} {incr level} {
      set driver [abt_net_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$gate ne ""} {
      dict lappend trees $gate $inst
    }
  }

  set rebuilt 0
  set added 0
  dict for {gate leaves} $trees {
    set sinks {}
    set widest 0.0
    set parents {}
    foreach leaf $leaves {
      set points {}
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
      }
      if {[llength $points] > 1} {
        set widest [expr {max($widest, [abt_points_span $points])}]
      }
      lappend sinks {*}$points
      set parent [[$leaf findITerm A] getNet]
      if {[lsearch -exact $parents $parent] < 0} {
        lappend parents $parent
      }
    }
    if {$widest <= $max_span} {
      continue
    }

    set k [expr {max([llength $leaves], int(ceil([llength $sinks] / double($sinks_per_leaf))))}]
    set groups [lsort -integer -index {0 0} [abt_kmeans $sinks $k]]

    # Leaf buffers: the tree's own first, then copies of the first
    set leaves [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $leaves]
    set master [[lindex $leaves 0] getMaster]
    regexp {^clkbuf_leaf_[0-9]+_(.*)$} [[lindex $leaves 0] getName] -> suffix
    set spans {}
    set parent_groups [lrepeat [llength $parents] {}]
    # Parents in order along x take the groups in order along x
    set parents [lsort -command {apply {{a b} {
      expr {[lindex [[abt_net_driver $a] getLocation] 0] - [lindex [[abt_net_driver $b] getLocation] 0]}
    }}} $parents]
    set index 0
    foreach group $groups {
      lassign $group centre members
      lassign $centre cx cy
      if {$index < [llength $leaves]} {
        set buffer [lindex $leaves $index]
        [$buffer findITerm A] disconnect
      } else {
        set buffer [odb::dbInst_create $block $master clkbuf_leaf_r${index}_$suffix]
        set net [odb::dbNet_create $block clknet_leaf_r${index}_$suffix]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr added
      }
      set output [[$buffer findITerm Y] getNet]
      foreach point $members {
        set iterm [lindex $point 2]
        if {[$iterm getNet] ne $output} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      set p [expr {min([llength $parents] - 1, $index * [llength $parents] / [llength $groups])}]
      [$buffer findITerm A] connect [lindex $parents $p]
      lset parent_groups $p [concat [lindex $parent_groups $p] [list [list $cx $cy]]]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend spans [format "%d/%.0f" [llength $members] [abt_points_span $members]]
      incr index
    }
    # A leaf buffer that found no group (fewer groups than leaves) is
    # taken out
    for {} {$index < [llength $leaves]} {incr index} {
      set buffer [lindex $leaves $index]
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }

    # Each buffer of the level above goes to the centre of its leaves
    for {set p 0} {$p < [llength $parents]} {incr p} {
      set centres [lindex $parent_groups $p]
      if {[llength $centres] == 0} {
        continue
      }
      set driver [abt_net_driver [lindex $parents $p]]
      if {![regexp {^clkbuf} [$driver getName]]} {
        continue
      }
      set sx 0
      set sy 0
      foreach centre $centres {
        incr sx [lindex $centre 0]
        incr sy [lindex $centre 1]
      }
      set driver_master [$driver getMaster]
      $driver setLocation [expr {$sx / [llength $centres] - [$driver_master getWidth] / 2}] \
        [expr {$sy / [llength $centres] - [$driver_master getHeight] / 2}]
    }
    incr rebuilt
    puts [format "clock_leaf_recluster: %s, %d sinks, widest leaf %.1f um, %d leaves under %d buffers (sinks/um: %s)" \
            $gate [llength $sinks] $widest [llength $groups] [llength $parents] [join $spans { }]]
  }
  puts "clock_leaf_recluster: $rebuilt trees rebuilt, $added leaf buffers added"
  return $added
}
