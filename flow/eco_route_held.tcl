# ============================================================================
# eco_route_held.tcl    Trial: route of the changed nets alone, every other
#                       wire held
# ============================================================================

# Not a stage of the flow. The placed change (FROM/eco_2_place.odb) is
# routed with the wires of every net that the change did not touch held as
# they are (flow/eco_drt.tcl), so that only the nets without wires are laid
# out, and written to BUILD. On build C its detailed route left 15,581
# markers after the first pass and 3,998 after the second, at 23 minutes a
# pass, against 14,117 and 2,161 for the route of every net beside it.

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $::env(FROM)/eco_2_place.odb
source flow/load.tcl
source flow/eco_nets.tcl
source flow/eco_drt.tcl
file mkdir $build/reports

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer $::env(ROUTE_ADJUSTMENT)
set nets [llength [unrouted_nets]]
set cleared [eco_held_route $build/reports/route.congestion.rpt $build/reports/route.drc.rpt \
  $build/reports/route $build/logs/route.log]
set violations [detailed_route_num_drvs]
puts "eco_route_held: $nets nets without wires and [llength $cleared] more routed,\
  $violations markers"
write_db $build/eco_3_route.odb
