# ============================================================================
# scan_replace.tcl    Swap flip-flops for scan flip-flops
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "vf_slice"} {
  read_lef $platform/lef/fakeram_256x64.lef
} else {
  read_lef [file dirname $build]/vf_slice/vf_slice.lef
}

read_verilog $build/1_synth.v
link_design $level

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Every DFFHQNx1 becomes the SDFHx1 of its flavor, under the same name and
# on the same D, CLK and QN nets. The reset synchronizers (DFFASRHQNx1) stay
# out of the chains. SI takes the flop's own QN, which adds no wire to the
# placement, until the chains are stitched by location after it.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
  set name        [$inst getName]
  set data        [[$inst findITerm D] getNet]
  set clock       [[$inst findITerm CLK] getNet]
  set output      [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN]  connect $output
  [$scan_inst findITerm SE]  connect $scan_enable
  [$scan_inst findITerm SI]  connect $output
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]] &&
      ![string match DFFASRHQNx1_* [[$inst getMaster] getName]]} {
    puts "Error: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
puts "scan_replace: $replaced flip-flops replaced, $left left without a scan twin"
if {$left} {
  exit 1
}

write_verilog $build/1_scan.v
