set port_slew_bound_ps 320.0
set port_slew_target_ps 250.0
set port_repeater_masters {
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
set port_repeater_limit 6

# wire graph
# edges are {from to layer length_um resistance_ohm capacitance_f}, nodes
# "x y layer" in database units
proc port_wire_edges {net scene} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1601 "net [$net getName] has no routed wire"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set edges {}
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    set layer [$path cget -layer]
    while {[$paths getNextShape $shape]} {
      set next [$shape cget -point]
      set next_x [$next getX]
      set next_y [$next getY]
      set next_layer [$shape cget -layer]
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set cuts 0
        set cut_resistance 0.0
        foreach via_box [$via getBoxes] {
          set cut_layer [$via_box getTechLayer]
          if {$cut_layer ne "NULL" && [$cut_layer getType] eq "CUT"} {
            incr cuts
            set cut_resistance [$cut_layer getResistance]
          }
        }
        if {$cuts == 0} {
          utl::error FLW 1602 "via [$via getName] on net [$net getName] has no cut"
        }
        lappend edges [list "$x $y [$layer getName]" "$next_x $next_y [$next_layer getName]" \
          [$via getName] 0.0 [expr {$cut_resistance / $cuts}] 0.0]
      } elseif {$next_x != $x || $next_y != $y} {
        if {$next_x != $x && $next_y != $y} {
          utl::error FLW 1603 "net [$net getName] has a diagonal segment at $x $y"
        }
        set length [expr {(abs($next_x - $x) + abs($next_y - $y)) / double($dbu)}]
        lappend edges [list "$x $y [$layer getName]" "$next_x $next_y [$next_layer getName]" \
          [$layer getName] $length \
          [expr {$length * 1e-6 * [est::layer_resistance $layer $scene]}] \
          [expr {$length * 1e-6 * [est::layer_capacitance $layer $scene]}]]
      }
      set x $next_x
      set y $next_y
      set layer $next_layer
    }
  }
  return [port_split_at_junctions $edges]
}

# split at junctions
proc port_split_at_junctions {edges} {
  set nodes {}
  foreach edge $edges {
    dict set nodes [lindex $edge 0] 1
    dict set nodes [lindex $edge 1] 1
  }
  set split {}
  foreach edge $edges {
    lassign $edge from to layer length resistance capacitance
    if {$length == 0.0} {
      lappend split $edge
      continue
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set inner {}
    foreach node [dict keys $nodes] {
      lassign $node x y node_layer
      if {$node_layer ne $layer || $node eq $from || $node eq $to} {
        continue
      }
      if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
        lappend inner [list [expr {abs($y - $y0)}] $node]
      } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
        lappend inner [list [expr {abs($x - $x0)}] $node]
      }
    }
    set total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set start $from
    set done 0
    foreach item [concat [lsort -integer -index 0 $inner] [list [list $total $to]]] {
      lassign $item offset node
      set share [expr {double($offset - $done) / $total}]
      lappend split [list $start $node $layer [expr {$length * $share}] \
        [expr {$resistance * $share}] [expr {$capacitance * $share}]]
      set start $node
      set done $offset
    }
  }
  return $split
}

# nearest node to a box
proc port_nearest_node {edges layers x_min y_min x_max y_max} {
  set best ""
  set best_distance inf
  foreach edge $edges {
    foreach node [lrange $edge 0 1] {
      lassign $node x y layer
      if {$layer ni $layers} {
        continue
      }
      set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
      set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
      if {$dx + $dy < $best_distance} {
        set best $node
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return [list $best $best_distance]
}

# route from driver to port
proc port_route {net driver bterm scene} {
  set edges [port_wire_edges $net $scene]
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]

  set pin_layers {}
  foreach mpin [[$driver getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  set box [$driver getBBox]
  lassign [port_nearest_node $edges $pin_layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]] start distance
  if {$start eq "" || $distance > $dbu} {
    utl::error FLW 1604 "no wire of [$net getName] reaches the pin of [[$driver getInst] getName]"
  }
  set end ""
  set end_distance inf
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [port_nearest_node $edges [list [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] node distance
      if {$node ne "" && $distance < $end_distance} {
        set end $node
        set end_distance $distance
      }
    }
  }
  if {$end eq "" || $end_distance > $dbu} {
    utl::error FLW 1605 "no wire of [$net getName] reaches the port [$bterm getName]"
  }

  # shortest path by wire length
  set adjacent {}
  set index 0
  foreach edge $edges {
    dict lappend adjacent [lindex $edge 0] [list $index 0]
    dict lappend adjacent [lindex $edge 1] [list $index 1]
    incr index
  }
  set distance [dict create $start 0.0]
  set previous {}
  set open [list $start]
  set closed {}
  while {[llength $open] > 0} {
    set node [lindex $open 0]
    foreach candidate $open {
      if {[dict get $distance $candidate] < [dict get $distance $node]} {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -exact -not $open $node]
    dict set closed $node 1
    if {$node eq $end} {
      break
    }
    foreach item [dict get $adjacent $node] {
      lassign $item index side
      set edge [lindex $edges $index]
      set other [lindex $edge [expr {1 - $side}]]
      if {[dict exists $closed $other]} {
        continue
      }
      set length [expr {[dict get $distance $node] + [lindex $edge 3] + 1e-3}]
      if {![dict exists $distance $other] || $length < [dict get $distance $other]} {
        if {![dict exists $distance $other]} {
          lappend open $other
        }
        dict set distance $other $length
        dict set previous $other [list $node $index]
      }
    }
  }
  if {![dict exists $closed $end]} {
    utl::error FLW 1606 "the wire of [$net getName] does not join [[$driver getInst] getName] to [$bterm getName]"
  }
  set route {}
  set node $end
  set used {}
  while {$node ne $start} {
    lassign [dict get $previous $node] from index
    lassign [lindex $edges $index] a b layer length resistance capacitance
    set route [linsert $route 0 [list $from $node $layer $length $resistance $capacitance]]
    dict set used $index 1
    set node $from
  }

  # wire off the path
  set off_length 0.0
  set off_capacitance 0.0
  set index 0
  foreach edge $edges {
    if {![dict exists $used $index]} {
      set off_length [expr {$off_length + [lindex $edge 3]}]
      set off_capacitance [expr {$off_capacitance + [lindex $edge 5]}]
    }
    incr index
  }
  return [list $route $off_length $off_capacitance]
}

# pi model and elmore delay
# by the first three moments of the admittance, as {c_near r_pi c_far elmore}
proc port_pi_elmore {elements load_capacitance} {
  set y1 $load_capacitance
  set y2 0.0
  set y3 0.0
  set elmore 0.0
  foreach element [lreverse $elements] {
    lassign $element resistance capacitance
    set y1 [expr {$y1 + $capacitance / 2.0}]
    set elmore [expr {$elmore + $resistance * $y1}]
    set y3 [expr {$y3 - 2.0 * $resistance * $y1 * $y2 + $resistance * $resistance * $y1 * $y1 * $y1}]
    set y2 [expr {$y2 - $resistance * $y1 * $y1}]
    set y1 [expr {$y1 + $capacitance / 2.0}]
  }
  if {$y2 > -1e-40 || $y3 < 1e-60} {
    return [list $y1 0.0 0.0 $elmore]
  }
  set c_far [expr {min($y2 * $y2 / $y3, $y1)}]
  return [list [expr {$y1 - $c_far}] [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}] $c_far $elmore]
}

# route piece between two distances
proc port_route_piece {route start end} {
  set elements {}
  set position 0.0
  foreach edge $route {
    lassign $edge from to layer length resistance capacitance
    set next [expr {$position + $length}]
    if {$length == 0.0} {
      if {($position > $start || $start == 0.0) && $position <= $end} {
        lappend elements [list $resistance 0.0]
      }
    } elseif {$next > $start && $position < $end} {
      set share [expr {(min($next, $end) - max($position, $start)) / $length}]
      lappend elements [list [expr {$resistance * $share}] [expr {$capacitance * $share}]]
    }
    set position $next
  }
  return $elements
}

# route point at a distance
proc port_route_point {route distance dbu} {
  set position 0.0
  foreach edge $route {
    lassign $edge from to layer length
    if {$length > 0.0 && $position + $length >= $distance} {
      lassign $from x0 y0
      lassign $to x1 y1
      set share [expr {($distance - $position) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}] $layer]
    }
    set position [expr {$position + $length}]
  }
  lassign [lindex $route end 1] x y layer
  return [list $x $y $layer]
}

proc port_route_length {route} {
  set length 0.0
  foreach edge $route {
    set length [expr {$length + [lindex $edge 3]}]
  }
  return $length
}

# worst transition at a scene
proc port_pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition [list [sta::find_scene $scene]] max 0 3]
      if {![string is double -strict $value]} {
        utl::error FLW 1607 "no transition at [get_full_name $pin] at $scene: $value"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# stage parasitics
# the load pin capacitance goes into the pi model, as in the timer's own
# reduction of the SPEF. The timer keeps a pi model for the command scene
# only, so it is set once for each scene.
proc port_set_stage {driver_pin load_pin net elements} {
  foreach scene [sta::scenes] {
    sta::set_cmd_scene $scene
    set load [[sta::find_net [$net getName]] pin_capacitance [sta::find_scene $scene] max]
    lassign [port_pi_elmore $elements $load] c_near r_pi c_far elmore
    sta::set_pi_model $driver_pin [sta::capacitance_sta_ui $c_near] [sta::resistance_sta_ui $r_pi] \
      [sta::capacitance_sta_ui $c_far]
    sta::set_elmore $driver_pin $load_pin [sta::time_sta_ui [expr {max($elmore, 1e-16)}]]
  }
}

proc port_sta_pin {iterm} {
  set inst [sta::find_instance [[$iterm getInst] getName]]
  if {$inst eq "NULL"} {
    utl::error FLW 1608 "the timer has no instance [[$iterm getInst] getName]"
  }
  return [$inst find_pin [[$iterm getMTerm] getName]]
}

# repeater chain
# the port net keeps its name on the piece from the driver to the first
# repeater, and the port moves to the net of the last repeater
proc port_build_chain {plan master count} {
  set block [ord::get_db_block]
  set bterm [dict get $plan bterm]
  set driver [dict get $plan driver]
  lassign [[$driver getInst] getLocation] x y
  $bterm disconnect
  set nets [list [dict get $plan net]]
  set instances {}
  set drivers [list [port_sta_pin $driver]]
  set loads {}
  for {set k 1} {$k <= $count} {incr k} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
      "eco12_port_[dict get $plan tag]_buffer_$k"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [lindex $nets end]
    set net [odb::dbNet_create $block "eco12_port_[dict get $plan tag]_net_$k"]
    [$inst findITerm Y] connect $net
    lappend instances $inst
    lappend nets $net
    lappend loads [port_sta_pin [$inst findITerm A]]
    lappend drivers [port_sta_pin [$inst findITerm Y]]
  }
  $bterm connect [lindex $nets end]
  lappend loads [dict get $plan port_pin]
  dict set plan master $master
  dict set plan instances $instances
  dict set plan nets $nets
  dict set plan drivers $drivers
  dict set plan loads $loads
  return $plan
}

proc port_remove_chain {plan} {
  set bterm [dict get $plan bterm]
  $bterm disconnect
  foreach inst [dict get $plan instances] {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange [dict get $plan nets] 1 end] {
    odb::dbNet_destroy $net
  }
  $bterm connect [dict get $plan net]
  port_set_stage [lindex [dict get $plan drivers] 0] [dict get $plan port_pin] [dict get $plan net] \
    [concat [list [list 0.0 [dict get $plan off_capacitance]]] \
      [port_route_piece [dict get $plan route] 0.0 [dict get $plan length]]]
}

# stage transition
proc port_stage_slew {plan k start end scene} {
  set elements [port_route_piece [dict get $plan route] $start $end]
  if {$k == 0} {
    set elements [linsert $elements 0 [list 0.0 [dict get $plan off_capacitance]]]
  }
  set load [lindex [dict get $plan loads] $k]
  port_set_stage [lindex [dict get $plan drivers] $k] $load [lindex [dict get $plan nets] $k] $elements
  return [port_pin_slew $load $scene]
}

# farthest reach at a target
proc port_reach {plan target scene} {
  set length [dict get $plan length]
  set count [llength [dict get $plan instances]]
  set start 0.0
  set positions {}
  for {set k 0} {$k < $count} {incr k} {
    if {[port_stage_slew $plan $k $start $start $scene] > $target} {
      return {}
    }
    if {[port_stage_slew $plan $k $start $length $scene] <= $target} {
      set low $length
    } else {
      set low $start
      set high $length
      for {set step 0} {$step < 16} {incr step} {
        set middle [expr {($low + $high) / 2.0}]
        if {[port_stage_slew $plan $k $start $middle $scene] <= $target} {
          set low $middle
        } else {
          set high $middle
        }
      }
    }
    port_stage_slew $plan $k $start $low $scene
    lappend positions $low
    set start $low
  }
  if {[port_stage_slew $plan $count $start $length $scene] > $target} {
    return {}
  }
  return $positions
}

proc port_pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# detour to a repeater pin
proc port_detour {point iterm dbu} {
  lassign $point x y
  lassign [port_pin_center $iterm] pin_x pin_y
  set length [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
  set scene [sta::find_scene slow]
  list [expr {$length * 1e-6 * [est::wire_signal_resistance $scene]}] \
    [expr {$length * 1e-6 * [est::wire_signal_capacitance $scene]}] $length
}

# With calibrate set, the route is scaled to the port net's parasitics in
# the session, which must be the extracted ones. The pi models set here stay
# on the changed nets until parasitics are read or estimated again.
proc plan_port_repeaters {report_file {calibrate 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scenes [sta::scenes]
  if {"slow" ni $scenes} {
    utl::error FLW 1610 "the session has no slow scene; scenes: $scenes"
  }
  set saved_scene [sta::cmd_scene]
  set bound $::port_slew_bound_ps
  set target $::port_slew_target_ps

  # ports over the bound
  set plans {}
  foreach port [get_ports -filter "direction == output"] {
    set port_pin [sta::get_port_pin_error pin $port]
    set start_slews {}
    set worst 0.0
    foreach scene $scenes {
      set slew [port_pin_slew $port_pin $scene]
      lappend start_slews $slew
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $bound} {
      continue
    }
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads > 0 || [llength [$net getBTerms]] != 1} {
      utl::error FLW 1611 "net [$net getName] of $name has [llength $drivers] drivers, $loads cell loads and\
        [llength [$net getBTerms]] ports; only a net from one driver to one port is planned"
    }
    set driver [lindex $drivers 0]
    lassign [port_route $net $driver $bterm [sta::find_scene slow]] route off_length off_capacitance
    set driver_pin [port_sta_pin $driver]

    # calibration
    set route_capacitance $off_capacitance
    set route_resistance 0.0
    foreach edge $route {
      set route_resistance [expr {$route_resistance + [lindex $edge 4]}]
      set route_capacitance [expr {$route_capacitance + [lindex $edge 5]}]
    }
    set scale_c 1.0
    set scale_r 1.0
    if {$calibrate} {
      sta::set_cmd_scene slow
      set wire_capacitance [[sta::find_net [$net getName]] wire_capacitance [sta::find_scene slow] max]
      set elmore [sta::find_elmore $driver_pin $port_pin rise max]
      if {![string is double -strict $elmore] || $elmore <= 0.0 || $wire_capacitance <= 0.0} {
        utl::error FLW 1612 "net [$net getName] has no parasitics in the session to scale its route by"
      }
      set scale_c [expr {$wire_capacitance / $route_capacitance}]
      set elements [list [list 0.0 [expr {$off_capacitance * $scale_c}]]]
      foreach edge $route {
        lappend elements [list [lindex $edge 4] [expr {[lindex $edge 5] * $scale_c}]]
      }
      set load [[sta::find_net [$net getName]] pin_capacitance [sta::find_scene slow] max]
      set scale_r [expr {$elmore / [lindex [port_pi_elmore $elements $load] 3]}]
    }
    set route [lmap edge $route {
      lreplace $edge 4 5 [expr {[lindex $edge 4] * $scale_r}] [expr {[lindex $edge 5] * $scale_c}]
    }]
    set layers {}
    foreach edge $route {
      lassign $edge from to layer length
      if {$length > 0.0} {
        if {![dict exists $layers $layer]} {
          dict set layers $layer 0.0
        }
        dict set layers $layer [expr {[dict get $layers $layer] + $length}]
      }
    }
    lappend plans [dict create port $name tag [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _] \
      bterm $bterm net $net driver $driver port_pin $port_pin route $route length [port_route_length $route] \
      off_length $off_length off_capacitance [expr {$off_capacitance * $scale_c}] \
      layers $layers resistance $route_resistance capacitance $route_capacitance \
      scale_r $scale_r scale_c $scale_c start_slews $start_slews]
  }

  # chains
  # LVT masters are tried only when no RVT chain up to the limit reaches the
  # target
  set chosen_plans {}
  foreach plan $plans {
    set chosen {}
    foreach threshold {R L} {
      for {set count 1} {$count <= $::port_repeater_limit && $chosen eq ""} {incr count} {
        foreach master $::port_repeater_masters {
          if {![string match *_$threshold $master]} {
            continue
          }
          if {[llength [get_lib_cells -quiet */$master]] == 0} {
            utl::error FLW 1613 "no timing view of $master"
          }
          set trial [port_build_chain $plan $master $count]
          if {[llength [port_reach $trial $target slow]] > 0} {
            set chosen $trial
            break
          }
          port_remove_chain $trial
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      utl::error FLW 1614 "no chain of up to $::port_repeater_limit repeaters keeps [dict get $plan port] within $target ps at SS"
    }

    # balance the stages
    set low 0.0
    set high $target
    for {set step 0} {$step < 10} {incr step} {
      set middle [expr {($low + $high) / 2.0}]
      if {[llength [port_reach $chosen $middle slow]] > 0} {
        set high $middle
      } else {
        set low $middle
      }
    }
    set positions [port_reach $chosen $high slow]
    dict set chosen positions $positions
    dict set chosen balance $high
    set points {}
    foreach inst [dict get $chosen instances] position $positions {
      set point [port_route_point [dict get $chosen route] $position $dbu]
      lappend points $point
      lassign $point x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    dict set chosen points $points
    lappend chosen_plans $chosen
  }

  # legalize
  # every other cell is locked, so the legalizer moves only the repeaters
  set new {}
  foreach plan $chosen_plans {
    foreach inst [dict get $plan instances] {
      dict set new [$inst getName] 1
    }
  }
  set before {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    dict set before $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[dict size $new] > 0} {
    detailed_placement
  }
  set moved 0
  dict for {inst state} $before {
    lassign $state status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 1615 "the legalizer moved $moved cells of the start"
  }
  check_placement -verbose
  global_connect

  # estimate on the placed repeaters
  set report [open $report_file w]
  puts $report "port repeaters: bound $bound ps at every scene, target $target ps at SS; scenes [join $scenes {, }]"
  puts $report "route resistance and capacitance: setRC layer values[expr {$calibrate ? ", scaled to the parasitics of the session" : ""}]"
  puts $report "transitions are estimates: the route is split where a repeater sits, and the new nets are not routed"
  if {[llength $chosen_plans] == 0} {
    puts $report "\nno output port is over $bound ps"
  }
  set changed {}
  set failures 0
  foreach plan $chosen_plans {
    set route [dict get $plan route]
    set positions [dict get $plan positions]
    set instances [dict get $plan instances]
    set count [llength $instances]
    set detour_lengths {}
    for {set k 0} {$k <= $count} {incr k} {
      set start [expr {$k == 0 ? 0.0 : [lindex $positions $k-1]}]
      set end [expr {$k == $count ? [dict get $plan length] : [lindex $positions $k]}]
      set elements [port_route_piece $route $start $end]
      if {$k == 0} {
        set elements [linsert $elements 0 [list 0.0 [dict get $plan off_capacitance]]]
      } else {
        set detour [port_detour [lindex [dict get $plan points] $k-1] [[lindex $instances $k-1] findITerm Y] $dbu]
        set elements [linsert $elements 0 [lrange $detour 0 1]]
      }
      if {$k < $count} {
        set detour [port_detour [lindex [dict get $plan points] $k] [[lindex $instances $k] findITerm A] $dbu]
        lappend elements [lrange $detour 0 1]
        lappend detour_lengths [lindex $detour 2]
      }
      port_set_stage [lindex [dict get $plan drivers] $k] [lindex [dict get $plan loads] $k] \
        [lindex [dict get $plan nets] $k] $elements
    }

    set driver [dict get $plan driver]
    puts $report ""
    puts $report "port [dict get $plan port]: net [[dict get $plan net] getName] from [[$driver getInst] getName]\
      ([[[$driver getInst] getMaster] getName])"
    set layers [lmap {layer length} [dict get $plan layers] {format "%s %.2f" $layer $length}]
    puts $report [format "  route %.2f um from driver to port (%s um), %.2f um of wire off it" \
      [dict get $plan length] [join $layers ", "] [dict get $plan off_length]]
    puts $report [format "  setRC route %.1f ohm %.2f fF; scaled by %.3f in resistance and %.3f in capacitance" \
      [dict get $plan resistance] [expr {[dict get $plan capacitance] * 1e15}] [dict get $plan scale_r] [dict get $plan scale_c]]
    puts $report "  start transition at the port: [join [lmap scene $scenes slew [dict get $plan start_slews] {format "%s %.1f ps" $scene $slew}] {, }]"
    puts $report [format "  plan: %d x %s, stages balanced at %.1f ps at SS on the route" $count [dict get $plan master] [dict get $plan balance]]
    puts $report [format "  %-32s %-20s %9s %16s %5s %8s %16s %9s %s" pin master route_um planned_xy layer moved_um \
      pin_xy detour_um [join [lmap scene $scenes {format "%8s" $scene}] ""]]
    set k 0
    foreach inst $instances position $positions point [dict get $plan points] {
      lassign $point x y layer
      lassign [port_pin_center [$inst findITerm A]] pin_x pin_y
      set box [$inst getBBox]
      set moved [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
      set slews [lmap scene $scenes {port_pin_slew [lindex [dict get $plan loads] $k] $scene}]
      puts $report [format "  %-32s %-20s %9.2f %16s %5s %8.2f %16s %9.2f %s" "[$inst getName]/A" [[$inst getMaster] getName] \
        $position [format "%.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $layer $moved \
        [format "%.2f %.2f" [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] [lindex $detour_lengths $k] \
        [join [lmap slew $slews {format "%8.1f" $slew}] ""]]
      foreach slew $slews {
        if {$slew > $bound} {
          incr failures
        }
      }
      incr k
    }
    set slews [lmap scene $scenes {port_pin_slew [dict get $plan port_pin] $scene}]
    puts $report [format "  %-32s %-20s %9.2f %16s %5s %8s %16s %9s %s" [dict get $plan port] port [dict get $plan length] "" "" "" "" "" \
      [join [lmap slew $slews {format "%8.1f" $slew}] ""]]
    foreach slew $slews {
      if {$slew > $bound} {
        incr failures
      }
    }
    set nets [lmap net [dict get $plan nets] {$net getName}]
    puts $report "  nets: [lindex $nets 0] keeps its name from the driver to the first repeater; new: [join [lrange $nets 1 end] {, }]"
    lappend changed {*}$nets
  }
  close $report
  sta::set_cmd_scene $saved_scene
  if {$failures > 0} {
    utl::error FLW 1616 "$failures estimated transitions over $bound ps after placement; see $report_file"
  }
  return $changed
}
