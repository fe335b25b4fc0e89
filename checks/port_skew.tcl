set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
suppress_message STA 1212
set_thread_count 1

read_db $::env(CHECK_DATABASE)

# LIBRARIES OF THE CORNER
# The SRAM views are typical only, so every corner reads the same file.
foreach flavor {L SL R} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib [glob -nocomplain $platform/lib/NLDM/fakeram_*.lib] {
  read_liberty $lib
}
foreach lib $::env(CHECK_BLOCK_LIBERTY) {
  read_liberty $lib
}

# CLOCK TREE PRESENT
# Without a tree each clock port drives the registers directly. That is reported, and nothing is timed.
set block [ord::get_db_block]
set untreed {}
foreach port $::env(CHECK_CLOCKS) {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    continue
  }
  set sinks 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ![$master isBlock] && [$master findMTerm SI] ne "NULL" } {
      incr sinks
    }
  }
  if { $sinks > $::env(CHECK_DIRECT_SINKS) } {
    lappend untreed "$port drives $sinks scan flops directly"
  }
}
if { [llength $untreed] > 0 } {
  puts "NO_TREE [join $untreed {; }]"
  exit 0
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if { $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS read from $::env(CHECK_SPEF)"
} else {
  # Clock wires are estimated as M5, as the flow estimates them. The platform's default of 51 ohm/um lies
  # far above every layer that clock nets route on (M4 to M7, 12 to 20 ohm/um): on S8's tree database it
  # put the registers' arrivals 12 ps rms and up to 39 ps from the routed ones, and M5 5 ps rms and 15.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement, clock wires as M5"
}

# REGISTERS ON PORT PATHS
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set excluded [expr { $bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND} }]
  foreach pattern $::env(CHECK_EXCLUDE) {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { !$excluded } {
    lappend ports $port
  }
}
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if { $master ne "NULL" && ![$master isBlock] } {
    dict set clock_pins [get_full_name $cell] $pin
  }
}
set port_registers [dict create]
foreach port $ports {
  if { [get_property $port direction] eq "input" } {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $clock_pins $inst] } {
      dict set port_registers $inst [dict get $clock_pins $inst]
    }
  }
}
puts "PORTS [llength $ports] ports, [dict size $port_registers] port registers"

# CLOCK ARRIVAL
foreach {inst pin} $port_registers {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    puts "UNCLOCKED $inst [llength $clocks]"
    continue
  }
  puts "ARRIVAL [get_name [lindex $clocks 0]] $inst [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
puts "DONE"
