# CLOCK
create_clock -name clk -period 909 [get_ports clk]

source [file join [file dirname [info script]] esu_slice_common.sdc]

# TEST CONTROLS
# Functional mode runs with scan off
set_case_analysis 0 [get_ports scan_en]
# The slice does not use test_mode, which is held as at the top
set_case_analysis 0 [get_ports test_mode]

# BIST SELECT
# The SRAM inputs stay on the functional paths, since BIST runs only in its own mode
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] esu_slice_ports.sdc]
