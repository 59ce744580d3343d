read_db build/flow/7_resize.odb
source flow/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing at SS
file mkdir build/flow/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -format full_clock_expanded \
  > build/flow/reports/place_setup.rpt
report_tns > build/flow/reports/place_summary.rpt
report_worst_slack -max >> build/flow/reports/place_summary.rpt
report_design_area >> build/flow/reports/place_summary.rpt
report_worst_slack -max
report_tns
report_design_area

write_db build/flow/8_place.odb
