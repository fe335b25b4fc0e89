# CLOCKS
set clk_period 909
set hclk_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

source [file join [file dirname [info script]] esu_common.sdc]

# TEST CONTROLS
# BIST runs with scan off
set_case_analysis 0 [get_ports scan_en]
# BIST takes the resets through their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Scan data is held low outside shift, and with scan_en low no flop takes it
set_case_analysis 0 [get_ports scan_in*]

# BIST SELECT
# The SRAM inputs are held on the BIST engines, which run at speed on clk in this mode
set_case_analysis [expr {1 ^ $bist_select_inverted}] $bist_select_driver

source [file join [file dirname [info script]] esu_ports.sdc]
