# ============================================================================
# eco_synth.tcl    Synthesis of the late change's patched sources
# ============================================================================

# The synthesis script reads rtl/*.sv from its working folder, so it runs
# from the patched copy with every path made absolute first
set flow_dir [file normalize [file dirname [info script]]]
set ::env(BUILD) [file normalize $::env(BUILD)]
cd [file normalize $::env(ECO_SRC)]

if {![llength [glob -nocomplain rtl/*.sv]]} {
  error "eco_synth: no sources in [pwd]/rtl, run make eco-src first"
}
source $flow_dir/synth.tcl
