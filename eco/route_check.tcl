# the router's own checker on a routed database of the patch, where every net
# is a routed net again, in a session of its own: the checker keeps its first
# view of the design for the whole session
set routed_db $::env(ECO_ROUTED_DB)
set net_list $::env(ECO_NETS)
set report $::env(ECO_CHECK_REPORT)
set strict [expr {[info exists ::env(ECO_CHECK_STRICT)] && $::env(ECO_CHECK_STRICT)}]

source eco/wires.tcl
read_db $routed_db
set block [ord::get_db_block]
set patch [read_names $net_list]

# the die in eight strips, each 1 um wider on either side, so that a
# marker on an edge is seen whole; the whole die at once took 40 GB
file delete $report
set die [$block getDieArea]
set strips 8
set margin [expr {[$block getDbUnitsPerMicron]}]
set width [expr {([$die xMax] - [$die xMin] + $strips - 1) / $strips}]
set lines {}
for {set strip 0} {$strip < $strips} {incr strip} {
  set x1 [expr {max([$die xMin], [$die xMin] + $strip * $width - $margin)}]
  set x2 [expr {min([$die xMax], [$die xMin] + ($strip + 1) * $width + $margin)}]
  set strip_report $report.$strip
  file delete $strip_report
  drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $strip_report -marker_name eco_check_$strip
  if {![file exists $strip_report]} {
    utl::error FLW 1861 "check: the checker wrote no report $strip_report"
  }
  set channel [open $strip_report]
  lappend lines {*}[split [read $channel] "\n"]
  close $channel
  file delete $strip_report
}

# one marker once, where strips overlap
set markers {}
set marker ""
foreach line $lines {
  if {[regexp {^violation type:} $line]} {
    set marker [list $line]
  } elseif {$marker ne ""} {
    lappend marker $line
    if {[regexp {bbox = } $line]} {
      dict set markers $marker 1
      set marker ""
    }
  }
}
set channel [open $report w]
foreach marker [dict keys $markers] {
  puts $channel [join $marker "\n"]
}
close $channel
set lines [split [join [lmap marker [dict keys $markers] {join $marker "\n"}] "\n"] "\n"]
set type ""
set total 0
set counts {}
set corners 0
foreach line $lines {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    incr total
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
    set sources [lmap source [regexp -all -inline {net:\S+} $text] {string map {\\ {}} [string range $source 4 end]}]
    set at_patch 0
    foreach source $sources {
      if {[dict exists $patch $source]} {
        set at_patch 1
      }
    }
    if {$at_patch} {
      dict incr counts $type
      if {$type in {"Corner Spacing" "Short"} || ($type eq "Metal Spacing" && [llength [lsort -unique $sources]] > 1)} {
        incr corners
      }
    }
  }
}
dict for {type count} $counts {
  utl::info FLW 1862 "check: $count markers of $type at patch nets"
}
utl::info FLW 1863 "check: $total markers on the die, [tcl::mathop::+ 0 {*}[dict values $counts]] at patch nets, in $report"
if {$strict && $corners > 0} {
  utl::error FLW 1864 "check: $corners corner-spacing, short or spacing markers between nets at patch nets"
}
