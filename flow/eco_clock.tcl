# ============================================================================
# eco_clock.tcl    New registers hung on the clock leaves beside them
# ============================================================================

# The patch joins each new register to a leaf of its clock tree near the
# place that the patch gave it, before placement. The placement then moved
# the new cells a median 48.5 um, and on build A (d2a63c0) 200 new clock
# pins came out 50 to 170 um from their leaf buffer, with a clock slew of up
# to 309.7 ps at TT against the specification's 60 ps and 94 ps of wire
# delay to u_regs.arm_command, which made its hold from rst_n miss by
# 12.6 ps at FF in shift. Once placed, each new register takes the nearest
# leaf of the same clock source instead, or a new leaf buffer where no leaf
# is near enough. The placement stage does this ahead of its repair
# (flow/eco_place.tcl), and the repair stage again for what its own repair
# moved (flow/eco_repair.tcl).

# The source of a clock net: its port, or the first cell up the tree that is
# not a buffer (a clock gate)
proc eco_clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return "cell:[$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The first free name PREFIX_N, since the placement and repair stages both
# add clock buffers
proc eco_clock_name {prefix} {
  set block [ord::get_db_block]
  for {set n 1} {[$block findInst ${prefix}_$n] ne "NULL"} {incr n} {}
  return ${prefix}_$n
}

# A new clock buffer PREFIX_N of MASTER at X Y (database units), fed from
# INPUT and driving a new clock net of its own, placed for the caller's
# legalization and listed in ::eco_clock_buffers; returns the buffer and
# its net
proc eco_clock_buffer {prefix master x y input} {
  set block [ord::get_db_block]
  set name [eco_clock_name $prefix]
  set buffer [odb::dbInst_create $block $master $name]
  odb::dbIntProperty_create $buffer eco_added 1
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_clock_buffers $buffer
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_median {values} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return 0
  }
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A register's clock pin: a pin named CLK of a cell that is neither a block
# nor a clock gate. The clock gate's (ICG) clock pin is also named CLK, and
# on build D (9f4fb0a), with the gates counted as registers, the nets that
# feed gates passed for leaves: five new registers hung on them arrived 146
# to 180 ps at SS against 251 ps and later for the registers beside them,
# and the changed slices' clk skew was 179.3 ps in flat timing.
proc eco_register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
                [$master findMTerm GCLK] eq "NULL"}]
}

# Leaves: clock nets driven by a buffer that reach registers' clock pins only
proc eco_clock_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 1
    set frozen 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![eco_register_clock_pin $iterm]} {
        set leaf 0
      } elseif {![eco_added [$iterm getInst]]} {
        incr frozen
      }
    }
    if {$leaf} {
      dict lappend leaves [eco_clock_source $net] \
        [list $net $inst {*}[eco_center $inst] $frozen [eco_arrival $inst]]
    }
  }
  return $leaves
}

# A clock net of the tree: driven by a buffer
proc eco_tree_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match BUF* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# Late rising arrival at a buffer's output, in ps
proc eco_arrival {inst} {
  set name [$inst getName]
  set pin [get_pins -quiet $name/Y]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {\\ {}} $name]/Y]
  }
  if {[llength $pin] != 1} {
    error "eco_clock: no timing pin for $name/Y"
  }
  return [get_property $pin arrival_max_rise]
}

# A source's leaves whose arrival is within SKEW ps of the median arrival
# of its frozen registers. Sources hold trees of different depth: the clk
# port drives a shallow tree (about 130 ps at SS) besides the registers'
# tree (about 270 ps), and a new register hung on the first by distance
# alone missed hold by 86 ps on build A.
proc eco_leaves_in_band {entries skew} {
  set arrivals {}
  foreach entry $entries {
    lassign $entry net driver x y frozen arrival
    lappend arrivals {*}[lrepeat $frozen $arrival]
  }
  set median [eco_median $arrivals]
  set band {}
  foreach entry $entries {
    if {abs([lindex $entry 5] - $median) <= $skew} {
      lappend band $entry
    }
  }
  return $band
}

# Each new register takes the nearest leaf of its clock source, among those
# in the band of eco_leaves_in_band, that is within REACH um and has fewer than FANOUT registers, the frozen tree's
# largest leaf. Registers with none such are gathered, within REACH um of
# the first of them, into groups of FANOUT at most, and each group gets a
# new leaf buffer at its middle, of the master of the nearest leaf and fed
# from that leaf's own input net, one level of the tree further down like
# its neighbours; ::eco_clock_buffers lists them, unplaced until the
# caller's legalization. A register stays on its own leaf where that leaf
# is within KEEP um (REACH unless given) and not full. Returns the nets
# whose pins changed; writes the distances before and after to REPORT.
proc rehang_new_registers {report reach fanout skew {keep ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {$keep eq ""} {
    set keep $reach
  }
  set reach [expr {round($reach * $dbu)}]
  set keep  [expr {round($keep * $dbu)}]
  set ::eco_clock_buffers {}
  set all_leaves [eco_clock_leaves]
  set leaves [dict create]
  dict for {source entries} $all_leaves {
    dict set leaves $source [eco_leaves_in_band $entries $skew]
  }
  set load [dict create]
  set leaf_nets [dict create]
  dict for {source entries} $all_leaves {
    foreach entry $entries {
      dict set load [[lindex $entry 0] getName] [lindex $entry 4]
      dict set leaf_nets [[lindex $entry 0] getName] 1
    }
  }

  # New registers on a net of the buffered tree, leaf or not, in the order
  # of their names. The patch hangs them on the nets near the place that it
  # gave them, and on build E (first run) 59 of them sat on nets that feed
  # clock gates, which are no leaves and would otherwise be kept there.
  set registers {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![eco_added $inst] || $clock_pin eq "NULL" || ![eco_register_clock_pin $clock_pin]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net ne "NULL" && ([dict exists $leaf_nets [$net getName]] || [eco_tree_net $net])} {
      lappend registers [list [$inst getName] $inst $net]
    }
  }
  set registers [lsort -index 0 $registers]

  set changed {}
  set before {}
  set after {}
  set moved 0
  set far [dict create]
  foreach entry $registers {
    lassign $entry name inst old
    lassign [eco_center $inst] x y
    set source [eco_clock_source $old]
    if {![dict exists $all_leaves $source]} {
      error "eco_clock: $name is clocked from $source, which has no leaf"
    }
    set best ""
    set best_distance 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [eco_center [$iterm getInst]] dx dy
        lappend before [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
      }
    }
    # A register whose own leaf is within KEEP um and not full stays on it:
    # the placement stage hangs the new registers, and the repair stage's
    # call then moves only those that are far from theirs
    set kept 0
    foreach leaf [dict get $all_leaves $source] {
      lassign $leaf net driver lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {[$net getName] eq [$old getName] && $distance <= $keep &&
          [dict get $load [$net getName]] < $fanout} {
        set kept 1
      }
    }
    if {$kept} {
      dict incr load [$old getName]
      lappend after [lindex $before end]
      continue
    }
    foreach leaf [dict get $leaves $source] {
      lassign $leaf net driver lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance > $reach || [dict get $load [$net getName]] >= $fanout} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      dict lappend far $source [list $inst $old $x $y]
      continue
    }
    dict incr load [$best getName]
    lappend after [expr {double($best_distance) / $dbu}]
    if {[$best getName] ne [$old getName]} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $best
      lappend changed [$old getName] [$best getName]
      incr moved
    }
  }

  # New leaves for the registers left
  set buffers 0
  set new_leaves [dict create]
  dict for {source waiting} $far {
    while {[llength $waiting]} {
      lassign [lindex $waiting 0] first_inst first_old fx fy
      set group {}
      set rest {}
      foreach item $waiting {
        lassign $item inst old x y
        if {[llength $group] < $fanout && abs($x - $fx) + abs($y - $fy) <= $reach} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set waiting $rest
      set sx 0
      set sy 0
      foreach item $group {
        incr sx [lindex $item 2]
        incr sy [lindex $item 3]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set nearest ""
      set nearest_distance 0
      foreach leaf [dict get $leaves $source] {
        lassign $leaf net driver lx ly
        set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $driver
          set nearest_distance $distance
        }
      }
      incr buffers
      set parent [[$nearest findITerm A] getNet]
      lassign [eco_clock_buffer eco_clkleaf [$nearest getMaster] $cx $cy $parent] buffer net
      lappend changed [$parent getName] [$net getName]
      dict lappend new_leaves [$parent getName] $buffer
      foreach item $group {
        lassign $item inst old x y
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
        lappend changed [$old getName]
        lappend after [expr {double(abs($x - $cx) + abs($y - $cy)) / $dbu}]
        incr moved
      }
    }
  }

  # A net of the tree that takes three new leaves or more gets a branch
  # buffer for them instead, a copy of its own driver fed from that
  # driver's input, so that the new leaves stay at the depth of the others.
  # In a trial on the slice's tree stage, 10 and 11 new leaf buffers on two
  # nets of the third level (14 and 9 leaves before) took those nets' slew
  # at placement from 90 ps to 354 ps at SS, the new registers' clocks
  # arrived late, and the placement's hold repair left -6.0 ps at FF.
  set branches 0
  dict for {parent_name buffers_on} $new_leaves {
    set parent [$block findNet $parent_name]
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength $buffers_on] < 3 || $driver eq "" ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sx 0
    set sy 0
    foreach buffer $buffers_on {
      lassign [$buffer getLocation] x y
      incr sx $x
      incr sy $y
    }
    incr branches
    set grand [[$driver findITerm A] getNet]
    lassign [eco_clock_buffer eco_clkbranch [$driver getMaster] \
      [expr {$sx / [llength $buffers_on]}] [expr {$sy / [llength $buffers_on]}] $grand] branch net
    foreach buffer $buffers_on {
      set iterm [$buffer findITerm A]
      $iterm disconnect
      $iterm connect $net
    }
    lappend changed [$grand getName] [$net getName]
  }

  set stream [open $report w]
  puts $stream [format "%-40s %d" "new registers on clock leaves" [llength $registers]]
  puts $stream [format "%-40s %d" "hung on another leaf" $moved]
  puts $stream [format "%-40s %d" "new leaf buffers" $buffers]
  puts $stream [format "%-40s %d" "new branch buffers" $branches]
  dict for {source entries} $all_leaves {
    if {[llength [dict get $leaves $source]] < [llength $entries]} {
      puts $stream [format "%-40s %d of %d leaves within %s ps" "leaves of $source" \
        [llength [dict get $leaves $source]] [llength $entries] $skew]
    }
  }
  puts $stream [format "%-40s %.1f um, largest %.1f um" "distance to the leaf buffer, before" \
    [eco_median $before] [tcl::mathfunc::max 0 {*}$before]]
  puts $stream [format "%-40s %.1f um, largest %.1f um" "distance to the leaf buffer, after" \
    [eco_median $after] [tcl::mathfunc::max 0 {*}$after]]
  close $stream
  puts "eco_clock: [llength $registers] new registers, $moved hung on another leaf,\
    $buffers new leaf buffers, $branches new branch buffers, median distance [format %.1f [eco_median $before]] um\
    to [format %.1f [eco_median $after]] um, largest [format %.1f [tcl::mathfunc::max 0 {*}$after]] um"
  return [lsort -unique $changed]
}
