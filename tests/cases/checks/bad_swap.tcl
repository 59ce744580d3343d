# damages the leakage stage's database in place for one of the swap guard's
# faults, chosen by KIND:
#   clock   a macro clock buffer takes its RVT twin
#   resize  a cell off the clock network takes a larger drive
#   move    a cell off the clock network moves by one site
#   add     a buffer is added
# (deliberate test bug: the damaged database is a bad input for make check-swaps)
set path build/flow/14_leakage.odb
set kind $::env(KIND)
read_db $path
source flow/swap_rules.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set clock_cells [clock_network_cells $block]

proc first_inst {pattern exclude} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && ![dict exists $exclude [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    puts "no cell of $pattern"
    exit 1
  }
  return [[ord::get_db_block] findInst [lindex [lsort $names] 0]]
}

switch $kind {
  clock {
    set names [lsort [lmap name [dict keys $clock_cells] {expr {[string match macro_clock_buffer_* $name] ? $name : [continue]}}]]
    set inst [$block findInst [lindex $names 0]]
    set twin [rvt_twin [[$inst getMaster] getName]]
    $inst swapMaster [$db findMaster $twin]
  }
  resize {
    set inst [first_inst BUFx2_ASAP7_75t_* $clock_cells]
    regsub {BUFx2} [[$inst getMaster] getName] BUFx4 larger
    $inst swapMaster [$db findMaster $larger]
  }
  move {
    set inst [first_inst BUFx2_ASAP7_75t_* $clock_cells]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
  }
  add {
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] bad_swap_added_buffer]
    $inst setLocation 10000 10000
    $inst setPlacementStatus PLACED
  }
  default {
    puts "unknown KIND $kind"
    exit 1
  }
}
puts "$kind: [$inst getName] is now [[$inst getMaster] getName] at [$inst getLocation]"
write_db $path
