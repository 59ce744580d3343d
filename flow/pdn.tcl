read_db build/flow/4_tap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2 and straps on M9, which are the block's supply pins.
# Every rail meets every M9 strap of its net through a stacked via.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# the rails in a pin channel between facing data macros reach the grid only
# through the M9 straps that cross the channel. The straps are therefore set
# 2.7 um either side of the channel centre, a VDD and a VSS strap, and the
# column pitch repeats that for every channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend data $inst
  }
}
set channel_centre {}
foreach west $data {
  foreach east $data {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap > 0 && $gap < 10 * $dbu} {
      lappend channel_centre [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
    }
  }
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set offset [expr {fmod([tcl::mathfunc::min {*}$channel_centre] - 2.7 - $core_left, 10.8)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset $offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# each rail meets a strap through a stack of two cuts a layer. A stack as wide
# as the strap leaves a 1.6 um pad on M3 to M8 at every rail, which closed the
# vertical layers under 30% of the core and gave the router 18,000 shorts on M3.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# macro grid
# pdngen joins a strap layer only to the next layer that crosses it, and M8
# runs parallel to the M2 rails. The M8 straps therefore lie over the macros,
# where there are no rails. Cut pitches of 0.114 um keep the via arrays clear
# of the spacing and GDS wire rules.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
# An M8 strap keeps every other M8 shape 1 um away (edges of 1 um and more),
# so it blanks the M4-to-M9 stacks under a 3.6 um band. At a 10.8 um pitch
# that left a stack on two M4 pins in seven, and the tag macro's pins dropped
# 16.4 mV. At 21.6 um twice as many stacks are built.
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

write_db build/flow/5_pdn.odb
