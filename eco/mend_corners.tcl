# Corner spacing of the routed patch, mended on the spliced database. The
# router in the patch's own session does not keep its 20 nm corner-to-corner
# spacing from the held nets' special wires. Where both nets are routed
# together it extends its own shape along the track until it runs beside the
# other shape's corner, which turns the corner into a side-by-side run at the
# track spacing; 1.1's wires have that at the same pins. The mend does the
# same for each marker of the router's checker, run on the spliced database
# in a session of its own, between a patch net and a held net, and between
# two patch nets, of which the router left one in a route where kept wires
# stood beside them.
set routed_db $::env(ECO_ROUTED_DB)
set report $::env(ECO_CHECK_REPORT)
set net_list $::env(ECO_NETS)
set mended_db $::env(ECO_MENDED_DB)

source eco/guard.tcl
source eco/wires.tcl
read_db $routed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

set patch [read_names $net_list]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1851 "mend: net $name of a marker is not in $::routed_db"
  }
  return $net
}

# boxes of a net's wire on a layer, vias as their pads
proc layer_boxes {net layer} {
  set boxes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [$::tech findVia $name]
      if {$via eq "NULL"} {
        set via [$::block findVia $name]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[lindex $shape 0] eq $layer} {
      lappend boxes [lrange $shape 1 4]
    }
  }
  return $boxes
}

proc box_with_corner {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {($x == $x1 || $x == $x2) && ($y == $y1 || $y == $y2)} {
      return $box
    }
  }
  return ""
}

# corner-spacing markers at patch nets; the first patch net named grows
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set markers {}
set type ""
set sources {}
foreach line $lines {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
    set sources [lmap source [regexp -all -inline {net:\S+} $text] {string map {\\ {}} [string range $source 4 end]}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    if {$type ne "Corner Spacing"} {
      continue
    }
    set at_patch [lmap source $sources {expr {[dict exists $patch $source] ? $source : [continue]}}]
    if {[llength $at_patch] == 0} {
      continue
    }
    if {[llength $sources] != 2} {
      utl::error FLW 1852 "mend: a corner-spacing marker at ($x1, $y1) on $layer has sources $sources"
    }
    lassign $sources first second
    lappend markers [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] \
      [expr {[dict exists $patch $first] ? $first : $second}] [expr {[dict exists $patch $first] ? $second : $first}]]
  }
}

# extensions
# The held corner and the patch shape's corner are opposite corners of the
# marker. The patch shape grows along its track until it passes the held
# corner by one unit, which needs the two shapes to lie at least one spacing
# apart across the track.
set extensions {}
foreach marker $markers {
  lassign $marker layer_name x1 y1 x2 y2 patch_name held_name
  set layer [$tech findLayer $layer_name]
  set patch_net [find_net $patch_name]
  set held_boxes [layer_boxes [find_net $held_name] $layer_name]
  set patch_boxes [layer_boxes $patch_net $layer_name]
  set found ""
  foreach {hx hy px py} [list $x1 $y1 $x2 $y2 $x2 $y2 $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y1 $x1 $y2] {
    set held_box [box_with_corner $held_boxes $hx $hy]
    set patch_box [box_with_corner $patch_boxes $px $py]
    if {$held_box ne "" && $patch_box ne ""} {
      set found [list $hx $hy $px $py $patch_box $held_box]
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 1853 "mend: no held corner of $held_name and patch corner of $patch_name at the marker ($x1, $y1) on $layer_name"
  }
  lassign $found hx hy px py patch_box held_box
  lassign $patch_box bx1 by1 bx2 by2
  lassign $held_box hx1 hy1 hx2 hy2
  set spacing [$layer getSpacing]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    if {abs($hy - $py) < $spacing} {
      utl::error FLW 1854 "mend: $patch_name and $held_name at ($x1, $y1) on $layer_name lie closer than one spacing across the track"
    }
    set extension [list [expr {min($bx1, $hx2 - 1)}] $by1 [expr {max($bx2, $hx1 + 1)}] $by2]
  } else {
    if {abs($hx - $px) < $spacing} {
      utl::error FLW 1854 "mend: $patch_name and $held_name at ($x1, $y1) on $layer_name lie closer than one spacing across the track"
    }
    set extension [list $bx1 [expr {min($by1, $hy2 - 1)}] $bx2 [expr {max($by2, $hy1 + 1)}]]
  }
  dict lappend extensions $patch_name [list $layer_name {*}$extension]
  utl::info FLW 1855 [format "mend: %s beside the corner of %s at (%.3f, %.3f) on %s grows to %s" $patch_name $held_name \
    [expr {$hx / double($units)}] [expr {$hy / double($units)}] $layer_name [lmap value $extension {format %.3f [expr {$value / double($units)}]}]]
}

# each extension is written as a patch of the net's wire, a path of one
# point at the box's centre with the box as its rectangle
dict for {name boxes} $extensions {
  set net [find_net $name]
  set lines [wire_operations [$net getWire]]
  set id 1000000
  foreach box $boxes {
    lassign $box layer_name x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    lappend lines "path $layer_name ROUTED" "point $x $y [incr id]" "rect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]"
  }
  odb::dbWire_destroy [$net getWire]
  encode_wire $net $lines
}

write_db $mended_db
utl::info FLW 1856 "mend: [llength $markers] corner-spacing markers at patch nets, [dict size $extensions] nets extended, written to $mended_db"
