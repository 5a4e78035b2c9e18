# ============================================================================
# balance.tcl    Clock leaves balanced on the global routes
# ============================================================================

# The gated trees' long leaves come out of global routing slower than the
# tree builder's estimate, so the leaves are balanced again on the routes.
# The stage has a session of its own, since the repair at global route
# stopped on inconsistent parasitics (EST-0104) after these edits.

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $build/5_1_cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

if {$::env(CLOCK_BALANCE_TOLERANCE) > 0} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer \
    $::env(ROUTE_ADJUSTMENT)
  pin_access
  global_route -congestion_iterations 50
  source flow/clock_balance.tcl
  if {$level eq "vf_top"} {
    source flow/slice_clocks.tcl
  }
  balance_clocks grt $::env(CLOCK_BALANCE_TOLERANCE) 4
}

write_db $build/5_1_balance.odb
