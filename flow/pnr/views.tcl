source flow/pnr/common.tcl
load_stage $build_dir/4_place.odb
estimate_parasitics -placement

# A trial clock tree, kept out of the database, gives the views a buffer at the clock pin and the
# insertion delay that the top must balance against, in place of the unbuffered clock net.
set_dont_use $dont_use
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The model would count the port driver into every arc, so the inputs are driven ideally.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set corner_name [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner_name -cell_name $design $build_dir/views/${design}_$corner_name.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
report_clock_skew
