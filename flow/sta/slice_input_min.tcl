# Run by mk/signoff.mk (slice-input-min): TOP_RUN and SLICE_RUN (signoff output folders), at the fast corner
# in the functional mode. Writes, for each input of the slice, its earliest arrival over the four copies,
# counted from the mean clock arrival at that copy's own registers, as the slice's input budgets count.
set platform $::env(FLOW_HOME)/platforms/asap7
set top_run $::env(TOP_RUN)
set slice_run $::env(SLICE_RUN)
set copies {u_slice0 u_slice1 u_slice2 u_slice3}

proc need { path } {
  if { ![file exists $path] } {
    error "missing $path"
  }
  return $path
}

# LIBRARIES, NETLISTS AND PARASITICS
foreach vt {L SL R} {
  set found [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_FF_nldm_2*.lib*]
  foreach lib [lsort [lsearch -all -inline -not $found *_250407.*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}
read_verilog [need $slice_run/layout/final.v]
read_verilog [need $top_run/layout/final.v]
link_design esu
read_spef [need $top_run/parasitics/FF.spef]
foreach copy $copies {
  read_spef -path $copy [need $slice_run/parasitics/FF.spef]
}
set ::clock_tree_built 1
read_sdc [need constraints/esu_func.sdc]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

# MEAN CLOCK ARRIVAL AT EACH COPY'S REGISTERS
proc earliest { pin } {
  set best ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if { $arrival ne "" && $arrival ne "INF" && abs($arrival) < 1e6 && ($best eq "" || $arrival < $best) } {
      set best $arrival
    }
  }
  return $best
}

foreach copy $copies {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet $copy/*/CLK] {
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if { $arrival ne "" && abs($arrival) < 1e6 } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no clocked register in $copy"
  }
  set mean($copy) [expr { $sum / $count }]
  puts [format "MEAN %s %d registers %.1f ps" $copy $count $mean($copy)]
}

# EARLIEST ARRIVAL AT EACH INPUT
# Read at the first cells inside the copy that the port's net reaches, a few ps after the pin itself.
foreach hier [get_pins u_slice0/*] {
  if { [get_property $hier direction] ne "input" } {
    continue
  }
  set port [string range [get_full_name $hier] [string length u_slice0/] end]
  set worst ""
  set where ""
  foreach copy $copies {
    set net [get_nets -quiet $copy/$port]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { ![string match $copy/* [get_full_name $load]] || [get_property $load is_hierarchical] } {
        continue
      }
      set arrival [earliest $load]
      if { $arrival eq "" } {
        continue
      }
      set relative [expr { $arrival - $mean($copy) }]
      if { $worst eq "" || $relative < $worst } {
        set worst $relative
        set where [get_full_name $load]
      }
    }
  }
  if { $worst ne "" } {
    puts [format "INPUT %s %.1f ps at %s" $port $worst $where]
  } else {
    puts "INPUT $port no arrival"
  }
}
