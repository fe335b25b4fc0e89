source flow/pnr/common.tcl
load_stage $build_dir/3_pdn.odb
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# Every switching port gets its own buffer, so the spine sees one known load and drive.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# PORT STAGES
# Cells listed in a region at the floorplan are moved into it, and a group of them makes
# legalization keep them there.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [$region getRegionInsts] {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr { max([$box xMin], min($x, [$box xMax] - [$master getWidth])) }]
    set y [expr { max([$box yMin], min($y, [$box yMax] - [$master getHeight])) }]
    $inst setLocation $x $y
  }
  puts "region [$region getName]: [llength [$group getInsts]] cells"
}
estimate_parasitics -placement

# ELECTRICAL AND TIMING REPAIR
repair_design_with_held_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement

save_stage 4_1_global
