# ============================================================================
# slice_clocks.tcl    Clock branches of the slices at the top
# ============================================================================

# Insertion delay of one slice clock pin in the slice's slow timing model
proc slice_insertion {pin_name} {
  set model [open [file dirname $::env(BUILD)]/vf_slice/vf_slice.slow.lib]
  set text [read $model]
  close $model
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start >= 0} {
    set start [string first max_clock_tree_path $text $start]
  }
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text match delay]} {
    error "no max_clock_tree_path on $pin_name in the slice's slow model"
  }
  return $delay
}

proc slice_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vf_slice"} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Before the trees
# ----------------------------------------------------------------------------

proc detach_slice_clocks {} {
  set detached {}
  foreach inst [slice_instances] {
    foreach clock {clk ring_clk} {
      set pin [$inst findITerm $clock]
      lappend detached [list $pin $clock]
      $pin disconnect
    }
  }
  return $detached
}

# ----------------------------------------------------------------------------
# After the trees
# ----------------------------------------------------------------------------

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && abs($time) < 1e6} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# One buffer between a net and some of its loads, placed beside the first
# load. Returns its input pin, which is the new load on the net.
proc delay_ahead_of {loads master name} {
  set block [ord::get_db_block]
  set first [lindex $loads 0]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$first getNet]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm Y] connect $net
  lassign [$first getAvgXY] found x y
  $buffer setLocation [expr {$x - 2 * [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A]]
}

# Each slice clock pin gets a branch of its own from the clock port. The
# slice's registers see the clock at the arrival on its pin plus the
# insertion delay in the slice's model, and chains of buffers ahead of the
# top's tree and of each early branch bring every slice to the mean arrival
# of the top's registers, within about half a buffer.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc new_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc attach_slice_clocks {detached} {
  # The top's cut leaves are first cut again where a stretch still spans
  # too far, so that the branches are balanced against the final leaves
  if {$::env(CLOCK_LEAF_SPAN) > 0} {
    source flow/clock_stretches.tcl
    split_long_stretches $::env(CLOCK_LEAF_SPAN)
  }

  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
  set width  [$master getWidth]
  set tolerance $::env(SLICE_CLOCK_TOLERANCE)

  # Each branch has a driver beside the clock port and a buffer beside the
  # slice pin, so that no long wire hangs on the port's own net. Branches of
  # both clocks are repaired together before any parasitics are estimated,
  # since the repair stops on nets edited after an estimate.
  set clocks [lsort -unique [lmap entry $detached {lindex $entry 1}]]
  foreach clock $clocks {
    set root [[$block findBTerm $clock] getNet]
    dict set tree_loads $clock [$root getITerms]
    dict set branches $clock {}
  }
  foreach entry $detached {
    lassign $entry pin clock
    set port [$block findBTerm $clock]
    set root [$port getNet]
    lassign [$port getFirstPinLocation] found port_x port_y
    set slice [$pin getInst]
    set box [$slice getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - 4 * $width}]
    } else {
      set x [expr {[$box xMax] + 2 * $width}]
    }
    set label [$slice getName]_$clock
    set trunk [clock_net clknet_slice_trunk_$label]
    set leaf  [clock_net clknet_slice_$label]
    new_buffer $master clkdrv_slice_$label $root $trunk $port_x $port_y
    set buffer [new_buffer $master clkbuf_slice_$label $trunk $leaf $x $pin_y]
    $pin connect $leaf
    dict lappend branches $clock [list [pin_of $pin] [list [$buffer findITerm A]]]
  }
  repair_clock_nets

  foreach clock $clocks {
    set insertion [slice_insertion $clock]
    set registers [register_clock_pins $clock]

    # The top's registers are delayed until no slice is later than they are
    for {set step 1} {$step <= 40} {incr step} {
      estimate_parasitics -placement
      set tree [mean_arrival $registers]
      set latest [tcl::mathfunc::max {*}[lmap branch [dict get $branches $clock] {
        expr {[mean_arrival [list [lindex $branch 0]]] + $insertion}}]]
      puts [format "cts: %s registers %.1f ps, latest slice registers %.1f ps" $clock $tree $latest]
      if {$latest < $tree + $tolerance} {
        break
      }
      dict set tree_loads $clock [delay_ahead_of [dict get $tree_loads $clock] $master \
        delaybuf_${clock}_tree_$step]
    }

    # Then each slice is delayed on its own branch to meet them
    foreach branch [dict get $branches $clock] {
      lassign $branch slice_pin loads
      set label [get_full_name [get_cells -of_objects $slice_pin]]_$clock
      for {set step 1} {$step <= 40} {incr step} {
        estimate_parasitics -placement
        set tree [mean_arrival $registers]
        set slice [expr {[mean_arrival [list $slice_pin]] + $insertion}]
        puts [format "cts: %s registers %.1f ps, %s %.1f ps" $clock $tree $label $slice]
        if {$slice > $tree - $tolerance} {
          break
        }
        set loads [delay_ahead_of $loads $master delaybuf_slice_${label}_$step]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A slice's registers see the clock at the arrival on its pin plus the
# insertion delay in its slow timing model, which should match the mean of
# the top's own registers
proc report_slice_clocks {summary} {
  foreach clock {clk ring_clk} {
    set insertion [slice_insertion $clock]
    foreach inst [slice_instances] {
      set arrival [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
      report_line $summary [format \
        "%-8s slice %s clock pin %6.1f ps, its registers %6.1f ps with the model's %6.1f ps" \
        $clock [$inst getName] $arrival [expr {$arrival + $insertion}] $insertion]
    }
  }
}
