read_db build/flow/12_detail_route.odb

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# routed parasitics
file mkdir build/flow/eco build/flow/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/eco/routed.spef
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

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# slew, load and hold repair on extracted parasitics
# Only what fails on the extracted wires is mended here, with no margin,
# because any change costs a detailed route of the whole die (about an hour).
# The margins are taken at global route, where they cost no rerouting, and
# the constraints carry 10 ps of hold uncertainty in any case.
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/eco_electrical_before.rpt
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin 0 -max_buffer_percent 5

read_sdc flow/sdc/amu_shift.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 0 -max_buffer_percent 5
read_sdc $sdc

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute every net that touches a new or resized cell
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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
# nets at the markers that the router left are rerouted too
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

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1402 "eco: $added new or resized cells, [dict size $changed] nets rerouted"

global_route -end_incremental -congestion_report_file build/flow/reports/congestion_eco.rpt
# the router can stop on a pin that it finds no access point for, on a net
# that was not touched (DRT-1231); that net loses its wires too, and the route
# runs once more
proc route_eco {} {
  detailed_route \
    -output_drc build/flow/reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
}
if {$added == 0 && $markers == 0} {
  utl::info FLW 1405 "eco: no cell changed and no marker, so the routing stays as it is"
} elseif {[catch route_eco message]} {
  if {![regexp {No access point for (\S+)/([^/\s]+)} $message -> inst_name term_name]} {
    error $message
  }
  set iterm [[$block findInst [string map {\\ ""} $inst_name]] findITerm $term_name]
  set wire [[$iterm getNet] getWire]
  utl::warn FLW 1404 "eco: no access point at $inst_name/$term_name, its net is rerouted"
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  route_eco
}
check_antennas -report_file build/flow/reports/antenna_eco.rpt

write_db build/flow/13_eco.odb

# timing after the repair, on new parasitics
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
