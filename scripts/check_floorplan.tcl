set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/6_global_place.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

foreach file [list $floorplan_file $placed_file] {
  if {![file exists $file]} {
    puts "FAIL $file does not exist"
    exit 1
  }
}

# starting utilization
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {abs($utilization - 52.0) > 1.0} {
  fail [format "utilization at floorplan is %.1f%%, not 52%%" $utilization]
} else {
  pass [format "utilization at floorplan %.1f%%" $utilization]
}

read_db $placed_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 2.0) > 0.02} {
  fail [format "core is %.2f x %.2f um, a ratio of %.3f instead of 2:1" [microns [$core dx]] [microns [$core dy]] $ratio]
} else {
  pass [format "core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
}

# macros
set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set kinds [lsort [lmap inst $macros {[$inst getMaster] getName}]]
set expected [lsort [concat [lrepeat 2 fakeram7_64x256] [list fakeram7_128x64] [lrepeat 8 fakeram_256x64]]]
if {$kinds ne $expected} {
  fail "macros are $kinds"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fail "macro $name is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# macro orientation and order
set top_gap 0.5
set data_macro [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  set north [expr {[microns [expr {[$core yMax] - [$box yMax]}]] <= $top_gap}]
  if {!$north && [[$inst getMaster] getName] ne "fakeram7_64x256"} {
    fail "macro $name does not stand at the north edge"
  }
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      lassign [lrange [regexp -all -inline {\d+} $name] end-1 end] way column
      dict set data_macro $column $way $inst
      set want [expr {$way == 0 ? "MY" : "R0"}]
      if {$orient ne $want} {
        fail "data macro $name of way $way is $orient, not $want"
      }
    }
    fakeram7_128x64 {
      set tag $inst
      if {$orient ne "R0"} {
        fail "tag macro $name is $orient, not R0"
      }
    }
    fakeram7_64x256 {
      lappend store $inst
      if {$orient ne "MY"} {
        fail "request store macro $name is $orient, not MY"
      }
    }
  }
}
set previous_right [[$tag getBBox] xMax]
set previous "the tag macro"
foreach column {0 1 2 3} {
  if {![dict exists $data_macro $column 0] || ![dict exists $data_macro $column 1]} {
    fail "column $column lacks a macro of each way"
    continue
  }
  set west [[dict get $data_macro $column 0] getBBox]
  set east [[dict get $data_macro $column 1] getBBox]
  set channel [microns [expr {[$east xMin] - [$west xMax]}]]
  if {$channel < 6.0 || $channel > 10.0} {
    fail [format "pin channel of column %d is %.2f um" $column $channel]
  }
  if {[$west xMin] < $previous_right} {
    fail "column $column is not east of $previous"
  }
  set previous_right [$east xMax]
  set previous "column $column"
}
foreach inst $store {
  if {[[$inst getBBox] xMax] > [[$tag getBBox] xMin]} {
    fail "request store macro [$inst getName] is not west of the tag macro"
  }
  set west_channel [microns [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
  if {$west_channel < 14.0} {
    fail [format "request store macro %s leaves %.1f um to the west edge" [$inst getName] $west_channel]
  }
}
if {[llength $store] == 2} {
  lassign [lsort -integer -decreasing -index 1 [lmap inst $store {corners [$inst getBBox]}]] upper lower
  set gap [microns [expr {[lindex $upper 1] - [lindex $lower 3]}]]
  if {[lindex $upper 0] != [lindex $lower 0] || $gap < 0 || $gap > 1.0
      || [microns [expr {[$core yMax] - [lindex $upper 3]}]] > $top_gap} {
    fail "request store macros are not stacked at the north edge"
  }
  # the upper macro's lowest M4 pin sits 48 nm above its edge; wide M4 (the
  # lower macro's obstruction) needs 72 nm, so the two may not abut
  if {$gap < 0.024} {
    fail [format "request store macros stand %.3f um apart, so a pin is nearer than 72 nm to wide M4" $gap]
  }
}
if {$failures == $before} {
  pass "11 macros fixed on the site grid in the core without overlap, orientation and order as planned"
}

# keep-outs
set halo_x [expr {round(1.5 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
set keepouts {}
foreach inst $macros {
  lassign [corners [$inst getBBox]] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $halo_x + 1}] [expr {$y1 - $halo_y + 1}] \
    [expr {$x2 + $halo_x - 1}] [expr {$y2 + $halo_y - 1}]]
}
set rows_in 0
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} {
      incr rows_in
    }
  }
}
if {$rows_in} {
  fail "$rows_in rows reach into a macro keep-out"
} else {
  pass "no row reaches into a macro keep-out"
}

# pins
set south_order {
  req_valid req_ready req_data req_mask req_op req_type req_host req_tag req_addr req_half req_last req_first
  rsp_valid rsp_ready rsp_data rsp_host rsp_tag rsp_status rsp_last
  mrq_valid mrq_ready mrq_addr mrq_id
  mrd_valid mrd_data mrd_id mrd_half
  mwr_valid mwr_ready mwr_addr mwr_data mwr_half mwr_last
}
set south {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
    continue
  }
  regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> bus index
  if {$index eq ""} {
    set index 0
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    fail "port $name has no pin shape"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set position [lsearch -exact $south_order $bus]
  if {$position >= 0} {
    if {[$shape yMin] != [$die yMin] || $layer ni {M5 M7}} {
      fail "port $name is not on the south edge on M5 or M7"
    }
    lappend south [list [expr {([$shape xMin] + [$shape xMax]) / 2}] $position $index $name $layer]
  } else {
    if {[$shape xMin] != [$die xMin] || $layer ni {M4 M6}} {
      fail "port $name is not on the west edge on M4 or M6"
    }
  }
}
set by_place [lmap pin [lsort -integer -index 0 $south] {lindex $pin 3}]
set by_order [lmap pin [lsort -integer -index 1 [lsort -integer -index 2 $south]] {lindex $pin 3}]
if {$by_place ne $by_order} {
  foreach a $by_place b $by_order {
    if {$a ne $b} {
      fail "south edge order breaks at $a, where $b belongs"
      break
    }
  }
}
set layers [lmap pin [lsort -integer -index 0 $south] {lindex $pin 4}]
set repeats 0
foreach a [lrange $layers 0 end-1] b [lrange $layers 1 end] {
  if {$a eq $b} {
    incr repeats
  }
}
if {$repeats} {
  fail "$repeats neighbouring south pins share a layer"
}
pass "[llength $south] south pins, [expr {[llength [$block getBTerms]] - [llength $south] - 2}] west pins, $supply_pins supply pin shapes on M9"

# routing layers
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {$low != [[$tech findLayer M2] getRoutingLevel] || $high != [[$tech findLayer M7] getRoutingLevel]} {
  fail "signal routing layers are levels $low to $high, not M2 to M7"
}
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 2 * $dbu} {
        dict incr strap_layers [[$box getTechLayer] getName]
      }
    }
  }
}
foreach layer [dict keys $strap_layers] {
  if {$layer ni {M1 M2 M8 M9}} {
    fail "supply straps on $layer"
  }
}
foreach layer {M1 M2 M8 M9} {
  if {![dict exists $strap_layers $layer]} {
    fail "no supply straps on $layer"
  }
}
pass "routing layers M2 to M7, supply straps on [lsort [dict keys $strap_layers]]"

# scan flops
set plain {}
set scan 0
set open_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr open_scan
      }
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain [list $inst $master]
  }
}
# the reset synchronizers keep their asynchronous flops, which have no scan
# twin. Each of those must take its reset straight from a reset pin, through
# buffers only.
set reset_nets {}
set pending [lmap port {rst_n csr_rst_n} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set asynchronous 0
foreach entry $plain {
  lassign $entry inst master
  set reset [$inst findITerm RESETN]
  if {[string match DFFASRHQN* $master] && [$reset getNet] in $reset_nets} {
    incr asynchronous
  } else {
    fail "[$inst getName] ($master) is not a scan flop"
  }
}
if {$open_scan} {
  fail "$open_scan scan pins are unconnected"
}
if {$scan == 0} {
  fail "no scan flops"
}
pass "$scan scan flops, $asynchronous reset synchronizer flops"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
