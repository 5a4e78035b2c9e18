# ============================================================================
# hold_buffer_need.tcl    Hold slack of buffered paths without their buffers
# ============================================================================

# With LIST_DB set, writes the instance names of that database to LIST_OUT.
# Otherwise reads BUILD/6_final.odb with its extracted parasitics and, for
# each hold buffer named in NAMES, prints the hold slack at its input, its
# delay, and their difference, the slack that its path would have without
# it (the change of load on the driver is neglected).
#
#   LIST_DB=a.odb LIST_OUT=a.txt openroad -exit -no_init scripts/hold_buffer_need.tcl
#   comm -13 a.txt b.txt > added.txt
#   LEVEL=vf_slice BUILD=build/vf_slice_eco NAMES=added.txt \
#     openroad -exit -no_init scripts/hold_buffer_need.tcl

if {[info exists ::env(LIST_DB)]} {
  read_db $::env(LIST_DB)
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set stream [open $::env(LIST_OUT) w]
  puts $stream [join [lsort $names] \n]
  close $stream
  exit
}

set build $::env(BUILD)
read_db $build/6_final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
read_spef -corner slow $build/6_final.slow.spef
read_spef -corner fast $build/6_final.fast.spef

set stream [open $::env(NAMES)]
set names [split [string trim [read $stream]] \n]
close $stream

# Slack, delay and slack without, in ps
set block [ord::get_db_block]
set counts [dict create missing 0 negative 0 under_margin 0 over_margin 0]
puts [format "%-12s %9s %9s %9s  %s" buffer slack delay without driver]
foreach name $names {
  if {![string match hold* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict incr counts missing
    continue
  }
  set slack [get_property [get_pins $name/A] slack_min]
  set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] -
                   [get_property [get_pins $name/A] arrival_min_rise]}]
  set without [expr {$slack - $delay}]
  set driver port
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  puts [format "%-12s %9.1f %9.1f %9.1f  %s" $name $slack $delay $without $driver]
  if {$without < 0} {
    dict incr counts negative
  } elseif {$without < $::env(HOLD_MARGIN)} {
    dict incr counts under_margin
  } else {
    dict incr counts over_margin
  }
}
puts "hold buffers without them: [dict get $counts negative] would miss,\
  [dict get $counts under_margin] under the $::env(HOLD_MARGIN) ps margin,\
  [dict get $counts over_margin] at or over it, [dict get $counts missing] not found"
