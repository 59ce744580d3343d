read_db build/flow/6_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# the east way 0 data macro turned to R0
set east_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"
      && [[$inst getBBox] xMin] > $east_x} {
    set turned $inst
    set east_x [[$inst getBBox] xMin]
  }
}
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM

# bits 0 and 1 of req_data swapped on the south edge
set first [lindex [[$block findBTerm {req_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {req_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $second_layer {*}$second_rect
odb::dbBox_create $second $first_layer {*}$first_rect

# one scan flop back to a plain flop
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
    foreach pin {CLK D QN} net $nets {
      if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
      }
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    break
  }
}

# the tag macro pushed onto the first data column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set tag $inst
  }
}
set box [$tag getBBox]
$tag setPlacementStatus PLACED
$tag setLocation [expr {[$box xMin] + 2000}] [$box yMin]
$tag setPlacementStatus FIRM

# one cell cut from its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# the mwr_last port register moved 60 um north of its pin
set net [[$block findBTerm mwr_last] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set driver [$iterm getInst]
  }
}
while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
}
set location [$driver getLocation]
$driver setLocation [lindex $location 0] [expr {[lindex $location 1] + 60000}]

file mkdir build/flow/bad
# the lower request store macro moved up to abut the upper one
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend stores $inst
  }
}
lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stores] lower upper
$lower setPlacementStatus PLACED
$lower setLocation [[$lower getBBox] xMin] [expr {[[$upper getBBox] yMin] - [[$lower getBBox] getDY]}]
$lower setPlacementStatus FIRM

write_db build/flow/bad/6_global_place.odb
