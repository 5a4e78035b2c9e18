# ============================================================================
# handoff.tcl    Abstract, timing views and resolved SDC for hand-off
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set view  $::env(VIEW)

read_db $build/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner, or the SDC of one mode
# ----------------------------------------------------------------------------

source flow/load.tcl
set ::clock_tree_built 1

if {$view eq "lib"} {
  # The inputs' driving cell would be counted into every arc of the model,
  # so the ports are given an ideal drive before it is written
  set corner $::env(CORNER)
  read_sdc constraints/$level.func.sdc
  set_drive 0 [all_inputs]
  read_spef -corner $corner $build/6_final.slow.spef
  # The top's clock latency runs on into the slices' registers, through
  # the clock tree paths of the slice's view of the same corner
  set block_views {}
  if {$level eq "vf_top"} {
    set block_views [list [file dirname $build]/vf_slice/vf_slice.$corner.lib]
  }
  source flow/timing_view.tcl
  write_level_view ${level}_$corner $level $build/$level.$corner.lib $block_views
} else {
  # The project's SDC sources the sign-off command's helpers, so the
  # hand-off gets the constraints as OpenSTA resolved them
  set mode $::env(MODE)
  read_sdc constraints/$level.$mode.sdc
  write_sdc -no_timestamp $build/handoff.$mode.sdc
}
