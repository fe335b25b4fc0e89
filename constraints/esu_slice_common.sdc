# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
