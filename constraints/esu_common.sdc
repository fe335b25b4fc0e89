# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# RESETS
# rst_n asserts asynchronously and is released through its synchronizer, so it is bounded to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation to check
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts asynchronously and is released through its synchronizer, so it is bounded to one AHB period
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
# hresetn has no clock, so it has no hold relation to check
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# Each clk to hclk crossing is a two-flop synchronizer, a handshake or a Gray pointer, bounded to one core period so that Gray bits land within one cycle of each other
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Each hclk to clk crossing is a two-flop synchronizer, a handshake or a Gray pointer, bounded to one core period so that Gray bits land within one cycle of each other
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# BIST SELECT
# The select comes from a register in the BIST controller. It is found from the slices' pins back
# through buffers and inverters, so that repair and clock tree buffers are followed.
set bist_select_pin [get_pins -quiet u_slice0/bist_mode]
if {[llength $bist_select_pin] != 1} {
  error "BIST select: there is no pin u_slice0/bist_mode"
}
set bist_select_inverted 0
while {1} {
  set bist_select_driver [get_pins -quiet -of_objects [get_nets -of_objects $bist_select_pin] -filter "direction == output"]
  if {[llength $bist_select_driver] != 1} {
    error "BIST select: [get_full_name $bist_select_pin] is not driven by one cell"
  }
  set bist_select_cell [get_cells -of_objects $bist_select_driver]
  if {![get_property $bist_select_cell is_buffer] && ![get_property $bist_select_cell is_inverter]} {
    break
  }
  if {[get_property $bist_select_cell is_inverter]} {
    set bist_select_inverted [expr {!$bist_select_inverted}]
  }
  set bist_select_pin [get_pins -of_objects $bist_select_cell -filter "direction == input"]
}
if {[lsearch -exact [all_registers -cells] $bist_select_cell] < 0} {
  error "BIST select: [get_full_name $bist_select_driver] is not a register output"
}
set bist_select_start [get_fanin -to [get_pins u_slice0/bist_mode] -flat -startpoints_only]
foreach slice {u_slice1 u_slice2 u_slice3} {
  if {[get_fanin -to [get_pins $slice/bist_mode] -flat -startpoints_only] ne $bist_select_start} {
    error "BIST select: $slice/bist_mode is not driven from [get_full_name $bist_select_driver]"
  }
}
