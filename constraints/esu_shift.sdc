# CLOCKS
set clk_period 10000
set hclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

source [file join [file dirname [info script]] esu_common.sdc]

# TEST CONTROLS
# Shift mode loads the chains with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes the resets straight from their pins, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# Every port but the clocks and resets is given 4 ns against its own clock. Chains 0 to 39 shift on clk and chain 40 on hclk.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

set clk_inputs [get_ports -filter "direction == input" {ev_* lk_* dr_*}]
set clk_outputs [get_ports -filter "direction == output" {ev_* lk_* dr_*}]
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_inputs [get_ports scan_in\[$chain\]]
  lappend clk_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set hclk_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[40]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[40]}]
set_input_delay {*}$hclk_outside -max 4000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 4000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs
