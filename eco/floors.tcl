# the start's timing, from which every floor of the stage comes
set parasitics [expr {[info exists ::env(START_SPEF)] ? $::env(START_SPEF) : "build/flow/eco/eco.spef"}]
read_db [expr {[info exists ::env(START)] ? $::env(START) : "build/flow/14_leakage.odb"}]
source eco/timing.tcl

set figures [timing_figures]
file mkdir build/eco
set stream [open build/eco/start_figures.tcl w]
puts $stream "set start_figures [list $figures]"
close $stream
foreach mode {func shift} {
  foreach corner $corners {
    utl::info FLW 2201 [format "start %s %s: setup %.2f ps, hold %.2f ps, %d electrical violators" $mode $corner \
      [dict get $figures $mode $corner setup] [dict get $figures $mode $corner hold] \
      [dict size [dict get $figures $mode $corner electrical]]]
  }
}
