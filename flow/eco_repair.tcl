# ============================================================================
# eco_repair.tcl    Repair of the changed slice on extracted parasitics
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

source flow/extracted.tcl
source flow/eco_nets.tcl
source flow/eco_clock.tcl
read_extracted $build/eco_3_route.odb $build/eco_4_repair.spef

set block   [ord::get_db_block]
set reports $build/reports
set pins_before   [net_pins]
set places_before [placement_of]

# ----------------------------------------------------------------------------
# Clock pins of the new registers
# ----------------------------------------------------------------------------

# The placement stage hung each new register on the nearest leaf of its
# clock source (flow/eco_clock.tcl). Here a register moves again only where
# its leaf is more than twice the reach away: a new leaf buffer gathers
# registers within the reach of the first of them, so that its members can
# lie up to about twice the reach from the legalized buffer. The leaves
# whose pins change have no wires until the
# route below, so they get estimated parasitics in place of the extracted
# ones: read_spef drops what estimate_parasitics set, and a net that the
# file leaves out would have no wire at all, so the two are merged into one
# file (flow/spef_merge.py)
set rehung [rehang_new_registers $reports/eco_clock.rpt $::env(ECO_LEAF_REACH) \
  $::env(ECO_LEAF_FANOUT) $::env(ECO_LEAF_SKEW) [expr {2 * $::env(ECO_LEAF_REACH)}]]

# ----------------------------------------------------------------------------
# Arrival of the new leaves
# ----------------------------------------------------------------------------

# The placement stage gives the new registers that no frozen leaf can take
# new leaf buffers, fed from the net that feeds their nearest leaf, or from
# a branch buffer on that net's driver's input where three new leaves or
# more would hang on it (flow/eco_clock.tcl). The depth then matches the
# frozen tree, but not the arrival: on build D (9f4fb0a) the branch buffers
# drove 8 and 9 leaves over long wires where the frozen tree's drive two or
# three, and the new leaves drove up to 24 registers where the frozen
# leaves drive fewer, so that the registers behind them arrived at up to
# 323.9 ps at SS inside the slice against 271 ps at most for the frozen
# registers, and the changed slices' clk skew read 81 ps before the leaf
# fault of the clock gates was even counted. Here, on the extracted wires,
# each new buffer that a frozen net feeds (a root of new leaves) is fed
# instead from the frozen net of the same clock source, with its driver
# within ROOT_REACH um, whose arrival brings the mean arrival of the root's
# registers nearest the median of the frozen registers of that source,
# where those registers reach outside the frozen registers' span. The move
# is taken only where it gains ROOT_GAIN ps or more. The reach is the
# frozen tree's longest leaf-level span beside the new leaves (about 50 um
# from a third-level buffer to its leaves on build D).
set root_reach [expr {round(50 * [$block getDbUnitsPerMicron])}]
set root_gain  5.0

# The timing pin of an instance's pin
proc eco_timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set pins [get_pins -quiet $candidate]
    if {[llength $pins] == 1} {
      return $pins
    }
  }
  error "eco_repair: no single timing pin for $name"
}

proc eco_pin_arrival {iterm} {
  return [get_property [eco_timing_pin $iterm] arrival_max_rise]
}

# The count, mean, earliest and latest arrival of the register clock pins
# below NET, through buffers
proc eco_sink_arrivals {net} {
  set sum 0.0
  set count 0
  set low ""
  set high ""
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[eco_register_clock_pin $iterm]} {
        set arrival [eco_pin_arrival $iterm]
        set sum [expr {$sum + $arrival}]
        incr count
        if {$low eq "" || $arrival < $low} {
          set low $arrival
        }
        if {$high eq "" || $arrival > $high} {
          set high $arrival
        }
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list $count [expr {$count ? $sum / $count : 0.0}] $low $high]
}

proc balance_new_roots {report reach gain} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  # The wire from the new feed's driver to the root, in ps a um, from the
  # frozen tree's leaf-level nets on build D
  set wire_delay 0.1
  set guard 5.0

  # Frozen registers' arrivals, and the frozen tree's nets, by clock source
  set frozen_arrivals [dict create]
  set tree_nets [dict create]
  foreach inst [$block getInsts] {
    if {[eco_added $inst] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set source [eco_clock_source $net]
    lassign [eco_center $inst] x y
    dict lappend tree_nets $source [list $net $x $y [eco_pin_arrival [$inst findITerm Y]]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [eco_register_clock_pin $iterm] &&
          ![eco_added [$iterm getInst]]} {
        dict lappend frozen_arrivals $source [eco_pin_arrival $iterm]
      }
    }
  }

  # Roots: new buffers on a frozen net
  set roots {}
  foreach inst [$block getInsts] {
    if {![eco_added $inst] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    if {$out eq "NULL" || $in eq "NULL" || [$out getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$in getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && ![eco_added $driver]} {
      lappend roots $inst
    }
  }
  set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]

  set changed {}
  set stream [open $report w]
  puts $stream [format "%-20s %5s %9s %9s %9s %9s  %s" root regs target before expected moved "feed"]
  foreach root $roots {
    set in_term [$root findITerm A]
    set in [$in_term getNet]
    set source [eco_clock_source $in]
    if {![dict exists $frozen_arrivals $source]} {
      puts $stream [format "%-20s %5s %9s %9s %9s %9s  %s (no frozen register of %s)" \
        [$root getName] - - - - no [$in getName] $source]
      continue
    }
    set frozen [lsort -real [dict get $frozen_arrivals $source]]
    set target [eco_median $frozen]
    lassign [eco_sink_arrivals [[$root findITerm Y] getNet]] count mean low high
    if {!$count} {
      continue
    }
    # A root whose registers lie inside the frozen registers' span, GUARD ps
    # from either end, adds no skew and stays: on build D, small roots moved
    # from inside the span towards the median arrived 3 to 14 ps later than
    # foreseen, since their new wires were longer
    if {$low >= [lindex $frozen 0] + $guard && $high <= [lindex $frozen end] - $guard} {
      puts $stream [format "%-20s %5d %9.1f %9.1f %9s %9s  %s (%.1f to %.1f ps, inside %.1f to %.1f ps)" \
        [$root getName] $count $target $mean - no [$in getName] $low $high \
        [lindex $frozen 0] [lindex $frozen end]]
      continue
    }
    set feed_arrival [eco_pin_arrival $in_term]
    lassign [eco_center $root] rx ry
    set best ""
    set best_error [expr {abs($mean - $target)}]
    foreach entry [dict get $tree_nets $source] {
      lassign $entry net x y arrival
      if {$net eq $in || abs($x - $rx) + abs($y - $ry) > $reach} {
        continue
      }
      set expected [expr {$mean - $feed_arrival + $arrival +
                          $wire_delay * (abs($x - $rx) + abs($y - $ry)) / $dbu}]
      if {abs($expected - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($expected - $target)}]
        set best_expected $expected
      }
    }
    if {$best ne "" && abs($mean - $target) - $best_error >= $gain} {
      $in_term disconnect
      $in_term connect $best
      lappend changed [$in getName] [$best getName]
      puts $stream [format "%-20s %5d %9.1f %9.1f %9.1f %9s  %s -> %s" [$root getName] $count $target         $mean $best_expected yes [$in getName] [$best getName]]
    } else {
      puts $stream [format "%-20s %5d %9.1f %9.1f %9s %9s  %s" [$root getName] $count $target         $mean - no [$in getName]]
    }
  }
  close $stream
  puts "eco_repair: [expr {[llength $changed] / 2}] of [llength $roots] roots of new leaves fed from another net"
  return [lsort -unique $changed]
}

set rehung [lsort -unique [concat $rehung \
  [balance_new_roots $reports/eco_roots.rpt $root_reach $root_gain]]]
if {[llength $rehung]} {
  set stream [open $build/eco_4_rehung.txt w]
  puts $stream [join $rehung \n]
  close $stream
  # One file for each corner: eco_4_estimate_slow.spef and _fast
  estimate_parasitics -placement -spef_file $build/eco_4_estimate.spef
  foreach corner {slow fast} {
    puts [exec python3 flow/spef_merge.py $build/eco_4_repair.spef \
      $build/eco_4_estimate_$corner.spef $build/eco_4_rehung.txt $build/eco_4_merged_$corner.spef]
    read_spef -corner $corner $build/eco_4_merged_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Misses on extracted parasitics
# ----------------------------------------------------------------------------

# Setup, slew and hold must not miss. A repair here routes the nets that it
# changes again, with the detailed router working through the whole slice
# (about an hour on build C), while the swap stage after it mends hold under
# the guard with slower flavours and no routing, so hold that is met but
# under the guard is left to the swap stage. The route stage repairs no
# hold (flow/eco_route.tcl), so hold that misses is repaired here
set misses {}
set hold_short {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    lappend misses "$corner setup"
  }
  set hold_slack [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  if {$hold_slack < 0} {
    lappend misses "$corner hold"
  } elseif {$hold_slack < $::env(ECO_HOLD_GUARD)} {
    lappend hold_short "$corner hold"
  }
}
if {[sta::max_slew_violation_count]} {
  lappend misses "slew"
}
if {[llength $rehung]} {
  lappend misses "clock pins of new registers on a nearer leaf ([llength $rehung] leaves changed)"
}
if {[llength $misses]} {
  set misses [concat $misses $hold_short]
}

set report [open $reports/eco_repair.rpt w]
puts $report "extracted, before repair"
foreach line [timing_lines] {
  puts $report "  $line"
  puts "eco_repair: $line"
}
puts $report "misses: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
if {![llength $misses] && [llength $hold_short]} {
  puts $report "under the hold guard, left to the swap stage: [join $hold_short {, }]"
}

if {![llength $misses]} {
  close $report
  file copy -force $reports/eco_3_route.drc.rpt $reports/5_4_eco.drc.rpt
  file copy -force $build/eco_3_route.odb $build/5_4_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every placed cell is locked, the ECO's own included, so that only the
# repair's new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco_clock_buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer $::env(ROUTE_ADJUSTMENT)
set locked_masters [masters_of $locked]
global_route -start_incremental
# Nets of the pins over their slew limit, with the test controls lifted
proc slew_violation_nets {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
      if {[llength $found] != 1} {
        error "eco_repair: no single pin of the name $pin"
      }
      lappend nets [get_full_name [get_nets -of_objects $found]]
    }
  }
  return [lsort -unique $nets]
}

# Slew that repair_design leaves, on the extracted wires: on build C
# (066c278) the scan enable of 53 new flip-flops, a 28 x 38 um net driven
# by the placement's BUFx24 wire6770, reached 328.9 ps against 320 ps, and
# repair_design found its driver at its largest size and did nothing. Those
# nets alone, every other net held, are repaired again with at most
# SLEW_FANOUT loads and SLEW_WIRE um of wire a driver (the top's placement
# wire limit), which split that net with three buffers
set slew_fanout 20
set slew_wire   60
proc repair_slew_nets {} {
  set targets [slew_violation_nets]
  if {![llength $targets]} {
    return 0
  }
  set wanted [dict create]
  foreach name $targets {
    dict set wanted $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $wanted [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set_max_fanout $::slew_fanout [current_design]
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -max_wire_length $::slew_wire
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # The limit stays in the constraints once set, and the next repair_design
  # would split every net over it (499 nets, 798 buffers and -229.5 ps of
  # setup in a first run of this stage), so it is lifted again
  set_max_fanout 100000 [current_design]
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "eco_repair: [llength $targets] nets over the slew limit after repair_design repaired again"
  return [llength $targets]
}

# A locked cell that the setup repair widened takes its old master back
# through the timing graph (replace_cell, so that the graph and the
# extracted parasitics stay in step) and is held while setup is repaired
# again. On build C the setup repair met the path into
# u_ingress.u_head_gate's clock gate (-6.9 ps) by widening two frozen
# cells, which the database then took back unseen by the graph: +15.9 ps as
# reported, +2.3 ps in truth, and +10.2 ps after a second repair with the
# two held.
proc repair_setup_held {locked_masters} {
  set block [ord::get_db_block]
  set held {}
  dict for {name master} $locked_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master &&
        [[$inst getMaster] getWidth] != [$master getWidth]} {
      replace_cell [get_cells [string map {\\ {}} $name]] [$master getName]
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  if {[llength $held]} {
    repair_setup
  }
  return $held
}

# Setup repair without gate cloning: on build C (78421a5) the repair met
# the clock gate's path by cloning a frozen inverter, its clone7414 was
# legalized 48 um from its driver among the locked cells, and after the
# route the path read -59.0 ps at sign-off against +10.2 ps estimated
proc repair_setup {} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_gate_cloning
}

# Slew with the test controls lifted, with 5% of margin: on build C the
# repair's route left one new load of a frozen register's 107 um net at
# 320.1 ps against 320 ps
set ::env(REPAIR_SLEW_MARGIN) 5

# Slew with the test controls lifted and setup with margin
# (flow/eco_nets.tcl)
repair_slew
repair_slew_nets
repair_setup
set held [repair_setup_held $locked_masters]
puts "eco_repair: [llength $held] widened locked cells take their old masters back and are held"
source flow/hold_repair.tcl
set ::env(HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)

# Hold with the nets from the data inputs to their port buffers held, as
# the top's repair holds them (flow/hold_repair.tcl): a hold cell on such a
# net delays every load of the port. On build C (f79d9c2) the route stage's
# hold7280, on the req_valid port net, added 103.6 ps to the path into
# u_ingress.u_copy_gate's clock gate, and slice 2's req_valid took 460.3 ps
# inside the slice in flat timing against its 444 ps share
proc repair_hold_ports_held {sdc} {
  set block [ord::get_db_block]
  set port_nets [get_nets [lmap port [boundary_inputs] {
    [[$block findBTerm [get_full_name $port]] getNet] getName}]]
  set_dont_touch $port_nets
  repair_hold $sdc
  unset_dont_touch $port_nets
}
repair_hold_ports_held constraints/$level.func.sdc
# A hold cell can drive a long wire: on build A (d2a63c0) hold5809 left
# u_issue.line_high[0][57]'s scan input at 331.3 ps against 320 ps at SS.
# Slew is repaired again after hold, and hold once more
repair_slew
repair_slew_nets
repair_hold_ports_held constraints/$level.func.sdc
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach line [timing_lines] {
  puts $report "  after repair: $line"
  puts "eco_repair: after repair, $line"
}
puts "eco_repair: [keep_locked_widths $locked_masters] locked cells take their old width back"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route of the repaired nets
# ----------------------------------------------------------------------------

set changed [changed_nets $pins_before [net_pins] $places_before [placement_of]]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_4_eco.congestion.rpt

# The route stage laid every net out, so only the nets that the repair
# changed are routed again, from their new guides, among the others' wires,
# and those at the pins of flow/eco_repair_clear.txt from their old guides
source flow/eco_drt.tcl
set named [eco_wires_off_pins [eco_pins_of_file flow/eco_repair_clear.txt]]
set cleared [eco_detailed_route $reports/5_4_eco.drc.rpt $reports/5_4_eco $build/logs/repair.log]
set cleared [concat $cleared [eco_finish_route $reports/5_4_eco.drc.rpt $reports/5_4_eco \
  $build/logs/repair.log]]
set changed [lsort -unique [concat $changed $named $cleared]]
puts "eco_repair: [llength $named] nets at the pins of flow/eco_repair_clear.txt and\
  [llength $cleared] at pins named by the router lost their wires"
set violations [detailed_route_num_drvs]

set added 0
set resized 0
set places_after [placement_of]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
  } elseif {[lindex [dict get $places_before $name] 2] ne [lindex $place 2]} {
    incr resized
  }
}
puts $report [format "%-28s %d" "cells added" $added]
puts $report [format "%-28s %d" "cells resized" $resized]
puts $report [format "%-28s %d" "nets routed again" [llength $changed]]
puts $report [format "%-28s %d" "router markers" $violations]
close $report
puts "eco_repair: $added cells added, $resized resized, [llength $changed] nets routed again,\
  $violations violations after detailed route"

write_db $build/5_4_eco.odb
