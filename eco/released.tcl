# A released flow script, run on the ECO's database with its paths moved to
# the ECO's folders, so that the scripts of release 1.1 stay as they are.
# Changes, pairs of old and new text, are made first, and each old text must
# be found.
proc run_released {script {changes {}}} {
  set stream [open $script r]
  set text [read $stream]
  close $stream
  foreach {old new} $changes {
    if {[string first $old $text] < 0} {
      utl::error FLW 2402 "$script has no text \"$old\" to change"
    }
    set text [string map [list $old $new] $text]
  }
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
