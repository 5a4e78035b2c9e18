# ============================================================================
# eco_route.tcl    Global and detailed route of the changed slice
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $build/eco_2_place.odb
source flow/load.tcl
source flow/eco_nets.tcl

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# ECO_ROUTE_SCOPE "changed" keeps the wires of every net that the change did
# not touch, and "all" lays every signal net out again. The patch took the
# wires off every net whose pins it changed. Each of those nets has a pin
# taken off and put back once the incremental route has started, which marks
# it for the incremental route.
set nets [unrouted_nets]
set scope $::env(ECO_ROUTE_SCOPE)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer $::env(ROUTE_ADJUSTMENT)
set cleared {}
if {$scope eq "all"} {
  # Every net gets new global routes as well. With the frozen wires in place,
  # the incremental global route of the changed nets left 6,507 overflows,
  # and the detailed route of every net from those guides 20,330 markers
  # after its first pass.
  #
  # A clock net keeps its wires where none of its pins is on a cell of the
  # change. On build C (78421a5) the frozen clock nets were laid out again
  # too, and a frozen leaf of u_ingress.g_entry[32]'s gated clock, with no
  # new sink, reached one register's clock pin through 27.2 ps of wire
  # (4.2 ps in the frozen slice), 94.2 ps of slew at SS; 27 clock pins were
  # over the specification's 60 ps at TT.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set touched 0
      foreach iterm [$net getITerms] {
        if {[eco_added [$iterm getInst]]} {
          set touched 1
        }
      }
      if {!$touched} {
        continue
      }
    }
    odb::dbWire_destroy [$net getWire]
    lappend cleared $net
  }
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/eco_3_route.congestion.rpt

  # Repair of slew and setup on global-route parasitics, as the frozen
  # slice had at this point (flow/route.tcl), with every placed cell locked
  # and the frozen cells' widths held, so that only the repair's own cells
  # are legalized. Hold is left to the repair stage on extracted
  # parasitics. On build C (f79d9c2) the hold repair here put 75 buffers on
  # global-route estimates, and on the extracted final database each of
  # their paths would have held 11.1 ps or more without its buffer (delay
  # of the buffer taken from the path's hold slack); 74 of them were on
  # frozen paths, and hold7280 on the req_valid port net, ahead of its
  # port buffer, added 103.6 ps to the path into u_ingress.u_copy_gate's
  # clock gate, which took slice 2's req_valid 15.9 ps over its share in
  # flat timing
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  source flow/hold_repair.tcl
  estimate_parasitics -global_routing
  foreach line [timing_lines] {
    puts "eco_route: global route, before repair, $line"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set reverted [repair_held [masters_of $locked] global_routing 0]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/eco_3_route.repair.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  estimate_parasitics -global_routing
  foreach line [timing_lines] {
    puts "eco_route: global route, after repair ($reverted widenings taken back), $line"
  }
} elseif {$scope eq "changed"} {
  global_route -start_incremental
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/eco_3_route.congestion.rpt
} else {
  error "eco_route: ECO_ROUTE_SCOPE is '$scope', neither 'changed' nor 'all'"
}
puts "eco_route: [llength $nets] nets routed again"

# ----------------------------------------------------------------------------
# Wires taken off ahead of the detailed route
# ----------------------------------------------------------------------------

# flow/eco_route_clear.txt names pins at which an earlier route of
# this stage stopped with DRT-1231: their nets, and the other nets of their
# instances, lose their wires before the first attempt (wires_off_pins
# below).
proc wires_off_pins {pins} {
  set block [ord::get_db_block]
  set found {}
  foreach pin $pins {
    # The database keeps the escaped names of the netlist
    set names {}
    foreach word [list $pin [string map {\\ {}} $pin]] {
      lappend names $word
      if {[string first / $word] > 0} {
        lappend names [string range $word 0 [expr {[string last / $word] - 1}]]
      }
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend found $net
      }
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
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
      lappend cleared $net
    }
  }
  return $cleared
}

set pins {}
set stream [open flow/eco_route_clear.txt r]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} {
    lappend pins $line
  }
}
close $stream
set named [wires_off_pins $pins]
if {[llength $pins] && $scope eq "changed" && ![llength $named]} {
  error "eco_route: no net at the pins of flow/eco_route_clear.txt has wires"
}
set cleared [concat $cleared $named]
set nets [concat $nets $cleared]
puts "eco_route: scope $scope, [llength $cleared] further nets lose their wires\
  ([llength $named] at the [llength $pins] pins of flow/eco_route_clear.txt)"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router starts from the wires of the other nets and routes those
# without, though its first pass still works through the whole slice. It
# can stop on a pin without access point (DRT-1231) on a net that the
# change did not touch. The error that reaches Tcl names no pin, and the
# router's own error line goes to the standard error, which the session's
# log does not take, so the pins are read from the stage's log that make
# writes. Their nets, and the other nets of their instances, then lose their
# wires too and the route runs again.
proc wires_off_named {logs} {
  set text ""
  foreach log $logs {
    if {[file exists $log]} {
      set stream [open $log r]
      append text [read $stream]
      close $stream
    }
  }
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [llength [wires_off_pins [lsort -unique $pins]]]
}

for {set attempt 1} {1} {incr attempt} {
  set log $reports/eco_3_route.attempt$attempt.log
  log_begin $log
  set failed [catch {
    detailed_route -output_drc $reports/eco_3_route.drc.rpt -drc_report_iter_step 10 \
      -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
  } message]
  log_end
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set logs [list $log $build/logs/route.log]
  set count [wires_off_named $logs]
  if {!$count} {
    error "$message, and neither of $logs names a pin whose nets have wires"
  }
  puts "eco_route: detailed route stopped ($message), $count nets at the pins named in the logs routed again"
}
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed route"

set report [open $reports/eco_route.rpt w]
puts $report [format "%-28s %d" "nets routed again" [llength $nets]]
puts $report [format "%-28s %d" "router markers" $violations]
foreach net $nets {
  puts $report "rerouted  [$net getName]"
}
close $report

write_db $build/eco_3_route.odb
