source flow/pnr/common.tcl
# The last ECO pass's database: FINAL_IN, or the one pass's.
set final_in 5_4_eco
if { [info exists ::env(FINAL_IN)] } {
  set final_in $::env(FINAL_IN)
}
load_routed_stage $build_dir/$final_in.odb
set block [ord::get_db_block]

# FILL
# Plain fillers only: decaps bring M1 shapes, which can break spacing to the routed wires. The
# placer fills each gap with the Vt of the cells beside it, so all three flavors are offered.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# PARASITICS
# ASAP7 has one set of extraction rules. Each corner reads the SPEF on its own, since one read
# leaves the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}

# REPORTS
report_corners 6_final
report_to $build_dir/reports/6_final_timing.rpt {
  {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}}
  {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
report_floorplan_area
