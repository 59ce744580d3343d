read_db build/flow/6_global_place.odb
source flow/load.tcl

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_timing -setup

global_connect
write_db build/flow/7_resize.odb
