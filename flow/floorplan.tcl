read_db build/flow/1_scan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / 0.52}]

# the height is a whole number of row pairs so that both rails end on the edge
set row_height 0.27
set core_height [expr {round(sqrt($core_area / 2.0) / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {2 * $core_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 201 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# the block keeps the signal layers for the later stages and the checks
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]

# macros by kind
set request_store {}
set tags {}
set data {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend request_store $inst }
    fakeram7_128x64 { lappend tags $inst }
    fakeram_256x64 { lappend data $inst }
  }
}
if {[llength $request_store] != 2 || [llength $tags] != 1 || [llength $data] != 8} {
  utl::error FLW 202 "expected 2 request store, 1 tag and 8 data macros,\
    found [llength $request_store], [llength $tags] and [llength $data]"
}

# data macros by way and column
# the last two numbers in a data macro's name are its way and its column,
# and the macros of one way must share their enable
set data_macro [dict create]
foreach inst $data {
  lassign [lrange [regexp -all -inline {\d+} [$inst getName]] end-1 end] way column
  dict set data_macro $way $column $inst
  dict lappend way_enable $way [[$inst findITerm ce_in] getNet]
}
foreach way {0 1} {
  if {![dict exists $data_macro $way] || [lsort [dict keys [dict get $data_macro $way]]] ne {0 1 2 3}} {
    utl::error FLW 203 "data macros do not form two ways of columns 0 to 3"
  }
  if {[llength [lsort -unique [dict get $way_enable $way]]] != 1} {
    utl::error FLW 204 "the data macros of way $way do not share one enable"
  }
}

proc to_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# data columns along the north edge
# column c holds bits 64c to 64c+63 of both ways. Way 0 is mirrored so that
# the pair faces a shared pin channel, and neighbouring pairs stand back to back.
# The column pitch is four M9 strap pitches, so the power grid can give every
# pin channel the same pair of straps.
lassign [size [lindex $data 0]] data_width data_height
set pin_channel 8.0
set column_pitch 43.2
set back_gap [expr {$column_pitch - 2 * $data_width - $pin_channel}]
# place_macro puts the pins on the M4 tracks, which moves a macro by up to
# half a track, so each starts a little below the edge
set data_y [expr {$core_top - $data_height - 0.05}]
set columns_left [to_grid [expr {$core_right - 4 * $column_pitch + $back_gap - 1.08}] $site_width]
foreach column {0 1 2 3} {
  set x [expr {$columns_left + $column * $column_pitch}]
  place_macro -macro_name [[dict get $data_macro 0 $column] getName] -location [list $x $data_y] -orientation MY
  set x [to_grid [expr {$x + $data_width + $pin_channel + $site_width - 1e-6}] $site_width]
  place_macro -macro_name [[dict get $data_macro 1 $column] getName] -location [list $x $data_y] -orientation R0
}

# tag macro west of the columns, pins towards the line table
set tag [lindex $tags 0]
lassign [size $tag] tag_width tag_height
set tag_x [to_grid [expr {$columns_left - $back_gap - $tag_width}] $site_width]
set tag_y [expr {$core_top - $tag_height - 0.05}]
place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation R0

# request store at the west side
# both macros are mirrored so that their pins face east towards the ingress.
# The 15 um channel to the west edge holds the register port and synchronizers.
# The two stand 0.48 um (ten M4 tracks) apart. Abutted, the upper macro's
# lowest pin lay 48 nm from the lower macro's M4 obstruction, where wide M4
# needs 72 nm: the router left a spacing marker there in two passes.
lassign [size [lindex $request_store 0]] store_width store_height
set store_x [to_grid [expr {$core_left + 15.0 + $site_width - 1e-6}] $site_width]
set store_gap 0.48
set y [expr {$core_top - 0.05 + $store_gap}]
foreach name [lsort [lmap inst $request_store {$inst getName}]] {
  set y [expr {$y - $store_height - $store_gap}]
  place_macro -macro_name $name -location [list $store_x $y] -orientation MY
}
set ingress_gap [expr {$tag_x - $store_x - $store_width}]
if {$ingress_gap < 8.0} {
  utl::error FLW 205 [format "only %.1f um between request store and tag macro" $ingress_gap]
}
utl::info FLW 206 [format "ingress channel %.1f um wide" $ingress_gap]

foreach inst [concat $request_store $tags $data] {
  $inst setPlacementStatus FIRM
}

write_db build/flow/2_floorplan.odb
