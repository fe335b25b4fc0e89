source flow/pnr/common.tcl
load_stage $build_dir/4_2_scan.odb
set_dont_use $dont_use
estimate_parasitics -placement

# PORTS WITHOUT A BUFFER
# buffer_ports passes over inputs held by case analysis, and the scan outputs are stitched after it:
# run S4 signed off with eight ports unbuffered (bist_mode, scan_out[1] to [7]). Each gets one here.
proc port_buffered { bterm } {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
    if { [$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1 && $buffer } {
      return 1
    }
    if { [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && $buffer } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0
       || $name in $clock_ports || [port_buffered $bterm] } {
    continue
  }
  # insert_buffer crashed on a routed database when it had to make up the buffer's name itself.
  set pattern [string map {[ \\[ ] \\]} $name]
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set names [list -buffer_name port_buffer_$suffix -net_name port_net_$suffix]
  if { [$bterm getIoType] eq "INPUT" } {
    # The timer finds a bus bit's net by its plain name (scan_in[0]), a port by the escaped one.
    set port_net [get_nets -quiet [$net getName]]
    if { $port_net eq "" } {
      set port_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    }
    insert_buffer -buffer_cell $port_buffer -net $port_net {*}$names
  } else {
    # insert_buffer takes no port as a load (RSZ-3015, nothing inserted), so an output's buffer is made
    # in the database: the port moves to a net of its own, driven by the buffer, beside the port's pin.
    set master [[ord::get_db] findMaster $port_buffer]
    set buffer [odb::dbInst_create $block $master port_buffer_$suffix]
    set port_net [odb::dbNet_create $block port_net_$suffix]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr { max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [$master getWidth])) }]
    set y [expr { max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [$master getHeight])) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "port buffer on $name"
  incr added
}
puts "$added port buffers added"
connect_supplies
estimate_parasitics -placement

# The scan nets and the port buffers are new since the last repair.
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
