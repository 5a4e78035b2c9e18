# ============================================================================
# hold_repair.tcl    Hold repair with a margin at the level's boundary
# ============================================================================

# Every repair keeps HOLD_MARGIN over the constraints. Registers that
# capture from the level's data inputs or from a slice's outputs get
# BOUNDARY_HOLD_MARGIN more, as hold uncertainty on their clock pins for the
# length of the repair only. At the top, such paths run from a port or a
# slice's timing model, with no common clock path to take back, and the top's
# run 3 showed what the plain margin left:
#  - the repair at global route left req3_data[53] 10 ps of hold at the fast
#    corner, the extracted final database 3.2 ps and sign-off -0.085 ps;
#  - flat timing of both levels, whose mean clock arrival counts the slices'
#    registers, read the same path 17.3 ps worse in shift at the fast corner
#    (-14.1 ps), and a slice output into the top -0.3 ps in function.

# Inputs that carry data: no clock, test control, scan input or reset
proc boundary_inputs {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {test_mode scan_en} || [string match scan_in* $name] ||
        [string match *rst_n $name]} {
      continue
    }
    lappend inputs $port
  }
  return $inputs
}

# Outputs of the hardened blocks, scan outputs left out
proc block_outputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![string match scan_out* [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Clock pins of the standard-cell registers in the fan-out of those sources
proc boundary_clock_pins {} {
  set sources [concat [boundary_inputs] [block_outputs]]
  if {![llength $sources]} {
    return {}
  }
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set clock_pin_of [get_full_name $cell] [get_full_name $pin]
    }
  }
  set clock_pins {}
  foreach endpoint [get_fanout -from $sources -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $clock_pin_of $cell]} {
      lappend clock_pins [dict get $clock_pin_of $cell]
    }
  }
  return [get_pins [lsort -unique $clock_pins]]
}

# The constraints' hold uncertainty of all clocks, in ps, which a pin's own
# uncertainty replaces rather than adds to
proc sdc_hold_uncertainty {sdc} {
  set input [open $sdc]
  set text [read $input]
  close $input
  set found [regexp -all -inline -line \
    {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} $text]
  if {[llength $found] != 2} {
    error "hold: $sdc sets no single hold uncertainty on all clocks"
  }
  return [lindex $found 1]
}

# The nets from the data inputs to their port buffers are held untouched
# while the margin applies: a hold cell there delays every load of the port,
# and at global route one put ahead of req0_data[4]'s buffer, 36 um from it,
# cost the request's ready path 25 ps of setup. Behind the port buffer the
# repair moves only the loads that miss hold.
proc repair_hold {sdc} {
  global hold_cells
  set margin $::env(BOUNDARY_HOLD_MARGIN)
  set pins {}
  set port_nets {}
  if {$margin > 0} {
    set base [sdc_hold_uncertainty $sdc]
    set pins [boundary_clock_pins]
    set block [ord::get_db_block]
    set port_nets [get_nets [lmap port [boundary_inputs] {
      [[$block findBTerm [get_full_name $port]] getNet] getName}]]
    puts "hold: [llength $pins] registers at the boundary get $margin ps over $base ps,\
      [llength $port_nets] port nets held"
    if {[llength $pins]} {
      set_clock_uncertainty -hold [expr {$base + $margin}] $pins
    }
    if {[llength $port_nets]} {
      set_dont_touch $port_nets
    }
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
  set_dont_use $hold_cells
  if {[llength $pins]} {
    unset_clock_uncertainty -hold $pins
  }
  if {[llength $port_nets]} {
    unset_dont_touch $port_nets
  }
}
