# ============================================================================
# clock_balance.tcl    Clock leaves brought to a common arrival
# ============================================================================

# The tree builder balances the trees behind clock gates against the free
# tree only coarsely, and global routing slows the long leaves of the gated
# trees further. In top run 6 the router's gated registers saw clk at 413 ps
# and the input queues' at up to 502 ps around a mean of 467 ps, and in slice
# run 7 the skew rose from 47.5 ps after the tree to 99.1 ps at global route.
#
# Every leaf net that clocks registers, and at the top every slice clock pin
# with the insertion delay of the slice's model added, is a unit. A unit
# earlier than the target by more than the tolerance gets a clock buffer
# ahead of its registers, beside the net's driver, so that its wire stays as
# it was and only the buffer's delay is added. Buffers can only delay, so the
# target lies one tolerance under the mean arrival of the unit that 95% of
# the registers reach, or at the mean of all where that is later.

proc arrival_of {iterm} {
  set time [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    return {}
  }
  return $time
}

proc group_arrival {iterms} {
  set times {}
  foreach iterm $iterms {
    set time [arrival_of $iterm]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Units of one clock: {kind clock_pins offset weight}
proc clock_units {clock} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set units {}
  dict for {name iterms} $leaves {
    lappend units [list leaf $iterms 0.0 [llength $iterms]]
  }
  if {[info commands slice_instances] ne ""} {
    set clock_name [get_name $clock]
    foreach inst [slice_instances] {
      set pin [$inst findITerm $clock_name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend units [list slice [list $pin] [slice_insertion $clock_name] 1]
      }
    }
  }
  return $units
}

proc unit_arrival {unit} {
  lassign $unit kind iterms offset
  set mean [group_arrival $iterms]
  if {$mean eq ""} {
    return {}
  }
  return [expr {$mean + $offset}]
}

proc units_target {units tolerance} {
  set weighted {}
  set total 0.0
  set count 0
  foreach unit $units {
    set mean [unit_arrival $unit]
    if {$mean eq ""} {
      continue
    }
    set weight [lindex $unit 3]
    lappend weighted [list $mean $weight]
    set total [expr {$total + $weight * $mean}]
    incr count $weight
  }
  set reached 0
  foreach entry [lsort -real -index 0 $weighted] {
    lassign $entry mean weight
    incr reached $weight
    if {$reached >= 0.95 * $count} {
      break
    }
  }
  return [expr {max($total / $count, $mean - $tolerance)}]
}

proc buffer_ahead_of {net loads name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  foreach load $loads {
    $load disconnect
    $load connect $delayed
  }
  set driver [lindex $loads 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x y
  $buffer setLocation [expr {$x + [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

# One pass over the units of a clock. Returns the buffers added.
proc balance_round {clock_name stage units target tolerance round} {
  set early 0
  set late 0
  set worst 0.0
  set index 0
  foreach unit $units {
    incr index
    set mean [unit_arrival $unit]
    if {$mean eq ""} {
      continue
    }
    set offset [expr {$mean - $target}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset > $tolerance} {
      incr late
    } elseif {$offset < -$tolerance} {
      incr early
      set iterms [lindex $unit 1]
      buffer_ahead_of [[lindex $iterms 0] getNet] $iterms \
        clkbal_${clock_name}_${stage}_${round}_$index
    }
  }
  puts [format "clock balance: %s at %s, round %d, target %.1f ps, worst %.1f ps off, %d early, %d late" \
    $clock_name $stage $round $target $worst $early $late]
  return $early
}

# estimate is the command that gives the parasitics; after global routing,
# each round's buffers are placed legally and the level is routed again
proc balance_clocks {stage tolerance rounds} {
  set estimate [expr {$stage eq "grt" ? "-global_routing" : "-placement"}]
  foreach clock [all_clocks] {
    set units [clock_units $clock]
    if {[llength $units] < 2} {
      continue
    }
    estimate_parasitics $estimate
    set target [units_target $units $tolerance]
    for {set round 1} {$round <= $rounds} {incr round} {
      if {![balance_round [get_name $clock] $stage $units $target $tolerance $round]} {
        break
      }
      detailed_placement
      if {$stage eq "grt"} {
        global_route -congestion_iterations 50
      }
      estimate_parasitics $estimate
    }
  }
}
