# ============================================================================
# eco_patch.tcl    Changed cones copied into the frozen slice database
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD)
set frozen $::env(FROZEN)

read_db $frozen/6_final.odb

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
set cones   $build/cones
file mkdir $reports $cones

# ----------------------------------------------------------------------------
# Cone comparison
# ----------------------------------------------------------------------------

# The cone tool reuses only frozen gates that the database still holds, with
# the output pins that still drive a net
set cells_file $cones/database_cells.tsv
set output [open $cells_file w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  puts $output "[$inst getName]\t[[$inst getMaster] getName]\t[join $pins { }]"
}
close $output

exec python3 flow/eco_cones.py --frozen $frozen/1_synth.v --new $build/1_synth.v \
  --liberty {*}[glob $build/liberty/*.lib] $::env(PLATFORM_DIR)/lib/NLDM/$::env(MACRO_CELL).lib \
  --database-cells $cells_file --work $cones --plan $cones/plan.tcl >@ stdout 2>@ stderr
source $cones/plan.tcl

# ----------------------------------------------------------------------------
# Bookkeeping
# ----------------------------------------------------------------------------

set added      {}
set removed    {}
set touched    [dict create]
set sweep_from {}
set net_count  0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc new_net {} {
  while {[$::block findNet eco_net_$::net_count] ne "NULL"} {
    incr ::net_count
  }
  set net [odb::dbNet_create $::block eco_net_$::net_count]
  incr ::net_count
  return $net
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco_patch: $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  odb::dbIntProperty_create $inst eco_added 1
  lappend ::added $inst
  return $inst
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Sources of the copied cones
# ----------------------------------------------------------------------------

set tie_count 0

# A data input is taken behind its port buffer, and a constant from a tie
# cell of its own, placed later beside its load
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_patch: source instance $name is missing"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_patch: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set pin_name [expr {$name ? "H" : "L"}]
      while {[$::block findInst eco_tie_$::tie_count] ne "NULL"} {
        incr ::tie_count
      }
      set tie [new_inst $master eco_tie_$::tie_count]
      set net [new_net]
      [$tie findITerm $pin_name] connect $net
      return $net
    }
  }
  error "eco_patch: unknown source $source"
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    touch $old
    lappend ::sweep_from $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------

# Plain flip-flops become the scan flip-flop of their flavour, on the same
# nets, as the frozen flow's scan replacement does
set new_flops {}
foreach entry $eco_new_flops {
  lassign $entry name master clock
  if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> flavor]} {
    set master SDFHx1_ASAP7_75t_$flavor
  }
  set inst [new_inst $master $name]
  set net [new_net]
  [$inst findITerm QN] connect $net
  lappend new_flops [list $inst $clock]
}

# ----------------------------------------------------------------------------
# Copied gates and reconnected endpoints
# ----------------------------------------------------------------------------

foreach entry $eco_gates {
  lassign $entry name master inputs outputs
  set inst [new_inst $master $name]
  foreach pin $outputs {
    [$inst findITerm $pin] connect [new_net]
  }
  foreach {pin source} $inputs {
    set net [source_net $source]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

set changed_registers {}
foreach entry $eco_connections {
  lassign $entry kind name pin source
  set net [source_net $source]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      reconnect [[$driver getInst] findITerm A] $net
    } else {
      touch $port_net
      lappend sweep_from $port_net
      $bterm disconnect
      $bterm connect $net
    }
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: endpoint instance $name is missing"
  }
  reconnect [$inst findITerm $pin] $net
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni [lmap f $new_flops {lindex $f 0}]} {
    lappend changed_registers $name
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The root of a clock net is its port or clock gate, through the buffers of
# the tree
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "icg:[$inst getName]"
    }
    if {[$inst findITerm A] eq "NULL"} {
      return "cell:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaves are nets driven by a buffer of the tree that reach registers and no
# further buffer or macro
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  set sinks 0
  foreach load [loads_of $net] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]]} {
      set leaf 0
    } elseif {[[$load getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$leaf && $sinks} {
    dict lappend leaves [clock_root [[$inst findITerm A] getNet]] $inst
  }
}

# The clock gates' own outputs serve where a gate drives registers directly
proc clock_net_for {root} {
  if {[dict exists $::leaves $root]} {
    return ""
  }
  if {[string match icg:* $root]} {
    set gate [$::block findInst [string range $root 4 end]]
    if {$gate ne "NULL"} {
      return [[$gate findITerm GCLK] getNet]
    }
  }
  error "eco_patch: no clock tree for $root"
}

# Each leaf takes a few new sinks at most, so that its slew stays near the
# built tree's
set leaf_load [dict create]
set most_per_leaf 4

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc nearest_leaf {root x y} {
  set best ""
  set best_distance 0
  foreach leaf [dict get $::leaves $root] {
    set name [$leaf getName]
    if {[dict exists $::leaf_load $name] && [dict get $::leaf_load $name] >= $::most_per_leaf} {
      continue
    }
    lassign [location_of $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_patch: every leaf of $root has its share of new sinks"
  }
  dict incr ::leaf_load [$best getName]
  return $best
}

proc join_clock {inst root} {
  if {[string match icg:* $root]} {
    set root "icg:[string map {[ \\[ ] \\]} [string range $root 4 end]]"
  }
  set net [clock_net_for $root]
  if {$net eq ""} {
    lassign [location_of $inst] x y
    set net [[[nearest_leaf $root $x $y] findITerm Y] getNet]
  }
  reconnect [$inst findITerm CLK] $net
}

# ----------------------------------------------------------------------------
# Removed flip-flops
# ----------------------------------------------------------------------------

proc chain_successor {inst} {
  foreach load [loads_of [[$inst findITerm QN] getNet]] {
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  return "NULL"
}

foreach name $eco_removed_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: removed register $name is not in the database"
  }
  set previous [[$inst findITerm SI] getNet]
  set next [chain_successor $inst]
  if {$next ne "NULL"} {
    reconnect $next $previous
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      lappend sweep_from $net
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates left without loads go, and the gates that fed only them in turn.
# Registers, clock gates, macros and clock buffers stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# Nets are held by name, since a swept net is destroyed while others wait
set pending [lsort -unique [lmap net $sweep_from {$net getName}]]
set swept 0
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![sweepable $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pending [$other getName]
        touch $other
      } else {
        lappend outputs [$other getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    foreach dead $outputs {
      set dead_net [$block findNet $dead]
      if {$dead_net ne "NULL" && ![llength [$dead_net getITerms]] && ![llength [$dead_net getBTerms]]} {
        dict unset touched $dead
        odb::dbNet_destroy $dead_net
      }
    }
  } elseif {![llength [$net getITerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco_patch: $swept gates swept"

# ----------------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the cells and pins that it
# connects to, with the other new cells at their current guesses, over a
# few rounds. Nets of many pins, such as scan_en, pull nothing.
set core [$block getCoreArea]
set guess [dict create]
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 40} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set name [$other_inst getName]
      if {[dict exists $::is_new $name]} {
        if {[dict exists $::guess $name]} {
          lappend points [dict get $::guess $name]
        }
      } else {
        lappend points [location_of $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set points [neighbours $inst]
    if {![llength $points]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    dict set guess [$inst getName] [list $x $y]
  }
}

set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
  set name [$inst getName]
  lassign [expr {[dict exists $guess $name] ? [dict get $guess $name] : $middle}] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chains of the new flip-flops
# ----------------------------------------------------------------------------

# The frozen chains, in order, with each register's chain
set chains [dict create]
set chain_of [dict create]
set input [open $frozen/4_scan.chains]
while {[gets $input line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain clock position name inverts
  dict lappend chains $chain $name
  dict set chain_of $name $chain
  dict set chain_clock $chain $clock
}
close $input
foreach name $removed {
  set plain [string map {\\ {}} $name]
  if {[dict exists $chain_of $plain]} {
    set chain [dict get $chain_of $plain]
    set members [dict get $chains $chain]
    dict set chains $chain [lsearch -all -inline -exact -not $members $plain]
    dict unset chain_of $plain
  }
}

proc domain_of {root} {
  if {[string match icg:* $root]} {
    set gate [$::block findInst [string map {[ \\[ ] \\]} [string range $root 4 end]]]
    return [clock_root [[$gate findITerm CLK] getNet]]
  }
  return $root
}

# New flip-flops join the chain of the nearest chained register of their
# clock, in a run after it ordered by distance, and take its scan enable.
# A chain takes new flip-flops only while it is shorter than its share of
# its clock's registers.
# A synchronizer's first stage is followed by its second on the chain, so
# that it feeds nothing else, and no run is put after a first stage. The
# second stage is the flip-flop that the first reaches through at most two
# gates, as the frozen stitching finds it.
proc is_first_stage {inst} {
  return [regexp {\.stage1(\$\S*)?$} [$inst getName]]
}

proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [loads_of $net] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } elseif {$depth < 2 && ![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "eco_patch: synchronizer stage [$inst getName] reaches [llength $found] flip-flops"
  }
  return [lindex $found 0]
}

set second_of [dict create]
set is_second [dict create]
foreach entry $new_flops {
  set inst [lindex $entry 0]
  if {[is_first_stage $inst]} {
    set second [second_stage $inst]
    dict set second_of [$inst getName] $second
    dict set is_second [$second getName] 1
  }
}

set chained {}
foreach candidate [$block getInsts] {
  set plain [string map {\\ {}} [$candidate getName]]
  if {[dict exists $chain_of $plain] && ![is_first_stage $candidate]} {
    lassign [location_of $candidate] cx cy
    lappend chained [list $candidate [dict get $chain_of $plain] $cx $cy]
  }
}
set chain_length [dict create]
set domain_total [dict create]
dict for {chain names} $chains {
  dict set chain_length $chain [llength $names]
  dict incr domain_total [dict get $chain_clock $chain] [llength $names]
  dict incr domain_chains [dict get $chain_clock $chain]
}
set joining [dict create]
foreach entry $new_flops {
  lassign $entry inst root
  set domain [string range [domain_of $root] 5 end]
  dict incr domain_total $domain
  if {[dict exists $is_second [$inst getName]]} {
    join_clock $inst $root
    continue
  }
  dict lappend joining $domain $entry
}

set runs [dict create]
dict for {domain entries} $joining {
  set share [expr {([dict get $domain_total $domain] + [dict get $domain_chains $domain] - 1) /
                   [dict get $domain_chains $domain] + 1}]
  foreach entry $entries {
    lassign $entry inst root
    join_clock $inst $root
    lassign [location_of $inst] x y
    set best ""
    set best_distance 0
    foreach item $chained {
      lassign $item candidate chain cx cy
      if {[dict get $chain_clock $chain] ne $domain || [dict get $chain_length $chain] >= $share} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_chain $chain
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco_patch: no chain on $domain takes [$inst getName]"
    }
    reconnect [$inst findITerm SE] [[$best findITerm SE] getNet]
    dict lappend runs [$best getName] $inst
    dict incr chain_length $best_chain
    if {[dict exists $second_of [$inst getName]]} {
      set second [dict get $second_of [$inst getName]]
      reconnect [$second findITerm SE] [[$best findITerm SE] getNet]
      dict incr chain_length $best_chain
    }
  }
}

# A run goes between its register and the register's successor on the chain,
# or ahead of a register that ends its chain
set inserted 0
dict for {anchor_name members} $runs {
  set anchor [$block findInst $anchor_name]
  set ordered {}
  lassign [location_of $anchor] x y
  while {[llength $members]} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach member $members {
      lassign [location_of $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best_index]
    set members [lreplace $members $best_index $best_index]
    lappend ordered $member
    if {[dict exists $second_of [$member getName]]} {
      lappend ordered [dict get $second_of [$member getName]]
    }
    lassign [location_of [lindex $ordered end]] x y
  }

  set successor [chain_successor $anchor]
  set plain [string map {\\ {}} $anchor_name]
  set chain [dict get $chain_of $plain]
  set names [dict get $chains $chain]
  set position [lsearch -exact $names $plain]
  if {$successor ne "NULL"} {
    set head_net [$successor getNet]
    set tail_pin $successor
    set at [expr {$position + 1}]
  } else {
    set tail_pin [$anchor findITerm SI]
    set head_net [$tail_pin getNet]
    set at $position
  }
  foreach member $ordered {
    reconnect [$member findITerm SI] $head_net
    set head_net [[$member findITerm QN] getNet]
  }
  reconnect $tail_pin $head_net
  set names [linsert $names $at {*}[lmap m $ordered {string map {\\ {}} [$m getName]}]]
  dict set chains $chain $names
  incr inserted [llength $ordered]
}

# Clock changes of existing registers
foreach entry $eco_clock_changes {
  lassign $entry name root
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    join_clock $inst $root
    lappend changed_registers $name
  }
}

# ----------------------------------------------------------------------------
# Chains record
# ----------------------------------------------------------------------------

set record [open $build/4_scan.chains w]
puts $record "# chain clock position instance inverts"
puts $record "# instance names as in the Verilog netlist, without the escape"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $record "$chain [dict get $chain_clock $chain] $position $name 1"
    incr position
  }
  puts "eco_patch: chain $chain on [dict get $chain_clock $chain], $position flip-flops"
}
close $record

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires, and the route stage routes
# the nets that have none
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set flops_added [llength $new_flops]
set report [open $reports/eco_patch.rpt w]
puts $report [format "%-28s %d" "cells added" [llength $added]]
puts $report [format "%-28s %d" "flip-flops added" $flops_added]
puts $report [format "%-28s %d" "flip-flops inserted in chains" $inserted]
puts $report [format "%-28s %d" "cells removed" [llength $removed]]
puts $report [format "%-28s %d" "registers changed" [llength $changed_registers]]
puts $report [format "%-28s %d" "nets with wires removed" $unrouted]
foreach inst $added {
  puts $report "added    [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "removed  $name"
}
foreach name [lsort -unique $changed_registers] {
  puts $report "changed  $name"
}
close $report
# Names that the sign-off's frozen table must except, as it prints them:
# removed cells (placement) and added flip-flops (clock tree)
set except [open $reports/frozen_except.toml w]
puts $except "except = \["
foreach name [concat $removed [lmap entry $new_flops {[lindex $entry 0] getName}]] {
  puts $except "  \"[string map {\\ {}} $name]\","
}
puts $except "\]"
close $except

puts "eco_patch: [llength $added] cells added ($flops_added flip-flops), [llength $removed] removed,\
  [llength $changed_registers] registers changed, $unrouted nets lose their wires"

write_db $build/eco_1_patch.odb
