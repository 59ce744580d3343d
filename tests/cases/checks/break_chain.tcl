set design $::env(DESIGN)
set chain_order $::env(CHAIN_ORDER)
set netlist $::env(NETLIST)

read_db $design
set block [ord::get_db_block]

set flops {}
set order [open $chain_order]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*3[\s,]+\d+[\s,]+(\S+)} $line -> name]} {
    lappend flops $name
  }
}
close $order

set name [lindex $flops [expr {[llength $flops] / 2}]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
}
if {$inst eq "NULL"} {
  puts "FAIL: $name of chain 3 is not in $design"
  exit 1
}

# the SI pin of a flop halfway along chain 3 goes back onto its own D net, as
# before stitching
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm D] getNet]
puts "chain 3 broken at $name"

file mkdir [file dirname $netlist]
write_verilog $netlist

# the faults check plants the break in the database itself
if {[info exists ::env(BROKEN_DB)]} {
  write_db $::env(BROKEN_DB)
}
