# ============================================================================
# clock_leaves.tcl    Long leaves of the built clock trees
# ============================================================================

# The tree builder clusters sinks only on the trees of the clock ports. The
# trees behind the top's clock gates end in leaves of up to 18 sinks, as the
# builder's own stop criterion leaves them: a router gate's 54 registers in a
# column 155 um tall got leaves of 17 sinks up to 77 um long, and in the
# top's run 3 their clock pins reached 64.8 ps of slew at the typical corner
# (sign-off allows 60). With the leaves cut, the top's run 4 read 37.6 ps
# at the slow corner at global route, against 74.2 ps in run 3.
#
# A leaf whose sinks span more than the given length, in half the perimeter
# of their bounding box, or that has more sinks than the tree builder's
# clusters, is cut along its longer side into stretches of equal sink count
# that keep to both. The leaf buffer keeps the first stretch and moves to its
# middle; each other stretch gets a copy of the buffer in its middle, driven
# from the same net as the leaf buffer, so that every sink stays at the same
# depth of the tree.

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The leaves: clock nets driven by a buffer of the tree whose loads are all
# sinks, no other buffer of the tree
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      continue
    }
    set sinks_only 1
    foreach load [leaf_loads $net] {
      if {[string match clkbuf* [[$load getInst] getName]]} {
        set sinks_only 0
        break
      }
    }
    if {$sinks_only} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc split_long_leaves {span_um most_sinks} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set span  [expr {round($span_um * $dbu)}]
  set count 0
  foreach leaf [clock_leaves] {
    lassign $leaf net buffer
    set loads [leaf_loads $net]
    set points {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend points [list $load $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span && [llength $points] <= $most_sinks} {
      continue
    }
    set stretches [expr {max(int(ceil(double($width + $height) / $span)),
                             int(ceil(double([llength $points]) / $most_sinks)))}]
    set axis [expr {$width > $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set per [expr {int(ceil(double([llength $points]) / $stretches))}]
    set input [[$buffer findITerm A] getNet]
    set master [$buffer getMaster]
    for {set part 0} {$part < $stretches} {incr part} {
      set members [lrange $points [expr {$part * $per}] [expr {($part + 1) * $per - 1}]]
      if {![llength $members]} {
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members]))}]
      if {$part == 0} {
        $buffer setLocation $x $y
        continue
      }
      set name [$buffer getName]_part$part
      set copy [odb::dbInst_create $block $master $name]
      set stretch [odb::dbNet_create $block [$net getName]_part$part]
      $stretch setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $stretch
      foreach member $members {
        set load [lindex $member 0]
        $load disconnect
        $load connect $stretch
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    puts [format "cts: leaf %s with %d sinks spans %.1f um, cut into %d stretches" \
      [$net getName] [llength $points] [expr {double($width + $height) / $dbu}] $stretches]
    incr count
  }
  puts "cts: $count leaves cut"
}
