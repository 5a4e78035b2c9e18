# ============================================================================
# dplace.tcl    Design repair and detailed placement
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $build/4_scan.odb
source flow/load.tcl
read_sdc constraints/$level.func.sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The top's ports stand over the slices, far from any row, so only the slice
# gets port buffers and the top's long port nets are left to repair_design
# The test controls are held at 0 by case analysis in func, which keeps
# buffer_ports and repair_design off their nets. They switch in shift and
# reach every scan flip-flop, so they are repaired with the case lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
if {$level eq "vf_slice"} {
  buffer_ports
  set max_wire_length $::env(SLICE_MAX_WIRE_LENGTH)
} else {
  set max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
}
if {$max_wire_length > 0} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# The legalizer treats a partial blockage as a full one, so the strips that
# kept room for hold buffers are released once global placement is done
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement

# Setup repair at the slow corner, and legalization of what it added
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

set summary [open $reports/5_dplace.summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set line [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
    $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $reports/5_dplace.setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 \
  > $reports/5_dplace.hold.txt
report_design_area
sta::redirect_file_begin $reports/5_dplace.cells.txt
report_cell_usage
sta::redirect_file_end

write_db $build/5_dplace.odb
write_def $build/5_dplace.def

# Congestion of a global route, which the routing stage repeats
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/5_dplace.congestion.rpt
