set design $::env(DESIGN)
set netlist $::env(NETLIST)

if {![file exists $design]} {
  puts "FAIL: $design does not exist"
  exit 1
}

read_db $design
file mkdir [file dirname $netlist]
write_verilog $netlist
