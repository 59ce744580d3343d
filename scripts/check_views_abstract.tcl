set out $::env(OUT)
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "build/flow/final"}]
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$final/amu.lef"}]
set physical [expr {[info exists ::env(PHYSICAL)] ? $::env(PHYSICAL) : "$final/amu_physical.v"}]
set lef_dir [expr {[info exists ::env(LEF_DIR)] ? $::env(LEF_DIR) : "build/platform/lef"}]

foreach file [list $abstract $physical $out/database.txt] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# the database's outline, ports and layers
set ports [dict create]
set layers {}
set file [open $out/database.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    dbu { set database_dbu [lindex $line 1] }
    die { lassign [lrange $line 1 2] die_width die_height }
    port { dict set ports [lindex $line 1] [lrange $line 2 end] }
    layer { lappend layers [lindex $line 1] }
  }
}
close $file

# kit and macro abstracts
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
if {$dbu != $database_dbu} {
  fail "the technology has $dbu units a micron and the database $database_dbu"
}

# physical netlist
# Every instance is also counted against the masters that the abstracts
# define, in case a missing master is only warned about.
utl::teeStringBegin
read_verilog $physical
set linked [expr {![catch {link_design amu} message]}]
set messages [utl::teeStringEnd]
foreach line [lrange [regexp -all -inline -line {^.*not found.*$} $messages] 0 9] {
  fail "$physical: $line"
}
if {!$linked} {
  fail "$physical does not link: $message"
} else {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  foreach master [dict keys $masters] {
    if {[$db findMaster $master] eq "NULL"} {
      fail "$physical uses $master, which no LEF defines"
    }
  }
  foreach type {CORE_SPACER CORE_WELLTAP} {
    set count 0
    dict for {master instances} $masters {
      if {[[$db findMaster $master] getType] eq $type} {
        incr count $instances
      }
    }
    if {$count == 0} {
      fail "$physical has no $type cell"
    }
  }
  set netlist_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  if {$netlist_ports ne [lsort [dict keys $ports]]} {
    fail "$physical has [llength $netlist_ports] ports, the database [dict size $ports], and their names differ"
  }
  puts "$physical: [llength [$block getInsts]] instances of [dict size $masters] masters, [llength $netlist_ports] ports"
}

# abstract
set libraries_before [llength [$db getLibs]]
if {[catch {read_lef $abstract} message]} {
  puts "FAIL: $abstract does not read: $message"
  exit 1
}
set master [$db findMaster amu]
if {$master eq "NULL" || [llength [$db getLibs]] == $libraries_before} {
  puts "FAIL: $abstract defines no macro amu"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "amu is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  fail "amu is [$master getWidth] by [$master getHeight] units, the die $die_width by $die_height"
}

# pins against the database's ports
proc shapes {words} {
  set shapes {}
  foreach {layer x_min y_min x_max y_max} $words {
    lappend shapes [list $layer $x_min $y_min $x_max $y_max]
  }
  return [lsort $shapes]
}

set pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] {*}[shapes $shapes]]
}
dict for {name port} $ports {
  set shapes [shapes [lrange $port 2 end]]
  if {![dict exists $pins $name]} {
    fail "amu has no pin $name"
    continue
  }
  set pin [dict get $pins $name]
  if {[lrange $pin 0 1] ne [lrange $port 0 1]} {
    fail "pin $name is [join [lrange $pin 0 1] /], the port [join [lrange $port 0 1] /]"
  }
  if {[lindex $port 1] in {POWER GROUND}} {
    if {[llength $pin] <= 2} {
      fail "supply pin $name has no shape"
    }
  } elseif {[lrange $pin 2 end] ne $shapes} {
    fail "pin $name is [lrange $pin 2 end], the port $shapes"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    fail "amu has a pin $name that the database has no port for"
  }
}
foreach supply {POWER GROUND} {
  if {[lsearch -exact -index 1 [dict values $pins] $supply] < 0} {
    fail "amu has no $supply pin"
  }
}

# obstructions on every routing layer of the block
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer $layers {
  if {$layer ni $blocked} {
    fail "amu has no obstruction on $layer, which the block routes on"
  }
}

if {$failures} {
  puts "check_views_abstract: $failures failures"
  exit 1
}
puts "check_views_abstract: amu.lef has the die, [dict size $ports] pins and obstructions on [join [lsort -dictionary $layers] {, }]"
