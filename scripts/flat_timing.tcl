# ============================================================================
# flat_timing.tcl    Flat timing of the top with its four slices
# ============================================================================

# The analysis runs in sta, one mode and corner per session. It calls
# openroad on this same file to write each level's netlist and parasitics
# from its database, and that session takes the branch below.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

proc read_kit_liberty {process} {
  global lib_dir
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_ OA_ SIMPLE_ INVBUF_ SEQ_} date {211120.lib.gz 211120.lib.gz 211120.lib.gz
        220122.lib.gz 220123.lib} {
      set file $lib_dir/asap7sc7p5t_${group}${flavor}_${process}_nldm_$date
      if {![file exists $file]} {
        fail "Liberty $file is missing"
      }
      read_liberty $file
    }
  }
  if {![file exists $lib_dir/fakeram_256x64.lib]} {
    fail "Liberty $lib_dir/fakeram_256x64.lib is missing"
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}

# ============================================================================
# Netlist and parasitics of one level (openroad)
# ============================================================================

if {[info commands ::ord::get_db] ne ""} {
  read_kit_liberty SS
  read_db $::env(FLAT_ODB)
  set block [ord::get_db_block]

  # Tap, filler and decap cells have supply pins only and no Liberty
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set signals 1
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST).part
  file rename -force $::env(FLAT_NETLIST).part $::env(FLAT_NETLIST)

  if {$::env(FLAT_SPEF) eq ""} {
    exit 0
  }

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF).part
    set source extracted
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF).part
    set source estimated
  }
  file rename -force $::env(FLAT_SPEF).part $::env(FLAT_SPEF)
  set note [open $::env(FLAT_SPEF).source w]
  puts $note $source
  close $note
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

set started     [clock seconds]
set slice_build [setting SLICE_BUILD build/vf_slice]
set top_build   [setting TOP_BUILD build/vf_top]
set flat_build  [setting FLAT_BUILD build/flat]
set mode        [setting MODE func]
set threads     [setting THREADS 4]
set corner      [string map {SS slow TT typical FF fast ss slow tt typical ff fast} [setting CORNER slow]]
if {$corner ni {slow typical fast}} {
  fail "CORNER must be slow (SS), typical (TT) or fast (FF), not $corner"
}
set process [dict get {slow SS typical TT fast FF} $corner]

set stage [setting STAGE ""]
if {$stage eq ""} {
  foreach candidate {6_final 5_dplace} {
    if {[file exists $slice_build/$candidate.odb] && [file exists $top_build/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
  if {$stage eq ""} {
    fail "neither 6_final.odb nor 5_dplace.odb exists in both $slice_build and $top_build"
  }
}

set sdc [setting SDC constraints/vf_top.$mode.sdc]
if {![file exists $sdc]} {
  fail "constraints $sdc are missing"
}

# The project's stages before 6_final have no clock tree
set default_tree [expr {![regexp {^[1-5]_} $stage]}]
set ::clock_tree_built [setting CLOCK_TREE_BUILT $default_tree]

file mkdir $flat_build/logs

# ============================================================================
# Netlists and parasitics from the databases
# ============================================================================

# Each level is written again when its database is newer than the copy here.
# A SPEF named in SLICE_SPEF or TOP_SPEF, or one beside the database, is read
# as it is; otherwise the level's wires are extracted from a routed database
# or estimated from placement.
proc level_views {level build variable} {
  global flat_build stage corner threads

  set odb $build/$stage.odb
  if {![file exists $odb]} {
    fail "database $odb is missing"
  }
  set netlist $flat_build/$level.$stage.v
  set own_spef $flat_build/$level.$stage.spef

  set spef [setting $variable ""]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      fail "$variable names $spef, which is missing"
    }
    set source "read from $spef"
  } else {
    # The kit's extraction rules have one corner, so the flow's one SPEF
    # serves every corner
    foreach candidate [list $build/$stage.$corner.spef $build/$stage.slow.spef $build/$stage.spef] {
      if {[file exists $candidate]} {
        set spef $candidate
        set source "read from $spef"
        break
      }
    }
  }

  set write_spef [expr {$spef eq "" &&
    (![file exists $own_spef] || [file mtime $own_spef] < [file mtime $odb])}]
  set write_netlist [expr {![file exists $netlist] || [file mtime $netlist] < [file mtime $odb]}]
  if {$write_netlist || $write_spef} {
    set ::env(FLAT_ODB)     $odb
    set ::env(FLAT_NETLIST) $netlist
    set ::env(FLAT_SPEF)    [expr {$write_spef ? $own_spef : ""}]
    set log $flat_build/logs/write_$level.$stage.log
    if {[catch {exec openroad -exit -no_init -threads $threads [info script] >& $log}]} {
      fail "writing the netlist and parasitics of $level failed, see $log"
    }
  }

  if {$spef eq ""} {
    set spef $own_spef
    set note [open $own_spef.source]
    set source "[string trim [read $note]] from $odb"
    close $note
  }
  return [list $netlist $spef $source]
}

lassign [level_views vf_slice $slice_build SLICE_SPEF] slice_netlist slice_spef slice_source
lassign [level_views vf_top $top_build TOP_SPEF] top_netlist top_spef top_source

# ============================================================================
# Liberty and design
# ============================================================================

# The kit's libraries repeat two harmless warnings for every library read
suppress_msg 1111 1212 1010
sta::set_thread_count $threads

read_kit_liberty $process
read_verilog $slice_netlist
read_verilog $top_netlist

sta::redirect_string_begin
set linked [catch {link_design -no_black_boxes vf_top} message]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$linked} {
  fail "vf_top does not link: $message"
}
if {[regexp {not found} $link_messages]} {
  fail "vf_top does not link, a cell or module of the netlists has no model"
}

set slices {}
foreach cell [get_cells -filter "ref_name == vf_slice" *] {
  lappend slices [get_full_name $cell]
}
if {[llength $slices] != 4} {
  fail "vf_top holds [llength $slices] slices instead of 4"
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# ============================================================================
# Constraints
# ============================================================================

# A pattern that matches nothing is only a warning in OpenSTA, so the
# messages are caught and such a warning stops the run
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  fail "a constraint in $sdc matches nothing"
}

# A module pin is an endpoint when the slice is a Liberty model but not in
# the flat design, where the timer drops it from the exception
set dropped [regexp -all -line {^Warning.*is not a valid endpoint} $sdc_messages]

# A load that the SDC sets after the parasitics is timed wrongly until the
# SPEF is read again
read_spef $top_spef

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift. The value of test_mode is
# moved from the port to each of its loads, through buffers and inverters and
# across the slice pins, and the SE pins of the gates are held at 0 instead.
set held_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1"} {
    incr held_gates
  }
}
if {$held_gates} {
  set port_value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports test_mode]]]
  unset_case_analysis [get_ports test_mode]
  set cases {0 {} 1 {}}
  set nets [list [list [get_nets test_mode] $port_value]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net value
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      set master [get_property [$pin instance] ref_name]
      set name   [$pin port_name]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [get_pins -of_objects [$pin instance] -filter "direction == output"]
        set next_value [expr {[string match INV* $master] ? 1 - $value : $value}]
        lappend nets [list [$output net] $next_value]
      } elseif {[string match ICG* $master] && $name eq "SE"} {
        dict lappend cases 0 $pin
      } else {
        dict lappend cases $value $pin
      }
    }
    $pins finish
  }
  dict for {value pins} $cases {
    if {[llength $pins]} {
      set_case_analysis $value $pins
    }
  }
  puts "$held_gates clock gates with SE held at 1 are timed as passing the clock"
}

# ============================================================================
# Summary
# ============================================================================

set estimated [expr {[string match estimated* $slice_source] || [string match estimated* $top_source]}]
set unit_note [expr {$estimated ? " (estimate)" : ""}]

puts ""
puts "== flat vf_top, stage $stage, mode $mode, corner $corner ($process)"
puts "slice netlist   $slice_netlist"
puts "top netlist     $top_netlist"
puts "slice parasitics $slice_source, read for [join $slices {, }]"
puts "top parasitics   $top_source"
puts "constraints     $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no clock tree)"}]"
if {$estimated} {
  puts "NOTE wire parasitics are estimated from placement, so every figure below is an estimate"
}
puts "cells           [sta::network_leaf_instance_count]"

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "unannotated drivers $unannotated (unconnected outputs have no net)"

set setup_wns  [sta::worst_slack -max]
set setup_tns  [sta::total_negative_slack -max]
set setup_fail [sta::endpoint_violation_count max]
set hold_wns   [sta::worst_slack -min]
set hold_tns   [sta::total_negative_slack -min]
set hold_fail  [sta::endpoint_violation_count min]
set endpoints  [sta::endpoint_count]

puts ""
puts [format "%-6s %12s %12s %10s %10s" check "WNS (ps)" "TNS (ps)" failing endpoints]
puts [format "%-6s %12.1f %12.1f %10d %10d" setup $setup_wns $setup_tns $setup_fail $endpoints]
puts [format "%-6s %12.1f %12.1f %10d %10d" hold $hold_wns $hold_tns $hold_fail $endpoints]

# ============================================================================
# Path classes
# ============================================================================

# Owner of a pin: a top port, the top, or one slice
proc owner {pin} {
  global slices
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

proc path_class {path_end} {
  set path  [$path_end path]
  set start [owner [[$path start_path] pin]]
  set end   [owner [$path pin]]
  if {$start eq "port" || $end eq "port"} {
    return ports
  }
  if {$start eq "top" && $end eq "top"} {
    return "top only"
  }
  if {$start eq "top"} {
    return "top to slice"
  }
  if {$end eq "top"} {
    return "slice to top"
  }
  if {$start eq $end} {
    return "inside a slice"
  }
  return "slice to slice"
}

proc path_line {path_end} {
  set path [$path_end path]
  set clock [$path_end target_clk]
  set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  return [format "%9.1f  %-14s %-8s %s -> %s" \
    [sta::time_sta_ui [$path_end slack]] [path_class $path_end] $clock_name \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}

foreach delay {max min} check {setup hold} {
  puts ""
  puts "-- worst $check paths"
  puts [format "%9s  %-14s %-8s %s" "slack" "class" "capture" "startpoint -> endpoint"]
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 9] {
    puts [path_line $path_end]
  }
}

# Registers, macros and clock gates of each owner
set owned [dict create top {}]
foreach slice $slices {
  dict set owned $slice {}
}
set sequential [concat [all_registers -cells] \
  [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name == fakeram_256x64" *]]
foreach cell [lsort -unique $sequential] {
  set name [get_full_name $cell]
  set key top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set key $slice
      break
    }
  }
  dict lappend owned $key $cell
}
set slice_cells {}
foreach slice $slices {
  lappend slice_cells {*}[dict get $owned $slice]
}
set top_cells [dict get $owned top]

set slice_outputs {}
foreach slice $slices {
  lappend slice_outputs {*}[get_pins -of_objects [get_cells $slice] -filter "direction == output"]
}
set data_inputs [list]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}

# Worst path of each class, each found by its own search. A search frees
# the paths of the one before, so only their figures are kept.
proc worst_path {delay args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack > 1e9} {
      continue
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set path [$path_end path]
      set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }
  }
  return $worst
}

set classes [list \
  "inside a slice" {} \
  "slice to slice" [list -from $slice_cells -through $slice_outputs -to $slice_cells] \
  "top to slice"   [list -from $top_cells -to $slice_cells] \
  "slice to top"   [list -from $slice_cells -to $top_cells] \
  "top only"       [list -from $top_cells -to $top_cells] \
  "ports in"       [list -from $data_inputs] \
  "ports out"      [list -to [all_outputs]]]

foreach delay {max min} check {setup hold} {
  puts ""
  puts "-- worst $check path of each class"
  puts [format "%-14s %9s  %s" "class" "slack" "startpoint -> endpoint"]
  foreach {class arguments} $classes {
    set worst {}
    if {$class eq "inside a slice"} {
      foreach slice $slices {
        set cells [dict get $owned $slice]
        set found [worst_path $delay -from $cells -to $cells]
        if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
          set worst $found
        }
      }
    } else {
      set worst [worst_path $delay {*}$arguments]
    }
    if {![llength $worst]} {
      puts [format "%-14s %9s" $class "no path"]
      continue
    }
    puts [format "%-14s %9.1f  %s -> %s" $class {*}$worst]
  }
}

# ============================================================================
# Clock arrival at the registers of each level
# ============================================================================

# Latest arrival at the clock pin of every flip-flop, for the top's own and
# for each slice, as the clock targets of the specification (section 6.1)
# count them. Clock gates and macros are left out.
puts ""
puts "-- clock arrival at the registers (ps)"
puts [format "%-6s %-9s %-8s %9s %9s %9s %9s %9s %9s" CLOCK clock owner registers mean min max skew "clock pin"]
foreach clock {clk ring_clk} {
  set all_times {}
  foreach key [concat top $slices] {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} {
        continue
      }
      set cell_name [get_full_name $cell]
      set pin_owner top
      foreach slice $slices {
        if {[string match $slice/* $cell_name]} {
          set pin_owner $slice
        }
      }
      if {$pin_owner ne $key} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      if {$time ne "" && abs($time) < 1e6} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      fail "no clock arrival at the $clock registers of $key"
    }
    lappend all_times {*}$times
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    # A slice's clock pin is hierarchical in the flat netlist, so the time at
    # the pin is read at the first leaf pin that its net reaches inside
    set pin_time ""
    if {$key ne "top"} {
      foreach pin [get_pins -of_objects [get_nets $key/$clock]] {
        set time [get_property $pin arrival_max_rise]
        if {[$pin is_leaf] && [get_property $pin direction] eq "input" && $time ne "" &&
            abs($time) < 1e6 && ($pin_time eq "" || $time < $pin_time)} {
          set pin_time $time
        }
      }
      if {$pin_time eq ""} {
        fail "no clock arrival inside $key at its $clock pin"
      }
      set pin_time [format %.1f $pin_time]
    }
    puts [format "%-6s %-9s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9s" CLOCK $clock $key [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] $pin_time]
  }
  set low  [tcl::mathfunc::min {*}$all_times]
  set high [tcl::mathfunc::max {*}$all_times]
  puts [format "%-6s %-9s %-8s %9d %9.1f %9.1f %9.1f %9.1f" CLOCK $clock all [llength $all_times] \
    [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}] $low $high [expr {$high - $low}]]
}

# ============================================================================
# Slice boundary against the budget split
# ============================================================================

# The worst setup path through each group of slice pins is split where its
# net enters the other level, so the crossing net counts to the side of its
# driver. The launching side runs from the mean clock arrival to the first
# pin beyond the boundary. The capturing side is the rest of the period that
# the path uses, with uncertainty, setup and the capture clock's latency.
set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set mean_clock  [mean_clock_arrival clk]
set mean_ring   [mean_clock_arrival ring_clk]

# Share of the top and of the slice (specification, section 8.2): 60% and
# 40% of the clk period in func, 4 ns outside and 6 ns inside for the ring
# and for every pin in shift, except the scan inputs in shift, where the top
# takes 4.5 ns because slice 0's come straight from the top's scan ports
proc shares {pin_name} {
  global mode clk_period
  set ring [regexp {^(ring_|scan_.*\[4\])} $pin_name]
  set clock [expr {$ring ? "ring_clk" : "clk"}]
  if {$mode eq "func" && !$ring} {
    return [list clk [expr {0.6 * $clk_period}] [expr {0.4 * $clk_period}]]
  }
  if {$mode eq "shift" && [string match scan_in* $pin_name]} {
    return [list $clock 4500.0 5500.0]
  }
  return [list $clock 4000.0 6000.0]
}

# Arrival at a pin on the edge whose slack is the path's
proc pin_arrival {pin slack} {
  set arrival ""
  set closest ""
  foreach edge {rise fall} {
    set edge_slack [get_property $pin slack_max_$edge]
    if {$edge_slack eq "INF"} {
      continue
    }
    set distance [expr {abs($edge_slack - $slack)}]
    if {$closest eq "" || $distance < $closest} {
      set closest $distance
      set arrival [get_property $pin arrival_max_$edge]
    }
  }
  return $arrival
}

puts ""
puts "-- slice boundary: worst setup path through each pin group, launching and capturing side (ps)"
puts [format "%-9s %-14s %-4s %9s %9s %7s %9s %7s  %s" slice pins dir slack top share slice share verdict]
set over 0
set over_paths {}
foreach slice $slices {
  set groups [dict create]
  foreach hier_pin [get_pins -of_objects [get_cells $slice]] {
    set pin_name [$hier_pin port_name]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|node_id.*|test_mode|scan_en)$} $pin_name]} {
      continue
    }
    regsub {\[\d+\]$} $pin_name {} bus
    if {$bus in {scan_in scan_out}} {
      set bus $pin_name
    }
    dict lappend groups $bus $hier_pin
  }
  foreach bus [lsort [dict keys $groups]] {
    set pins   [dict get $groups $bus]
    set first  [lindex $pins 0]
    set inward [expr {[get_property $first direction] eq "input"}]
    set dir    [expr {$inward ? "in" : "out"}]
    lassign [shares [$first port_name]] clock top_share slice_share
    set period [expr {$clock eq "clk" ? $clk_period : $ring_period}]
    set mean   [expr {$clock eq "clk" ? $mean_clock : $mean_ring}]

    set path_end [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
    if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] > 1e9} {
      puts [format "%-9s %-14s %-4s %9s" $slice $bus $dir untimed]
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[$path_end is_path_delay]} {
      puts [format "%-9s %-14s %-4s %9.1f  bounded by set_max_delay, no share" $slice $bus $dir $slack]
      continue
    }

    # First leaf pin of the path beyond the boundary, from the startpoint on
    set boundary ""
    set inside_seen 0
    foreach pin [lreverse [[$path_end path] pins]] {
      set inside [string match $slice/* [get_full_name $pin]]
      if {$inward && $inside} {
        set boundary $pin
        break
      }
      if {!$inward && $inside} {
        set inside_seen 1
      } elseif {!$inward && $inside_seen} {
        set boundary $pin
        break
      }
    }
    if {$boundary eq ""} {
      fail "the worst path through $slice $bus does not cross the boundary"
    }
    set launching [expr {[pin_arrival $boundary $slack] - $mean}]
    set capturing [expr {$period - $slack - $launching}]
    set top_side   [expr {$inward ? $launching : $capturing}]
    set slice_side [expr {$inward ? $capturing : $launching}]
    set verdict within
    if {$top_side > $top_share} {
      set verdict "top over by [format %.1f [expr {$top_side - $top_share}]]"
      incr over
    } elseif {$slice_side > $slice_share} {
      set verdict "slice over by [format %.1f [expr {$slice_side - $slice_share}]]"
      incr over
    }
    puts [format "%-9s %-14s %-4s %9.1f %9.1f %7.0f %9.1f %7.0f  %s" $slice $bus $dir \
      $slack $top_side $top_share $slice_side $slice_share $verdict]
    if {$verdict ne "within"} {
      lappend over_paths $pins
    }
  }
}
foreach pins $over_paths {
  puts ""
  puts "-- over its share: [get_full_name [lindex $pins 0]] and its group"
  report_checks -path_delay max -through $pins -fields {slew cap fanout} -digits 1
}

# ============================================================================
# Worst paths in full
# ============================================================================

puts ""
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# ============================================================================
# Clock latency to the registers, for the timing views
# ============================================================================

# Without derates, as the timing views are written: the earliest and the
# latest arrival at the flip-flops of the whole design and inside each
# slice, against which scripts/view_latency.py holds the views' clock tree
# paths. Nothing is timed after this.
source [file join [file dirname [info script]] register_latency.tcl]
unset_timing_derate
puts ""
puts "-- clock latency to the flip-flops without derates (ps)"
puts [format "%-7s %-9s %-9s %7s %9s %9s %9s %9s" LATENCY clock owner sinks earliest latest \
  "pin early" "pin late"]
foreach clock {clk ring_clk} {
  print_register_latency $clock $slices
}

# ============================================================================
# Verdict
# ============================================================================

set notes {}
if {$estimated} {
  lappend notes "estimated parasitics"
}
if {$dropped} {
  lappend notes "$dropped exception endpoints of the SDC are module pins and ignored"
}
if {$over} {
  lappend notes "$over pin groups over their share"
}
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 && !$over ? "PASS" : "FAIL"}]
puts ""
puts "run time [expr {[clock seconds] - $started}] s"
puts [format "VERDICT %s flat %s %s %s: setup WNS %.1f ps (%d failing), hold WNS %.1f ps (%d failing)%s" \
  $verdict $stage $mode $corner $setup_wns $setup_fail $hold_wns $hold_fail \
  [expr {[llength $notes] ? ", [join $notes {, }]" : ""}]]
