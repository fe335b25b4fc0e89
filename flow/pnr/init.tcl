source flow/pnr/common.tcl

# NETLIST AND CONSTRAINTS
read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $design
read_constraints
check_endpoints

# Unused SRAM or block views point at a stale netlist.
foreach master $macro_lefs {
  if { [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]] == 0 } {
    error "no instance of $master in $::env(NETLIST)"
  }
}

save_stage 2_1_init
