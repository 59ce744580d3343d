# distance from every south-edge pin to its port register, by interface

set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/6_global_place.odb"}]
set limit [expr {[info exists ::env(PORT_DISTANCE_UM)] ? $::env(PORT_DISTANCE_UM) : 20.0}]
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south [expr {[[$block getDieArea] yMin] + 1 * $dbu}]

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

# registers reached from a net through buffers and inverters only
proc registers_from {net direction depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {$direction eq "INPUT" && [$mterm getIoType] ne "INPUT"} continue
    if {$direction eq "OUTPUT" && [$mterm getIoType] ne "OUTPUT"} continue
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getIoType] eq [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
            && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          lappend found {*}[registers_from [$other getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set figures {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] > $south} continue
  set name [$bterm getName]
  set interface [lindex [split $name _] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [$bterm getNet]
  set registers [registers_from $net [$bterm getIoType] 0]
  if {[llength $registers] == 0} {
    dict lappend figures $interface none
    continue
  }
  set nearest {}
  foreach inst $registers {
    set loc [$inst getLocation]
    set distance [expr {abs([lindex $loc 0] / double($dbu) - $pin_x) + abs([lindex $loc 1] / double($dbu) - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  dict lappend figures $interface $nearest
}

puts [format "%-6s %6s %6s %8s %8s %8s" interface pins direct "mean um" "max um" "> $limit"]
set failures {}
dict for {interface values} $figures {
  set direct [lsearch -all -inline -not $values none]
  set far 0
  set total 0.0
  foreach value $direct {
    set total [expr {$total + $value}]
    if {$value > $limit} {
      incr far
    }
  }
  set count [llength $direct]
  set mean [expr {$count ? $total / $count : 0.0}]
  set worst [expr {$count ? [tcl::mathfunc::max {*}$direct] : 0.0}]
  puts [format "%-6s %6d %6d %8.1f %8.1f %8d" $interface [llength $values] $count $mean $worst $far]
  if {$far > 0} {
    lappend failures "$far port registers of $interface lie more than $limit um from their pins"
  }
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS: every south-edge port register lies within $limit um of its pin"
