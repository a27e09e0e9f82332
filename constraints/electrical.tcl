# Drive, load and derates

# Drive every input from a BUFx4 and load every output with 10 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Limit slew and fanout
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Derate cells and nets by 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, because their Liberty is typical only
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
