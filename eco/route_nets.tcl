set patched_def [expr {[info exists ::env(ECO_DEF)] ? $::env(ECO_DEF) : "build/eco/patched.def"}]
set net_list [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : "build/eco/patch_nets.txt"}]
set wire_file [expr {[info exists ::env(ECO_WIRES)] ? $::env(ECO_WIRES) : "build/eco/patch_wires.txt"}]
set work [expr {[info exists ::env(ECO_WORK)] ? $::env(ECO_WORK) : "build/eco/route"}]
set protected_list [expr {[info exists ::env(ECO_PROTECTED)] ? $::env(ECO_PROTECTED) : "build/eco/protected_nets.txt"}]
set clock_list [expr {[info exists ::env(ECO_CLOCK_NETS)] ? $::env(ECO_CLOCK_NETS) : "build/eco/clock_nets.txt"}]
set kept_file [expr {[info exists ::env(ECO_KEPT_WIRES)] ? $::env(ECO_KEPT_WIRES) : "build/eco/kept_wires.txt"}]
set cell_list [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "build/eco/patch_cells.txt"}]

set began [clock milliseconds]
source eco/guard.tcl
source eco/wires.tcl
file mkdir $work [file dirname $wire_file]
file delete $wire_file $work/drc.rpt

# The scratch session starts from a DEF of the patched database, which the
# patched database's own session writes. Started from the .odb, the router
# finished the toy patch with no marker and then stopped with "Error: out of
# memory" before it returned.
set platform build/platform
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a
    asap7sc7p5t_28_SL_1x_220121a fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $patched_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# patch nets
set channel [open $net_list]
set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
set channel [open $kept_file]
set kept {}
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    dict set kept [lindex $line 1] [lrange $line 2 end]
  }
}
close $channel
set patch {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1801 "patch net $name is not in $patched_def"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 1802 "patch net $name is special or a supply net"
  }
  if {([$net getWire] ne "NULL") != [dict exists $kept $name] || [llength [$net getSWires]] > 0} {
    utl::error FLW 1803 "patch net $name [expr {[dict exists $kept $name] ? {keeps no wire} : {has wires already}}]"
  }
  dict set patch $name $net
}
if {[dict size $patch] == 0} {
  utl::error FLW 1804 "no patch net in $net_list"
}
dict for {name entry} $kept {
  if {![dict exists $patch $name]} {
    utl::error FLW 1831 "kept net $name is not a patch net"
  }
}

# kept wires
# A kept net's wire, less its pin and the gaps beside it, and the pins that
# the wire serves go to a held net of its own. The net keeps only its new
# pins, or the repeater's, and a port on the pin, which the router joins; the
# splice puts the kept wire back whole.
proc clip_interval {low high cut_low cut_high} {
  if {$high <= $cut_low || $low >= $cut_high} {
    return [list [list $low $high]]
  }
  set parts {}
  if {$low < $cut_low} {
    lappend parts [list $low $cut_low]
  }
  if {$high > $cut_high} {
    lappend parts [list $cut_high $high]
  }
  return $parts
}

set kept_index 0
set kept_pins {}
set kept_held {}
set kept_gaps {}
dict for {name entry} $kept {
  lassign $entry kind layer_name axis track width pin_low pin_high trim_low trim_high keep_outs keep
  set net [dict get $patch $name]
  set layer [$tech findLayer $layer_name]
  set held_net [odb::dbNet_create $block eco12_kept_held_$kept_index]
  set swire [odb::dbSWire_create $held_net ROUTED]
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    lassign $shape shape_layer x1 y1 x2 y2
    set parts [list [list $x1 $y1 $x2 $y2]]
    if {$shape_layer eq $layer_name} {
      if {$axis eq "x" && $y1 < $track && $y2 > $track} {
        set parts [lmap part [clip_interval $x1 $x2 $trim_low $trim_high] {list [lindex $part 0] $y1 [lindex $part 1] $y2}]
      } elseif {$axis eq "y" && $x1 < $track && $x2 > $track} {
        set parts [lmap part [clip_interval $y1 $y2 $trim_low $trim_high] {list $x1 [lindex $part 0] $x2 [lindex $part 1]}]
      }
    }
    foreach part $parts {
      odb::dbSBox_create $swire [$tech findLayer $shape_layer] {*}$part NONE
    }
  }
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $keep} {
      $iterm connect $held_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $held_net
  }
  odb::dbWire_destroy [$net getWire]
  $held_net setSpecial
  set bterm [odb::dbBTerm_create $net eco12_kept_pin_$kept_index]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {$width / 2}]
  if {$axis eq "x"} {
    set box [list $pin_low [expr {$track - $half}] $pin_high [expr {$track + $half}]]
  } else {
    set box [list [expr {$track - $half}] $pin_low [expr {$track + $half}] $pin_high]
  }
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
  dict set kept_pins $name [list $layer_name {*}$box]
  dict set kept_held $name $held_net
  foreach interval $keep_outs {
    lassign $interval low high
    if {$axis eq "x"} {
      lappend kept_gaps [list $layer $low [expr {$track - $half}] $high [expr {$track + $half}]]
    } else {
      lappend kept_gaps [list $layer [expr {$track - $half}] $low [expr {$track + $half}] $high]
    }
  }
  incr kept_index
}
utl::info FLW 1833 "route: [dict size $kept] patch nets keep their wires and are routed to a pin on them"

# hold every other net
# Each held net's wire becomes special wires, segments and patches as boxes
# and vias as via boxes, and the net is marked special: the router then
# treats them as fixed shapes and routes nothing but the patch nets.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $patch [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        } elseif {[$block findVia $name] ne "NULL"} {
          utl::error FLW 1805 "via $name of net [$net getName] is both a technology and a block via"
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
set nets [llength [$block getNets]]
utl::info FLW 1806 [format "route: %d nets held as special wires (%d shapes), %d patch nets, %.1f s" \
  $held $held_shapes [dict size $patch] [expr {([clock milliseconds] - $began) / 1000.0}]]

# keep-outs beside the tightest start paths
# A new wire beside, over or under a held net adds to its coupling. On the
# start paths whose floor is their own slack, that alone took the worst
# endpoint 0.006 ps under its floor, so the patch's wires keep one track
# away from those nets on their own layer and do not cross them on the
# layers next to it. M2 is left open for the pins of new cells.
set channel [open $protected_list]
set protected_names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
set routing_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend routing_layers [$tech findLayer $name]
}
# one track beside a box on its own layer
proc track_keep_out {layer x1 y1 x2 y2} {
  set pitch [$layer getPitch]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    odb::dbObstruction_create $::block $layer $x1 [expr {$y1 - $pitch}] $x2 [expr {$y2 + $pitch}]
  } else {
    odb::dbObstruction_create $::block $layer [expr {$x1 - $pitch}] $y1 [expr {$x2 + $pitch}] $y2
  }
}

set keep_outs 0
foreach name $protected_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1815 "protected net $name is not in $patched_def"
  }
  if {[dict exists $kept_held $name]} {
    set net [dict get $kept_held $name]
  } elseif {[dict exists $patch $name]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set index [lsearch -exact $routing_layers $layer]
      if {$index < 0} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$index > 0} {
        track_keep_out $layer $x1 $y1 $x2 $y2
        incr keep_outs
      }
      foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$neighbour >= 1 && $neighbour < [llength $routing_layers]} {
          odb::dbObstruction_create $block [lindex $routing_layers $neighbour] $x1 $y1 $x2 $y2
          incr keep_outs
        }
      }
    }
  }
}
utl::info FLW 1816 "route: [llength $protected_names] protected nets, $keep_outs keep-out boxes"

# keep-outs beside the other clock nets, on their own layer only
set channel [open $clock_list]
set clock_names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
set protected_set {}
foreach name $protected_names {
  dict set protected_set $name 1
}
set clock_keep_outs 0
set clock_obstructions {}
foreach name $clock_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1817 "clock net $name is not in $patched_def"
  }
  if {[dict exists $protected_set $name]} {
    continue
  }
  if {[dict exists $kept_held $name]} {
    set net [dict get $kept_held $name]
  } elseif {[dict exists $patch $name]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[lsearch -exact $routing_layers $layer] < 1} {
        continue
      }
      lappend clock_obstructions [track_keep_out $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr clock_keep_outs
    }
  }
}
utl::info FLW 1818 "route: [llength $clock_names] clock nets, $clock_keep_outs keep-out boxes beside those off the tightest paths"

# none of those over a new cell
# Over a new cell a clock's keep-out can close the M3 tracks of its pins: an
# AND3x1 under the keep-out of clknet_leaf_166_clk_regs kept its output and
# an input shorted on one M2 track for 30 passes.
set new_cells {}
set channel [open $cell_list]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "added"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      utl::error FLW 1836 "new cell [lindex $line 1] is not in $patched_def"
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set band [expr {[$box yMin] / 5000}]} {$band <= [$box yMax] / 5000} {incr band} {
      dict lappend new_cells $band $cell
    }
  }
}
close $channel
set cleared_clock_keep_outs 0
foreach obstruction $clock_obstructions {
  set box [$obstruction getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set over 0
  for {set band [expr {$y1 / 5000}]} {$band <= $y2 / 5000 && !$over} {incr band} {
    if {![dict exists $new_cells $band]} {
      continue
    }
    foreach cell [dict get $new_cells $band] {
      lassign $cell cx1 cy1 cx2 cy2
      if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
        set over 1
        break
      }
    }
  }
  if {$over} {
    odb::dbObstruction_destroy $obstruction
    incr cleared_clock_keep_outs
  }
}
utl::info FLW 1837 "route: $cleared_clock_keep_outs clock keep-out boxes over new cells taken away"

# no keep-out over a kept net's pin on its own layer
set cleared_keep_outs 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict for {name pin} $kept_pins {
    lassign $pin layer_name x1 y1 x2 y2
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] < $x2 && [$box xMax] > $x1
        && [$box yMin] < $y2 && [$box yMax] > $y1} {
      odb::dbObstruction_destroy $obstruction
      incr cleared_keep_outs
      break
    }
  }
}
utl::info FLW 1834 "route: $cleared_keep_outs keep-out boxes over the pins of kept nets taken away"

# the middle of each gap beside a kept net's pin
foreach gap $kept_gaps {
  odb::dbObstruction_create $block {*}$gap
}
utl::info FLW 1835 "route: [llength $kept_gaps] keep-outs in the gaps beside the pins of kept nets"

# route
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
# The release run of the earlier route reached no marker after 15 passes; a
# marker that the router can not mend would keep it going for 64.
detailed_route -output_drc $work/drc.rpt -drc_report_iter_step 5 -droute_end_iter 40 -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::info FLW 1807 "route: the router left $markers markers"

# A marker against a keep-out alone, or between a kept net and its own held
# wire, is not in the spliced layout, which the router's checker judges after
# the splice. Any other marker stops the stage.
if {$markers != 0} {
  set channel [open $work/drc.rpt]
  set report [split [read $channel] "\n"]
  close $channel
  set own_held {}
  dict for {name held_net} $kept_held {
    dict set own_held [lsort [list net:$name net:[$held_net getName]]] 1
  }
  set between_nets 0
  foreach line $report {
    if {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set marker_nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
      if {[dict exists $own_held $marker_nets] && ![string match "*obstruction*" $text] && ![string match "*inst:*" $text]} {
        continue
      }
      if {[llength $marker_nets] != 1 || ![string match "*obstruction*" $text]} {
        incr between_nets
      }
    }
  }
  if {$between_nets > 0} {
    utl::error FLW 1808 "route: $between_nets of $markers markers left by the router are not against keep-outs, listed in $work/drc.rpt"
  }
  utl::warn FLW 1819 "route: $markers markers left by the router against keep-outs alone, listed in $work/drc.rpt"
}

# wiring of the patch nets
# Each net's operations are written in order with their junction numbers,
# which the splice maps to the numbers of the new wire, and its shapes after
# them, which the splice compares with the wire that it writes.
set block_vias {}
set channel [open $wire_file w]
dict for {name net} $patch {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1809 "route: patch net $name has no wire after the route"
  }
  puts $channel [list net $name]
  foreach line [wire_operations $wire] {
    if {[lindex $line 0] eq "via"} {
      dict set block_vias [lindex $line 1] [$block findVia [lindex $line 1]]
    }
    puts $channel $line
  }
  foreach shape [lsort [wire_shapes $wire]] {
    puts $channel "shape $shape"
  }
  puts $channel "end"
}

# block vias that the router made, with their boxes and any generation parameters
dict for {name via} $block_vias {
  set line "block_via $name"
  if {[$via hasParams]} {
    set params [$via getViaParams]
    append line " rule [[$via getViaGenerateRule] getName] params"
    foreach getter {getBottomLayer getCutLayer getTopLayer} {
      append line " [[$params $getter] getName]"
    }
    foreach getter {getXCutSize getYCutSize getXCutSpacing getYCutSpacing getXTopEnclosure getYTopEnclosure
        getXBottomEnclosure getYBottomEnclosure getNumCutRows getNumCutCols getXOrigin getYOrigin
        getXTopOffset getYTopOffset getXBottomOffset getYBottomOffset} {
      append line " [$params $getter]"
    }
  }
  puts $channel $line
  foreach box [$via getBoxes] {
    puts $channel "via_box $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel

set seconds [expr {([clock milliseconds] - $began) / 1000.0}]
utl::info FLW 1813 "route: nets routed: [dict keys $patch]"
utl::info FLW 1814 [format "route: %d of %d nets routed (%.4f%%), %d markers, %d block vias, %.1f s of wall time, wiring in %s" \
  [dict size $patch] $nets [expr {100.0 * [dict size $patch] / $nets}] $markers [dict size $block_vias] $seconds $wire_file]
