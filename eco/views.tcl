source eco/released.tcl
run_released flow/views.tcl
