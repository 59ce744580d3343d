read_db build/flow/11_global_route.odb

file mkdir build/flow/reports
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc build/flow/reports/detail_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file build/flow/reports/antenna_detail_route.rpt

write_db build/flow/12_detail_route.odb
