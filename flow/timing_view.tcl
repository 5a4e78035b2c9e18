# ============================================================================
# timing_view.tcl    Timing view of a level, with the clock latency to its
#                    registers
# ============================================================================

# write_timing_model gives a clock port the arrival at the level's clock
# sinks as its clock tree path. At a hardened block's clock pin it stops
# there and leaves out the block's own latency to its registers, and it
# counts a memory's clock pin as a sink. Each clock port's minimum and
# maximum clock tree path, rise and fall, is therefore written again as the
# earliest and the latest arrival at the level's flip-flops, with a hardened
# block's flip-flops counted through the clock tree paths of the block's own
# view. The arrivals are taken without derates, as write_timing_model times
# the rest of the view. A value within VIEW_LATENCY_KEPT ps of the one
# written is left as written.

set VIEW_LATENCY_KEPT 0.01

# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

# Clock tree path values of a Liberty file as written by write_timing_model:
# one list {line cell pin type sense edge value} for each cell_rise or
# cell_fall value of a min_clock_tree_path or max_clock_tree_path group.
# Lines are counted from 0 in the list that the caller gives.
proc clock_tree_path_values {lines file} {
  set found {}
  set cell ""
  set pin ""
  set type ""
  set sense ""
  set edge ""
  set timing_depth -1
  set depth 0
  set unit ""
  set index -1
  foreach line $lines {
    incr index
    set text [string trim $line]
    if {[regexp {^time_unit\s*:\s*"?([^";]+)"?\s*;} $text match value]} {
      set unit $value
    }
    if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text match name]} {
      set cell $name
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text match name]} {
      set pin $name
    } elseif {[regexp {^timing\s*\(\s*\)\s*\{} $text]} {
      set timing_depth $depth
      set type ""
      set sense ""
    } elseif {$timing_depth >= 0 && [regexp {^timing_type\s*:\s*(\S+)\s*;} $text match value]} {
      set type $value
    } elseif {$timing_depth >= 0 && [regexp {^timing_sense\s*:\s*(\S+)\s*;} $text match value]} {
      set sense $value
    } elseif {$timing_depth >= 0 && [regexp {^(cell_rise|cell_fall)\s*\(} $text match group]} {
      set edge [string range $group 5 end]
    } elseif {$edge ne "" && [regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;} $text match value]} {
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        if {![string is double -strict $value]} {
          error "timing view $file line [expr {$index + 1}]: clock tree path value '$value' is no single number"
        }
        lappend found [list $index $cell $pin $type $sense $edge $value]
      }
    }
    incr depth [regexp -all {\{} $text]
    incr depth -[regexp -all {\}} $text]
    if {$edge ne "" && $depth <= $timing_depth + 1 && [string match "*\}*" $text]} {
      set edge ""
    }
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
  }
  if {$depth != 0} {
    error "timing view $file: braces do not balance"
  }
  if {[llength $found] && $unit ne "1ps"} {
    error "timing view $file: time unit '$unit', where 1ps is read"
  }
  return $found
}

proc read_lines {file} {
  set channel [open $file r]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

# Clock tree paths of a hardened block's view: cell -> pin -> key -> ps, the
# keys min_rise, min_fall, max_rise and max_fall
proc block_clock_tree_paths {file} {
  set paths [dict create]
  foreach entry [clock_tree_path_values [read_lines $file] $file] {
    lassign $entry index cell pin type sense edge value
    if {$sense ne "positive_unate"} {
      error "timing view $file: $cell $pin has a $sense clock tree path, which is not read"
    }
    dict set paths $cell $pin [string range $type 0 2]_$edge $value
  }
  return $paths
}

# ----------------------------------------------------------------------------
# Latency to the registers
# ----------------------------------------------------------------------------

proc clocked_by {pin clock_name} {
  foreach pin_clock [get_property $pin clocks] {
    if {[get_full_name $pin_clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# Earliest and latest arrival of one clock at the level's flip-flops, less
# the clock edge: a dict of min_rise, min_fall, max_rise and max_fall in ps.
# Memories are left out. A hardened block whose view has clock tree paths
# (blocks, as block_clock_tree_paths gives it) counts at each of its pins
# that the clock reaches, with the block's own latency added.
proc register_clock_latency {clock_name blocks} {
  set clock [get_clocks $clock_name]
  lassign [$clock waveform] rise_edge fall_edge
  set edges [dict create rise [sta::time_sta_ui $rise_edge] fall [sta::time_sta_ui $fall_edge]]

  # A block's model has timing checks, so all_registers gives its clock
  # pins too, whichever clock reaches them: they are taken from the blocks
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_memory] &&
        ![dict exists $blocks [get_property $cell ref_name]] &&
        [clocked_by $pin $clock_name]} {
      lappend sinks [list $pin {}]
    }
  }
  set block_pins 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $blocks $master]} {
      continue
    }
    dict for {pin_name internal} [dict get $blocks $master] {
      set pin [get_pins [get_full_name $cell]/$pin_name]
      if {[clocked_by $pin $clock_name]} {
        lappend sinks [list $pin $internal]
        incr block_pins
      }
    }
  }
  if {![llength $sinks]} {
    error "no flip-flop or hardened block is clocked by $clock_name"
  }

  set latency [dict create]
  foreach sink $sinks {
    lassign $sink pin internal
    foreach bound {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${bound}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "$clock_name has no $bound $edge arrival at [get_full_name $pin]"
        }
        set time [expr {$arrival - [dict get $edges $edge]}]
        if {[dict size $internal]} {
          set time [expr {$time + [dict get $internal ${bound}_$edge]}]
        }
        set key ${bound}_$edge
        if {![dict exists $latency $key] ||
            ($bound eq "min" && $time < [dict get $latency $key]) ||
            ($bound eq "max" && $time > [dict get $latency $key])} {
          dict set latency $key $time
        }
      }
    }
  }
  puts [format "timing view: %s latency to %d sinks (%d hardened block pins): %.1f to %.1f ps rise" \
    $clock_name [llength $sinks] $block_pins [dict get $latency min_rise] [dict get $latency max_rise]]
  return $latency
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Writes the level's timing view and gives each clock port the latency to
# the registers as its clock tree paths. blocks: the views of the hardened
# blocks inside the level, as a list of Liberty files.
proc write_level_view {library cell file block_views} {
  global VIEW_LATENCY_KEPT
  write_timing_model -library_name $library -cell_name $cell $file

  set blocks [dict create]
  foreach view $block_views {
    set blocks [dict merge $blocks [block_clock_tree_paths $view]]
  }
  unset_timing_derate

  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_full_name $clock]
    }
  }

  set lines [read_lines $file]
  set values [clock_tree_path_values $lines $file]
  set written [dict create]
  set changed 0
  dict for {port clock_name} $clock_ports {
    set latency [register_clock_latency $clock_name $blocks]
    foreach entry $values {
      lassign $entry index view_cell pin type sense edge value
      if {$view_cell ne $cell || $pin ne $port} {
        continue
      }
      if {$sense ne "positive_unate"} {
        error "timing view $file: $port has a $sense clock tree path, which is not written again"
      }
      set key [string range $type 0 2]_$edge
      dict set written $port $key 1
      set time [dict get $latency $key]
      if {abs($time - $value) <= $VIEW_LATENCY_KEPT} {
        continue
      }
      set line [lindex $lines $index]
      regsub {values\("[^"]*"\)} $line [format {values("%.5f")} $time] line
      lset lines $index $line
      incr changed
      puts [format "timing view: %s %s %s %.5f ps written as %.5f ps" $port $type $edge $value $time]
    }
    if {![dict exists $written $port] || [dict size [dict get $written $port]] != 4} {
      error "timing view $file: $port lacks one of its min and max clock tree paths, rise and fall"
    }
  }

  if {$changed} {
    set channel [open $file.part w]
    puts $channel [join $lines "\n"]
    close $channel
    file rename -force $file.part $file
  }
  puts "timing view: $file with $changed clock tree path values written again"
}
