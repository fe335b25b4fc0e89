source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# EVICTION STREAM AND LOOKUP PORT
set_input_delay {*}$clk_outside -max 360 [get_ports -filter "direction == input" {ev_* lk_*}]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" {ev_* lk_*}]
set_output_delay {*}$clk_outside -max 410 [get_ports -filter "direction == output" {ev_* lk_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" {ev_* lk_*}]

# DRAIN PORT
set_input_delay {*}$clk_outside -max 450 [get_ports -filter "direction == input" dr_*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" dr_*]
set_output_delay {*}$clk_outside -max 500 [get_ports -filter "direction == output" dr_*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" dr_*]

# AHB-LITE
set_input_delay {*}$hclk_outside -max 1100 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$hclk_outside -max 1100 [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {hrdata* hreadyout hresp irq}]

# SCAN CHAIN OUTPUTS
# The chain ends carry no functional data outside shift, where they get their budget. Here they are only
# bounded to two core periods, since the far slices' chains end 500 um and a slice's clock latency away.
set_max_delay [expr {2 * $clk_period}] -to [get_ports scan_out*]
