# ============================================================================
# register_arrivals.tcl    clk arrival at the slice's registers, frozen and new
# ============================================================================

# A diagnostic, not a check: reads a routed slice's final database and its
# extracted parasitics and prints the late rising arrival at SS at every
# flip-flop's clock pin of clk (ring_clk's, under 150 ps, are left out),
# the earliest and latest with their leaf nets, and the span of the frozen
# registers and of the late change's new ones (property eco_added).
#
#   LEVEL=vf_slice BUILD=build/vf_slice_eco <flow environment> \
#     openroad -exit -no_init -threads 4 scripts/register_arrivals.tcl

read_db $::env(BUILD)/6_final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/vf_slice.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/6_final.slow.spef
}
set block [ord::get_db_block]

proc added {inst} {
  set property [odb::dbIntProperty_find $inst eco_added]
  return [expr {$property ne "NULL" && [$property getValue]}]
}

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL" || [$master isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/CLK]
  }
  if {[llength $pin] != 1} {
    error "register_arrivals: no single timing pin for [$inst getName]/CLK"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < 150} {
    continue
  }
  lappend rows [list $arrival [added $inst] [$inst getName] [[$clock getNet] getName]]
}
set rows [lsort -real -index 0 $rows]
foreach row [lrange $rows 0 7] {
  puts [format "earliest %8.1f ps  new %d  %s on %s" {*}$row]
}
foreach row [lrange $rows end-7 end] {
  puts [format "latest   %8.1f ps  new %d  %s on %s" {*}$row]
}
foreach kind {0 1} name {frozen new} {
  set arrivals [lmap row $rows {expr {[lindex $row 1] == $kind ? [lindex $row 0] : [continue]}}]
  if {[llength $arrivals]} {
    puts [format "%-7s %5d registers, %.1f to %.1f ps" $name [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  } else {
    puts [format "%-7s %5d registers" $name 0]
  }
}
