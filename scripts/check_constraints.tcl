set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/flow/6_global_place.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $placed_file

# constraints that match nothing
utl::teeStringBegin
source flow/load.tcl
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*WARNING STA.*$} $messages]
if {[llength $unmatched]} {
  fail "[llength $unmatched] warnings while reading the $mode constraints, first: [lindex $unmatched 0]"
}

# unconstrained endpoints
# in shift mode scan_en holds every clock gate open, and OpenSTA passes no
# clock through such a gate, so only the functional mode is held to this.
if {$mode eq "func"} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops]} {
    fail "check_setup found unconstrained or unclocked paths in $mode mode"
  }
}

# supplies
# they do not depend on the mode, so only the functional run looks at them.
# The cells are not on their rows before legalization, so the grid is
# checked without them.
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }
  if {$open_supply} {
    fail "$open_supply supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      fail "power grid of $net: $message"
    }
  }
}

if {$failures} {
  puts "check_constraints: $failures failures in $mode mode"
  exit 1
}
puts "check_constraints: all passed in $mode mode"
