# A released flow script, run on the ECO's database with its paths moved to
# the ECO's folders, so that the scripts of release 1.1 stay as they are.
proc run_released {script} {
  set stream [open $script r]
  set text [read $stream]
  close $stream
  set moved [string map {
    build/flow/14_leakage.odb build/eco/17_eco.odb
    build/flow/final build/eco/final
    build/flow/reports build/eco/reports
  } $text]
  if {[regexp {build/flow/} $moved path]} {
    utl::error FLW 2401 "$script still names a path under build/flow/ once moved"
  }
  uplevel #0 $moved
}
