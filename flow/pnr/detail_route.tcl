source flow/pnr/common.tcl
# The global route's database, or at the top the blocks stage's (DROUTE_IN=5_2_blocks), whose slice master has
# the final abstract's obstructions.
set droute_in 5_2_groute
if { [info exists ::env(DROUTE_IN)] } {
  set droute_in $::env(DROUTE_IN)
}
read_db $build_dir/$droute_in.odb
if { ![grt::have_routes] } {
  error "$droute_in.odb holds no global routes"
}

# DETAILED ROUTE
set drc_report $build_dir/reports/5_3_droute_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# The router's late passes run on one thread and took three to six minutes each on the slice, so its
# passes are bounded and what is left is repaired on the saved database. A report every few passes
# shows where the markers sit while it runs.
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_passes \
  -drc_report_iter_step $route_report_step

# ROUTER CHECKS
# The count is taken from the router's own report of its last iteration.
set markers 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router DRC markers: $markers"
check_antennas
save_stage 5_3_droute
