create_clock -name clk -period 1250 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

# rsp_ready misspelt, and no other port delay
set_input_delay -clock clk -max 500 [get_ports rsp_redy]
