set mode $::env(MODE)
set sdc $::env(SDC)
set figures_file $::env(FIGURES)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "build/flow/final/amu.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final/amu.spef"}]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow typical fast}}]

foreach file [concat $design $sdc [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]] {
  if {![file exists $file]} {
    puts "FAIL: $file does not exist"
    exit 1
  }
}
read_db $design

# libraries, parasitics and the sdc
# This is the order of flow/handoff_sdc.tcl, so that the flow sdc picks the
# same reference pins here. The parasitics are read again after the sdc,
# because a load set after them is timed wrongly until then.
rename read_sdc read_sdc_later
proc read_sdc {file} {}
source flow/load.tcl
rename read_sdc {}
rename read_sdc_later read_sdc

proc parasitics {} {
  global spef
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

parasitics
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
parasitics

# figures
# The slacks come first, because the endpoints are counted only once a full
# timing update has propagated the case analysis.
set figures [dict create]
dict set figures sdc_warnings [llength [regexp -all -inline -line {^.*WARNING STA.*$} $messages]]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    dict set figures ${check}_slack_$corner [sta::worst_slack -$side -corner $corner]
    dict set figures ${check}_tns_$corner [sta::total_negative_slack -$side -corner $corner]
  }
}
dict set figures endpoints [sta::endpoint_count]
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  regsub -all {\d+} [lindex $problem 0] N message
  dict set figures "check_setup $message" [expr {[llength $problem] - 1}]
}

# worst slack through every port
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  foreach {side check} {max setup min hold} {
    dict set figures "${check}_slack_port $port" [get_property [get_ports $port] slack_$side]
  }
}

set file [open $figures_file w]
dict for {name value} $figures {
  puts $file [list $name $value]
}
close $file
puts "[dict size $figures] figures of $sdc written to $figures_file"

if {![info exists ::env(REFERENCE)]} {
  exit
}

# comparison with the flow sdc
# slacks may differ by 1 ps, every count must be equal
set reference [dict create]
set file [open $::env(REFERENCE)]
while {[gets $file line] >= 0} {
  dict set reference {*}$line
}
close $file

set differences 0
foreach name [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
  set expected [expr {[dict exists $reference $name] ? [dict get $reference $name] : "missing"}]
  set found [expr {[dict exists $figures $name] ? [dict get $figures $name] : "missing"}]
  if {[string is double -strict $expected] && [string is double -strict $found]
      && abs($expected) < 1e30 && abs($found) < 1e30} {
    set tolerance [expr {[regexp {slack|tns} $name] ? 1e-12 / [sta::unit_scale time] : 0.0}]
    set same [expr {abs($expected - $found) <= $tolerance}]
  } else {
    set same [expr {$expected eq $found}]
  }
  if {!$same} {
    incr differences
    if {$differences <= 20} {
      puts "FAIL: $name is $found with $sdc and $expected with the flow sdc"
    }
  }
}
if {$differences} {
  puts "check_handoff_sdc: $differences of [dict size $reference] figures differ in $mode mode"
  exit 1
}
puts "check_handoff_sdc: all [dict size $reference] figures agree in $mode mode"
