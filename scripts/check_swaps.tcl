# threshold swaps against their start
# Compares the leakage stage's database (RESULT) with the ECO database that it
# started from (START), with the rules of the stage itself (proc swap_faults in
# flow/swap_rules.tcl): the only change allowed is an LVT cell off the clock
# network taking its RVT twin. Every cell keeps its place and orientation, no
# cell is added or removed, and every clock network cell keeps its master.
set start_path $::env(START)
set result_path $::env(RESULT)
foreach file [list $start_path $result_path] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}
source flow/swap_rules.tcl

read_db $start_path
set start_block [ord::get_db_block]
set start [cell_snapshot $start_block]
set clock_cells [clock_network_cells $start_block]

set result_db [odb::dbDatabase_create]
odb::read_db $result_db $result_path
set result_block [[$result_db getChip] getBlock]
set result [cell_snapshot $result_block]
set result_clock [clock_network_cells $result_block]

set failed 0
foreach fault [swap_faults $start $clock_cells $result_block] {
  puts "FAIL: $fault"
  set failed 1
}
if {[dict keys $result_clock] ne [dict keys $clock_cells]} {
  puts "FAIL: the clock network holds [dict size $result_clock] cells in $result_path, against [dict size $clock_cells] in $start_path"
  set failed 1
}

# the swaps, by group and by master
set swaps {}
set groups {}
dict for {name place} $start {
  set master [lindex $place 0]
  if {![dict exists $result $name] || [lindex [dict get $result $name] 0] eq $master} {
    continue
  }
  dict incr swaps "$master -> [lindex [dict get $result $name] 0]"
  dict incr groups [cell_group $name $master $clock_cells]
}
puts "cells: [dict size $start] in the start, [dict size $result] in the result; clock network [dict size $clock_cells] cells"
puts "swapped: [join [lmap {group count} $groups {format "%s %d" $group $count}] {, }]"
foreach key [lsort [dict keys $swaps]] {
  puts [format "  %-48s %6d" $key [dict get $swaps $key]]
}
if {$failed} {
  exit 1
}
puts "PASS: [tcl::mathop::+ 0 {*}[dict values $swaps]] threshold swaps and no other change; the clock network keeps every master"
