# ============================================================================
# eco_drt.tcl    Detailed route of an ECO that retries past DRT-1231
# ============================================================================

# The detailed route of a changed, routed slice can stop on a pin without
# access point (DRT-1231), on a net that the change did not touch: on build
# A the route stage stopped so at u_ingress.credit_backlog[2]'s scan input,
# and the repair stage in its third pass, at aa6bf91, at
# u_plru.gen_group[7].group_state[6]'s. The nets of such a pin and of its
# instance lose their wires, and the route runs again. The route stage
# (flow/eco_route.tcl) keeps its own copy of these procedures, since a change
# to its inputs would route every net of the slice again.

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
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend found [$iterm getNet]
          }
        }
      }
    }
  }
  set cleared {}
  foreach net [lsort -unique $found] {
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
  }
}
