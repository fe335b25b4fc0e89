set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD)/$level
source flow/pnr/settings/$level.tcl
if { [info exists ::env(CORNER)] } {
  set corner $::env(CORNER)
}
suppress_message STA 1212
set_thread_count $::env(THREADS)
set stage_start [clock milliseconds]
file mkdir $build_dir/reports

# A block's views are read from its views folder: those of its final database, or at the top's stages up to
# global route, those of its clock-tree database (BLOCK_VIEWS_DIR=views_cts), so that the top can be placed
# while the block is routed.
set block_views_dir views
if { [info exists ::env(BLOCK_VIEWS_DIR)] } {
  set block_views_dir $::env(BLOCK_VIEWS_DIR)
}

proc read_physical {} {
  global platform macro_lefs block_views block_views_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_lefs {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $block_views {
    read_lef $::env(BUILD)/$block/$block_views_dir/$block.lef
  }
}

# The kit's SIMPLE RVT library at FF is one file under two names, and is read once.
proc liberty_files { corner } {
  global platform vt_flavors
  set files {}
  foreach vt $vt_flavors {
    set found [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]
    lappend files {*}[lsort [lsearch -all -inline -not $found *_250407.*]]
  }
  return $files
}

proc read_timing {} {
  global platform macro_lefs block_views block_views_dir corner
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }

  # The SRAM views are typical only, so every corner reads the same file.
  foreach macro $macro_lefs {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  set corner_name [dict get {SS slow TT typical FF fast} $corner]
  foreach block $block_views {
    read_liberty $::env(BUILD)/$block/$block_views_dir/${block}_${corner_name}.lib
  }
}

# From the clock tree on, the slow and the fast corner are repaired together.
proc read_corner_timing {} {
  global platform macro_lefs block_views block_views_dir repair_corners
  define_corners {*}[dict keys $repair_corners]
  dict for {name corner} $repair_corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $name $lib
    }
    foreach macro $macro_lefs {
      read_liberty -corner $name $platform/lib/NLDM/$macro.lib
    }
    foreach block $block_views {
      read_liberty -corner $name $::env(BUILD)/$block/$block_views_dir/${block}_$name.lib
    }
  }
}

# Port delays count from the mean clock arrival at the registers once the tree is built, so the
# SDC is read again after clock tree synthesis.
proc read_constraints { { tree_built 0 } } {
  global build_dir
  set ::clock_tree_built $tree_built
  tee -variable sdc_log -quiet [list read_sdc $::env(SDC)]
  puts $sdc_log
  set unmatched [regexp -all -line {not found|no valid objects} $sdc_log]
  if { $unmatched > 0 } {
    error "$unmatched constraints in $::env(SDC) match nothing"
  }
}

proc check_endpoints {} {
  tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints \
    -no_clock -multiple_clock -loops -generated_clocks]
  if { [string trim $setup_log] ne "" } {
    puts $setup_log
    error "check_setup is not clean: unconstrained endpoints, unclocked registers or loops"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr open
        if { $open <= 10 } {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if { $open > 0 } {
    error "$open supply pins are not connected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr illegal
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macro $name lies outside the core"
      incr illegal
    }
  }
  foreach first $macros {
    foreach second $macros {
      if { [string compare [$first getName] [$second getName]] >= 0 } {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        puts "macros [$first getName] and [$second getName] overlap"
        incr illegal
      }
    }
  }
  if { $illegal > 0 } {
    error "$illegal macro placement faults"
  }
  return [llength $macros]
}

proc set_parasitic_estimate {} {
  global platform clock_wire_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

proc load_stage { odb } {
  read_db $odb
  read_timing
  read_constraints
  set_parasitic_estimate
}

proc load_routed_stage { odb } {
  global clock_slew_limit clock_slew_margin
  read_db $odb
  read_corner_timing

  # The port budgets count from the register nearest the mean clock arrival when the SDC is read, so
  # the wires are estimated first. Read without them, the slice's budgets counted from a register
  # about 40 ps after the mean at both corners (run S7), so that the flow saw input hold met that
  # sign-off missed, and input setup missed that sign-off met.
  set_parasitic_estimate
  estimate_parasitics -placement
  read_constraints 1
  set_propagated_clock [all_clocks]
  set_max_transition [expr { $clock_slew_limit * (1 - $clock_slew_margin / 100.0) }] -clock_path [all_clocks]
}

proc save_stage { name } {
  global build_dir stage_start
  write_db $build_dir/$name.odb.new
  file rename -force $build_dir/$name.odb.new $build_dir/$name.odb
  set minutes [expr { ([clock milliseconds] - $stage_start) / 60000.0 }]
  puts [format "stage %s: %.1f min on %d threads" $name $minutes [thread_count]]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc report_floorplan_area {} {
  global build_dir
  set block [ord::get_db_block]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr { $rows + double([$box dx]) * [$box dy] }]
  }
  set cells 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master getType] eq "CORE_WELLTAP" } {
      set taps [expr { $taps + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  set scale [expr { pow([$block getDbUnitsPerMicron], 2) }]
  set report [open $build_dir/reports/utilization.rpt w]
  foreach stream [list stdout $report] {
    puts $stream [format "row area (free)      %10.1f um2" [expr { $rows / $scale }]]
    puts $stream [format "standard cells       %10.1f um2" [expr { $cells / $scale }]]
    puts $stream [format "taps                 %10.1f um2" [expr { $taps / $scale }]]
    puts $stream [format "utilization          %10.3f" [expr { ($cells + $taps) / $rows }]]
  }
  close $report
}

proc strap_options { strap } {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

proc check_pins_clear_of_straps {} {
  set block [ord::get_db_block]
  set straps [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        dict lappend straps [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shorts 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { ![dict exists $straps $layer] } {
          continue
        }
        set space [[$box getTechLayer] getSpacing]
        foreach strap [dict get $straps $layer] {
          lassign $strap x0 y0 x1 y1
          if { [$box xMin] < $x1 + $space && $x0 < [$box xMax] + $space
               && [$box yMin] < $y1 + $space && $y0 < [$box yMax] + $space } {
            puts "pin [$bterm getName] on $layer is too close to a supply strap"
            incr shorts
            break
          }
        }
      }
    }
  }
  if { $shorts > 0 } {
    error "$shorts pins touch supply straps"
  }
}

proc report_to { file commands } {
  close [open $file w]
  foreach command $commands {
    tee -file $file -append -quiet $command
  }
}

proc report_hpwl {} {
  set block [ord::get_db_block]
  set length 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$net getTermBBox]
    set length [expr { $length + [$box dx] + [$box dy] }]
  }
  puts [format "HPWL %.1f um" [expr { double($length) / [$block getDbUnitsPerMicron] }]]
}

# The functional SDC holds the test and BIST controls constant, and repair leaves constant nets
# alone, yet shift and BIST switch them. Their nets are repaired with the case analysis lifted: the held
# ports, and at the top the BIST select, which is held on the slices' bist_mode driver (it feeds four
# slices). Run T19 freed the ports alone in hold repair, and the BIST address paths into the directory
# SRAM were left 36.4 ps short of hold at FF.
proc free_held_ports {} {
  global held_ports
  unset_case_analysis [get_ports $held_ports]
  if { [info exists ::bist_select_driver] } {
    unset_case_analysis $::bist_select_driver
  }
}

proc hold_held_ports {} {
  global held_ports
  set_case_analysis 0 [get_ports $held_ports]
  if { [info exists ::bist_select_driver] } {
    set_case_analysis $::bist_select_inverted $::bist_select_driver
  }
}

# Sign-off's extraction read pins up to 10% over the slew limit where the estimates put them under it
# (run S4), so slew and capacitance are repaired with a margin.
proc repair_design_with_held_ports {} {
  free_held_ports
  repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
  hold_held_ports
}

# Hold is repaired with the held ports free, so the scan shift paths (QN to SI) and the BIST
# paths into the SRAMs are repaired with the functional ones. The kit's delay cells, which the
# general list keeps out, are let in for hold alone: one of them replaces two or three buffers.
# A level may keep setup slack on the paths that hold repair lengthens (hold_setup_margin, ps).
proc repair_hold_with_held_ports {} {
  global hold_margin hold_cells
  set delay_cells [get_lib_cells $hold_cells]
  set setup_kept 0
  if { [info exists ::hold_setup_margin] } {
    set setup_kept $::hold_setup_margin
  }
  free_held_ports
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_kept -max_buffer_percent 40
  set_dont_use $delay_cells
  hold_held_ports
}

# Endpoints that hold repair left short of hold (RSZ-0064) get a delay cell in front of their own pin, so
# that other loads of the same net keep their setup slack. A net that feeds both a late gated register
# and an ungated one is left so by the repair, which keeps setup slack on the whole net (run T15: the
# eviction page inputs). Up to ROUNDS rounds of one delay cell for each endpoint still short whose setup
# slack is at least hold_load_setup_slack (ps); the caller legalizes and routes.
proc repair_hold_at_loads { rounds } {
  global hold_margin hold_cells repair_corners
  set cell [lindex $hold_cells end]
  free_held_ports
  unset_dont_use [get_lib_cells $cell]
  set inserted 0
  for { set round 0 } { $round < $rounds } { incr round } {
    # The endpoints are named first: a setup query frees the paths that the search returned.
    set names {}
    foreach corner [dict keys $repair_corners] {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if { ![get_property $pin is_port] } {
          lappend names [get_full_name $pin]
        }
      }
    }
    set pins {}
    foreach name [lsort -unique $names] {
      if { [get_property [get_pins $name] slack_max] >= $::hold_load_setup_slack } {
        dict set pins $name 1
      }
    }
    if { [dict size $pins] == 0 } {
      break
    }
    foreach name [dict keys $pins] {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_load_$inserted \
        -net_name hold_load_net_$inserted
      incr inserted
    }
    estimate_parasitics -placement
    puts "hold at loads, round [expr { $round + 1 }]: [dict size $pins] endpoints, one $cell each"
  }
  set_dont_use [get_lib_cells $cell]
  hold_held_ports
  return $inserted
}

# Worst slack and total negative slack of each corner, and the clock tree's figures
proc report_corners { name } {
  global build_dir repair_corners
  set report [open $build_dir/reports/$name.rpt w]
  foreach corner [dict keys $repair_corners] {
    foreach {side label} {max setup min hold} {
      set worst [sta::worst_slack_scene $corner $side]
      set total [sta::total_negative_slack_scene_cmd $corner $side]
      set line [format "%-6s %-5s WNS %9.1f ps  TNS %11.1f ps" $corner $label \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
      puts $line
      puts $report $line
    }
  }
  close $report
  set commands {}
  foreach corner [dict keys $repair_corners] {
    lappend commands [list report_clock_skew -setup -scenes $corner] [list report_clock_latency -scenes $corner]
  }
  report_to $build_dir/reports/${name}_clock.rpt $commands
}
