# ============================================================================
# fill.tcl    Fill and supplies of the routed level
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $build/5_5_swap.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set block [ord::get_db_block]
set reports $build/reports

proc marker_count {report} {
  set count 0
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $input
  return $count
}

# ----------------------------------------------------------------------------
# Markers left by the route
# ----------------------------------------------------------------------------

# The markers left by the route, or by the repair after it, are counted here
# and go to the sign-off DRC
set report $reports/5_4_eco.drc.rpt
if {![file exists $report]} {
  error "fill: the marker report $report is missing"
}
set violations [marker_count $report]
puts "fill: $violations router markers after the route and repair"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/6_fill.antenna.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

# The global routes give the figures of the stage, and the final stage
# times the extracted parasitics
estimate_parasitics -global_routing
set stage 6_fill
source flow/stage_report.tcl
set summary [open $reports/$stage.summary.txt a]
puts $summary "router markers after the route $violations"
close $summary

write_db $build/6_final.odb
write_def $build/6_final.def
