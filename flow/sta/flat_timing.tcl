# Run by mk/signoff.mk: MODE, CORNER (slow or fast), TOP_RUN and SLICE_RUN (signoff output folders)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set top_run $::env(TOP_RUN)
set slice_run $::env(SLICE_RUN)
set kit_corner [dict get {slow SS fast FF} $corner]

proc need { path } {
  if { ![file exists $path] } {
    error "missing $path"
  }
  return $path
}

# LIBRARIES
# One release of each library, as the flow and sign-off read them
foreach vt {L SL R} {
  set found [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${kit_corner}_nldm_2*.lib*]
  foreach lib [lsort [lsearch -all -inline -not $found *_250407.*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
read_verilog [need $slice_run/layout/final.v]
read_verilog [need $top_run/layout/final.v]
link_design esu

# PARASITICS
# The top's own nets, then each slice copy's nets under its instance. Sign-off names its extractions
# by the kit's corners. Each file declares its own divider ('|'), which the reader translates; with the
# timer's divider set to it as well, every name that holds a '/' (flattened modules) went unmatched.
# Nets that the reader cannot place are counted, and any such net fails the run.
proc read_extraction { file args } {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $file } message]
  set log [sta::redirect_string_end]
  if { $failed } {
    error "read_spef $file: $message"
  }
  set missing [regexp -all -line {Warning 16(48|50):} $log]
  puts "read $file $args: $missing names not found"
  if { $missing > 0 } {
    puts [join [lrange [split $log "\n"] 0 9] "\n"]
    error "$missing names of $file not found in the netlist"
  }
}
read_extraction [need $top_run/parasitics/$kit_corner.spef]
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_extraction [need $slice_run/parasitics/$kit_corner.spef] -path $copy
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need constraints/esu_$mode.sdc]
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout}
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "FLAT %s %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup $setup_total $hold $hold_total]
