# ============================================================================
# cts.tcl    Clock trees, post-tree repair and legalization
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD)

read_db $build/5_dplace.odb
source flow/load.tcl
read_sdc constraints/$level.func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Test control trees
# ----------------------------------------------------------------------------

# repair_design leaves nets under case analysis alone, so scan_en and
# test_mode would reach every scan flip-flop and clock gate unbuffered. The
# analysis is lifted for the repair and comes back with the constraints.
# buffer_ports passed these ports over, so the slice gives each its buffer
# here. The top's ports stand over the slices, away from any row.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port {test_mode scan_en} {
  unset_case_analysis [get_ports $port]
  if {$level ne "vf_slice"} {
    continue
  }
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}]] \
    -buffer_name input_$port -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne $::env(MACRO_CELL)} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# The top's tree builder would read each slice's insertion delay from its
# timing model and delay every register of the top by more than a nanosecond
# to match it. The slices' clock pins come off their nets here, and each gets
# a branch of its own once the trees are built.
if {$level eq "vf_top"} {
  source flow/slice_clocks.tcl
  set slice_clocks [detach_slice_clocks]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the router puts the trunks, rather
# than with the platform's mean of all layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets \
  -balance_levels -dont_use_dummy_load

# Each macro clock pin gets a buffer of its own beside it, a copy of the
# leaf buffer nearest to it and driven from the same net, so that the macro
# is clocked at the registers' latency
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]] ||
          [string match clkbuf_macro* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set below 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match clkbuf* [[$load getInst] getName]]} {
          set below 1
        }
      }
      if {$below} {
        lappend pending $output
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf [leaf_buffers $root] {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set macro [$pin getInst]
  set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - 3 * [[$best getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName]/clk beside a copy of [$best getName]"
}

# ----------------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------------

if {$::env(CLOCK_LEAF_SPAN) > 0} {
  source flow/clock_leaves.tcl
  split_long_leaves $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_CLUSTER_SIZE)
}

# ----------------------------------------------------------------------------
# Slice clock branches
# ----------------------------------------------------------------------------

if {$level eq "vf_top"} {
  attach_slice_clocks $slice_clocks
}

# ----------------------------------------------------------------------------
# Balance of the leaves and slice branches
# ----------------------------------------------------------------------------

if {$::env(CLOCK_BALANCE_TOLERANCE) > 0} {
  source flow/clock_balance.tcl
  balance_clocks cts $::env(CLOCK_BALANCE_TOLERANCE) 4
}

# ----------------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which only the built
# tree gives, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_clock_skew -digits 1
repair_timing -setup -repair_tns 100

# The SRAM inputs need about 50 ps of hold, which their buffers take from the
# strip beside the macro pins
source flow/hold_repair.tcl
repair_hold constraints/$level.func.sdc

# No optimize_mirroring here: from one placement it mirrored 10,819
# instances in two runs and 10,820 in a third, at the same thread count,
# and the level then differed from global route on
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set stage 5_1_cts
source flow/stage_report.tcl

write_db $build/5_1_cts.odb
