source flow/pnr/common.tcl
# The views of the final database, from its extraction, or with VIEWS_STAGE=5_1_cts the early views of the
# clock-tree database, on wires estimated from placement, which the top is placed and globally routed on
# while the block is routed. The top's detailed route and every later stage read the final views.
set views_stage 6_final
if { [info exists ::env(VIEWS_STAGE)] } {
  set views_stage $::env(VIEWS_STAGE)
}
if { $views_stage eq "6_final" } {
  set views_dir $build_dir/views
  read_db $build_dir/6_final.odb
  read_timing
  read_spef $build_dir/6_final.spef
} elseif { $views_stage eq "5_1_cts" } {
  set views_dir $build_dir/views_cts
  read_db $build_dir/5_1_cts.odb
  read_timing
  set_parasitic_estimate
  estimate_parasitics -placement
} else {
  error "VIEWS_STAGE $views_stage: views are written from 6_final or 5_1_cts"
}

# The model would count the port driver into every arc, the clock's too, so the SDC is read
# here without its driving cells.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {}
read_constraints 1
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# SUPPLY PINS
# Sign-off's grid analysis loads a block at the middle of each of its supply pin shapes, so a pin that
# runs the slice's whole width takes all of its current at one point (top run T16: 28 mV, 4.0%, against
# about 10 mV on the top's own cells). The abstract gives each M6 supply strap as abutting pieces
# instead, so that the load is spread along the strap as the slice's cells draw it. The shapes cover
# the same metal.
set supply_pin_piece 10.8          ;# um, half the top's M7 strap pitch

proc split_supply_pins { lef piece } {
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $lef w]
  set supply 0
  foreach line $lines {
    if { [regexp {^  PIN } $line] } {
      set supply 0
    }
    if { [regexp {^\s+USE (POWER|GROUND) ;} $line] } {
      set supply 1
    }
    if { $supply && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1] \
         && $x1 - $x0 > 2 * $piece } {
      set count [expr { round(($x1 - $x0) / $piece) }]
      for { set i 0 } { $i < $count } { incr i } {
        set left [format %.3f [expr { $x0 + ($x1 - $x0) * $i / $count }]]
        set right [format %.3f [expr { $x0 + ($x1 - $x0) * ($i + 1) / $count }]]
        puts $out "${indent}RECT  $left $y0 $right $y1 ;"
      }
      continue
    }
    puts $out $line
  }
  close $out
}

# VIEWS
set corner_name [dict get {SS slow TT typical FF fast} $corner]
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner_name -cell_name $design $views_dir/${design}_$corner_name.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  split_supply_pins $views_dir/$design.lef $supply_pin_piece
}
report_clock_latency
report_worst_slack -max
report_worst_slack -min
