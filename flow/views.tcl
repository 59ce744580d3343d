read_db build/flow/final/amu.odb

set view $::env(VIEW)

# netlists and abstract
# fill and tap cells carry no logic and stay out of the logical netlist. The
# physical netlist keeps them, with the supply pins, for LVS at the top.
if {$view eq "common"} {
  set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ? [$master getName] : [continue]}
  }]]
  write_verilog -remove_cells $physical build/flow/final/amu.v
  write_verilog -include_pwr_gnd build/flow/final/amu_physical.v
  write_abstract_lef -bloat_occupied_layers build/flow/final/amu.lef
  exit
}

# timing model of one corner
# each corner is written in a session of its own, because with several
# corners loaded every model takes the slow clock-to-output
set corners $view
set ::clock_tree_built 1
source flow/load.tcl
read_spef build/flow/final/amu.spef

# the port budgets count from the mean clock arrival, so the constraints are
# read again once the extracted wires are in
read_sdc $sdc

# the clock ports' driving cell would be counted into every arc of the model
set_drive 0 [get_ports {clk csr_clk}]

write_timing_model -library_name amu_$view -cell_name amu build/flow/final/amu_$view.lib
