read_db build/flow/12_detail_route.odb

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# routed parasitics, extracted in a session of their own (flow/eco_extract.tcl),
# because extraction rewrites the wires of the database in the session
file mkdir build/flow/reports
foreach corner $corners {
  read_spef -corner $corner build/flow/eco/routed.spef
}

proc report_slack {file tag} {
  set report [open $file a]
  foreach mode {func shift} {
    read_sdc flow/sdc/amu_$mode.sdc
    foreach corner {slow fast} {
      foreach check {max min} {
        set line [format "%s %s %s %s wns %.1f ps tns %.1f ps" $tag $mode $corner $check \
          [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
        utl::info FLW 1401 $line
        puts $report $line
      }
    }
  }
  close $report
  read_sdc $::sdc
}

file delete build/flow/reports/eco_summary.rpt
report_slack build/flow/reports/eco_summary.rpt before

# cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# threshold twins
# The kit's L and R libraries draw each cell alike: their LEF macros differ
# only in the threshold implant obstruction (compared for all 212 cells). An
# LVT cell swapped for its RVT twin is slower and keeps its pins, so it needs
# no new routing.
proc vt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] == 0} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

# cells of a path's data part, from the endpoint back to the launching register
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} break
    set inst [get_cells -of_objects $pin]
    if {[get_full_name $inst] ni [lmap cell $cells {get_full_name $cell}]} {
      lappend cells $inst
    }
    if {[regexp {^(SDF|DFF|ICG)} [get_property $inst ref_name]]} break
  }
  return $cells
}

# hold repair by threshold swap: each endpoint below the target at the fast
# corner gets the data cell nearest to it that has an RVT twin swapped, as long
# as the setup slack at the slow corner does not fall, until it meets the
# target. The swapped cells change the load on their clock leaves, which moves
# other endpoints, so the search is run again until it finds nothing.
proc swap_hold {target_ps} {
  set swapped {}
  for {set round 0} {$round < 5} {incr round} {
    set wns [sta::worst_slack -corner slow -max]
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target_ps]
    # the paths go stale once a cell is swapped, so the endpoint pins are taken first
    set pins [lmap end $ends {[$end vertex] pin}]
    set count 0
    foreach pin $pins {
      for {set tries 0} {$tries < 4} {incr tries} {
        set worst [find_timing_paths -to $pin -path_delay min -corner fast -endpoint_path_count 1]
        set slack [expr {[$worst slack] * 1e12}]
        if {$slack >= $target_ps} break
        set done 0
        foreach inst [data_cells $worst] {
          set master [get_property $inst ref_name]
          set twin [vt_twin $master]
          if {$twin eq ""} continue
          replace_cell $inst $twin
          if {[sta::worst_slack -corner slow -max] < $wns} {
            replace_cell $inst $master
            continue
          }
          utl::info FLW 1406 [format "eco: %s %s for %s, hold %.2f ps at %s" \
            [get_full_name $inst] $twin $master $slack [get_full_name $pin]]
          lappend swapped [get_full_name $inst]
          incr count
          set done 1
          break
        }
        if {!$done} break
      }
    }
    if {$count == 0} break
  }
  return $swapped
}

# slew, load and hold repair on extracted parasitics
# Only what fails on the extracted wires is mended by new cells, with no
# margin, because a new cell costs a detailed route of the whole die (below).
# The margins are taken at global route, where they cost no rerouting, and
# the constraints carry 10 ps of hold uncertainty in any case. Hold is first
# mended by threshold swaps, which cost no routing; they aim 2 ps above zero,
# over the 0.01 ps by which the flow's extraction and the sign-off run's
# differed at FF on the first closing-pass layout. The swaps are made in
# func mode, where setup binds; in shift mode only delay cells are added.
# The swaps are made before the incremental global route starts: a cell
# swapped while it runs marks its nets, and the next repair command then
# deletes their detailed wires (seen on the second closing pass).
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/eco_electrical_before.rpt
set swapped [swap_hold 2.0]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 0 -max_buffer_percent 5

read_sdc flow/sdc/amu_shift.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 0 -max_buffer_percent 5
read_sdc $sdc
utl::info FLW 1407 "eco: [llength $swapped] cells swapped for their RVT twins"

# a cell that was there before keeps its footprint when its master is the
# same or its threshold twin
proc same_footprint {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {[dict get $before $name] eq $master || [vt_twin [dict get $before $name]] eq $master}]
}

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[same_footprint $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets that touch a new or resized cell need new routing; a swapped twin keeps its pins
set changed {}
set added 0
foreach inst [$block getInsts] {
  if {[same_footprint $before $inst]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# markers that the router left need new routing as well
# the router writes no report when it leaves no marker
set markers 0
set lines {}
if {[file exists build/flow/reports/detail_route_drc.rpt]} {
  set drc [open build/flow/reports/detail_route_drc.rpt]
  set lines [split [read $drc] "\n"]
  close $drc
}
foreach line $lines {
  if {![regexp {^\s*srcs:} $line]} continue
  incr markers
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string map {\\ ""} [string range $source 4 end]]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
utl::info FLW 1403 "eco: $markers router markers before the repair"
# and so does any net that lost its wires on the way
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
  dict set changed [$net getName] $net
}
utl::info FLW 1408 "eco: $unrouted connected nets without wires after the repair"

utl::info FLW 1402 "eco: $added new or resized cells, [dict size $changed] nets to route again"

# new routing
# The router, started on this routed database with guides for every net,
# routed every net again beside the wires that were kept: in the second
# closing pass, with two hold buffers and four nets unrouted, its first
# iteration ended with 2,746,404 markers after 36 minutes and it then crashed
# in its connectivity check. So a change that needs routing clears every
# signal wire, and the whole die is routed again from the new guides, which
# takes as long as the detailed route stage.
if {$added == 0 && $markers == 0 && $unrouted == 0} {
  utl::info FLW 1405 "eco: no cell added or resized and no marker, so the routing stays as it is"
} else {
  global_route -end_incremental -congestion_report_file build/flow/reports/congestion_eco.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -output_drc build/flow/reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
}
check_antennas -report_file build/flow/reports/antenna_eco.rpt

write_db build/flow/13_eco.odb

# timing after the repair, on new parasitics, once the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/eco/eco.spef
foreach corner $corners {
  read_spef -corner $corner build/flow/eco/eco.spef
}
report_slack build/flow/reports/eco_summary.rpt after
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  > build/flow/reports/eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  > build/flow/reports/eco_setup.rpt
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/eco_electrical_after.rpt
