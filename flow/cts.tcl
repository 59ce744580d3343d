read_db build/flow/9_chains.odb

# setup is repaired at SS and hold at FF in one session
set corners {slow fast}
source flow/load.tcl

# macro clock pins
# the tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so they are taken off the clock until the register tree
# is built
set block [ord::get_db_block]
set macro_clocks {}
foreach port {clk csr_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clocks $iterm $port
      $iterm disconnect
    }
  }
}
utl::info FLW 1001 "[expr {[llength $macro_clocks] / 2}] macro clock pins taken off the clock"

# tree
# the platform's clock wire is 51 ohm/um and M5 has 19. Dummy loads are left
# out, because the tree builder finds no layout for its dummy inverter
# CKINVDCx5p33 (CTS-0118).
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# macro clock buffers
# the macro clock pins sit at the north edge, up to 50 um from the nearest
# flops. Each macro gets a buffer beside its pin, fed from the net one level
# above the nearest ungated leaf, so its clock arrives with the flops' clock.
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} {
    continue
  }
  set root [tree_root $net]
  foreach iterm [$net getITerms] {
    if {$root ne "" && [$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
      lassign [$leaf_buffer getLocation] x y
      dict set leaves $net [list $root $x $y [[$leaf_buffer findITerm A] getNet]]
    }
  }
}

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach {iterm port} $macro_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set parent NULL
  set best_distance inf
  dict for {net leaf} $leaves {
    lassign $leaf root x y upper
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$root eq $port && $distance < $best_distance} {
      set parent $upper
      set best_distance $distance
    }
  }

  # the buffer goes just outside the macro edge that holds the pin
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  set y [expr {$pin_y - 2 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "macro_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  utl::info FLW 1002 [format "%s clock from %s, %.1f um from the nearest leaf" \
    [[$iterm getInst] getName] [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# timing repair
# hold buffers may use the HB delay cells, which the platform's xp rule bars
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# the setup margin covers the legalization that follows, which cost the
# placement 15 ps after its repair had stopped at zero
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# scan shift hold
# the scan ports are timed in shift mode only. Reading the shift constraints
# over the functional ones replaces every clock, delay and case value, and the
# functional set is read again afterwards.
read_sdc flow/sdc/amu_shift.sdc

# with scan_en held at 1 the timer passes no clock edge through the gates'
# ICG cells, so the gated flip-flops' scan inputs would go unrepaired. The
# enable is left free here, and its own port paths are not timed, because
# both modes hold it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
read_sdc $sdc
detailed_placement
check_placement -verbose

# report
file mkdir build/flow/reports
estimate_parasitics -placement
set report [open build/flow/reports/cts_summary.rpt w]
foreach corner {slow fast} {
  foreach check {max min} {
    set line [format "%s %s wns %.1f ps tns %.1f ps" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
    utl::info FLW 1003 $line
    puts $report $line
  }
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > build/flow/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > build/flow/reports/cts_hold.rpt

write_db build/flow/10_cts.odb
