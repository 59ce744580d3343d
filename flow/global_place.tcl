read_db build/flow/5_pdn.odb
source flow/load.tcl

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# buffer_ports leaves out inputs under case analysis
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# pin channels
# the macro inputs need about five hold buffers each after the clock tree.
# Partial blockages keep each channel between facing data macros at half
# density during global placement. The legalizer takes any blockage as hard,
# so they are removed again before the database is written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend data $inst
  }
}
set blockages {}
foreach west $data {
  foreach east $data {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap > 0 && $gap < 10 * $dbu} {
      set box [$west getBBox]
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$east getBBox] xMin] [$box yMax]]
      $blockage setMaxDensity 50
      lappend blockages $blockage
    }
  }
}
utl::info FLW 601 "[llength $blockages] pin channels at half density"

global_placement -timing_driven -density 0.6

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

global_connect
write_db build/flow/6_global_place.odb
