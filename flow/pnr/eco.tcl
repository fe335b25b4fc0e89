source flow/pnr/common.tcl
load_routed_stage $build_dir/5_3_droute.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# PARASITICS OF THE ROUTED DATABASE
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $build_dir/5_4_eco.spef
}
report_corners 5_4_eco_before

# MARKERS LEFT BY THE ROUTER
# The nets that meet in each marker of the router's last pass are routed again around the rest.
set drc_report $build_dir/reports/5_3_droute_drc.rpt
if { ![file exists $drc_report] } {
  error "$drc_report is missing"
}
set report [open $drc_report]
set text [read $report]
close $report
set reroute {}
foreach line [split $text "\n"] {
  if { ![regexp {^\s*srcs:} $line] } {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if { $net eq "NULL" } {
      error "marker source $source is no net of the block"
    }
    if { ![$net isSpecial] } {
      dict set reroute [$net getName] $net
    }
  }
}
puts "router DRC markers before the ECO: [regexp -all -line {^\s*violation type:} $text], [dict size $reroute] nets"

# CELLS HELD IN PLACE
# Only new and resized cells may move in legalization.
set masters {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# PORTS WITHOUT A BUFFER
# Since the placement stage gives every port its buffer, the ECO stage adds none.

# SLEW, CAPACITANCE AND HOLD
# Sign-off's own extraction read a few pins up to 5% over the slew limit where this one read them under
# it, so slew and capacitance are repaired with a margin here.
set held [get_ports $held_ports]
unset_case_analysis $held
if { [info exists ::bist_select_driver] } {
  unset_case_analysis $::bist_select_driver
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 $held
if { [info exists ::bist_select_driver] } {
  set_case_analysis $::bist_select_inverted $::bist_select_driver
}
repair_hold_with_held_ports

# LEGALIZATION AND ROUTING OF WHAT CHANGED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $reroute] nets routed again"
global_route -end_incremental
connect_supplies
check_supplies
check_placement -verbose

set drc_report $build_dir/reports/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $repair_passes

# ROUTER CHECKS
set markers 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router DRC markers: $markers"
check_antennas
save_stage 5_4_eco
