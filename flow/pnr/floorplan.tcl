source flow/pnr/common.tcl
load_stage $build_dir/2_3_pins.odb
check_macros

# ROWS AND TAPS
# Rows narrower than 14 um get no tap, so the pin channels beside the SRAMs lose theirs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# TIE CELLS
foreach tie $tie_cells {
  set cell [lindex [split $tie /] 0]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$tie
}

connect_supplies
check_supplies
report_floorplan_area
save_stage 2_floorplan
write_sdc $build_dir/2_floorplan.sdc
