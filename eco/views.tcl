source eco/released.tcl

# write_timing_model leaves nets without the parasitics that were read, and
# the released script takes each output's arrival after it, so an output
# whose last stage is a long wire got an early arc: scan_out[4], behind its
# repeater's 158 um wire, by 27 ps at FF. The parasitics are read again
# after the model.
set model_line {write_timing_model -library_name amu_$view -cell_name amu $model}
run_released flow/views.tcl [list $model_line "$model_line\nread_spef build/flow/final/amu.spef"]
