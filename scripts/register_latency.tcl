# ============================================================================
# register_latency.tcl    Clock latency to the registers of a flat netlist
# ============================================================================

# One line for each owner of registers, the top's own ("top") and each
# hardened block's instance, and one for all of them:
#
#   LATENCY clock owner sinks earliest latest [pin_earliest pin_latest]
#
# earliest is the least early arrival of the rising clock edge at a
# flip-flop's clock pin and latest the greatest late arrival, in ps. Clock
# gates, which all_registers leaves out, and memories are not counted. For
# a block, pin_earliest and pin_latest are the early and late arrival at the
# first leaf pin inside the block that its clock pin's net reaches, so that
# the block's own latency is earliest - pin_earliest and latest - pin_latest.
# The caller removes derates first where the latency is to be compared with
# a timing view.
# clocked_by comes with the views' own latency procedures
source [file join [file dirname [file dirname [file normalize [info script]]]] flow timing_view.tcl]

proc print_register_latency {clock blocks} {
  set rise_edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set owners [concat top $blocks]
  set times [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] ||
        ![clocked_by $pin $clock]} {
      continue
    }
    set owner top
    set name [get_full_name $cell]
    foreach block $blocks {
      if {[string match $block/* $name]} {
        set owner $block
      }
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
      error "register latency: $clock has no arrival at [get_full_name $pin]"
    }
    dict lappend times $owner [list [expr {$early - $rise_edge}] [expr {$late - $rise_edge}]]
  }

  set all {}
  foreach owner $owners {
    if {![dict exists $times $owner]} {
      error "register latency: no flip-flop of $owner is clocked by $clock"
    }
    set pairs [dict get $times $owner]
    lappend all {*}$pairs
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set latest   [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    set pin_times ""
    if {$owner ne "top"} {
      set pin_early ""
      set pin_late ""
      foreach pin [get_pins -of_objects [get_nets $owner/$clock]] {
        if {![$pin is_leaf] || [get_property $pin direction] ne "input"} {
          continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && abs($early) < 1e6 &&
            ($pin_early eq "" || $early < $pin_early)} {
          set pin_early $early
        }
        if {[string is double -strict $late] && abs($late) < 1e6 &&
            ($pin_late eq "" || $late < $pin_late)} {
          set pin_late $late
        }
      }
      if {$pin_early eq "" || $pin_late eq ""} {
        error "register latency: no arrival inside $owner at its $clock pin"
      }
      set pin_times [format " %9.2f %9.2f" [expr {$pin_early - $rise_edge}] [expr {$pin_late - $rise_edge}]]
    }
    puts [format "LATENCY %-9s %-9s %7d %9.2f %9.2f%s" $clock $owner [llength $pairs] \
      $earliest $latest $pin_times]
  }
  puts [format "LATENCY %-9s %-9s %7d %9.2f %9.2f" $clock all [llength $all] \
    [tcl::mathfunc::min {*}[lmap pair $all {lindex $pair 0}]] \
    [tcl::mathfunc::max {*}[lmap pair $all {lindex $pair 1}]]]
}
