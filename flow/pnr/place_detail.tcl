source flow/pnr/common.tcl
load_stage $build_dir/4_2_scan.odb
set_dont_use $dont_use
estimate_parasitics -placement

# The scan nets are new since the last repair.
repair_design_with_held_ports

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
optimize_mirroring
estimate_parasitics -placement

# TIMING REPAIR ON LEGAL PLACEMENT
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros
check_endpoints
save_stage 4_place
write_sdc $build_dir/4_place.sdc

# REPORTS
report_floorplan_area
report_to $build_dir/reports/place_timing.rpt {
  {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}}
  {report_checks -path_delay min -group_path_count 3}
  {report_tns}
  {report_wns}
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_check_types -max_slew -max_capacitance -max_fanout}
}
report_hpwl
report_tns
report_wns
