set design $::env(DESIGN)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "amu"}]
set limit_pct 25.0

if {![file exists $design]} {
  puts "FAIL: $design does not exist"
  exit 1
}

# load
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set platform build/platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $design
  link_design $top
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: no design in $design"
  exit 1
}

# count by threshold voltage
array set count {R 0 L 0 SL 0 SRAM 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($vt)
}

if {[llength $unknown] > 0} {
  puts "FAIL: [llength $unknown] cells of no known threshold voltage, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}

set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$cells == 0} {
  puts "FAIL: no standard cells in $design"
  exit 1
}

puts [format "%-10s %8s %7s" flavour cells share]
foreach vt {L R SL SRAM} {
  puts [format "%-10s %8d %6.2f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
puts [format "%-10s %8d" total $cells]
puts "not counted: $macros macros, $physical taps, fill and decap cells"

set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit_pct} {
  puts [format "FAIL: SLVT share %.2f%% is above %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS: SLVT share %.2f%%, limit %.1f%%" $share $limit_pct]
