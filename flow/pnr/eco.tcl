source flow/pnr/common.tcl
source flow/pnr/settings/[dict get {esu_slice eco_slice.tcl esu eco_top.tcl} $level]
set repair_corners $eco_corners

# ROUTED DATABASE AND ITS PARASITICS
# Nothing is extracted in this session: extract_parasitics rewrites the wire of every net and drops the router's
# patches, and a detailed route on such wires broke 7,840 nets and crashed (run S4). The extraction comes from a
# session of its own, sign-off's (ECO_SPEF) or the extraction stage's. ASAP7 has one set of extraction rules, so
# one file serves every corner. The wires are estimated first, so that the nets this stage changes are estimated
# again while the others keep their extracted values.
# The stage reads the routed database named by ECO_IN and writes ECO_OUT: the routing stage's, or at the slice a
# first pass's, whose own changes were judged on estimates (run S13: a clock leaf read 48.6 ps there and 73.0 ps
# on the extraction of the rerouted result, and one scan-in pin missed hold by 4.8 ps).
set eco_in 5_3_droute
set eco_out 5_4_eco
if { [info exists ::env(ECO_IN)] } {
  set eco_in $::env(ECO_IN)
}
if { [info exists ::env(ECO_OUT)] } {
  set eco_out $::env(ECO_OUT)
}
read_db $build_dir/$eco_in.odb
read_corner_timing
set_parasitic_estimate
estimate_parasitics -placement
set spef $build_dir/$eco_in.spef
if { [info exists ::env(ECO_SPEF)] } {
  set spef $::env(ECO_SPEF)
}
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $spef
}
read_constraints 1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
report_corners ${eco_out}_before

# DATABASE BEFORE THE EDITS
# Every net is recorded with the pins it connects and every cell with its master and place, so that the nets
# whose wires no longer fit are found however an edit made them (a new cell, a resized or moved one, a swapped
# pin or a load moved to another net).
remove_fillers
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc cell_place { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set nets_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_place $inst]
}

# A master with the same outline, pin shapes and obstructions on routing and cut layers as another (in this kit,
# the same cell in another Vt) can take its place with no cell moved and no wire changed. Such a swap keeps its nets' routed wires, and so
# their extracted parasitics: in run S12 every Vt swap had its nets routed again, a 27-load net among them, and the
# stage's estimate of those nets read 25 ps better than the routed result.
set footprints {}
proc master_footprint { master } {
  global footprints
  set name [$master getName]
  if { [dict exists $footprints $name] } {
    return [dict get $footprints $name]
  }
  set shapes [list size [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr { $layer eq "NULL" ? "via" : [$layer getName] }] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getSigType] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] ni {ROUTING CUT} } {
      continue   ;# implant layers, which mark the Vt and which no router reads
    }
    lappend boxes [list [expr { $layer eq "NULL" ? "via" : [$layer getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [list obstructions [lsort $boxes]]
  dict set footprints $name $shapes
  return $shapes
}

# 1 if the cell has only changed its master for one of the same footprint, in its old place.
proc swapped_in_place { inst } {
  global cells_before
  set before [dict get $cells_before [$inst getName]]
  set now [cell_place $inst]
  if { [lrange $before 1 end] ne [lrange $now 1 end] || [lindex $before 0] eq [lindex $now 0] } {
    return 0
  }
  set old [[ord::get_db] findMaster [lindex $before 0]]
  return [expr { [master_footprint $old] eq [master_footprint [$inst getMaster]] }]
}

# GLOBAL ROUTER
# The nets that this stage changes are routed globally as in the routing stage: with its layer adjustments,
# and at the top with the slices open to the router.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if { [llength $block_views] > 0 } {
  source flow/pnr/global_route_blocks.tcl
}
global_route -start_incremental

# MARKERS LEFT BY THE ROUTER
# The routing stage bounds its passes, so the nets that meet in a marker of its last pass are routed again here.
set input_drc_report $build_dir/reports/${eco_in}_drc.rpt
if { ![file exists $input_drc_report] } {
  error "$input_drc_report is missing"
}
set report [open $input_drc_report]
set text [read $report]
close $report
set marker_nets {}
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
      dict set marker_nets [$net getName] $net
    }
  }
}
puts "router DRC markers before the ECO: [regexp -all -line {^\s*violation type:} $text], [dict size $marker_nets] nets"

# CLOCK-PIN SLEW
# Sign-off judges the slew at each register's clock pin at typical. Where a leaf net is long, its far pins are
# over the limit however strong the driver, so the driver is split: a copy at the same level of the tree, fed
# from the same net, takes the registers nearer the late pins than the driver, so those registers keep their
# number of buffers from the root, and buffers below the driver stay on it. A driver whose sinks would all move
# is sized up instead.
proc pin_slew { pin corner } {
  tee -quiet -variable line [list report_slews -scenes $corner $pin]
  if { ![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> rise fall] } {
    error "no slew read at [get_full_name $pin]: $line"
  }
  return [expr { max($rise, $fall) }]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc centroid { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

proc net_driver { pin } {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return NULL
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

set registers {}
foreach cell [all_registers] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set late_pins {}
foreach pin [all_registers -clock_pins] {
  # slew_max is the worst corner's, never under the typical one
  if { [get_property $pin slew_max] > $eco_clock_slew && [pin_slew $pin $eco_clock_corner] > $eco_clock_slew } {
    set driver [net_driver $pin]
    if { $driver eq "NULL" } {
      puts "clock pin [get_full_name $pin] has no cell for its driver and is left as it is"
      continue
    }
    dict lappend late_pins [$driver getName] [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    puts [format "clock pin %s: %.1f ps at %s" [get_full_name $pin] [pin_slew $pin $eco_clock_corner] $eco_clock_corner]
  }
}

set split 0
dict for {name late} $late_pins {
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  if { $master ni $eco_clock_buffers } {
    puts "clock driver $name ($master) is no clock buffer and is left as it is"
    continue
  }
  set input [[$driver findITerm A] getNet]
  set output [[$driver findITerm Y] getNet]
  set late_center [centroid $late]
  set driver_center [inst_center $driver]
  set moved {}
  set sinks [expr { [llength [$output getITerms]] - 1 }]
  foreach iterm [$output getITerms] {
    set sink [$iterm getInst]
    if { [dict exists $registers [$sink getName]]
         && [distance [inst_center $sink] $late_center] < [distance [inst_center $sink] $driver_center] } {
      lappend moved $iterm
    }
  }
  if { [llength $moved] > 0 && [llength $moved] < $sinks } {
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_buffer_$split]
    set net [odb::dbNet_create $block eco_clock_net_$split]
    $net setSigType CLOCK
    if { [$output getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule [$output getNonDefaultRule]
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid [lmap iterm $moved { $iterm getInst }]] x y
    $copy setLocation [expr { $x - [[$copy getMaster] getWidth] / 2 }] [expr { $y - [[$copy getMaster] getHeight] / 2 }]
    $copy setPlacementStatus PLACED
    puts "clock driver $name split: [llength $moved] of its $sinks sinks to eco_clock_buffer_$split"
    incr split
  } else {
    set larger [lindex $eco_clock_buffers [expr { [lsearch $eco_clock_buffers $master] + 1 }]]
    if { $larger eq "" } {
      puts "clock driver $name ($master) is the largest clock buffer and is left as it is"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $larger]
    puts "clock driver $name sized up to $larger"
  }
}

# PORT REGISTERS
# The port budgets hold when every port register's clock arrives within a band of the port registers' mean
# at every corner. The late port registers hang at the far end of long upper tree nets (S9: a leaf's input at 340.7 ps
# where its neighbours' read 305 to 320). Each late leaf buffer is sized up, and then the buffer that drives
# it, a size at a time, and a size is kept only if the worst port register then lies at least 0.5 ps nearer
# the mean.
# Sizing leaves every wire as routed, so the extraction still holds.
proc port_clock_pins { exempt } {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $exempt {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if { $skip || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}) } {
      continue
    }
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
        dict set found $inst [dict get $clock_pins $inst]
      }
    }
  }
  return [dict values $found]
}

# The project's check judges each corner in a session of its own, from the late arrival at that corner.
# A pin's arrival property is the worst over the loaded corners, the slow corner's late one and the fast
# corner's early one, which S10 met (29.7 ps) while the check read 36.7 ps at FF from the fast corner's late
# arrivals (u_pending/init_done_reg). Each corner's late arrival is read from its own report instead.
proc corner_arrival { pin corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\^\) r [^:\s]+:(\S+)} $text -> late] || ![string is double -strict $late] } {
    error "no rising arrival at [get_full_name $pin] in corner $corner: $text"
  }
  return $late
}

proc port_spread { pins } {
  set worst 0.0
  set late {}
  foreach corner [dict keys $::repair_corners] {
    set arrivals [lmap pin $pins { corner_arrival $pin $corner }]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    foreach pin $pins arrival $arrivals {
      set worst [expr { max($worst, abs($arrival - $mean)) }]
      if { $arrival - $mean > $::eco_port_band } {
        lappend late $pin
      }
    }
  }
  return [list $worst $late]
}

if { [info exists eco_port_band] } {
  set port_pins [port_clock_pins $eco_port_exempt]
  lassign [port_spread $port_pins] worst late_pins
  puts [format "port registers: %d, worst %.1f ps from the mean at any corner" [llength $port_pins] $worst]
  set late_leaves {}
  foreach pin $late_pins {
    set driver [net_driver $pin]
    if { $driver ne "NULL" } {
      dict set late_leaves [$driver getName] 1
    }
  }
  foreach name [dict keys $late_leaves] {
    set leaf [$block findInst $name]
    set upper_driver [net_driver [get_pins $name/A]]
    foreach buffer [list $leaf $upper_driver] {
      if { $buffer eq "NULL" || [[$buffer getMaster] getName] ni $eco_clock_buffers } {
        continue
      }
      set kept [[$buffer getMaster] getName]
      foreach larger [lrange $eco_clock_buffers [expr { [lsearch $eco_clock_buffers $kept] + 1 }] end] {
        $buffer swapMaster [[ord::get_db] findMaster $larger]
        lassign [port_spread $port_pins] sized_worst
        if { $sized_worst < $worst - 0.5 } {
          puts [format "late port leaf %s: %s sized up to %s, worst %.1f -> %.1f ps from the mean" \
            $name [$buffer getName] $larger $worst $sized_worst]
          set worst $sized_worst
          set kept $larger
        } else {
          $buffer swapMaster [[ord::get_db] findMaster $kept]
          break
        }
      }
    }
  }
  puts [format "port registers after sizing: worst %.1f ps from the mean" $worst]
}

# PARASITICS AFTER THE SPLIT
# Edits made in the database leave the parasitic estimator in a state that no repair command accepts (EST-0104),
# so every net is estimated and the extraction read again. The new nets keep their estimates. A split net keeps
# its old extracted wire (the pins that moved off it are named in STA-1651 warnings), and the new buffer's input
# has no wire on it, so the moved registers read a little early until the ECO is routed. The port budgets count
# from the register nearest the mean clock arrival, which the split may move.
estimate_parasitics -placement
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $spef
}
read_constraints 1
set_propagated_clock [all_clocks]

# SIGNAL SLEW AND CAPACITANCE
# With eco_buffers set, slew and capacitance are repaired as in the routing stages, with new buffers. At the
# top, where the spine's tracks are full, the new buffers' nets found no room in the incremental global
# route: run T19's went round slice B1 (a net of 108 um got 945 um of guides), and the probe of the stage
# on T19 with the slices open to the router still left 236 of 2,054 nets at more than twice their pin box.
# There a net's driver is sized up its family instead (the same function, pins and Vt, a larger drive), a
# size at a time over eco_slew_rounds rounds, so that every net keeps its pins and its old route's room.
proc slew_violators { margin } {
  set limit [expr { $::eco_slew_limit * (1.0 - $margin / 100.0) }]
  set_max_transition $limit [current_design]
  free_held_ports
  tee -variable text -quiet { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  set_max_transition $::eco_slew_limit [current_design]
  hold_held_ports
  return $pins
}

set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(.*?)(xp[0-9]+|x[0-9]+p?[0-9]*f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive vt] } {
      set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
      dict lappend families "$base$vt $pins" [list [$master getWidth] [$master getName]]
    }
  }
}

proc next_size { master } {
  global families dont_use
  if { ![regexp {^(.*?)(xp[0-9]+|x[0-9]+p?[0-9]*f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive vt] } {
    return ""
  }
  set key "$base$vt [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]"
  foreach size [lsort -integer -index 0 [dict get $families $key]] {
    lassign $size width name
    set barred 0
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred && $width > [$master getWidth] } {
      return $name
    }
  }
  return ""
}

# The same cell in the fastest Vt with the same footprint, or "" where there is none.
proc faster_vt { master } {
  global dont_use
  if { ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem vt] || $vt eq "SL" } {
    return ""
  }
  set name ${stem}SL
  foreach pattern $dont_use {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  set faster [[ord::get_db] findMaster $name]
  if { $faster eq "NULL" || [master_footprint $faster] ne [master_footprint $master] } {
    return ""
  }
  return $name
}

# With eco_slew_vt_first, a driver is first swapped to its fastest Vt in place, which keeps its nets' wires, and
# sized up only in a later round if its pins are still over.
set slew_margin $eco_slew_margin
if { $eco_buffers } {
  repair_design_with_held_ports
} else {
  for { set round 1 } { $round <= $eco_slew_rounds } { incr round } {
    set drivers {}
    foreach name [slew_violators $eco_slew_margin] {
      # A name without a cell is a port, driven from inside the block.
      if { [string first / $name] < 0 } {
        set driver NULL
        set bterm [$block findBTerm $name]
        if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
          foreach iterm [[$bterm getNet] getITerms] {
            if { [$iterm isOutputSignal] } {
              set driver [$iterm getInst]
            }
          }
        }
      } elseif { [get_property [get_pins $name] direction] eq "output" } {
        set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      } else {
        set driver [net_driver [get_pins $name]]
      }
      if { $driver ne "NULL" } {
        dict set drivers [$driver getName] $driver
      }
    }
    set sized 0
    set swapped_vt 0
    dict for {name driver} $drivers {
      set faster [faster_vt [$driver getMaster]]
      if { [info exists eco_slew_vt_first] && $eco_slew_vt_first && $faster ne "" } {
        $driver swapMaster [[ord::get_db] findMaster $faster]
        incr swapped_vt
        continue
      }
      set larger [next_size [$driver getMaster]]
      if { $larger ne "" } {
        $driver swapMaster [[ord::get_db] findMaster $larger]
        incr sized
      }
    }
    puts "slew repair by sizing, round $round: [dict size $drivers] drivers of pins over the limit less $eco_slew_margin%, $swapped_vt swapped to a faster Vt, $sized sized up"
    if { $sized + $swapped_vt == 0 } {
      break
    }
  }
  # As after the split: the estimator takes no repair command after database edits (EST-0104).
  estimate_parasitics -placement
  foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $spef
  }
  read_constraints 1
  set_propagated_clock [all_clocks]
}

# Edits leave the estimator in a state that no repair command accepts (EST-0104): every net is estimated and the
# extraction read again, so that nets with their wires kept read as extracted.
proc read_parasitics_again { } {
  estimate_parasitics -placement
  foreach corner [dict keys $::repair_corners] {
    read_spef -corner $corner $::spef
  }
  read_constraints 1
  set_propagated_clock [all_clocks]
}

# SETUP BY VT ALONE
# At the top a resized cell sends its nets back through the full spine, so eco_setup_vt_rounds rounds of Vt
# swaps, which keep every wire, come first. The hold cells and the sizing below then see only what is left.
if { [info exists eco_setup_vt_rounds] } {
  for { set round 1 } { $round <= $eco_setup_vt_rounds } { incr round } {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_buffer_removal
    read_parasitics_again
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "setup repair by Vt, round %d: worst setup slack %.1f ps with the extraction read again" $round $worst]
    if { $worst >= $eco_setup_margin } {
      break
    }
  }
}

# HOLD CELLS THAT SETUP NEEDS BACK
# The routing stages put hold cells in front of endpoints on estimated wires. On the routed extraction some of
# them cost setup that hold does not need: in run S12 the worst setup endpoint, u_drain/drn_data[49], missed by
# 19.2 ps at SS behind an HB4xp67 of 81.5 ps while its hold at FF had 49.9 ps to spare, and drn_data[3], [35]
# and [44] had such a cell two gates before the register. Each hold cell within eco_hold_cell_levels of an
# endpoint that misses the setup margin takes the fastest of the hold cells that keeps the hold margin of every
# path through it, and keeps its own where none does.
set hold_cells_eased 0
unset_dont_use [get_lib_cells $eco_hold_cells]
set names {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin] {
  set pin [get_property $path endpoint]
  if { ![get_property $pin is_port] } {
    lappend names [get_full_name $pin]
  }
}
free_held_ports   ;# hold is judged with the test ports free, as in the hold repair below
set hold_cells {}
# The cells up to a number of gates before a pin, walked back through the drivers of each cell's inputs.
proc fanin_cells { pin levels } {
  set cells {}
  set front [list [net_driver $pin]]
  for { set level 0 } { $level < $levels } { incr level } {
    set next {}
    foreach inst $front {
      if { $inst eq "NULL" || [dict exists $cells [$inst getName]] } {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          foreach other [[$iterm getNet] getITerms] {
            if { [$other isOutputSignal] } {
              lappend next [$other getInst]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict values $cells]
}
foreach name [lsort -unique $names] {
  foreach inst [fanin_cells [get_pins $name] $eco_hold_cell_levels] {
    if { [regexp {(^|/)(hold|eco_hold_)[0-9]+$} [$inst getName]] \
           && [lsearch -exact $eco_hold_cells [[$inst getMaster] getName]] > 0 } {
      dict set hold_cells [$inst getName] [list $inst [get_cells [$inst getName]]]
    }
  }
}
dict for {name entry} $hold_cells {
  lassign $entry cell sta_cell
  set kept [[$cell getMaster] getName]
  set position [lsearch -exact $eco_hold_cells $kept]
  set output [get_pins -of_objects $sta_cell -filter "direction == output"]
  set setup_before [get_property $output slack_max]
  set hold_before [get_property $output slack_min]
  if { $setup_before >= $eco_setup_margin } {
    continue   ;# on a branch of the cone off the missing paths
  }
  set chosen $kept
  foreach master [lrange $eco_hold_cells 0 [expr { $position - 1 }]] {
    $cell swapMaster [[ord::get_db] findMaster $master]
    if { [get_property $output slack_min] >= $eco_hold_margin } {
      set chosen $master
      break
    }
  }
  if { $chosen eq $kept } {
    $cell swapMaster [[ord::get_db] findMaster $kept]
    continue
  }
  incr hold_cells_eased
  puts [format "hold cell %s: %s -> %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps through it" $name \
    $kept $chosen $setup_before [get_property $output slack_max] $hold_before [get_property $output slack_min]]
}
hold_held_ports
set_dont_use $dont_use
puts "$hold_cells_eased of [dict size $hold_cells] hold cells in front of setup misses made faster"
read_parasitics_again
puts [format "worst setup slack %.1f ps with the extraction read again" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# SETUP
# Hold cells stay, since the paths that miss setup by a few ps are the same inputs whose hold they mend.
# Without eco_buffers, setup is repaired by sizing and Vt alone.
# The repair judges each net it touches on estimated wires. A Vt swap keeps its nets' wires (see above), so after
# each round the extraction is read again and the repair runs once more on what those nets will be when routed.
for { set round 1 } { $round <= $eco_setup_rounds } { incr round } {
  if { $eco_buffers } {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  } else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_buffering -skip_gate_cloning
  }
  read_parasitics_again
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "setup repair, round %d: worst setup slack %.1f ps with the extraction read again" $round $worst]
  if { $worst >= $eco_setup_margin } {
    break
  }
}

# HOLD AT THE ENDPOINT'S PIN
# Each endpoint short of hold gets a cell in front of its own pin, so that the other loads of the net keep
# their timing. The smallest cell that mends hold is kept, and none is put where setup would fall below its
# margin. A cell takes load off the net in front of it, which makes that net's other loads earlier, so the
# search is repeated.
free_held_ports
unset_dont_use [get_lib_cells $eco_hold_cells]
set hold_cells_added 0
for { set round 1 } { $round <= $eco_hold_rounds } { incr round } {
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      lappend names [get_full_name $pin]
    }
  }
  set inserted 0
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    if { [get_property $pin slack_max] < $eco_hold_setup_slack } {
      puts [format "hold at %s: %.1f ps, left (setup slack %.1f ps)" $name [get_property $pin slack_min] \
        [get_property $pin slack_max]]
      continue
    }
    set hold_before [get_property $pin slack_min]
    insert_buffer -buffer_cell [lindex $eco_hold_cells 0] -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_net_
    set cell [net_driver $pin]
    foreach master [lrange $eco_hold_cells 1 end] {
      if { [get_property $pin slack_min] >= $eco_hold_margin } {
        break
      }
      set kept [[$cell getMaster] getName]
      $cell swapMaster [[ord::get_db] findMaster $master]
      if { [get_property $pin slack_max] < $eco_setup_margin } {
        $cell swapMaster [[ord::get_db] findMaster $kept]
        break
      }
    }
    puts [format "hold at %s, round %d: %.1f -> %.1f ps with %s (setup slack %.1f ps)" $name $round $hold_before \
      [get_property $pin slack_min] [[$cell getMaster] getName] [get_property $pin slack_max]]
    incr hold_cells_added
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
}
read_parasitics_again
hold_held_ports
set_dont_use $dont_use
report_corners ${eco_out}_edits

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move. The legalizer can still leave a changed
# cell on another: in run T22, after it, u_lookup/wire18222, sized up to BUFx10_ASAP7_75t_L, lay on the
# fixed repeater t1_repeater_913, and the placement check stopped the stage (DPL-0033). After each
# legalization every changed cell is therefore checked against the cells around it. One that overlaps
# another is put back as it was, which was legal: a resized or moved cell takes its old master and place,
# and a hold cell of this stage is taken out and its load joined to the net in front of it. The cells are
# then legalized again, for up to eco_legal_rounds rounds.
proc classify_cells {} {
  global block cells_before
  set changed {}
  set swapped {}
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      lappend changed $inst
    } elseif { [dict get $cells_before $name] eq [cell_place $inst] } {
      lappend unchanged $inst
    } elseif { [swapped_in_place $inst] } {
      lappend swapped $inst
    } else {
      lappend changed $inst
    }
  }
  return [list $changed $swapped $unchanged]
}

# The cells of a list that overlap any other placed cell. Cells one row high are found in their row's
# bucket, and taller ones (blocks, SRAMs) are checked against every cell.
proc overlapping_cells { insts } {
  global block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  set tall {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [$inst getBBox]
    set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$box getDY] > $row_height } {
      lappend tall $entry
    } else {
      dict lappend rows [$box yMin] $entry
    }
  }
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set near $tall
    if { [dict exists $rows $y0] } {
      lappend near {*}[dict get $rows $y0]
    }
    foreach entry $near {
      lassign $entry other ox0 oy0 ox1 oy1
      if { $other ne $inst && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
        lappend found [list $inst $other]
        break
      }
    }
  }
  return $found
}

proc remove_hold_cell { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  if { [llength [$output getBTerms]] > 0 } {
    error "hold cell [$inst getName] drives a port"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc restore_cell { inst } {
  global cells_before
  lassign [dict get $cells_before [$inst getName]] master x y orient
  if { [[$inst getMaster] getName] ne $master } {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc legalize {} {
  global cells_before eco_displacement eco_legal_rounds
  for { set round 1 } { $round <= $eco_legal_rounds } { incr round } {
    lassign [classify_cells] changed swapped unchanged
    set locked {}
    foreach inst [concat $swapped $unchanged] {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement $eco_displacement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set overlaps [overlapping_cells $changed]
    puts "legalization, round $round: [llength $changed] cells new, resized or moved, [llength $overlaps] of them on another cell"
    if { [llength $overlaps] == 0 } {
      return
    }
    foreach pair $overlaps {
      lassign $pair inst other
      set name [$inst getName]
      set before [expr { [dict exists $cells_before $name] ? "put back as [dict get $cells_before $name]" : "taken out" }]
      puts "  $name ([[$inst getMaster] getName] at [$inst getLocation]) on [$other getName]\
        ([[$other getMaster] getName], [$other getPlacementStatus]): $before"
      if { [dict exists $cells_before $name] } {
        restore_cell $inst
      } elseif { [regexp {(^|/)eco_hold_[0-9]+$} $name] } {
        remove_hold_cell $inst
      } else {
        error "new cell $name overlaps [$other getName] after legalization and cannot be put back"
      }
    }
  }
  error "changed cells still overlap others after $eco_legal_rounds legalizations"
}

legalize

# HOLD CELLS ON THEIR LEGAL PLACES
# The hold cells above were judged where insert_buffer put them, at the endpoint's pin, before the legalizer
# moved them. In run T22 the 20 hold cells at the directory SRAMs' pins, each judged to keep setup, left the
# stage's estimate at -78.7 ps at SS against -15.4 ps before them: a cell at an SRAM pin is moved out of the
# SRAM and its halo, and drives the wire back to the pin. With eco_hold_recheck each new hold cell is judged
# again on its legal place: where the worst setup through it misses the margin, it takes the slowest of the
# faster hold cells that keeps the margin, and is taken out where none does, so that its endpoint is left
# short of hold rather than setup.
if { [info exists eco_hold_recheck] && $eco_hold_recheck } {
  read_parasitics_again
  free_held_ports
  unset_dont_use [get_lib_cells $eco_hold_cells]
  set rechecked 0
  set faster 0
  set removed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] || ![regexp {(^|/)eco_hold_[0-9]+$} $name] } {
      continue
    }
    incr rechecked
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set setup_before [get_property $output slack_max]
    set hold_before [get_property $output slack_min]
    if { $setup_before >= $eco_setup_margin } {
      continue
    }
    set kept [[$inst getMaster] getName]
    set position [lsearch -exact $eco_hold_cells $kept]
    set chosen ""
    for { set index [expr { $position - 1 }] } { $index >= 0 } { incr index -1 } {
      set master [lindex $eco_hold_cells $index]
      $inst swapMaster [[ord::get_db] findMaster $master]
      if { [get_property $output slack_max] >= $eco_setup_margin } {
        set chosen $master
        break
      }
    }
    if { $chosen ne "" } {
      incr faster
      puts [format "hold cell %s on its legal place: %s -> %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $name \
        $kept $chosen $setup_before [get_property $output slack_max] $hold_before [get_property $output slack_min]]
    } else {
      $inst swapMaster [[ord::get_db] findMaster $kept]
      lappend removed [list $inst $setup_before $hold_before]
    }
  }
  foreach entry $removed {
    lassign $entry inst setup_before hold_before
    set name [$inst getName]
    set load ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] ne $inst } {
        set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    remove_hold_cell $inst
    puts [format "hold cell %s on its legal place: taken out, setup %.1f ps through it, hold %.1f ps; %s is left to\
      the later checks" $name $setup_before $hold_before $load]
  }
  puts "$rechecked hold cells of this stage judged on their legal places: $faster made faster, [llength $removed] taken out"
  read_parasitics_again
  hold_held_ports
  set_dont_use $dont_use
  legalize
  read_parasitics_again
  report_corners ${eco_out}_legal
}
check_placement -verbose
lassign [classify_cells] changed swapped

# NETS ROUTED AGAIN
set reroute $marker_nets
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] $net
    }
  }
}
set report [open $build_dir/reports/${eco_out}_changes.rpt w]
foreach inst $swapped {
  puts $report "cell [$inst getName]: [dict get $cells_before [$inst getName]] -> [cell_place $inst], same footprint, wires kept"
}
foreach inst $changed {
  set name [$inst getName]
  if { [dict exists $cells_before $name] } {
    puts $report "cell $name: [dict get $cells_before $name] -> [cell_place $inst]"
  } else {
    puts $report "cell $name: new, [cell_place $inst]"
  }
}
dict for {name net} $reroute {
  puts $report "net $name"
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
close $report
puts "[llength $changed] cells new, resized or moved; [llength $swapped] swapped in place with their wires kept; [dict size $reroute] nets routed again"
global_route -end_incremental
connect_supplies
check_supplies

# GLOBAL ROUTES OF THE CHANGED NETS
# Guides far longer than a net's pin box show a net that found no room beside its pins: at the top, run T19's
# ECO nets went round slice B1 (a 2-pin net 108 um long got 945 um of guides and read 150 fF routed).
set detoured {}
dict for {name net} $reroute {
  set guides 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guides [expr { $guides + max([$box dx], [$box dy]) }]
  }
  set box [$net getTermBBox]
  set span [expr { [$box dx] + [$box dy] }]
  if { $guides > 2 * $span + 20 * [$block getDbUnitsPerMicron] } {
    set um [$block getDbUnitsPerMicron]
    lappend detoured [list $name [expr { double($guides) / $um }] [expr { double($span) / $um }]]
  }
}
puts "global routes: [llength $detoured] of [dict size $reroute] nets with guides over twice their pin box and 20 um"
foreach entry [lrange [lsort -real -decreasing -index 1 $detoured] 0 9] {
  puts [format "  %s: %.1f um of guides for a pin box of %.1f um" {*}$entry]
}

# DETAILED ROUTE OF THE CHANGED NETS
# The router keeps every net that still has its wire and routes the others. On a routed database it can stop with
# DRT-1231 on a pin of a net that was not touched: that net loses its wire too and the route starts again.
# With nothing changed the route is skipped, since its first passes walk the whole die (16 minutes each on the
# slice), and the input's markers stand as the stage's.
set drc_report $build_dir/reports/${eco_out}_drc.rpt
file delete $drc_report
if { [dict size $reroute] == 0 } {
  file copy $input_drc_report $drc_report
}
set route_log $build_dir/logs/${eco_out}_route.log
for { set attempt 1 } { [dict size $reroute] > 0 } { incr attempt } {
  if { ![catch { tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1 \
                                        -droute_end_iter $repair_passes] } message] } {
    break
  }
  set log [open $route_log]
  set text [read $log]
  close $log
  if { $attempt >= $eco_route_attempts || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] } {
    error "detailed route failed: $message"
  }
  set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
  if { $inst eq "NULL" } {
    error "DRT-1231 names $pin, which is no pin of the block"
  }
  set net [[$inst findITerm [string range $pin [expr { [string last / $pin] + 1 }] end]] getNet]
  puts "DRT-1231 at $pin: net [$net getName] routed again"
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTER CHECKS
# A route that ends clean may write no report: an empty one stands for it, for a later pass to read.
if { ![file exists $drc_report] } {
  close [open $drc_report w]
}
set markers 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router DRC markers: $markers"
check_antennas
save_stage $eco_out
