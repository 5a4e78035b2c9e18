# ============================================================================
# eco_top_clock.tcl    The slices' clk branches at the top, balanced by Vt
# ============================================================================

# Sourced by flow/eco_top.tcl with the top, the changed slice's views, the
# SDC and the extracted parasitics of both corners loaded.
#
# Each slice's clk pin is fed by a branch of its own from the clk port: a
# driver beside the port, a chain of delay buffers or a long wire with a
# repeater, and a buffer at the slice's edge. The frozen top balanced the
# four branches on global-route estimates, and on extracted parasitics they
# reach the slices' pins at 202 to 254 ps at SS (build D), so that the
# slices' registers sit up to 31.8 ps from the top's mean against the
# specification's 15 ps. The branches are balanced here without touching
# the layout: each of a branch's buffers may take the same cell in another
# threshold flavor (R, L or SL), which has the same footprint and pins, so
# that placement and wires stay as signed off and only the GDS changes.
#
# The stage measures, at SS on extracted parasitics, how much each single
# swap moves its slice's pin arrival, chooses for each branch the set of
# swaps that brings its arrival nearest a common target, the target being
# the one that leaves the four arrivals least spread (ties go to the mean of
# the arrivals before), applies them, and times the branches again at both
# corners. The swapped cells are written to REPORT, one a line, for the
# sign-off configuration's list of cells that differ from the signed-off top.

# The cells of the branch that feeds PIN, from the pin up to the first
# buffer whose input net also feeds something else; each drives one load
proc branch_cells {block pin} {
  set cells {}
  set net [[$block findITerm $pin] getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} {
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $cells]} {
    error "eco_top_clock: no buffer of its own feeds $pin"
  }
  return $cells
}

# A buffer master's name in each flavor
proc flavor_masters {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor]} {
    error "eco_top_clock: $master_name is no ASAP7 cell of a known flavor"
  }
  set masters {}
  foreach other {R L SL} {
    if {[[ord::get_db] findMaster $stem$other] eq "NULL"} {
      error "eco_top_clock: no master $stem$other"
    }
    lappend masters $stem$other
  }
  return $masters
}

# Late rising arrival of clk at PIN in ps at CORNER, on the loaded parasitics
proc clk_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "eco_top_clock: no rising clk arrival at $pin in: $text"
  }
  return $arrival
}

proc set_master {inst master_name} {
  set cells [get_lib_cells */$master_name]
  if {[llength $cells] < 1} {
    error "eco_top_clock: no Liberty cell $master_name"
  }
  replace_cell [get_cells [$inst getName]] [lindex $cells 0]
}

# Every choice of a flavor for each cell of a branch, with the arrival that
# the measured single-swap moves add up to, and the count of swaps
proc branch_choices {cells masters moves base} {
  set choices [list [list {} $base 0]]
  foreach inst $cells options $masters {
    set next {}
    foreach choice $choices {
      lassign $choice picked arrival swaps
      foreach master $options {
        set move [dict get $moves [$inst getName] $master]
        set swapped [expr {$master ne [[$inst getMaster] getName]}]
        lappend next [list [concat $picked [list $master]] [expr {$arrival + $move}] \
          [expr {$swaps + $swapped}]]
      }
    }
    set choices $next
  }
  return $choices
}

# The choice nearest TARGET; within 1 ps of it, the one with fewest swaps
proc nearest_choice {choices target} {
  set best ""
  foreach choice $choices {
    set error [expr {abs([lindex $choice 1] - $target)}]
    if {$best eq ""} {
      set best $choice
      set best_error $error
      continue
    }
    if {$error < $best_error - 1.0 ||
        ($error <= $best_error + 1.0 && [lindex $choice 2] < [lindex $best 2])} {
      set best $choice
      set best_error $error
    }
  }
  return $best
}

proc balance_slice_branches {report} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getName]
    }
  }
  set slices [lsort $slices]
  if {[llength $slices] != 4} {
    error "eco_top_clock: [llength $slices] slices found, 4 expected"
  }

  # Arrivals before, and the move of each single swap at SS
  set cells [dict create]
  set masters [dict create]
  set before [dict create]
  set moves [dict create]
  foreach slice $slices {
    set pin $slice/clk
    dict set cells $slice [branch_cells $block $pin]
    foreach corner {slow fast} {
      dict set before $slice $corner [clk_arrival $pin $corner]
    }
    set options {}
    foreach inst [dict get $cells $slice] {
      set own [[$inst getMaster] getName]
      set flavors [flavor_masters $own]
      lappend options $flavors
      foreach master $flavors {
        if {$master eq $own} {
          dict set moves [$inst getName] $master 0.0
          continue
        }
        set_master $inst $master
        dict set moves [$inst getName] $master \
          [expr {[clk_arrival $pin slow] - [dict get $before $slice slow]}]
        set_master $inst $own
      }
    }
    dict set masters $slice $options
  }

  # The common target that leaves the branches least spread
  set all_choices [dict create]
  set sum 0.0
  foreach slice $slices {
    dict set all_choices $slice [branch_choices [dict get $cells $slice] \
      [dict get $masters $slice] $moves [dict get $before $slice slow]]
    set sum [expr {$sum + [dict get $before $slice slow]}]
  }
  set mean [expr {$sum / 4}]
  set best_target ""
  for {set target [expr {round($mean) - 60}]} {$target <= round($mean) + 60} {incr target} {
    set worst 0.0
    foreach slice $slices {
      set choice [nearest_choice [dict get $all_choices $slice] $target]
      set worst [expr {max($worst, abs([lindex $choice 1] - $target))}]
    }
    if {$best_target eq "" || $worst < $best_worst - 0.5 ||
        ($worst <= $best_worst + 0.5 && abs($target - $mean) < abs($best_target - $mean))} {
      set best_target $target
      set best_worst $worst
    }
  }

  # The swaps, and the arrivals after them
  set swapped {}
  set lines {}
  foreach slice $slices {
    set choice [nearest_choice [dict get $all_choices $slice] $best_target]
    foreach inst [dict get $cells $slice] master [lindex $choice 0] {
      set own [[$inst getMaster] getName]
      if {$master ne $own} {
        set_master $inst $master
        lappend swapped [$inst getName]
        lappend lines [format "  %-36s %-22s -> %s" [$inst getName] $own $master]
      }
    }
    dict set expected $slice [lindex $choice 1]
  }
  set stream [open $report w]
  puts $stream [format "target at SS %d ps (mean before %.1f ps), %d cells swapped" \
    $best_target $mean [llength $swapped]]
  puts $stream [format "%-10s %6s %12s %12s %12s %12s %12s" slice cells \
    "SS before" "SS expected" "SS after" "FF before" "FF after"]
  set after_slow {}
  set after_fast {}
  foreach slice $slices {
    set slow [clk_arrival $slice/clk slow]
    set fast [clk_arrival $slice/clk fast]
    lappend after_slow $slow
    lappend after_fast $fast
    puts $stream [format "%-10s %6d %12.1f %12.1f %12.1f %12.1f %12.1f" $slice \
      [llength [dict get $cells $slice]] [dict get $before $slice slow] \
      [dict get $expected $slice] $slow [dict get $before $slice fast] $fast]
  }
  set spread_before_slow [expr {[tcl::mathfunc::max {*}[lmap s $slices {dict get $before $s slow}]] -
                                [tcl::mathfunc::min {*}[lmap s $slices {dict get $before $s slow}]]}]
  set spread_before_fast [expr {[tcl::mathfunc::max {*}[lmap s $slices {dict get $before $s fast}]] -
                                [tcl::mathfunc::min {*}[lmap s $slices {dict get $before $s fast}]]}]
  puts $stream [format "spread of the four arrivals: SS %.1f ps to %.1f ps, FF %.1f ps to %.1f ps" \
    $spread_before_slow [expr {[tcl::mathfunc::max {*}$after_slow] - [tcl::mathfunc::min {*}$after_slow]}] \
    $spread_before_fast [expr {[tcl::mathfunc::max {*}$after_fast] - [tcl::mathfunc::min {*}$after_fast]}]]
  puts $stream "cells swapped:"
  foreach line $lines {
    puts $stream $line
  }
  close $stream
  puts "eco_top_clock: [llength $swapped] branch cells swapped, target $best_target ps at SS"
  return $swapped
}
