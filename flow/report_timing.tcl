# ============================================================================
# report_timing.tcl    Slow and fast corner timing of one stage
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD)
set stage    $::env(STAGE)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty, slow and fast
# ----------------------------------------------------------------------------

# The fast RVT SIMPLE library lacks some arcs of the slow one, on half adders
# and exclusive ORs, which each corner then times with its own
suppress_message STA 1111
define_corners slow fast

foreach corner {slow fast} process {SS FF} {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} date {211120.lib.gz 211120.lib.gz 211120.lib.gz 220122.lib.gz 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$date
    }
  }
  if {$level eq "vf_slice"} {
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  } else {
    read_liberty -corner $corner [file dirname $build]/vf_slice/vf_slice.$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $stage] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {$level eq "vf_slice"} {
    read_lef $platform/lef/fakeram_256x64.lef
  } else {
    read_lef [file dirname $build]/vf_slice/vf_slice.lef
  }
  read_verilog $build/$stage
  link_design $level
} else {
  read_db $build/$stage.odb
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
# Stages from the clock tree on set CLOCK_TREE_BUILT, so that the SDC
# propagates the clocks and counts port budgets from their mean arrival
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]

# A pattern in the SDC that matches nothing is only a warning in OpenSTA, so
# the messages are caught and any such warning stops the report
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift. The report moves the value
# of test_mode from the port to each of its loads, and holds those SE pins
# at 0 instead, so that the gates pass the clock with their enable unknown.
set held_gates {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set test_pin [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $test_pin] eq "1"} {
    lappend held_gates [get_full_name $gate]
  }
}
if {[llength $held_gates]} {
  unset_case_analysis [get_ports test_mode]
  set block [ord::get_db_block]
  set nets [list [list [[$block findBTerm test_mode] getNet] 1]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net value
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        lappend nets [list $output [expr {[string match INV* $master] ? 1 - $value : $value}]]
      } elseif {[string match ICG* $master] && $pin eq "SE"} {
        set_case_analysis 0 [get_pins [$inst getName]/$pin]
      } else {
        set_case_analysis $value [get_pins [$inst getName]/$pin]
      }
    }
  }
  puts "[llength $held_gates] clock gates with SE held at 1 are timed as passing the clock"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]

# check_setup also lists an endpoint that only a set_max_delay from an
# unclocked input reaches, such as the slices' scan_in at the top. Such a
# path is bounded, so only endpoints without any timed path count.
set unconstrained {}
set other_messages {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set bounded 0
    foreach path [find_timing_paths -to $pin -path_delay max] {
      if {[$path slack] < 1e20} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend unconstrained $name
    }
  } elseif {[string trim $line] ne ""} {
    set listing 0
    lappend other_messages $line
  }
}
foreach line $other_messages {
  puts $line
}
foreach name $unconstrained {
  puts "unconstrained endpoint $name"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "\n== $level $stage $mode"
foreach corner {slow fast} {
  puts [format "%-5s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] \
    [sta::total_negative_slack -corner $corner -min]]
}

report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1

set failures {}
if {[regexp {not found} $sdc_messages]} {
  lappend failures "a constraint in $sdc matches nothing"
}
if {[llength $unconstrained] || [llength $other_messages]} {
  lappend failures "check_setup reports [llength $unconstrained] unconstrained endpoints and [llength $other_messages] other problems"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS constraints of $level $mode are complete"
