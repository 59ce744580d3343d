source eco/released.tcl
file mkdir build/eco/reports
run_released flow/finish.tcl
