# ============================================================================
# eco_place.tcl    New cells of the ECO legalized beside their logic
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $build/eco_1_patch.odb
source flow/eco_nets.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Fill gives way to the new cells, and the fill stage puts it back
remove_fillers
set before [placement_of]

# Every cell of the frozen layout is locked, so that the legalizer moves
# only the new ones, each from the place its connections gave it
set locked {}
set guesses [dict create]
foreach inst [$block getInsts] {
  if {[eco_added $inst]} {
    dict set guesses [$inst getName] [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The patch puts each new cell at the middle of the cells that it connects.
# Legalized from there, the new cells filled bins of 10 x 20 um to 95% and
# 93% (x 30 to 40 um, y 40 to 80 um), against 74% at most in the frozen
# slice, and a global route of every net on that placement had 1,978
# overflows after five passes and had not ended after 62 minutes. Padding
# of two and four sites on each new cell took the bins to 81% and 74%, but
# their global routes still overflowed (1,227 and 2,008 after five passes).
# Placed by an incremental global placement around the locked frozen cells,
# with no more wire (203,280 um of half-perimeter, against 201,007 um from
# the middles and 122,322 um in the frozen slice), the new cells spread over
# the free space of the logic area, no bin exceeds 78%, and a global route
# of every net ended with no overflow. The target density (0.75 and 0.9
# gave the same placement) only bounds the spreading.
source flow/load.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer $::env(ROUTE_ADJUSTMENT)
foreach inst [$block getInsts] {
  if {[eco_added $inst]} {
    $inst setPlacementStatus NONE
  }
}
global_placement -incremental -routability_driven -density 0.75 -skip_io
detailed_placement

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The copied cones come from synthesis without the buffering and sizing that
# the frozen cells had from placement on, and missed setup by 193 ps with
# 1,701 slew violations. They are repaired here on placement parasitics.
# The frozen cells stay locked, so that the repair's buffers and the cells
# that it resizes are legalized around them.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
foreach line [timing_lines] {
  puts "eco_place: before repair, $line"
}

# The patch hung each new register on a clock leaf near the place that the
# patch gave it, and the global placement moves the new cells a median
# 48.5 um from there. On build A (d2a63c0), with the registers moved to
# nearer leaves only in the repair stage after the route, the placement's
# hold buffers had been sized for clock wires of up to 168 um. Each placed
# new register now takes the nearest leaf of its clock source before the
# repair (flow/eco_clock.tcl), and the new leaf buffers are legalized with
# the other new cells.
source flow/eco_clock.tcl
rehang_new_registers $reports/eco_place_clock.rpt $::env(ECO_LEAF_REACH) \
  $::env(ECO_LEAF_FANOUT) $::env(ECO_LEAF_SKEW)
detailed_placement
estimate_parasitics -placement
foreach line [timing_lines] {
  puts "eco_place: registers on the leaves beside them, $line"
}
set locked_masters [masters_of $locked]
source flow/hold_repair.tcl

# The second round repairs what legalization of the first one's cells gave.
# Without the held repair, the path to u_ingress.u_head_gate's clock gate was
# left at -41.8 ps, behind a frozen inverter to which the change gave 41
# loads, with 10 slew violations: the repair had met it by widening frozen
# cells, which then took their old masters back unseen by the timing graph.
set reverted 0
foreach round {1 2} {
  incr reverted [repair_held $locked_masters placement]
  detailed_placement
  estimate_parasitics -placement
  foreach line [timing_lines] {
    puts "eco_place: round $round, $line"
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
estimate_parasitics -placement
set after_repair [timing_lines]
foreach line $after_repair {
  puts "eco_place: after repair, $line"
}

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set moved 0
set resized 0
set gone 0
set after [placement_of]
dict for {name place} $before {
  if {[dict exists $guesses $name]} {
    continue
  }
  if {![dict exists $after $name]} {
    incr gone
    continue
  }
  set now [dict get $after $name]
  if {[lrange $now 0 1] ne [lrange $place 0 1]} {
    incr moved
  }
  if {[lindex $now 2] ne [lindex $place 2]} {
    incr resized
  }
}

set travel {}
dict for {name guess} $guesses {
  lassign $guess x y
  lassign [[$block findInst $name] getLocation] px py
  lappend travel [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
}
set travel [lsort -real $travel]
set count [llength $travel]
set report [open $reports/eco_place.rpt w]
puts $report [format "%-32s %d" "new cells placed" $count]
puts $report [format "%-32s %d" "frozen cells moved" $moved]
puts $report [format "%-32s %d" "frozen cells resized" $resized]
puts $report [format "%-32s %d" "frozen cells removed" $gone]
puts $report [format "%-32s %d" "repair cells added" [expr {[dict size $after] - [dict size $before]}]]
puts $report [format "%-32s %d" "frozen widenings taken back" $reverted]
foreach line $after_repair {
  puts $report "placement parasitics: $line"
}
if {$count} {
  puts $report [format "%-32s %.2f um" "median move from first place" [lindex $travel [expr {$count / 2}]]]
  puts $report [format "%-32s %.2f um" "largest move from first place" [lindex $travel end]]
}
close $report
puts "eco_place: $count new cells placed, frozen cells $moved moved, $resized resized, $gone removed"

write_db $build/eco_2_place.odb
