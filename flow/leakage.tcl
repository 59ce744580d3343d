# leakage recovery by threshold swap
#
# What it does: every LVT standard cell off the clock network takes its RVT
# twin where the timing allows. In the kit's TT Liberty an RVT cell leaks
# about a tenth of its LVT twin, and the L and R LEF macros of each cell
# differ only in the threshold implant, so a swap keeps the footprint, the
# pins and every wire.
#
# What it leaves alone: the clock network (traced from clk and csr_clk to
# every register and macro clock pin, so with the macro clock buffers that the
# clock tree stage places itself), because its delays set the tree's balance
# at every corner; cells without an RVT twin (taps, SLVT, macros); cells
# already RVT. It adds, moves and resizes nothing, and extracts nothing: it
# reads the parasitics that the ECO stage wrote for its own database, since
# extraction rewrites the wires of the database in the session.
#
# The floors, all from the start database in the same build:
# - setup at SS, func and shift: no endpoint below the smaller of its start
#   slack and 25 ps (2% of the period);
# - hold at SS, TT and FF, func and shift: no endpoint below the smaller of
#   its start slack and the start's worst slack plus 1 ps;
# - transition and capacitance at SS, TT and FF: no new violator of the
#   kit's bounds (transition taken 10 ps tighter, at 310 ps), and no start
#   violator worse than it was.
# The worst setup slack at SS and the worst hold slack at FF, in both modes,
# then stay at or above the start's, which is checked again before the
# database is written.
#
# Order: the swaps are measured first (leakage of each candidate as LVT and as
# RVT, and the delay that the RVT twin adds to the cell), and the cells with
# the most leakage saved at TT per ps of delay added go first.

set start_db build/flow/13_eco.odb
set parasitics build/flow/eco/eco.spef
set result_db build/flow/14_leakage.odb

read_db $start_db
set corners {slow typical fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/swap_rules.tcl
foreach corner $corners {
  read_spef -corner $corner $parasitics
}

set block [ord::get_db_block]
set start [cell_snapshot $block]
set clock_cells [clock_network_cells $block]
file mkdir build/flow/reports
set summary [open build/flow/reports/leakage_summary.rpt w]
set stage_start [clock seconds]
proc say {line} {
  set line [format "%4d min  %s" [expr {([clock seconds] - $::stage_start) / 60}] $line]
  utl::info FLW 1501 $line
  puts $::summary $line
  flush $::summary
}
say "start $start_db, parasitics $parasitics"

# ---------------------------------------------------------------------------
# modes and figures

set slew_bound_ps 310
set setup_bound_ps 25.0

proc load_mode {mode} {
  read_sdc flow/sdc/amu_$mode.sdc
  set_max_transition $::slew_bound_ps [current_design]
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
        utl::error FLW 1510 "a violator line comes before its heading: $line"
      }
      dict set violators [list $kind $pin] $value
    }
  }
  return $violators
}

# the worst transition at a corner, as {value pin}
proc worst_transition {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      return [list $value $pin]
    }
  }
  utl::error FLW 1511 "no transition figure at $corner in:\n$text"
}

proc endpoint_slacks {check corner bound_ps} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $check -corner $corner -slack_max $bound_ps \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

proc timing_figures {} {
  set figures {}
  foreach mode {func shift} {
    load_mode $mode
    foreach corner $::corners {
      dict set figures $mode $corner setup [sta::worst_slack -corner $corner -max]
      dict set figures $mode $corner hold [sta::worst_slack -corner $corner -min]
      dict set figures $mode $corner transition [worst_transition $corner]
    }
  }
  load_mode func
  return $figures
}

proc report_figures {tag figures} {
  foreach mode {func shift} {
    foreach corner $::corners {
      set values [dict get $figures $mode $corner]
      lassign [dict get $values transition] transition pin
      say [format "%-5s %-5s %-7s setup %8.2f ps  hold %7.2f ps  worst transition %6.1f ps at %s" \
        $tag $mode $corner [dict get $values setup] [dict get $values hold] $transition $pin]
    }
  }
}

set start_figures [timing_figures]
report_figures start $start_figures

# ---------------------------------------------------------------------------
# floors

set floors {}
foreach mode {shift func} {
  load_mode $mode
  # the setup bound of a mode is 25 ps, or its start's worst slack at SS if
  # that is larger (shift, with its 10 ns period), so the worst setup slack
  # can not fall in either mode
  set bound [expr {max($setup_bound_ps, [dict get $start_figures $mode slow setup])}]
  dict set floors $mode setup_bound $bound
  dict set floors $mode setup [endpoint_slacks max slow $bound]
  foreach corner $corners {
    set bound [expr {[dict get $start_figures $mode $corner hold] + 1.0}]
    dict set floors $mode hold_bound $corner $bound
    dict set floors $mode hold $corner [endpoint_slacks min $corner $bound]
    dict set floors $mode electrical $corner [electrical_violators $corner]
    say [format "floors %s %s: %d endpoints within 1 ps of the worst hold slack, %d transition or load violators of the start" \
      $mode $corner [dict size [dict get $floors $mode hold $corner]] [dict size [dict get $floors $mode electrical $corner]]]
  }
  say [format "floors %s: setup at SS bound %.2f ps, %d endpoints under it keep their start slack" \
    $mode [dict get $floors $mode setup_bound] [dict size [dict get $floors $mode setup]]]
}

# the misses of the present state against the floors of a mode, each as
# {kind corner pin value floor}
proc floor_misses {mode} {
  set floors [dict get $::floors $mode]
  set misses {}
  set began [clock milliseconds]
  set setup_bound [dict get $floors setup_bound]
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $setup_bound \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [[$end vertex] pin]]
    set slack [expr {[$end slack] * 1e12}]
    set floor $setup_bound
    if {[dict exists $floors setup $pin]} {
      set floor [expr {min($floor, [dict get $floors setup $pin])}]
    }
    if {$slack < $floor - 1e-3} {
      lappend misses [list setup slow $pin $slack $floor]
    }
  }
  set ::time_setup [expr {[clock milliseconds] - $began}]
  foreach corner $::corners {
    set bound [dict get $floors hold_bound $corner]
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $bound \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_full_name [[$end vertex] pin]]
      set slack [expr {[$end slack] * 1e12}]
      set floor $bound
      if {[dict exists $floors hold $corner $pin]} {
        set floor [expr {min($floor, [dict get $floors hold $corner $pin])}]
      }
      if {$slack < $floor - 1e-3} {
        lappend misses [list hold $corner $pin $slack $floor]
      }
    }
    dict for {key value} [electrical_violators $corner] {
      lassign $key kind pin
      set floor [expr {$kind eq "slew" ? $::slew_bound_ps : 0}]
      if {[dict exists $floors electrical $corner $key]} {
        set floor [dict get $floors electrical $corner $key]
      }
      if {$value > $floor + 1e-3} {
        lappend misses [list $kind $corner $pin $value $floor]
      }
    }
  }
  set kinds {}
  foreach miss $misses {
    dict incr kinds "[lindex $miss 0] [lindex $miss 1]"
  }
  puts [format "floor check %s: %.1f s (setup %.1f s), misses: %s" $mode \
    [expr {([clock milliseconds] - $began) / 1000.0}] [expr {$::time_setup / 1000.0}] $kinds]
  return $misses
}

# ---------------------------------------------------------------------------
# candidates: every LVT cell off the clock network whose RVT twin has a
# timing view

set candidates {}
set instance {}
set lvt {}
set rvt {}
foreach inst [get_cells *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  set master [get_property $inst ref_name]
  set twin [rvt_twin $master]
  if {$twin eq "" || [dict exists $clock_cells $name] || [llength [get_lib_cells -quiet */$twin]] == 0} {
    continue
  }
  lappend candidates $name
  dict set instance $name $inst
  dict set lvt $name $master
  dict set rvt $name $twin
}
say "candidates: [llength $candidates] LVT cells off the clock network; [dict size $clock_cells] clock network cells kept"

# ---------------------------------------------------------------------------
# measurement

# latest arrival over some pins
proc latest_arrival {pins} {
  set latest -1e30
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        set latest [expr {max($latest, $value)}]
      }
    }
  }
  return $latest
}

# delay of a cell on its latest arrivals: clock to output for a register,
# latest input to latest output for any other cell
proc cell_delay {inst} {
  set register [is_register_master [get_property $inst ref_name]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input" && $register == [get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set from [latest_arrival $inputs]
  set to [latest_arrival $outputs]
  if {$from < -1e29 || $to < -1e29} {
    return 0.0
  }
  return [expr {$to - $from}]
}

# worst setup slack through the cell, over its signal pins; slack_max is the
# worst over the corners, which is SS's
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
      continue
    }
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# leakage of each named cell at a corner, in W, from the power analysis of the
# whole design (its activities are computed once for each pass)
proc leakage {names corner} {
  set scene [sta::find_scene $corner]
  set values {}
  foreach name $names {
    dict set values $name [lindex [sta::instance_power [dict get $::instance $name] $scene] 2]
  }
  return $values
}

proc swap_to {names masters} {
  foreach name $names {
    replace_cell [dict get $::instance $name] [dict get $masters $name]
  }
}

# Each candidate's slack, delay and leakage are read as LVT, and its delay and
# leakage again with every candidate swapped to RVT at once. A cell's delay
# increase is its own share of the slack that its swap uses.
set slack {}
set delay_lvt {}
set delay_rvt {}
foreach name $candidates {
  set inst [dict get $instance $name]
  dict set slack $name [cell_slack $inst]
  dict set delay_lvt $name [cell_delay $inst]
}
set leakage_lvt [leakage $candidates typical]
set leakage_lvt_ss [leakage $candidates slow]
swap_to $candidates $rvt
sta::worst_slack -corner slow -max
foreach name $candidates {
  dict set delay_rvt $name [cell_delay [dict get $instance $name]]
}
set leakage_rvt [leakage $candidates typical]
set leakage_rvt_ss [leakage $candidates slow]
swap_to $candidates $lvt
set check [sta::worst_slack -corner slow -max]
if {abs($check - [dict get $start_figures func slow setup]) > 1e-3} {
  utl::error FLW 1502 "worst setup slack reads $check ps after the trial swap and back, not [dict get $start_figures func slow setup] ps"
}

# order: leakage saved at TT per ps of delay added, most first. A cell whose
# start slack cannot pay for its own delay increase above 25 ps is left out
# at once.
set ranked {}
set possible 0.0
set kept_for_slack 0
foreach name $candidates {
  set saving [expr {[dict get $leakage_lvt $name] - [dict get $leakage_rvt $name]}]
  set used [expr {max([dict get $delay_rvt $name] - [dict get $delay_lvt $name], 0.0)}]
  set possible [expr {$possible + $saving}]
  if {$saving <= 0} {
    continue
  }
  if {[dict get $slack $name] - $used < $setup_bound_ps} {
    incr kept_for_slack
    continue
  }
  lappend ranked [list $name [expr {$saving / max($used, 0.5)}]]
}
set ranked [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]
say [format "measured: %.3f uW at TT would be saved if every candidate took its twin; %d candidates have slack for their own delay increase, %d have not" \
  [expr {$possible * 1e6}] [llength $ranked] $kept_for_slack]

# ---------------------------------------------------------------------------
# swaps
#
# The ranked cells are swapped in batches. Each batch is timed in func, and
# each miss of a floor is mended by taking back swaps of the batch that can
# move it, the least rewarding first. A batch whose misses are not all
# mended so is taken back and tried again in halves.

set swapped {}
set rank {}
set position 0
foreach name $ranked {
  dict set rank $name [incr position]
}

proc path_cells {pin check corner} {
  set names {}
  foreach end [find_timing_paths -to $pin -path_delay $check -corner $corner -endpoint_path_count 1] {
    foreach path_pin [[$end path] pins] {
      if {[get_property $path_pin is_port]} {
        continue
      }
      lappend names [[sta::sta_to_db_inst [get_cells -of_objects $path_pin]] getName]
    }
  }
  return [lsort -unique $names]
}

proc net_loads {iterm} {
  set names {}
  if {[$iterm getNet] ne "NULL"} {
    foreach load [[$iterm getNet] getITerms] {
      lappend names [[$load getInst] getName]
    }
  }
  return $names
}

# cells whose swap can move a miss: for a timing miss, those on its path, the
# loads of the nets that the path's cells drive (their input pins load it),
# and the registers on the clock nets of the registers on the path (their
# clock pins load the tree); for a transition or load miss, the drivers of
# the net and of the driver's inputs
proc suspects {miss} {
  lassign $miss kind corner pin
  set block [ord::get_db_block]
  set names {}
  if {$kind in {setup hold}} {
    set on_path [path_cells $pin [expr {$kind eq "setup" ? "max" : "min"}] $corner]
    set names $on_path
    foreach name $on_path {
      set inst [$block findInst $name]
      set register [is_register_master [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || ($register && [[$iterm getMTerm] getName] eq "CLK")} {
          lappend names {*}[net_loads $iterm]
        }
      }
    }
  } else {
    set net NULL
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
      set iterm [$inst findITerm [get_property $sta_pin lib_pin_name]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    } elseif {[$block findBTerm $pin] ne "NULL"} {
      set net [[$block findBTerm $pin] getNet]
    }
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lappend names [[$driver getInst] getName]
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach upstream [[$input getNet] getITerms] {
              if {[$upstream isOutputSignal]} {
                lappend names [[$upstream getInst] getName]
              }
            }
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc take_back {names} {
  foreach name $names {
    replace_cell [dict get $::instance $name] [dict get $::lvt $name]
    dict unset ::swapped $name
  }
}

# cells of a pool that are swapped now
proc swapped_of {names pool} {
  set chosen {}
  foreach name $names {
    if {[dict exists $pool $name] && [dict exists $::swapped $name]} {
      dict set chosen $name 1
    }
  }
  return [dict keys $chosen]
}

# the fan-in cone of a timing miss's endpoint, data and launch registers
proc fanin_cells {miss} {
  lassign $miss kind corner pin
  set endpoint [get_pins -quiet $pin]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $pin]
  }
  set names {}
  foreach inst [get_fanin -to $endpoint -flat -only_cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      lappend names [$db_inst getName]
    }
  }
  return $names
}

# mends the misses of a mode by taking back swaps among the cells of a pool,
# in two steps that each time all misses together: first the suspects of
# every miss, then, for what is left, the whole fan-in cone of each timing
# miss as well. Returns the misses left.
set taken_back 0
proc mend {mode pool} {
  foreach step {suspects cone} {
    set misses [floor_misses $mode]
    if {[llength $misses] == 0} {
      return {}
    }
    set names {}
    foreach miss $misses {
      lappend names {*}[suspects $miss]
      if {$step eq "cone" && [lindex $miss 0] in {setup hold}} {
        lappend names {*}[fanin_cells $miss]
      }
    }
    set chosen [swapped_of $names $pool]
    take_back $chosen
    incr ::taken_back [llength $chosen]
    puts [format "mend %s %s: %d misses, %d swaps taken back" $mode $step [llength $misses] [llength $chosen]]
  }
  return [floor_misses $mode]
}

proc try_batch {names} {
  set pool {}
  foreach name $names {
    dict set pool $name 1
    dict set ::swapped $name 1
  }
  swap_to $names $::rvt
  set left [mend func $pool]
  if {[llength $left] == 0} {
    return
  }
  take_back [lmap name $names {expr {[dict exists $::swapped $name] ? $name : [continue]}}]
  if {[llength $names] <= 16} {
    say "batch of [llength $names] from rank [dict get $::rank [lindex $names 0]] left out: [lindex $left 0]"
    return
  }
  set half [expr {[llength $names] / 2}]
  try_batch [lrange $names 0 $half-1]
  try_batch [lrange $names $half end]
}

set batch_size 2000
for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
  try_batch [lrange $ranked $first [expr {$first + $batch_size - 1}]]
  say "batch from rank $first: [dict size $swapped] cells swapped so far, $taken_back taken back by mending"
}

# Shift is checked once every batch has passed in func: a miss there takes
# back swaps among all swapped cells, and func is checked again, until both
# modes pass.
for {set round 0} {$round < 3} {incr round} {
  load_mode shift
  set left_shift [mend shift $swapped]
  load_mode func
  set left_func [mend func $swapped]
  say "round $round of both modes: [llength $left_shift] misses left in shift, [llength $left_func] in func, [dict size $swapped] cells swapped"
  if {[llength $left_shift] + [llength $left_func] == 0} {
    break
  }
}
foreach miss [concat $left_shift $left_func] {
  say "miss left: $miss"
}
if {[llength $left_shift] + [llength $left_func] > 0} {
  utl::error FLW 1503 "[expr {[llength $left_shift] + [llength $left_func]}] floor misses are left after the swaps"
}

# ---------------------------------------------------------------------------
# guards
#
# The stage swaps thresholds and nothing else. A cell added, removed, moved
# or resized, or any master changed on the clock network, stops it before the
# database is written (proc swap_faults, which make check-swaps also runs on
# the written database).

set faults [swap_faults $start $clock_cells $block]
foreach fault $faults {
  say "fault: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 1504 "[llength $faults] changes beyond threshold swaps"
}
set clock_now [clock_network_cells $block]
if {$clock_now ne $clock_cells} {
  utl::error FLW 1505 "the clock network holds [dict size $clock_now] cells after the swaps, against [dict size $clock_cells] before"
}

# figures after the swaps, against the start's
set final_figures [timing_figures]
report_figures start $start_figures
report_figures final $final_figures
foreach mode {func shift} {
  foreach {corner check} {slow setup slow hold typical hold fast hold} {
    set before [dict get $start_figures $mode $corner $check]
    set after [dict get $final_figures $mode $corner $check]
    if {$after < $before - 1e-3} {
      utl::error FLW 1506 "worst $check slack in $mode at $corner fell from $before to $after ps"
    }
  }
}

# leakage saved, from the measurement
set saving 0.0
set saving_ss 0.0
set total_lvt 0.0
set total_lvt_ss 0.0
foreach name $candidates {
  set total_lvt [expr {$total_lvt + [dict get $leakage_lvt $name]}]
  set total_lvt_ss [expr {$total_lvt_ss + [dict get $leakage_lvt_ss $name]}]
}
set by_group {}
dict for {name flag} $swapped {
  set saving [expr {$saving + [dict get $leakage_lvt $name] - [dict get $leakage_rvt $name]}]
  set saving_ss [expr {$saving_ss + [dict get $leakage_lvt_ss $name] - [dict get $leakage_rvt_ss $name]}]
  dict incr by_group [cell_group $name [dict get $lvt $name] $clock_cells]
}
set groups [lmap {group count} $by_group {format "%s %d" $group $count}]
say [format "swapped: %d of %d candidates (%s)" [dict size $swapped] [llength $candidates] [join $groups ", "]]
say [format "saved: %.3f uW at TT and %.3f uW at SS, of %.3f and %.3f uW that the candidates leak as LVT" \
  [expr {$saving * 1e6}] [expr {$saving_ss * 1e6}] [expr {$total_lvt * 1e6}] [expr {$total_lvt_ss * 1e6}]]

write_db $result_db
say "written: $result_db"
close $summary

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  > build/flow/reports/leakage_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  > build/flow/reports/leakage_hold.rpt
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/leakage_electrical.rpt
