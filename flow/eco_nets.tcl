# ============================================================================
# eco_nets.tcl    Cells and nets that the ECO added or changed
# ============================================================================

proc eco_added {inst} {
  return [expr {[odb::dbIntProperty_find $inst eco_added] ne "NULL"}]
}

# Signal nets with two pins or more and no wire: those whose pins the ECO
# changed, and the new ones
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# Instances and their places, to count what a stage moved
proc placement_of {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  return $places
}

# Pins of every signal net, by name
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets whose pins differ between two records of net_pins, and the nets of
# the instances whose master or place differs between two records of
# placement_of
proc changed_nets {pins_before pins_after places_before places_after} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed [$net getName]
      }
    }
  }
  return [lsort -unique $changed]
}

# Setup, hold and slew of the loaded parasitics, one line for each corner
proc timing_lines {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  lappend lines [format "slew violations %d  capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $lines
}

# Masters of the locked cells, by name
proc masters_of {insts} {
  set masters [dict create]
  foreach inst $insts {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

# A locked cell that the repair gave a wider master cannot be legalized in
# its place, so it takes its old master back. Flavour swaps keep the width
# and stay.
proc keep_locked_widths {masters} {
  set block [ord::get_db_block]
  set reverted 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] eq $master} {
      continue
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      $inst swapMaster $master
      incr reverted
    }
  }
  return $reverted
}

# Slew repair with the test controls' case analysis lifted. The controls
# are under case analysis in the functional constraints, and repair_design
# sees their nets only with it lifted, as in the frozen slice's route stage
# (flow/route.tcl). On build A (b14acd8) the change's placement and route
# repairs ran without lifting it and left 82 slew violations, every one at
# a new flip-flop's scan enable pin (up to 599.7 ps against 320 ps).
proc repair_slew {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Setup repair with ECO_SETUP_MARGIN ps of margin: each later stage's
# parasitics move the change's paths a little, and on build A (d2a63c0)
# setup went from 0 after the repair to -1.5 ps at sign-off
proc repair_setup {} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal
}

# One round of repair with the frozen cells held: slew, setup and hold on
# the parasitics given (placement or global_routing), with no legalization.
# A frozen cell that the repair made wider cannot be legalized in its place
# and takes its old master back; the slew and setup repairs then run again
# with those cells held, so that they buffer and size the new logic
# instead. With hold 0, hold is not repaired. Returns the number of
# widenings taken back.
proc repair_held {locked_masters parasitics {hold 1}} {
  global level
  set block [ord::get_db_block]
  repair_slew
  repair_setup
  set widened {}
  dict for {name master} $locked_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master &&
        [[$inst getMaster] getWidth] != [$master getWidth]} {
      lappend widened $inst
    }
  }
  # The timing graph does not see a master that the database swaps back
  # until the parasitics are estimated again
  set reverted [keep_locked_widths $locked_masters]
  estimate_parasitics -$parasitics
  if {$reverted} {
    foreach inst $widened {
      $inst setDoNotTouch 1
    }
    repair_slew
    repair_setup
    foreach inst $widened {
      $inst setDoNotTouch 0
    }
  }
  if {$hold} {
    repair_hold constraints/$level.func.sdc
  }
  incr reverted [keep_locked_widths $locked_masters]
  estimate_parasitics -$parasitics
  return $reverted
}
