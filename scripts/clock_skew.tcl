set design $::env(DESIGN)
set corner [string toupper $::env(CORNER)]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

if {![file exists $design]} {
  puts "FAIL: $design does not exist"
  exit 1
}
if {$corner ni {SS FF}} {
  puts "FAIL: corner $corner is neither SS nor FF"
  exit 1
}

# libraries
set platform build/platform
set liberty_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
# the fakeram views are typical only, so macro pins carry that one view at both corners
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $liberty_dir/$macro.lib
}

read_db $design
set block [ord::get_db_block]

# the port net of a clock without a tree drives every sink itself
foreach clock {clk csr_clk} {
  set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$loads > 64} {
    puts "FAIL: $clock drives $loads pins straight from its port, so $design has no clock tree"
    exit 1
  }
}

set ::clock_tree_built 1
read_sdc flow/sdc/amu_$mode.sdc
source $platform/setRC.tcl

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # extraction fills the database only, so the timer reads the wires back
  # from a SPEF; without it every arrival lacked the wires (a third at SS)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_channel [file tempfile spef .spef]
  close $spef_channel
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted

  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 1000} {
    puts "FAIL: the extracted wires did not reach the timer ([string trim $annotation])"
    exit 1
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# macro clock pins are found by the instance, so one that lost its clock shows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [string map {\\ ""} [$inst getName]]
  }
}

puts "corner $corner, mode $mode, parasitics $parasitics, rising-edge arrivals at clock pins"

# one table of late arrivals by clock and kind of sink; returns the number of
# clock pins and macros without an arrival
proc arrival_table {macros} {
  puts [format "%-8s %-11s %6s %8s %8s %8s %9s" clock sinks count min_ps mean_ps max_ps spread_ps]
  set failed 0
  set macros_seen {}
  foreach clock {clk csr_clk} {
    set arrivals(registers) {}
    set arrivals(macros) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > 1e6} {
        puts "FAIL: [get_full_name $pin] has no clock arrival ($arrival)"
        incr failed
        continue
      }
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {$instance in $macros} {
        lappend arrivals(macros) $arrival
        lappend macros_seen $instance
      } else {
        lappend arrivals(registers) $arrival
      }
    }

    foreach kind {registers macros} {
      set values $arrivals($kind)
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%-8s %-11s %6d %8.1f %8.1f %8.1f %9.1f" $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    if {[llength $arrivals(registers)] == 0} {
      puts "FAIL: $clock reaches no register"
      incr failed
    }
  }

  foreach macro $macros {
    if {$macro ni $macros_seen} {
      puts "FAIL: macro $macro has no clock arrival"
      incr failed
    }
  }
  return $failed
}

# The first table is what setup timing sees: the constraints' 5% late derate
# is on every clock buffer and wire. The second is the insertion delay that
# the tree builds, without derate, which is the figure to compare with a
# latency from another tool. On the first closing-pass layout at SS the
# register means were 402.0 and 382.8 ps.
puts "late arrivals with the constraints' timing derates"
set failed [arrival_table $macros]

# the timer's own figure, between launch and capture registers
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

unset_timing_derate
puts "insertion delay without timing derates"
arrival_table $macros

if {$failed > 0} {
  puts "FAIL: $failed clock pins or macros without an arrival"
  exit 1
}
puts "PASS: arrivals found at every register and macro clock pin"
