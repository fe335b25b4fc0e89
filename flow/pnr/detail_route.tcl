source flow/pnr/common.tcl
read_db $build_dir/5_2_groute.odb
if { ![grt::have_routes] } {
  error "5_2_groute.odb holds no global routes"
}

# DETAILED ROUTE
set drc_report $build_dir/reports/5_3_droute_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
detailed_route -output_drc $drc_report -verbose 1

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
