# ============================================================================
# view.tcl    Timing views of a two-level test design, and its flat latency
# ============================================================================

# STEP=block writes the block's view, STEP=level the level's view on it,
# each also as write_timing_model gives it alone (.raw.lib), and STEP=flat
# the LATENCY lines of both levels read flat. OUT is the output folder.
source flow/timing_view.tcl
source scripts/register_latency.tcl

set out  $::env(OUT)
set step $::env(STEP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib

proc constrain {} {
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

switch $step {
  block {
    read_verilog tests/timing_view/tv_block.v
    link_design tv_block
    constrain
    write_timing_model -library_name tv_block_raw -cell_name tv_block $out/tv_block.raw.lib
    write_level_view tv_block tv_block $out/tv_block.lib {}
  }
  level {
    read_liberty $out/tv_block.lib
    read_verilog tests/timing_view/tv_level.v
    link_design tv_level
    constrain
    write_timing_model -library_name tv_level_raw -cell_name tv_level $out/tv_level.raw.lib
    write_level_view tv_level tv_level $out/tv_level.lib [list $out/tv_block.lib]
  }
  flat {
    read_verilog tests/timing_view/tv_block.v
    read_verilog tests/timing_view/tv_level.v
    link_design tv_level
    constrain
    unset_timing_derate
    foreach clock {clk ring_clk} {
      print_register_latency $clock u_block
    }
  }
  default {
    error "STEP must be block, level or flat"
  }
}
