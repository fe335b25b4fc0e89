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
proc bist_select_source { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "BIST select: there is no pin $pin_name"
  }
  set inverted 0
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "BIST select: [get_full_name $pin] is not driven by one cell"
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  if {[lsearch -exact [all_registers -cells] $cell] < 0} {
    error "BIST select: [get_full_name $driver] is not a register output"
  }
  return [list $driver $inverted]
}
lassign [bist_select_source u_slice0/bist_mode] bist_select_driver bist_select_inverted
foreach slice {u_slice1 u_slice2 u_slice3} {
  lassign [bist_select_source $slice/bist_mode] driver inverted
  if {[get_full_name $driver] ne [get_full_name $bist_select_driver] || $inverted != $bist_select_inverted} {
    error "BIST select: $slice/bist_mode is not driven from [get_full_name $bist_select_driver]"
  }
}
