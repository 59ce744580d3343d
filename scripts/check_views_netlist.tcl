set out $::env(OUT)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/flow/final/amu.v"}]
set liberty_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : "build/platform/lib/NLDM"}]

foreach file [list $netlist $out/database.txt] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}

# kit cells of every flavour and the macros
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $liberty_dir/asap7sc7p5t_$library
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $liberty_dir/$macro.lib
}

read_verilog $netlist
if {[catch {link_design amu} message]} {
  puts "FAIL: $netlist does not link: $message"
  exit 1
}

set failures 0

# every instance a library cell
# OpenSTA links a missing cell as an empty black box with a warning only.
set references [dict create]
foreach instance [get_cells *] {
  dict incr references [get_property $instance ref_name]
}
foreach reference [lsort [dict keys $references]] {
  if {[llength [get_lib_cells -quiet */$reference]] == 0} {
    puts "FAIL: $netlist uses $reference in [dict get $references $reference] instances, and no library has it"
    incr failures
  }
}

# ports against the database's signal ports
set expected {}
set file [open $out/database.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "port" && [lindex $line 3] ni {POWER GROUND}} {
    lappend expected [list [lindex $line 1] [string tolower [lindex $line 2]]]
  }
}
close $file
set found [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]
foreach {list other where} [list $expected $found "in $netlist" $found $expected "in the database"] {
  foreach port $list {
    if {$port ni $other} {
      puts "FAIL: port [join $port { of direction }] is missing $where"
      incr failures
    }
  }
}

if {$failures} {
  puts "check_views_netlist: $failures failures"
  exit 1
}
puts "check_views_netlist: [llength [get_cells *]] instances of [dict size $references] cells, [llength $found] ports as in the database"
