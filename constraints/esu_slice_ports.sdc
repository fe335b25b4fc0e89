source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE BUDGETS
# Every slice port is registered at both ends of the spine, and its longest route, from the hub to T1, is about 500 um.
# Input: hub flop clock to output (75 ps) plus 500 um of repeated wire at up to 1.05 ps/um (525 ps)
set spine_input 600
# Output: 500 um of repeated wire (525 ps), the OR of the four return buses (25 ps) and the hub flop setup (40 ps), rounded up
set spine_output 600
# Earliest input at the fast corner: 46.5 ps after the copy's mean register arrival over the four copies on
# the top's routed database (wr_mask into B1, run T16; flow/sta/slice_input_min.tcl), less 6 ps for the
# top's later routes. A budget of 0 had the slice add delay cells that the top's real arrival does not need,
# and they cost the top setup on T1's inputs.
set spine_input_min 40

# RESET
set_input_delay {*}$outside -max $spine_input [get_ports rst_n]
set_input_delay {*}$outside -min $spine_input_min [get_ports rst_n]
set_output_delay {*}$outside -max $spine_output [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# SLOT CHECK AND LOOKUP
set_input_delay {*}$outside -max $spine_input [get_ports -filter "direction == input" {chk_* lku_*}]
set_input_delay {*}$outside -min $spine_input_min [get_ports -filter "direction == input" {chk_* lku_*}]
set_output_delay {*}$outside -max $spine_output [get_ports -filter "direction == output" {chk_* lku_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {chk_* lku_*}]

# ORDERED COMMANDS AND READ RETURN
set_input_delay {*}$outside -max $spine_input [get_ports -filter "direction == input" {ctl_* wr_* rd_*}]
set_input_delay {*}$outside -min $spine_input_min [get_ports -filter "direction == input" {ctl_* wr_* rd_*}]
set_output_delay {*}$outside -max $spine_output [get_ports -filter "direction == output" {wr_* rd_* hold map_starved seal_done_* free_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {wr_* rd_* hold map_starved seal_done_* free_*}]

# DRAIN
set_input_delay {*}$outside -max $spine_input [get_ports -filter "direction == input" drn_*]
set_input_delay {*}$outside -min $spine_input_min [get_ports -filter "direction == input" drn_*]
set_output_delay {*}$outside -max $spine_output [get_ports -filter "direction == output" drn_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" drn_*]

# BIST
set_input_delay {*}$outside -max $spine_input [get_ports bist_start]
set_input_delay {*}$outside -min $spine_input_min [get_ports bist_start]
set_output_delay {*}$outside -max $spine_output [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail*}]

# BIST SELECT
# Held by case analysis in the functional and BIST modes and timed as an input in shift. It takes the spine
# budgets here too, so that the flow's hold repair, which lifts the case analysis, sees the path from the port
# (run S4 missed hold on it by 67.8 ps in shift).
set_input_delay {*}$outside -max $spine_input [get_ports bist_mode]
set_input_delay {*}$outside -min 0 [get_ports bist_mode]

# SCAN CHAINS
# With scan_en held low the scan ports carry nothing, and they take the spine budgets so that no exception is needed
set_input_delay {*}$outside -max $spine_input [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $spine_output [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
