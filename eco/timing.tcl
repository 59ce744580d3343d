# timing of a routed database in both modes at one corner, with the
# parasitics of its own extraction. Each corner is timed in a session of its
# own, as the sign-off times it: with SS, TT and FF loaded together, the
# worst shift-mode slack at SS read 832.89 ps against 832.58 ps alone, and
# moved with the other corners' delays.
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow typical fast}} {
  utl::error FLW 2102 "CORNER must be slow, typical or fast"
}
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source flow/load.tcl
read_spef $parasitics

set slew_bound_ps 320
set setup_bound_ps 25.0

proc load_mode {mode} {
  read_sdc flow/sdc/amu_$mode.sdc
}

proc endpoint_slacks {check corner bound_ps} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $check -corner $corner -slack_max $bound_ps \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

# transition and capacitance violators at a corner, as {kind pin} -> value
proc electrical_violators {corner} {
  set violators {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner $corner
  set text [sta::redirect_string_end]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        utl::error FLW 2101 "a violator line comes before its heading: $line"
      }
      dict set violators [list $kind $pin] $value
    }
  }
  return $violators
}

# the figures of both modes at the session's corner: worst setup and hold,
# the electrical violators, and at SS the setup slack of every endpoint
# under the bound
proc timing_figures {} {
  set figures {}
  foreach mode {func shift} {
    load_mode $mode
    set corner $::corner
    dict set figures $mode $corner setup [sta::worst_slack -corner $corner -max]
    dict set figures $mode $corner hold [sta::worst_slack -corner $corner -min]
    dict set figures $mode $corner electrical [electrical_violators $corner]
    if {$corner eq "slow"} {
      set bound [expr {max($::setup_bound_ps, [dict get $figures $mode slow setup])}]
      dict set figures $mode setup_bound $bound
      dict set figures $mode setup_ends [endpoint_slacks max slow $bound]
    }
  }
  load_mode func
  return $figures
}
