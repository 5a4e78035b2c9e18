# ============================================================================
# swap.tcl    Hold mended by slower cell flavours on the routed level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

# The ECO stage routes every signal wire again, and a path it had not
# touched can come out a few ps short of hold (-0.8 ps at FF on the top's
# run 6). The flavours of a cell share its footprint and pins, so such a path
# is mended without routing: its launching register, or a cell on it, takes
# the slower flavour (SLVT to LVT, LVT to RVT) while setup keeps its slack.
source flow/extracted.tcl
read_extracted $build/5_4_eco.odb $build/5_5_swap.spef

# ----------------------------------------------------------------------------
# Slower flavours
# ----------------------------------------------------------------------------

proc slower_master {master} {
  foreach {faster slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$faster $master]} {
      set name [string range $master 0 end-[string length $faster]]$slower
      set found [[ord::get_db] findMaster $name]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return {}
}

proc setup_slack {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

proc hold_misses {guard} {
  return [find_timing_paths -path_delay min -corner fast -slack_max [expr {$guard * 1e-12}] \
    -group_path_count 1000 -endpoint_path_count 1]
}

set guard $::env(ECO_HOLD_GUARD)
set setup_before [setup_slack]
set swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set paths [hold_misses $guard]
  if {![llength $paths]} {
    break
  }
  set progress 0
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [get_full_name $cell] ni $cells} {
        lappend cells [get_full_name $cell]
      }
    }
    set endpoint_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    foreach name $cells {
      if {$name eq $endpoint_cell} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master [$inst getMaster]
      set slower [slower_master [$master getName]]
      if {$slower eq ""} {
        continue
      }
      $inst swapMaster $slower
      if {[setup_slack] < min(0.0, $setup_before)} {
        $inst swapMaster $master
        continue
      }
      puts "swap: $name [$master getName] to [$slower getName]"
      incr swaps
      set progress 1
      break
    }
  }
  if {!$progress} {
    break
  }
}

set left [llength [hold_misses $guard]]
puts "swap: $swaps cells swapped, $left endpoints under $guard ps of hold left"
puts [format "swap: setup WNS %.1f ps before, %.1f ps after" $setup_before [setup_slack]]
if {$swaps} {
  write_db $build/5_5_swap.odb
} else {
  file copy -force $build/5_4_eco.odb $build/5_5_swap.odb
  file mtime $build/5_5_swap.odb [clock seconds]
}
