source flow/pnr/common.tcl
read_db $build_dir/6_final.odb
read_timing
read_spef $build_dir/6_final.spef

# The model would count the port driver into every arc, the clock's too, so the SDC is read
# here without its driving cells.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {}
read_constraints 1
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# VIEWS
set corner_name [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner_name -cell_name $design $build_dir/views/${design}_$corner_name.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
report_clock_latency
report_worst_slack -max
report_worst_slack -min
