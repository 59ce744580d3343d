# SS first, on the routed patch, where new cells may take LVT; then TT and
# FF, each in a session of its own, on the database that SS wrote. The
# threshold swaps keep every footprint, so the extraction stands for all.
set parasitics build/eco/route.spef
if {$::env(CORNER) eq "slow"} {
  read_db build/eco/16_route.odb
} else {
  read_db build/eco/17_swapped.odb
}
source eco/timing.tcl
foreach start_corner {slow typical fast} {
  source build/eco/start_figures_$start_corner.tcl
}

file mkdir build/eco/reports
set report [open build/eco/reports/close_$corner.rpt w]
proc say {line} {
  utl::info FLW 2301 $line
  puts $::report $line
  flush $::report
}

set added {}
set stream [open build/eco/patch_cells.txt r]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    lappend added [lindex $line 1]
  }
}
close $stream

# floors
# at SS no endpoint below the smaller of its start slack and 25 ps (an
# endpoint of the patch has no start slack, so 25 ps), no mode's worst setup
# slack below the start's, the worst hold slack at FF no lower than the
# start's and at SS and TT not below zero where the start was not, and no
# transition or load violator that the start did not have
proc floor_misses {figures} {
  set misses {}
  set corner $::corner
  foreach mode {func shift} {
    set start [dict get $::start_figures $corner $mode]
    set final [dict get $figures $mode]
    if {$corner eq "slow"} {
      set bound [dict get $start setup_bound]
      dict for {pin slack} [dict get $final setup_ends] {
        set floor $bound
        if {[dict exists $start setup_ends $pin]} {
          set floor [expr {min($floor, [dict get $start setup_ends $pin])}]
        }
        if {$slack < $floor - 1e-3} {
          lappend misses [list setup $mode slow $pin $slack $floor]
        }
      }
      if {[dict get $final slow setup] < [dict get $start slow setup] - 1e-3} {
        lappend misses [list worst_setup $mode slow - [dict get $final slow setup] [dict get $start slow setup]]
      }
    }
    set floor [expr {$corner eq "fast" ? [dict get $start $corner hold] : min(0.0, [dict get $start $corner hold])}]
    if {[dict get $final $corner hold] < $floor - 1e-3} {
      lappend misses [list worst_hold $mode $corner - [dict get $final $corner hold] $floor]
    }
    dict for {key value} [dict get $final $corner electrical] {
      if {![dict exists $start $corner electrical $key] || $value > [dict get $start $corner electrical $key] + 1e-3} {
        lappend misses [list electrical $mode $corner $key $value -]
      }
    }
  }
  return $misses
}

proc report_figures {tag figures} {
  foreach mode {func shift} {
    say [format "%-6s %-5s %-7s setup %8.2f ps  hold %7.2f ps  %d transition or load violators" $tag $mode $::corner \
      [dict get $figures $mode $::corner setup] [dict get $figures $mode $::corner hold] \
      [dict size [dict get $figures $mode $::corner electrical]]]
  }
}

report_figures start [dict get $start_figures $corner]

# threshold of the new cells
# they start as RVT, and a new cell on a path under its setup floor takes its
# LVT twin, the rule of the leakage stage in reverse
proc lvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_R$} $master -> base]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]] == 0} {
    return ""
  }
  return ${base}_ASAP7_75t_L
}

set swapped {}
if {$corner eq "slow"} {
  for {set round 1} {$round <= 5} {incr round} {
    set figures [timing_figures]
    set misses [floor_misses $figures]
    report_figures "round $round" $figures
    set setup_misses [lsearch -all -inline -index 0 $misses setup]
    if {[llength $setup_misses] == 0} {
      break
    }
    set count 0
    foreach miss $setup_misses {
      lassign $miss kind mode miss_corner pin slack floor
      load_mode $mode
      foreach end [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow -endpoint_path_count 1] {
        foreach path_pin [[$end path] pins] {
          if {[get_property $path_pin is_port]} {
            continue
          }
          set inst [get_cells -of_objects $path_pin]
          set name [[sta::sta_to_db_inst $inst] getName]
          set twin [lvt_twin [get_property $inst ref_name]]
          if {$name in $added && $twin ne ""} {
            replace_cell $inst [lindex [get_lib_cells */$twin] 0]
            lappend swapped $name
            incr count
          }
        }
      }
    }
    load_mode func
    say "round $round: [llength $setup_misses] setup misses, $count new cells take LVT"
    if {$count == 0} {
      break
    }
  }
} else {
  set figures [timing_figures]
  set misses [floor_misses $figures]
}

foreach miss $misses {
  say "miss: $miss"
}
if {$corner eq "slow"} {
  say "new cells swapped to LVT: [llength [lsort -unique $swapped]]"
}
report_figures final $figures
close $report

# A missed floor is reported and the stage goes on, so that the database
# can be judged further; make check-eco-floors fails on every reported miss.
if {[llength $misses] > 0} {
  utl::warn FLW 2302 "[llength $misses] floors missed at $corner, the first: [lindex $misses 0]"
}

if {$corner eq "slow"} {
  write_db build/eco/17_swapped.odb
}

# guard
# against the start, every start cell that the patch neither removed nor
# renamed keeps its master, place and orientation, and every net outside
# the patch keeps each shape of its wires
if {$corner eq "fast"} {
  source eco/guard.tcl
  guard_patch [expr {[info exists ::env(START)] ? $::env(START) : "build/flow/14_leakage.odb"}] [ord::get_db_block]
  write_db build/eco/17_eco.odb
}
