set environment [dict create \
  PORT_REPORT_DATABASE build/flow/14_leakage.odb \
  PORT_REPORT_PARASITICS build/flow/eco/eco.spef \
  PORT_REPORT_FILE build/eco/port_report.txt \
  PORT_REPORT_PINS "" \
  PORT_REPORT_CORNERS {slow typical fast} \
  PORT_REPORT_STRICT 0]
dict for {name value} $environment {
  if {[info exists ::env($name)]} {
    dict set environment $name $::env($name)
  }
}
set database [dict get $environment PORT_REPORT_DATABASE]
set parasitics [dict get $environment PORT_REPORT_PARASITICS]
set report_file [dict get $environment PORT_REPORT_FILE]
set extra_pins [dict get $environment PORT_REPORT_PINS]
set corners [dict get $environment PORT_REPORT_CORNERS]
set bound 320.0

foreach file [list $database $parasitics] {
  if {$file ne "placement" && ![file exists $file]} {
    utl::error FLW 1621 "no file $file"
  }
}
read_db $database
set ::clock_tree_built 1
source flow/load.tcl
source eco/port_repeaters.tcl

# parasitics
# the word placement takes the estimator's figures from the placed pins,
# for a database whose new nets are not routed yet
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
}

# ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first [lindex $corners 0]
set sort_corner [expr {"slow" in $corners ? "slow" : $first}]
set rows {}
set unrouted 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error pin $port]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1622 "output port $name has no net"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1623 "net [$net getName] of $name has no driver"
  }
  set driver_pin [port_sta_pin $driver]
  set sta_net [sta::find_net [$net getName]]
  set slews [lmap corner $corners {port_pin_slew $pin $corner}]
  set driver_slews [lmap corner $corners {port_pin_slew $driver_pin $corner}]
  set wire_capacitance [$sta_net wire_capacitance [sta::find_scene $first] max]
  set total_capacitance [$sta_net capacitance [sta::find_scene $first] max]
  if {$wire_capacitance <= 0.0} {
    utl::error FLW 1624 "net [$net getName] of $name has no wire capacitance in the parasitics"
  }
  if {[$net getWire] eq "NULL"} {
    set length unrouted
    incr unrouted
  } else {
    set length 0.0
    foreach edge [port_wire_edges $net [sta::find_scene $first]] {
      set length [expr {$length + [lindex $edge 3]}]
    }
    set length [format %.2f $length]
  }
  set over [lmap corner $corners slew $slews {expr {$slew > $bound ? $corner : [continue]}}]
  lappend rows [list $name [lindex $slews [lsearch $corners $sort_corner]] $slews \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $driver_slews \
    $length [expr {$wire_capacitance * 1e15}] [expr {$total_capacitance * 1e15}] $over]
}
set rows [lsort -real -decreasing -index 1 $rows]

# table
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "output port transitions: database $database, parasitics $parasitics"
puts $report "corners [join $corners {, }]; load of the constraints; bound $bound ps; sorted by the $sort_corner transition"
puts $report "wire length from the routed shapes of the port net; capacitance at $first"
set over_count [llength [lmap row $rows {expr {[llength [lindex $row end]] ? 1 : [continue]}}]]
puts $report "[llength $rows] output ports, $over_count over $bound ps, $unrouted on unrouted nets"
puts $report ""
set corner_heads [join [lmap corner $corners {format "%9s" $corner}] ""]
puts $report [format "%-22s %s  %-34s %-20s %s %10s %8s %8s  %s" port $corner_heads driver master \
  [join [lmap corner $corners {format "%15s" "driver_$corner"}] ""] wire_um wire_fF total_fF over]
foreach row $rows {
  lassign $row name sort_slew slews driver master driver_slews length wire total over
  puts $report [format "%-22s %s  %-34s %-20s %s %10s %8.2f %8.2f  %s" $name \
    [join [lmap slew $slews {format "%9.1f" $slew}] ""] $driver $master \
    [join [lmap slew $driver_slews {format "%15.1f" $slew}] ""] $length $wire $total \
    [expr {[llength $over] ? "OVER [join $over ,]" : ""}]]
}

# extra pins
set extra_over 0
if {[llength $extra_pins] > 0} {
  puts $report ""
  puts $report [format "%-40s %s" pin $corner_heads]
  foreach pattern $extra_pins {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      utl::error FLW 1625 "no pin matches $pattern"
    }
    foreach pin $pins {
      set slews [lmap corner $corners {port_pin_slew $pin $corner}]
      set over [lmap corner $corners slew $slews {expr {$slew > $bound ? $corner : [continue]}}]
      if {[llength $over] > 0} {
        incr extra_over
      }
      puts $report [format "%-40s %s  %s" [get_full_name $pin] [join [lmap slew $slews {format "%9.1f" $slew}] ""] \
        [expr {[llength $over] ? "OVER [join $over ,]" : ""}]]
    }
  }
}
close $report
utl::info FLW 1626 "[llength $rows] output ports, $over_count over $bound ps, $extra_over listed pins over it: $report_file"
if {[dict get $environment PORT_REPORT_STRICT] && $over_count + $extra_over > 0} {
  utl::error FLW 1627 "FAIL: $over_count output ports and $extra_over listed pins over $bound ps; see $report_file"
}
