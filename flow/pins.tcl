read_db build/flow/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# ports by bus
set bus_bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    set bus $name
    set index 0
  }
  dict lappend bus_bits $bus [list $index $name]
}

proc bus_pins {bus_bits buses} {
  set names {}
  foreach bus $buses {
    if {![dict exists $bus_bits $bus]} {
      utl::error FLW 301 "port $bus not found"
    }
    foreach bit [lsort -integer -index 0 [dict get $bus_bits $bus]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# south edge
# the channel controller's order, west to east, with bit 0 of each bus at
# its west end. Pins alternate between M5 and M7 to halve the pitch per layer.
set south_pins [bus_pins $bus_bits {
  req_valid req_ready req_data req_mask req_op req_type req_host req_tag req_addr req_half req_last req_first
  rsp_valid rsp_ready rsp_data rsp_host rsp_tag rsp_status rsp_last
  mrq_valid mrq_ready mrq_addr mrq_id
  mrd_valid mrd_data mrd_id mrd_half
  mwr_valid mwr_ready mwr_addr mwr_data mwr_half mwr_last
}]
set first [expr {$die_left + 2.0}]
set step [expr {($die_right - $die_left - 4.0) / ([llength $south_pins] - 1)}]
set index 0
foreach name $south_pins {
  set x [expr {$first + $index * $step}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $die_bottom] \
      -pin_size {0.024 0.4} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M7 -location [list [on_track $x 0.016 0.064] $die_bottom] \
      -pin_size {0.032 0.4} -force_to_die_boundary
  }
  incr index
}

# west edge
# the register port sits at the north end beside the request store channel,
# with the clocks and resets below it and the scan ports last.
set west_pins [bus_pins $bus_bits {
  csr_req csr_ack csr_we csr_addr csr_wdata csr_rdata
  csr_clk csr_rst_n clk rst_n
  scan_en scan_in scan_out
}]
set first [expr {$die_top - 5.0}]
set step [expr {($die_top - $die_bottom - 10.0) / ([llength $west_pins] - 1)}]
set index 0
foreach name $west_pins {
  set y [expr {$first - $index * $step}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M4 -location [list $die_left [on_track $y 0.012 0.048]] \
      -pin_size {0.4 0.024} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M6 -location [list $die_left [on_track $y 0.016 0.064]] \
      -pin_size {0.4 0.032} -force_to_die_boundary
  }
  incr index
}

set placed [expr {[llength $south_pins] + [llength $west_pins]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 302 "$placed of $ports ports have a place"
}
utl::info FLW 303 "[llength $south_pins] pins on the south edge, [llength $west_pins] on the west edge"

write_db build/flow/3_pins.odb
