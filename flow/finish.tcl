read_db build/flow/14_leakage.odb

# fill
# plain fillers only, because decap cells placed after routing can come too
# close to the routed wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# final database
# both are written before extraction, which drops the router's patches
file mkdir build/flow/final
write_db build/flow/final/amu.odb
write_def build/flow/final/amu.def

# timing with extracted parasitics
set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/final/amu.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/final/amu.spef
}

set report [open build/flow/reports/finish_summary.rpt w]
foreach corner {slow fast} {
  foreach check {max min} {
    set line [format "%s %s wns %.1f ps tns %.1f ps" $corner $check \
      [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
    utl::info FLW 1301 $line
    puts $report $line
  }
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > build/flow/reports/finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > build/flow/reports/finish_hold.rpt
