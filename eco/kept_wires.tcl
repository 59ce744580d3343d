set cones_db [expr {[info exists ::env(ECO_CONES_DB)] ? $::env(ECO_CONES_DB) : "build/eco/15_cones.odb"}]
set kept_list [expr {[info exists ::env(ECO_KEPT_NETS)] ? $::env(ECO_KEPT_NETS) : "build/eco/kept_nets.txt"}]
set kept_file [expr {[info exists ::env(ECO_KEPT_WIRES)] ? $::env(ECO_KEPT_WIRES) : "build/eco/kept_wires.txt"}]
set patched_db [expr {[info exists ::env(ECO_PATCHED_DB)] ? $::env(ECO_PATCHED_DB) : "build/eco/15_patch.odb"}]
set patched_def [expr {[info exists ::env(ECO_DEF)] ? $::env(ECO_DEF) : "build/eco/15_patch.def"}]

source eco/guard.tcl
source eco/wires.tcl
read_db $cones_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

file mkdir build/eco/reports
set report [open build/eco/reports/kept_wires.rpt w]
proc say {line} {
  utl::info FLW 2501 $line
  puts $::report $line
  flush $::report
}

# sizes along a wire, in database units
# The router reaches a kept wire at a pin cut out of it. Beyond each end of
# the pin the held wire stops after a gap, whose middle is kept out, so that
# no other shape fits into it while the pin's and the held wire's ends stay
# clear of the keep-out by more than the end-of-line rules. A pin that
# touched the held wire, or a keep-out that touched the pin, left markers
# that the router could not mend.
set pin_length [expr {round(0.2 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set keep_out [expr {round(0.1 * $dbu)}]
set gap [expr {2 * $clearance + $keep_out}]
set margin [expr {round(0.1 * $dbu)}]
set window_margin [expr {round(0.05 * $dbu)}]

# groups
# each path of a wire's operations with the lines that follow it, and its
# geometry: nodes {x y layer} and segments {layer x1 y1 x2 y2}
proc via_layers {name} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} {
    set via [$::block findVia $name]
  }
  if {$via eq "NULL"} {
    utl::error FLW 2502 "no via $name"
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc group_geometry {lines} {
  set layer [lindex $lines 0 1]
  set nodes {}
  set segments {}
  set points 0
  set previous ""
  foreach line [lrange $lines 1 end] {
    switch -- [lindex $line 0] {
      point - point_ext {
        set point [lrange $line 1 2]
        if {$previous ne ""} {
          lappend segments [list $layer {*}$previous {*}$point]
        }
        lappend nodes [list {*}$point $layer]
        set previous $point
        incr points
      }
      via - tech_via {
        set other [lsearch -inline -not -exact [via_layers [lindex $line 1]] $layer]
        lappend nodes [list {*}$previous $other]
        set layer $other
      }
    }
  }
  list $nodes $segments $points
}

proc wire_groups {name lines} {
  set groups {}
  set current {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      path {
        if {[llength $current] > 0} {
          lappend groups $current
        }
        set current [list $line]
      }
      junction - short {
        utl::error FLW 2503 "net $name branches from a junction, which the cut and the tap do not read"
      }
      iterm - bterm {}
      default {
        lappend current $line
      }
    }
  }
  if {[llength $current] > 0} {
    lappend groups $current
  }
  return $groups
}

proc on_segment {node segment} {
  lassign $node x y layer
  lassign $segment segment_layer x1 y1 x2 y2
  expr {$layer eq $segment_layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
    && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}

proc groups_touch {a b} {
  lassign $a nodes_a segments_a
  lassign $b nodes_b segments_b
  foreach node $nodes_a {
    if {$node in $nodes_b} {
      return 1
    }
    foreach segment $segments_b {
      if {[on_segment $node $segment]} {
        return 1
      }
    }
  }
  foreach node $nodes_b {
    foreach segment $segments_a {
      if {[on_segment $node $segment]} {
        return 1
      }
    }
  }
  return 0
}

proc adjacency {geometries} {
  set count [llength $geometries]
  set adjacent [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set adjacent $i {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[groups_touch [lindex $geometries $i] [lindex $geometries $j]]} {
        dict lappend adjacent $i $j
        dict lappend adjacent $j $i
      }
    }
  }
  return $adjacent
}

# groups reached from a set, with the group each was reached from
proc reach {adjacent starts} {
  set previous {}
  foreach start $starts {
    dict set previous $start -1
  }
  set work $starts
  while {[llength $work] > 0} {
    set group [lindex $work 0]
    set work [lrange $work 1 end]
    foreach other [dict get $adjacent $group] {
      if {![dict exists $previous $other]} {
        dict set previous $other $group
        lappend work $other
      }
    }
  }
  return $previous
}

# groups with a node inside a box on one of the layers
proc groups_at {geometries box layers} {
  lassign $box x1 y1 x2 y2
  set found {}
  set index 0
  foreach geometry $geometries {
    foreach node [lindex $geometry 0] {
      lassign $node x y layer
      if {$layer in $layers && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend found $index
        break
      }
    }
    incr index
  }
  return $found
}

proc iterm_box {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_layers {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# a straight segment of one group as {layer axis track low high low_line
# high_line}, the axis being the coordinate along it; empty if the group is
# not one straight segment on a routing layer of the list
proc straight_segment {lines layers} {
  set head [lrange $lines 0 end-2]
  if {[lindex $lines 0 0] ne "path" || [llength $head] > 2
      || ([llength $head] == 2 && [lindex $head 1 0] ne "rule")} {
    return ""
  }
  set layer [lindex $lines 0 1]
  if {$layer ni $layers} {
    return ""
  }
  set first [lindex $lines end-1]
  set second [lindex $lines end]
  if {[lindex $first 0] ni {point point_ext} || [lindex $second 0] ni {point point_ext}} {
    return ""
  }
  lassign [lrange $first 1 2] x1 y1
  lassign [lrange $second 1 2] x2 y2
  if {$y1 == $y2 && $x1 != $x2} {
    set axis x
    set track $y1
    set ends [list $x1 $first $x2 $second]
  } elseif {$x1 == $x2 && $y1 != $y2} {
    set axis y
    set track $x1
    set ends [list $y1 $first $y2 $second]
  } else {
    return ""
  }
  lassign $ends a line_a b line_b
  if {$a < $b} {
    return [list $layer $axis $track $a $b $line_a $line_b $head]
  }
  list $layer $axis $track $b $a $line_b $line_a $head
}

# the nodes of every group but one
proc other_nodes {geometries index} {
  set nodes {}
  set k 0
  foreach geometry $geometries {
    if {$k != $index} {
      lappend nodes {*}[lindex $geometry 0]
    }
    incr k
  }
  return $nodes
}

# the place on a segment nearest a wanted coordinate where an interval of a
# half-length fits clear of the segment's ends and of the nodes of the other
# groups on it; empty where none fits
proc clear_place {segment other_nodes half wanted} {
  lassign $segment layer axis track low high
  set forbidden {}
  foreach node $other_nodes {
    lassign $node x y node_layer
    if {$node_layer ne $layer} {
      continue
    }
    set along [expr {$axis eq "x" ? $x : $y}]
    set across [expr {$axis eq "x" ? $y : $x}]
    if {$across == $track && $along > $low && $along < $high} {
      lappend forbidden $along
    }
  }
  set room [expr {$half + $::margin}]
  set intervals [list [list [expr {$low + $room}] [expr {$high - $room}]]]
  foreach point $forbidden {
    set next {}
    foreach interval $intervals {
      lassign $interval a b
      if {$point + $room <= $a || $point - $room >= $b} {
        lappend next $interval
        continue
      }
      if {$point - $room > $a} {
        lappend next [list $a [expr {$point - $room}]]
      }
      if {$point + $room < $b} {
        lappend next [list [expr {$point + $room}] $b]
      }
    }
    set intervals $next
  }
  set best ""
  set best_distance inf
  foreach interval $intervals {
    lassign $interval a b
    if {$a > $b} {
      continue
    }
    set place [expr {min(max($wanted, $a), $b)}]
    if {abs($place - $wanted) < $best_distance} {
      set best $place
      set best_distance [expr {abs($place - $wanted)}]
    }
  }
  return $best
}

# shapes of a set of groups, drawn on a scratch net
set scratch [odb::dbNet_create $block eco12_kept_scratch]
proc groups_shapes {groups} {
  set lines [concat {*}$groups]
  set wire [encode_wire $::scratch $lines]
  set shapes [wire_shapes $wire]
  odb::dbWire_destroy $wire
  return $shapes
}

proc layer_width {layer} {
  [find_layer $layer] getWidth
}

set entries {}
# a kept net's pin, the stretch of wire that its held net loses, and the
# keep-outs in the gaps, along the track
proc add_entry {net kind segment width pin_low pin_high sides keep} {
  lassign $segment layer axis track
  set trim_low $pin_low
  set trim_high $pin_high
  set keep_outs {}
  if {"low" in $sides} {
    set trim_low [expr {$pin_low - $::gap}]
    lappend keep_outs [list [expr {$pin_low - $::clearance - $::keep_out}] [expr {$pin_low - $::clearance}]]
  }
  if {"high" in $sides} {
    set trim_high [expr {$pin_high + $::gap}]
    lappend keep_outs [list [expr {$pin_high + $::clearance}] [expr {$pin_high + $::clearance + $::keep_out}]]
  }
  lappend ::entries [list kept [$net getName] $kind $layer $axis $track $width $pin_low $pin_high \
    $trim_low $trim_high $keep_outs $keep]
}

set channel [open $kept_list]
set kept [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel

set signal_layers {M2 M3 M4 M5 M6 M7}
set clock_layers {M3 M4 M5 M6 M7}
set cut_count 0
set tap_count 0
set rerouted {}

foreach item $kept {
  set rest [lassign $item name kind]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 2504 "kept net $name is not in $cones_db or has no wire"
  }
  set lines [wire_operations [$net getWire]]
  set groups [wire_groups $name $lines]
  set geometries [lmap group $groups {group_geometry $group}]
  set old_shapes [lsort [wire_shapes [$net getWire]]]

  if {$kind eq "cut"} {
    # cut at the repeater
    # The port net's wire is split where its repeater sits: the piece from
    # the driver stays on the start net and the piece to the port goes to the
    # repeater's output net, with a window taken out of one straight segment
    # next to the repeater.
    set repeater NULL
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match eco12_port_*_buffer_1 [[$iterm getInst] getName]]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq "NULL" || $driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      utl::error FLW 2505 "port net $name is not one driver and one port repeater"
    }
    set output [[$repeater findITerm Y] getNet]
    if {[llength [$output getBTerms]] != 1 || [llength [$output getITerms]] != 1 || [$output getWire] ne "NULL"} {
      utl::error FLW 2506 "the output net of [$repeater getName] is not one port without wires"
    }
    set bterm [lindex [$output getBTerms] 0]
    set starts [groups_at $geometries [iterm_box $driver] [pin_layers $driver]]
    set ends {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend ends {*}[groups_at $geometries [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          [list [[$box getTechLayer] getName]]]
      }
    }
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      utl::error FLW 2507 "the wire of $name reaches [expr {[llength $starts] ? {no port} : {no driver pin}}]"
    }
    set previous [reach [adjacency $geometries] $starts]
    set route {}
    foreach end $ends {
      if {[dict exists $previous $end]} {
        for {set group $end} {$group >= 0} {set group [dict get $previous $group]} {
          lappend route $group
        }
        break
      }
    }
    if {[llength $route] == 0} {
      utl::error FLW 2508 "the wire of $name does not join its driver to [$bterm getName]"
    }

    set box [$repeater getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost inf
    foreach index $route {
      set segment [straight_segment [lindex $groups $index] $signal_layers]
      if {$segment eq ""} {
        continue
      }
      lassign $segment layer axis track
      set extent [expr {$axis eq "x" ? [$box getDX] : [$box getDY]}]
      set half [expr {$extent / 2 + $window_margin}]
      set reach [expr {$half + $pin_length + $gap}]
      set others [other_nodes $geometries $index]
      set wanted [expr {$axis eq "x" ? $center_x : $center_y}]
      set place [clear_place $segment $others $reach $wanted]
      if {$place eq ""} {
        continue
      }
      set cost [expr {abs($place - $wanted) + abs($track - ($axis eq "x" ? $center_y : $center_x))}]
      if {$cost < $best_cost} {
        set best [list $index $segment $place $half]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 2509 "no straight segment of $name on its route has room for a cut"
    }
    lassign $best index segment place half
    lassign $segment layer axis track low high low_line high_line head
    if {[llength $head] > 1} {
      utl::error FLW 2514 "port net $name has a non-default rule on the segment to cut"
    }
    set width_half [expr {[layer_width $layer] / 2}]
    set low_edge [expr {$place - $half}]
    set high_edge [expr {$place + $half}]
    set low_point [expr {$low_edge - $width_half}]
    set high_point [expr {$high_edge + $width_half}]
    set point_low [expr {$axis eq "x" ? "point $low_point $track cut_low" : "point $track $low_point cut_low"}]
    set point_high [expr {$axis eq "x" ? "point $high_point $track cut_high" : "point $track $high_point cut_high"}]
    set low_half [concat $head [list $low_line $point_low]]
    set high_half [concat $head [list $point_high $high_line]]
    set removed [lsort [groups_shapes [list [lindex $groups $index]]]]
    set added [lsort [groups_shapes [list $low_half $high_half]]]

    # pieces
    set split_groups [lreplace $groups $index $index $low_half $high_half]
    set split_geometries [lmap group $split_groups {group_geometry $group}]
    set starts [groups_at $split_geometries [iterm_box $driver] [pin_layers $driver]]
    set reached [reach [adjacency $split_geometries] $starts]
    set driver_groups {}
    set port_groups {}
    set k 0
    foreach group $split_groups {
      if {[dict exists $reached $k]} {
        lappend driver_groups $group
      } else {
        lappend port_groups $group
      }
      incr k
    }
    set low_on_driver [dict exists $reached $index]
    set high_on_driver [dict exists $reached [expr {$index + 1}]]
    if {$low_on_driver == $high_on_driver} {
      utl::error FLW 2510 "the cut of $name at $place does not part its driver from [$bterm getName]"
    }
    odb::dbWire_destroy [$net getWire]
    encode_wire $net [concat {*}$driver_groups]
    encode_wire $output [concat {*}$port_groups]
    if {[llength [groups_at [lmap group $port_groups {group_geometry $group}] [iterm_box $driver] [pin_layers $driver]]] > 0} {
      utl::error FLW 2511 "the piece of $name cut off toward [$bterm getName] still reaches the driver"
    }

    # the pieces together are the old wire less the window
    set expected [lsort [concat [lmap shape $old_shapes {expr {$shape in $removed ? [continue] : $shape}}] $added]]
    set drawn [lsort [concat [wire_shapes [$net getWire]] [wire_shapes [$output getWire]]]]
    if {$drawn ne $expected} {
      utl::error FLW 2512 "the cut wires of $name and [$output getName] differ from the old wire less the window"
    }

    set input [list [list [$repeater getName] A]]
    set output_pin [list [list [$repeater getName] Y]]
    set width [layer_width $layer]
    set below [list [expr {$low_edge - $pin_length}] $low_edge low]
    set above [list $high_edge [expr {$high_edge + $pin_length}] high]
    if {$low_on_driver} {
      add_entry $net cut $segment $width {*}$below $input
      add_entry $output cut $segment $width {*}$above $output_pin
    } else {
      add_entry $net cut $segment $width {*}$above $input
      add_entry $output cut $segment $width {*}$below $output_pin
    }
    say [format "cut %s at %s %s = %.3f um, window %.3f to %.3f um, %.2f um from %s; %s keeps %d paths, %s %d" \
      [$bterm getName] $layer [expr {$axis eq "x" ? "y" : "x"}] [expr {double($track) / $::dbu}] \
      [expr {double($low_edge) / $dbu}] [expr {double($high_edge) / $dbu}] [expr {$best_cost / double($dbu)}] \
      [$repeater getName] $name [llength $driver_groups] [$output getName] [llength $port_groups]]
    incr cut_count
    continue
  }

  # tap
  # The new pins join the kept wire at a pin on its straight segment nearest
  # them. A clock net's pin is on M3 or above, which the router reaches from
  # M4, the lowest layer that it gives clock nets.
  set pins {}
  foreach pin $rest {
    lassign $pin inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL" || [[$inst findITerm $mterm_name] getNet] ne $net} {
      utl::error FLW 2513 "new pin $inst_name/$mterm_name of $name is not on the net"
    }
    lappend pins [$inst findITerm $mterm_name]
  }

  # Only the clock and scan-enable nets of the new flip-flops keep their
  # wires, as their reroute moves the clock arrivals that the port budgets
  # count from. Kept too, the wires of the nets read by new leaf buffers run
  # through the patch's own cells, and the route left two shorts between
  # patch nets there after 30 passes.
  if {[lsearch -all -inline -not [lmap iterm $pins {expr {[[$iterm getMTerm] getName] in {CLK SE}}}] 1] ne ""} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
    continue
  }
  set target_x 0.0
  set target_y 0.0
  foreach iterm $pins {
    lassign [iterm_box $iterm] x1 y1 x2 y2
    set target_x [expr {$target_x + ($x1 + $x2) / 2.0 / [llength $pins]}]
    set target_y [expr {$target_y + ($y1 + $y2) / 2.0 / [llength $pins]}]
  }
  set layers [expr {[$net getSigType] eq "CLOCK" ? $clock_layers : $signal_layers}]
  set best ""
  set best_cost inf
  set index 0
  foreach group $groups {
    set segment [straight_segment $group $layers]
    if {$segment ne ""} {
      lassign $segment layer axis track
      set others [other_nodes $geometries $index]
      set wanted [expr {round($axis eq "x" ? $target_x : $target_y)}]
      set place [clear_place $segment $others [expr {$pin_length / 2 + $gap}] $wanted]
      if {$place ne ""} {
        set cost [expr {abs($place - $wanted) + abs($track - ($axis eq "x" ? $target_y : $target_x))}]
        if {$cost < $best_cost} {
          set best [list $segment $place $group]
          set best_cost $cost
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
    say "tap: $name has no straight segment on [join $layers {, }] with room for a pin; its wire is cleared and routed again"
    continue
  }
  lassign $best segment place group
  lassign $segment layer axis
  lassign [lindex [groups_shapes [list $group]] 0] - x1 y1 x2 y2
  set width [expr {$axis eq "x" ? $y2 - $y1 : $x2 - $x1}]
  set low [expr {$place - $pin_length / 2}]
  add_entry $net tap $segment $width $low [expr {$low + $pin_length}] {low high} $rest
  incr tap_count
  say [format "tap %s on %s at %.3f um, %.2f um from its %d new pins" $name $layer \
    [expr {double($place) / $dbu}] [expr {$best_cost / double($dbu)}] [llength $pins]]
}

odb::dbNet_destroy $scratch
set channel [open $kept_file w]
foreach entry $entries {
  puts $channel $entry
}
close $channel
say "kept wires: $cut_count port nets cut, $tap_count nets tapped, [llength $rerouted] routed again whole"
say "routed again whole: [join $rerouted { }]"
close $report
write_db $patched_db
write_def $patched_def
