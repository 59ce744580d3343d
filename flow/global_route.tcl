read_db build/flow/10_cts.odb

set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# route
# the clock stays on M4 and above, next to its M5 estimate
file mkdir build/flow/reports
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 carries the pin access and M3 most of the local wiring, and both held
# most of the first detailed route's violations, so they get less capacity
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file build/flow/reports/congestion.rpt

# repair with routed parasitics
estimate_parasitics -global_routing
# the extracted wires of the closing pass took six nets up to 15% past the
# slow corner's 320 ps transition limit that this estimate had met
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# scan shift hold
read_sdc flow/sdc/amu_shift.sdc

# with scan_en held at 1 the timer passes no clock edge through the gates'
# ICG cells, so the gated flip-flops' scan inputs would go unrepaired. The
# enable is left free here, and its own port paths are not timed, because
# both modes hold it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
read_sdc $sdc

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair_timing.rpt
check_placement -verbose

# antennas
# the ASAP7 technology LEF has no antenna rules and the kit has no diode cell
check_antennas -report_file build/flow/reports/antenna_global_route.rpt

# report
estimate_parasitics -global_routing
set report [open build/flow/reports/global_route_summary.rpt w]
foreach corner {slow fast} {
  foreach check {max min} {
    set line [format "%s %s wns %.1f ps tns %.1f ps" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
    utl::info FLW 1101 $line
    puts $report $line
  }
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > build/flow/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > build/flow/reports/global_route_hold.rpt

write_db build/flow/11_global_route.odb
