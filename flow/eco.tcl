# ============================================================================
# eco.tcl    Repair of the routed level on extracted parasitics
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

# Extraction drops the router's patches from the database, so it runs in a
# session of its own
set spef $build/5_4_eco.spef
exec env EXTRACT_DB=$build/5_3_route.odb EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
file delete -force $level.totCap

read_db $build/5_3_route.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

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

# The cells of the routed level stay where they are, and only the new and
# resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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

# The level is routed again whole, as in the route stages. Routing only the
# changed nets of the top's run 4 left 732 markers after two passes and then
# stopped on a pin without access point (DRT-1231) on a net that no change
# had touched, and on run 6 the incremental global route of 216 changed nets
# ended in congestion (GRT-0116).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/5_4_eco.congestion.rpt
detailed_route -output_drc $reports/5_4_eco.drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed route"

write_db $build/5_4_eco.odb
