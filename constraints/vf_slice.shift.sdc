# ============================================================================
# vf_slice.shift.sdc    Slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds both test controls high, so every scan flip-flop takes SI, the
# clock gates pass every edge and the resets come straight from the pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The directory macro has a typical view only, so its delays carry twice the
# common derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The slice's timing views are written with SDC_FOR_VIEWS set, because
# write_timing_model would add the driving cell's delay to every arc
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_outside 4000

# Slice 0's scan inputs come straight from the top's scan ports, which have
# 4 ns outside the top already, so the top keeps 4.5 ns at every scan input
set scan_outside  4500

# clk: channels, reset and scan chains 0 to 3
set clk_inputs  [get_ports {rst_n req_valid req_data[*] dec_credit}]
set clk_outputs [get_ports {req_credit dec_valid dec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set clk_edge    [at_mean_arrival clk]

set_input_delay  {*}$clk_edge -max $shift_outside $clk_inputs
set_input_delay  {*}$clk_edge -min 0              $clk_inputs
set_output_delay {*}$clk_edge -max $shift_outside $clk_outputs
set_output_delay {*}$clk_edge -min 0              $clk_outputs

set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$clk_edge -max $scan_outside $clk_scan_inputs
set_input_delay  {*}$clk_edge -min 0             $clk_scan_inputs

# ring_clk: ring node, reset and scan chain 4
set ring_inputs  [get_ports {ring_rst_n ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[4]}]
set ring_edge    [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -max $shift_outside $ring_inputs
set_input_delay  {*}$ring_edge -min 0              $ring_inputs
set_output_delay {*}$ring_edge -max $shift_outside $ring_outputs
set_output_delay {*}$ring_edge -min 0              $ring_outputs

set_input_delay  {*}$ring_edge -max $scan_outside [get_ports scan_in[4]]
set_input_delay  {*}$ring_edge -min 0             [get_ports scan_in[4]]

# ----------------------------------------------------------------------------
# Strap and clock crossings
# ----------------------------------------------------------------------------

# The top ties node_id to a constant, so it keeps only a bound of 1 ns and
# no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports node_id[*]]
set_false_path -hold -from [get_ports node_id[*]]

# clk and ring_clk stay asynchronous in shift. Every chain holds registers of
# one clock, so the functional crossings left are bounded to 1 ns and have
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# test_mode holds each synchronizer's output on its reset pin, so the two
# stages reach no register in shift and their removal is not timed. The
# bypass is proved by formal/reset_bypass.ys.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_clk_reset.stage*/RESETN}]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset.stage*/RESETN}]
