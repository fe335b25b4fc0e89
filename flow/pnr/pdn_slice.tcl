source flow/pnr/common.tcl
read_db $build_dir/2_floorplan.odb
connect_supplies

# STANDARD CELL GRID
# The M6 straps are the slice's supply pins, which the top reaches from M7.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring their supplies out as M4 stripes across their whole width.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_lefs -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid sram -layer M5 {*}[strap_options $m5_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_pins_clear_of_straps
save_stage 3_pdn
