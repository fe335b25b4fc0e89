source flow/pnr/common.tcl
read_db $build_dir/6_final.odb
read_timing
read_spef $build_dir/6_final.spef

# The port budgets count from the register nearest the mean clock arrival, which the SDC finds on the
# routed tree. The file written holds that register by name, so it needs neither the flow nor signoff.
read_constraints 1
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF)/${design}_$::env(MODE).sdc
