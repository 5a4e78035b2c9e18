# ============================================================================
# clock_stretches.tcl    Stretches of the top's cut leaves kept short
# ============================================================================

# The leaf cut gives stretches of equal sink count, so a stretch can still
# reach a lone sink far from the others: in build A of commit 5fba67f one
# stretch of a router gate held four sinks within 11 um and a fifth 84 um
# away, whose clock pin read 63.6 ps of slew at TT (sign-off allows 60). Any
# leaf whose sinks span more than the length is halved at its median along
# the longer side of its box, again and again, and each half beyond the
# first gets a copy of the leaf buffer, driven from the same net.

proc stretch_groups {points span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [stretch_groups [lrange $points 0 [expr {$half - 1}]] $span] \
                 [stretch_groups [lrange $points $half end] $span]]
}

proc split_long_stretches {span_um} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set span  [expr {round($span_um * $dbu)}]
  set count 0
  foreach leaf [clock_leaves] {
    lassign $leaf net buffer
    set points {}
    foreach load [leaf_loads $net] {
      lassign [$load getAvgXY] found x y
      lappend points [list $load $x $y]
    }
    set groups [stretch_groups $points $span]
    if {[llength $groups] < 2} {
      continue
    }
    set input  [[$buffer findITerm A] getNet]
    set master [$buffer getMaster]
    set part 0
    foreach members $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members]))}]
      if {$part == 0} {
        $buffer setLocation $x $y
      } else {
        set name [$buffer getName]_short$part
        set copy [odb::dbInst_create $block $master $name]
        set stretch [odb::dbNet_create $block [$net getName]_short$part]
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
      incr part
    }
    puts [format "cts: stretch %s with %d sinks cut again into %d" \
      [$net getName] [llength $points] [llength $groups]]
    incr count
  }
  puts "cts: $count stretches cut again"
}
