# ============================================================================
# abstract.tcl    Slice LEF with open bands, and its timing views
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)
set view  $::env(VIEW)

# Views come from the routed slice, or from its placement while the top's
# floorplan is tried out ahead of routing
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "5_dplace"}]
read_db $build/$view_source.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

if {$view eq "lef"} {

  # --------------------------------------------------------------------------
  # LEF
  # --------------------------------------------------------------------------

  # Every layer the slice uses is obstructed over the whole die, edge rows
  # included, so that the top never routes through the empty margins; then
  # the M6 obstruction is cut into the strips between the bands
  set raw $build/vf_slice.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set band_layer $::env(BAND_LAYER)
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  set die [$block getDieArea]

  set strips {}
  set bottom [$die yMin]
  foreach band $bands {
    lassign $band low high
    if {$low > $bottom} {
      lappend strips [list $bottom $low]
    }
    set bottom $high
  }
  if {$bottom < [$die yMax]} {
    lappend strips [list $bottom [$die yMax]]
  }

  set input [open $raw r]
  set output [open $build/vf_slice.lef w]
  set in_obstruction 0
  set replaced 0
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      puts $output $line
      if {[lindex $words 1] eq $band_layer} {
        set rows $strips
        incr replaced
      } else {
        set rows [list [list [$die yMin] [$die yMax]]]
      }
      foreach row $rows {
        puts $output [format "        RECT %.3f %.3f %.3f %.3f ;" \
          [expr {[$die xMin] / double($dbu)}] [expr {[lindex $row 0] / double($dbu)}] \
          [expr {[$die xMax] / double($dbu)}] [expr {[lindex $row 1] / double($dbu)}]]
      }
      continue
    } elseif {$in_obstruction && [lindex $words 0] eq "RECT"} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if {$replaced != 1} {
    error "abstract: $band_layer obstruction found $replaced times in $raw"
  }
  puts "abstract: [llength $bands] bands open on $band_layer"

} else {

  # --------------------------------------------------------------------------
  # Timing view of one corner
  # --------------------------------------------------------------------------

  # The view is written without the input driving cell, which
  # write_timing_model would otherwise count into every arc
  set corner $::env(CORNER)
  set ::env(SDC_FOR_VIEWS) 1
  source flow/load.tcl
  if {$view_source eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    read_spef -corner $corner $build/6_final.slow.spef
  } else {
    read_sdc constraints/$level.func.sdc
    estimate_parasitics -placement
  }
  # The slice holds no hardened block, only memories
  source flow/timing_view.tcl
  write_level_view vf_slice_$corner vf_slice $build/vf_slice.$corner.lib {}
}
