# ============================================================================
# eco.tcl    Repair of the routed level on extracted parasitics
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

source flow/extracted.tcl
read_extracted $build/5_3_route.odb $build/5_4_eco.spef

set block   [ord::get_db_block]
set reports $build/reports

# ----------------------------------------------------------------------------
# Misses on extracted parasitics
# ----------------------------------------------------------------------------

proc misses {} {
  set found {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set least [expr {$side eq "min" ? $::env(ECO_HOLD_GUARD) : 0}]
      if {$slack < $least} {
        lappend found [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $side] $slack]
      }
    }
  }
  set slews [sta::max_slew_violation_count]
  if {$slews} {
    lappend found "$slews slew violations"
  }
  return $found
}

set found [misses]
puts "eco: extracted, [expr {[llength $found] ? [join $found {, }] : {no miss}}]"

# A clean route passes on unchanged, with the route's own markers
if {![llength $found]} {
  file copy -force $reports/5_3_route.drc.rpt $reports/5_4_eco.drc.rpt
  file copy -force $build/5_3_route.odb $build/5_4_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [connections]

# The cells of the routed level stay where they are, and only the new and
# resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
repair_design
source flow/hold_repair.tcl
set ::env(HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_hold constraints/$level.func.sdc
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Nets whose pins changed, or that touch a new or resized cell, get new
# guides, and every other net keeps its own. Every signal wire is then
# routed again from the guides: routing only the changed nets of the top's
# run 4 left 732 markers after two passes and stopped on a pin without access
# point (DRT-1231) on a net that no change had touched. New guides for every
# net, tried on run 6, moved hold at FF from -0.0 ps before the repair to
# -7.4 ps after it.
set after [connections]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed [$net getName]
    }
  }
}
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets changed"

# The incremental route of run 6's 216 changed nets ended with congestion
# (GRT-0116), which the detailed route is left to resolve
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_4_eco.congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/5_4_eco.drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed route"

write_db $build/5_4_eco.odb
