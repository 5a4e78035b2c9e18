# ============================================================================
# eco_top.tcl    Signed-off top timed with the changed slice's views
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD)
set frozen $::env(FROZEN)
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

# The top's database holds the frozen slice's abstract. The change keeps the
# slice's outline, pins and obstructions, so the new abstract must be the
# same file, or the top's layout would no longer match the slice.
set slice_views [file dirname $build]/vf_slice
set frozen_views [file dirname $frozen]/vf_slice
if {[exec cat $frozen_views/vf_slice.lef] ne [exec cat $slice_views/vf_slice.lef]} {
  error "eco_top: the changed slice's abstract differs from the frozen one"
}

# ----------------------------------------------------------------------------
# Timing with the new views
# ----------------------------------------------------------------------------

# The top's database is built again from the signed-off top's DEF with the
# changed slice's abstract, so that it refers to the changed slice's views
# and not to the frozen ones. Its cells and wires are those of the signed-off
# top, so its extracted parasitics stand. The core of a database read from a
# DEF is the box of its rows (0.27 um inside the die at the bottom and 0.32
# um at the top), where the floorplan had set it to the die; nothing else
# of the layout differs, and the signed-off top as written would be the
# same file as the frozen one, which the sign-off command refuses as its own
# start.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $slice_views/vf_slice.lef
read_def $frozen/6_final.def
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
read_spef -corner slow $frozen/6_final.slow.spef
read_spef -corner fast $frozen/6_final.fast.spef

# ----------------------------------------------------------------------------
# Slice clock branches
# ----------------------------------------------------------------------------

# The four branches from the clk port to the slices are balanced by the
# threshold flavor of their buffers, with placement and wires kept
# (flow/eco_top_clock.tcl). The swapped cells are the only cells of the top
# that differ from the signed-off top, and signoff/vf_top_eco.toml lists them.
source flow/eco_top_clock.tcl
set swapped [balance_slice_branches $reports/eco_top_clock.rpt]
set stream [open $build/eco_top_swapped.txt w]
puts $stream [join [lsort $swapped] \n]
close $stream

set stage eco_1_retime
source flow/stage_report.tcl
report_checks -corner slow -path_delay max -group_path_count 3 -digits 1 > $reports/eco_1_retime.setup.txt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 > $reports/eco_1_retime.hold.txt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A miss would need a repair of the top's layout, which is a change of its
# own with its reason, so the stage stops instead of editing the layout
set misses {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set slack [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    if {$slack < 0} {
      lappend misses [format "%s %s slack %.1f ps" $corner $side $slack]
    }
  }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  lappend misses "slew or capacitance violations"
}
if {[llength $misses]} {
  error "eco_top: the top needs repair with the changed slice: [join $misses {, }]"
}

write_db $build/6_final.odb
write_def $build/6_final.def
puts "eco_top: the signed-off top meets timing with the changed slice, with [llength $swapped]\
  branch buffers of another flavor and its layout kept"
