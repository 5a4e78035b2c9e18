# ============================================================================
# eco_drt.tcl    Route of an ECO's changed nets, the other wires held
# ============================================================================

# The detailed router rips up and lays out again the wires of nets that the
# change did not touch, wherever it works, and no wire type or dont_touch
# stops it: on build C a route of every net re-laid the frozen clock nets
# (a frozen register's clock pin through 27.2 ps of wire against 4.2 ps)
# and counted 21,047 nets rerouted against the specification's 6,000. Here
# every signal net that keeps its wires is held for the length of the
# route: its wires are copied into special wires, which the router takes as
# fixed shapes, and the net is marked special, so that the global and the
# detailed route lay out only the nets without wires. The net's own wire is
# left in the database and the copies are taken off after the route. The
# router's pin access, whose write-back crashes on a database with such
# nets (in odb::dbITerm::setAccessPoint), runs before they are held. A held
# net loses the guides of earlier global routes: the router reads guides of
# special nets too, and lays out again a special net that has them.
#
# The held route serves the trial of flow/eco_route_held.tcl alone, which
# has not routed clean: on build C a held route of 28 nets, taken off a
# routed slice at random, had 191 markers a third of the way through its
# first pass and stopped on DRT-1231 at a held net's pin, so the holding
# itself makes markers that this script does not explain, and the trial of
# every changed net was stopped for time with markers left
# (runs/vf_slice_eco.rst, section 17). The ECO's stages route with
# eco_detailed_route, among wires that the router can move.

# The detailed route of a changed, routed slice can stop on a pin without
# access point (DRT-1231), on a net that the change did not touch: on build
# A the route stage stopped so at u_ingress.credit_backlog[2]'s scan input,
# and the repair stage in its third pass, at aa6bf91, at
# u_plru.gen_group[7].group_state[6]'s. The nets of such a pin and of its
# instance lose their wires, and the route runs again. The route stage
# (flow/eco_route.tcl) keeps its own copy of these procedures, since a change
# to its inputs would route every net of the slice again.

# Held nets, by name, while a held route runs
set ::eco_held [dict create]

# A wire's entries, each opcode and datum, to see that a held net's own
# wire came through the route unchanged
proc eco_wire_print {wire} {
  set print {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend print [$wire getOpcode $i] [$wire getData $i]
  }
  return $print
}

# Every signal net with a wire is held: a special wire with a copy of each
# of its segments and vias, and the net marked special. Returns the number
# of nets held.
proc eco_hold_wires {} {
  set block [ord::get_db_block]
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set item  [odb::new_dbWirePathShape]
  set ::eco_held [dict create]
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
      }
    }
    # The router also lays out a special net that has global-route guides,
    # so the held net's guides, which an earlier global route left, go
    $net clearGuides
    $net setSpecial
    dict set ::eco_held [$net getName] [list $net [eco_wire_print [$net getWire]]]
  }
  puts "eco_drt: [dict size $::eco_held] nets held with $boxes shapes"
  return [dict size $::eco_held]
}

# One held net is released: its copies go, and it is a signal net again
proc eco_release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  dict unset ::eco_held [$net getName]
}

# Every held net is released. A held net whose own wire was lost or
# changed is an error: the route would then have changed a net that it was
# to keep.
proc eco_release_wires {} {
  set changed {}
  dict for {name entry} $::eco_held {
    lassign $entry net print
    if {[$net getWire] eq "NULL" || [eco_wire_print [$net getWire]] ne $print} {
      lappend changed $name
    }
    eco_release_net $net
  }
  if {[llength $changed]} {
    error "eco_drt: [llength $changed] held nets lost or changed their wires,\
      first [lindex $changed 0]"
  }
}

# Nets of each pin and of its instance lose their wires; returns them
proc eco_wires_off_pins {pins} {
  set block [ord::get_db_block]
  set found {}
  foreach pin $pins {
    # The database keeps the escaped names of the netlist
    foreach word [list $pin [string map {\\ {}} $pin]] {
      set names [list $word]
      if {[string first / $word] > 0} {
        lappend names [string range $word 0 [expr {[string last / $word] - 1}]]
      }
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && (![$net isSpecial] || [dict exists $::eco_held [$net getName]])} {
            lappend found $net
          }
        }
      }
    }
  }
  set cleared {}
  foreach net [lsort -unique $found] {
    if {[dict exists $::eco_held [$net getName]]} {
      eco_release_net $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  return $cleared
}

# Pins of a file, one a line, # for comments
proc eco_pins_of_file {path} {
  set pins {}
  set stream [open $path r]
  foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend pins $line
    }
  }
  close $stream
  return $pins
}

# Pins that a log names in DRT-1231
proc eco_pins_of_logs {logs} {
  set pins {}
  foreach log $logs {
    if {![file exists $log]} {
      continue
    }
    set stream [open $log r]
    set text [read $stream]
    close $stream
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Detailed route, at most three attempts. The router's own error line goes
# to the standard error, which the session's log does not take, so the
# pins are read from each attempt's log and from the stage's log that make
# writes. Returns the nets that lost their wires on the way.
proc eco_detailed_route {drc_report attempt_prefix stage_log} {
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    set log $attempt_prefix.attempt$attempt.log
    log_begin $log
    set failed [catch {
      detailed_route -output_drc $drc_report -drc_report_iter_step 10 \
        -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
    } message]
    log_end
    if {!$failed} {
      return $cleared
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [eco_pins_of_logs [list $log $stage_log]]
    set nets [eco_wires_off_pins $pins]
    if {![llength $nets]} {
      error "$message, and neither $log nor $stage_log names a pin whose nets have wires"
    }
    puts "eco_drt: detailed route stopped ($message), [llength $nets] nets at\
      [llength $pins] pins named in the logs lose their wires"
    set cleared [concat $cleared $nets]
    # Nets that were held have no guides: with nets held, the global route
    # lays out only the nets without wires, and runs again
    if {[dict size $::eco_held]} {
      global_route -congestion_iterations 50
    }
  }
}

# Nets that the router's markers name: the report gives each marker as
# "violation type", "srcs: net:NAME ..." and "bbox = ... on Layer ..."
# lines, and any other line is an error
proc eco_marker_nets {drc_report} {
  set stream [open $drc_report r]
  set text [read $stream]
  close $stream
  set names {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "violation type:*" $line] ||
        [string match "bbox = *" $line]} {
      continue
    }
    if {![string match "srcs:*" $line]} {
      error "eco_drt: unparsed line in $drc_report: $line"
    }
    foreach word [lrange [split $line " "] 1 end] {
      if {[regexp {^net:(.+)$} $word -> name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# Markers that the detailed route leaves name the nets whose wires are in
# the way: those lose their wires and the route runs again, at most
# ECO_FINISH_ROUNDS times. Frozen clock nets keep their wires in the first
# round, so that the other net of a marker moves. On build C (1dc6812) the
# repair stage's route of 86 changed nets left 374 markers after its eighth
# pass (1,365, 815, 791, 414, 377, ...), spread over the logic. Returns the
# nets that lost their wires.
proc eco_finish_route {drc_report attempt_prefix stage_log} {
  set block [ord::get_db_block]
  set cleared {}
  for {set round 1} {$round <= $::env(ECO_FINISH_ROUNDS)} {incr round} {
    set violations [detailed_route_num_drvs]
    if {!$violations} {
      break
    }
    set names {}
    foreach name [eco_marker_nets $drc_report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {$round == 1 && [$net getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      lappend names $name
    }
    puts "eco_drt: finishing round $round, $violations markers, [llength $names] nets that\
      they name lose their wires"
    if {![llength $names]} {
      break
    }
    set cleared [concat $cleared $names \
      [eco_detailed_route $drc_report $attempt_prefix.finish$round $stage_log]]
  }
  return $cleared
}

# Route of the nets without wires, every other signal net held: pin access,
# global and detailed route. Where the route leaves markers, the nets that
# they name lose their wires and are routed again with every other net held,
# the routed ones included, at most ECO_RELEASE_ROUNDS times; a frozen clock
# net keeps its wires and leaves the marker to the other net. The held nets
# are released at the end. Returns the nets that lost their wires on the
# way.
proc eco_held_route {congestion_report drc_report attempt_prefix stage_log} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach net [unrouted_nets] {
    dict set routed [$net getName] 1
  }
  pin_access
  eco_hold_wires
  global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion_report
  set cleared [eco_detailed_route $drc_report $attempt_prefix $stage_log]
  for {set round 1} {$round <= $::env(ECO_RELEASE_ROUNDS)} {incr round} {
    set violations [detailed_route_num_drvs]
    if {!$violations} {
      break
    }
    eco_release_wires
    set released {}
    foreach name [eco_marker_nets $drc_report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[dict exists $routed $name] || [$net getSigType] ne "CLOCK"} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set routed $name 1
        lappend released $name
      }
    }
    puts "eco_drt: round $round, $violations markers, [llength $released] nets that they\
      name are routed again with every other net held"
    if {![llength $released]} {
      break
    }
    set cleared [concat $cleared $released]
    eco_hold_wires
    global_route -congestion_iterations 50
    set cleared [concat $cleared [eco_detailed_route $drc_report $attempt_prefix.round$round \
      $stage_log]]
  }
  eco_release_wires
  return [lsort -unique $cleared]
}
