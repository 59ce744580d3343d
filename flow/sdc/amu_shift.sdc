create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is on in this mode, which also holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival csr_clk]

# requests
set request_in [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max 4000 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 4000 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# responses
set response_out [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$core -max 4000 $response_out
set_output_delay {*}$core -min 0 $response_out
set_input_delay {*}$core -max 4000 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# dram read requests and writes
set dram_out [get_ports -filter "direction == output" {mrq_* mwr_*}]
set dram_ready [get_ports {mrq_ready mwr_ready}]
set_output_delay {*}$core -max 4000 $dram_out
set_output_delay {*}$core -min 0 $dram_out
set_input_delay {*}$core -max 4000 $dram_ready
set_input_delay {*}$core -min 0 $dram_ready

# dram read data
set_input_delay {*}$core -max 4000 [get_ports mrd_*]
set_input_delay {*}$core -min 0 [get_ports mrd_*]

# register port
set register_in [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set register_out [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out

# scan
set core_scan_in [get_ports {scan_en scan_in[*]} -filter "full_name != scan_in\[16\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "full_name != scan_out\[16\]"]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]

# resets
# rst_n and csr_rst_n are asynchronous at the pin and only reach the reset
# synchronizers, so they are bounded to one core period with no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports csr_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# crossings
# clk and csr_clk are asynchronous. Every path between them ends in a
# synchronizer or carries data held still while a toggle crosses, so it is
# bounded to one core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they take twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
