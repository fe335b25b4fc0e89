# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

source [file join [file dirname [info script]] esu_slice_common.sdc]

# TEST CONTROLS
# Shift mode loads the chains with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# The slice does not use test_mode, which is held as at the top
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# Every port but the clock is given 4 ns, as at the top
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
# Functional inputs come from the top's registers in shift too, at least 46.5 ps after the mean (esu_slice_ports.sdc)
set_input_delay {*}$outside -min 40 [get_ports -filter "direction == input" {chk_* lku_* ctl_* wr_* rd_* drn_* rst_n bist_start}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
