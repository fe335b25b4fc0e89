source flow/pnr/common.tcl
read_db $build_dir/6_final.odb
read_timing
read_spef $build_dir/6_final.spef

# The model would count the port driver into every arc, the clock's too, so the SDC is read
# here without its driving cells.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {}
read_constraints 1
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# TIMING MODEL
set handoff $::env(HANDOFF)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $handoff/${design}_$corner_name.lib
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# ABSTRACT
# The notch is closed to the top's own router by obstructions on every layer. Those are taken out
# here, so that the abstract leaves the notch to the neighbour, and each layer's obstruction is then
# cut down to the L by flow/py/handoff_lef.py.
if { $corner eq "SS" } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "notch obstructions removed: $removed"
  file mkdir $handoff/work
  write_abstract_lef -bloat_occupied_layers $handoff/work/$design.lef
}
