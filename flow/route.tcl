# ============================================================================
# route.tcl    Global route with repair, then detailed route
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set step  $::env(ROUTE_STEP)

if {$step eq "global"} {
  read_db $build/5_1_balance.odb
} else {
  read_db $build/5_2_grt.odb
}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set block [ord::get_db_block]

if {$step eq "global"} {

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------

  # The slice keeps its M6 bands free for the top, as obstructions that the
  # router honours, and its top layer is M6
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer \
    $::env(ROUTE_ADJUSTMENT)
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/5_2_grt.congestion.rpt

  # --------------------------------------------------------------------------
  # Repair with routed parasitics
  # --------------------------------------------------------------------------

  # The routed test control nets are longer than placement guessed, and
  # repair_design sees them only with their case analysis lifted. Long nets
  # came out of extraction with up to a third more slew than the global
  # routes gave (the top's run 3: 393 ps at SS on a 90 um M5 net that read
  # 295 ps here), so the repair keeps REPAIR_SLEW_MARGIN percent under the
  # limit.
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_2_grt.design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100
  source flow/hold_repair.tcl
  repair_hold constraints/$level.func.sdc
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_2_grt.timing.rpt
  check_placement -verbose

  # ASAP7 has no antenna rules, so the check finds nothing and no repair
  # follows, but the step stays for a kit that has them
  if {[check_antennas]} {
    repair_antennas -jumper_only
  }

  estimate_parasitics -global_routing
  set stage 5_2_grt
  source flow/stage_report.tcl
  write_db $build/5_2_grt.odb

} else {

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  # The last few markers can outlast many slow stubborn-tile passes, so the
  # route stops after a set number of passes, and the fill stage counts the
  # markers left for the sign-off DRC to judge
  detailed_route -output_drc $build/reports/5_3_route.drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after detailed route"
  write_db $build/5_3_route.odb
}

