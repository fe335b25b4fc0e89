source flow/pnr/common.tcl
read_db $build_dir/2_4_repeaters.odb
connect_supplies

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# TOP GRID
# M9 and M8 cover the L densely and are fed from the bumps. Stacks through M7 reach the top cells'
# own M5 and M6 straps and, over the slices, the slices' M6 pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells esu_slice -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 {*}[strap_options $m7_strap]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid slices -layers {M7 M8}

# DIRECTORY SRAMS
define_pdn_grid -name directory -voltage_domains CORE -macro -cells $macro_lefs -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid directory -layer M5 {*}[strap_options $m5_strap]
add_pdn_connect -grid directory -layers {M4 M5}
add_pdn_connect -grid directory -layers {M5 M6}

# BUS TURNS
# The eviction stream turns down from the notch's west edge, the lookup port up to the notch's south
# edge, and T1's buses from its pins onto M7 over T0. No M7 strap or via stack takes tracks there:
# those places are closed to M7 while the grid is drawn, and the cells around them are fed from the
# straps beside them.
# The channel between T0 and T1 is the exception: its rows hold T1's 1,820 repeaters and run the
# slices' whole width, and closed whole, they were fed from the column east of T0 alone. Sign-off read
# 31% drop on VSS and 24% on VDD along them (run T10). Every few M7 strap pairs therefore cross the
# channel and tie its M6 straps to M8; the bus turns keep the tracks between.
set block [ord::get_db_block]
set sites [dict create {*}[lreverse $slice_sites]]
set t0 [[$block findInst [dict get $sites T0]] getBBox]
set t1 [[$block findInst [dict get $sites T1]] getBBox]
set half [expr { [[$block getDieArea] xMax] / 2 }]
set reach [ord::microns_to_dbu $port_reach]
set band [ord::microns_to_dbu $turn_width]
set m7 [[ord::get_db_tech] findLayer M7]
set turns [list \
  [odb::dbObstruction_create $block $m7 [expr { $half - $band }] $half $half [expr { $half + $reach }]] \
  [odb::dbObstruction_create $block $m7 $half [expr { $half - $band }] [expr { $half + $reach }] $half]]
set pitch [ord::microns_to_dbu [dict get $m7_strap pitch]]
set feed [expr { [[$block getCoreArea] xMin] + [ord::microns_to_dbu [dict get $m7_strap offset]] }]
set opening [ord::microns_to_dbu $channel_feed_opening]
set x [$t0 xMin]
set feeds 0
while { $feed + $opening < [$t0 xMax] } {
  if { $feed - $opening > $x } {
    lappend turns [odb::dbObstruction_create $block $m7 $x [$t0 yMax] [expr { $feed - $opening }] [$t1 yMin]]
  }
  set x [expr { $feed + $opening }]
  set feed [expr { $feed + $channel_feed_every * $pitch }]
  incr feeds
}
lappend turns [odb::dbObstruction_create $block $m7 $x [$t0 yMax] [$t0 xMax] [$t1 yMin]]
puts "T0-T1 channel: $feeds M7 strap pairs cross it"

pdngen

foreach obstruction $turns {
  odb::dbObstruction_destroy $obstruction
}

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_pins_clear_of_straps
save_stage 3_pdn
