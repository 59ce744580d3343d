set platform build/platform
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog build/flow/results/1_synth.v
link_design amu

# scan flops
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]

  # the pin lists differ, so the flop is rebuilt under its own name
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  # SI shares the D net until the chains are stitched, so no scan input
  # floats and the flop keeps its function whatever scan_en does
  [$scan findITerm SI] connect $data
  incr swapped
}
utl::info FLW 101 "swapped $swapped flops to scan flops"

write_db build/flow/1_scan.odb
