source flow/pnr/common.tcl
read_db $build_dir/4_place.odb
read_corner_timing
read_constraints
set_parasitic_estimate
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# PORT STAGE REGIONS
# The regions placed the eviction and lookup port stages beside their pins, and placement is done. The
# detailed placer treats a region's rows as a fence for every other cell, so a hold buffer on an eviction
# input, put beside its pin inside the notch, found no row it could use within reach (run T9, DPL-0036 in
# the global-route stage). The regions are removed here, so that the tree's and the repairs' buffers
# legalize beside the registers they serve; the placed cells keep their places.
foreach group [$block getGroups] {
  puts "port stage region [$group getName] released: [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net is ungated if buffers alone lead from it to a port. At the top the clock root holds a repeater
# that timing repair put on the port's long net at placement, which is not the tree's buffer, and
# with the tree's buffer alone no tap was found there.
proc ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [tree_driver $net]
    if { $driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# PORT REGISTERS ON A TREE OF THEIR OWN
# Port budgets count from the mean clock arrival at all registers, and sign-off holds the registers on port
# paths within 5% of the period of it. Built with the others, the ungated registers' subtree put the port
# registers 0 to 87 ps after the mean at the end of this stage on S8's placement estimates (S7 routed: 56.3
# ps against 45.5), since that subtree is the tree's deepest and its leaves' stages differ by up to 40 ps.
# Given a net of their own behind one buffer, they get a shallower tree that the tree builder balances
# against the gated ones: 11 to 58 ps after the mean on the same placement (record "Run S8").
proc port_registers { exempt } {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set skip 0
    foreach pattern $exempt {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    if { $skip } {
      continue
    }
    if { [get_property $port direction] eq "input" } {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
      if { ![get_property $pin is_port] } {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
  }
  return [dict values $cells]
}

if { $port_register_tree } {
  set moved {}
  set sum_x 0
  set sum_y 0
  set clock_net ""
  foreach inst [port_registers $unbudgeted_ports] {
    set clock_pin [$inst findITerm CLK]
    if { [regexp {^ICG} [[$inst getMaster] getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![ungated [$clock_pin getNet]] } {
      continue
    }
    if { $clock_net eq "" } {
      set clock_net [$clock_pin getNet]
    } elseif { [$clock_pin getNet] ne $clock_net } {
      error "port registers on two ungated clock nets: [$clock_net getName], [[$clock_pin getNet] getName]"
    }
    lappend moved $clock_pin
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  if { [llength $moved] == 0 } {
    error "no port register on the ungated clock"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_ports]
  set port_net [odb::dbNet_create $block clk_ports]
  $port_net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $port_net
  foreach clock_pin $moved {
    $clock_pin disconnect
    $clock_pin connect $port_net
  }
  $buffer setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $buffer setPlacementStatus PLACED
  connect_supplies
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  puts "[llength $moved] port registers moved from [$clock_net getName] to clk_ports"
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs apart from the registers
# that launch and capture their data. Their clock pins are taken off the clock net here and hung on
# the register tree once it is built.
set sram_clock_pins {}
set sram_clocks {}
foreach inst [$block getInsts] {
  if { !$sram_register_tree || [[$inst getMaster] getName] ni $macro_lefs } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "" && [get_property $pin is_register_clock] } {
      lappend sram_clock_pins $iterm
      dict set sram_clocks $iterm [get_name [lindex [get_property $pin clocks] 0]]
      $iterm disconnect
    }
  }
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# CLOCK LEAVES TO THE SLEW LIMIT
# The tree builder holds neither its cluster diameter nor the slew target on every leaf. S8's tree had a
# drain FIFO leaf 84 um across, whose far registers read 70.2 ps at TT in sign-off, and registers hung on
# upper tree nets at 83 ps. Each leaf that spans more than clock_leaf_span or whose estimated slew at a
# clock pin is over the target is therefore split in two across its longer side, and registers on a net
# that also drives tree buffers get a buffer of their own. The margin and the span are derived in the
# record "Clock-pin slew at both levels".
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set stack {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_name $port]]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        lappend stack [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || ![tree_cell [$iterm getInst]] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc tree_cell { inst } {
  return [regexp {^(BUFx|ICGx)} [[$inst getMaster] getName]]
}

# Clock gates and the buffers in front of a branch of their own, which the tree builder may hang on a leaf
# beside registers and which stay where they are when the leaf is split
proc branch_root { inst } {
  return [expr { [regexp {^ICGx} [[$inst getMaster] getName]] || [regexp {(^|/)clkbuf_(ports|gate_|slice_|branch_|sram_)} [$inst getName]] }]
}

proc clock_pin_slew { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if { $pin eq "" } {
    return 0.0
  }
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc place_at_centre { inst iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  $inst setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $inst setPlacementStatus PLACED
}

proc split_clock_leaves {} {
  global clock_buffer clock_slew_limit clock_slew_margin clock_leaf_span
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_buffer]
  set target [expr { $clock_slew_limit * (1 - $clock_slew_margin / 100.0) }]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set separated 0
  set leaf_buffers 0
  for { set round 1 } { 1 } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changes {}
    foreach net [clock_tree_nets] {
      set driver [tree_driver $net]
      if { $driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]] } {
        continue
      }
      set sinks {}
      set tree_loads 0
      set worst 0.0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![tree_cell $inst] } {
          lappend sinks $iterm
          set worst [expr { max($worst, [clock_pin_slew $iterm]) }]
        } elseif { ![branch_root $inst] } {
          incr tree_loads
        }
      }
      if { [llength $sinks] == 0 } {
        continue
      }
      if { $tree_loads > 0 } {
        lappend changes [list separate $net $sinks $worst]
        continue
      }
      set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
      set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
      lassign [$driver getLocation] x y
      set width [expr { max($x, [tcl::mathfunc::max {*}$xs]) - min($x, [tcl::mathfunc::min {*}$xs]) }]
      set height [expr { max($y, [tcl::mathfunc::max {*}$ys]) - min($y, [tcl::mathfunc::min {*}$ys]) }]
      set span [expr { double($width + $height) / $dbu }]
      if { [llength $sinks] > 1 && ($span > $clock_leaf_span || $worst > $target) } {
        lappend changes [list split $net $sinks $worst $span [expr { $width >= $height }]]
      }
    }
    if { [llength $changes] == 0 } {
      break
    }
    if { $round > 8 } {
      puts "clock leaves: [llength $changes] nets still over the span or the slew target after eight rounds"
      break
    }

    # Sinks are moved only once the round's nets are all judged, since a move changes the nets. A leaf
    # driven by a branch's own buffer keeps both halves behind it, each on a new buffer.
    foreach change $changes {
      lassign $change kind net sinks worst span wide
      set driver [tree_driver $net]
      if { $kind eq "separate" } {
        set groups [list $sinks]
        set source $net
        incr separated
      } else {
        set axis [expr { $wide ? 0 : 1 }]
        set ordered [lmap item [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]] { lindex $item 0 }]
        set half [expr { [llength $ordered] / 2 }]
        set groups [list [lrange $ordered $half end]]
        if { [branch_root $driver] } {
          lappend groups [lrange $ordered 0 [expr { $half - 1 }]]
          set source $net
        } else {
          place_at_centre $driver [lrange $ordered 0 [expr { $half - 1 }]]
          set source [[$driver findITerm A] getNet]
        }
        incr split
      }
      foreach group $groups {
        incr leaf_buffers
        set index [incr ::leaf_split_count]
        set buffer [odb::dbInst_create $block $master clkbuf_leaf_split_$index]
        set leaf [odb::dbNet_create $block clknet_leaf_split_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $leaf
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $leaf
        }
        place_at_centre $buffer $group
      }
    }
    puts [format "clock leaves, round %d: %d nets changed" $round [llength $changes]]
  }
  connect_supplies
  estimate_parasitics -placement
  puts "clock leaves: $split split, $separated register groups given a buffer of their own on upper tree nets, $leaf_buffers buffers"
}

# CLOCK TREE
# The clock-path slew limit is the flow's own and not the SDC's. The tree and the repair of its nets
# are built to it at the slow corner, which covers typical. With two corners loaded the tree builder
# finds no master for its dummy loads (CTS-0118), so it balances without them.
set_max_transition [expr { $clock_slew_limit * (1 - $clock_slew_margin / 100.0) }] -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -sink_clustering_size [lindex $clock_cluster 0] -sink_clustering_max_diameter [lindex $clock_cluster 1] \
  -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
split_clock_leaves

# SRAMS ON THE REGISTER TREE
# The SRAM views are typical only and keep their 50 ps of hold at the fast corner, where the
# registers in front of them are quickest. Each SRAM is therefore clocked a little ahead of the
# mean register arrival, by a buffer of its own on the ungated tree: the tap is the tree net whose
# arrival, plus that buffer and the wire to it, comes nearest to the target.
proc rising_arrival { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp "^\\S+ $corner \\^max \\S+ \\^" [$path tag]] } {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set slow_corner [lindex [dict keys $repair_corners] 0]
# The port registers' tree is no tap: run S8's first tree hung six SRAMs on it, which put its registers
# 22 ps later than the tree alone had them. Nor is any other branch that this stage hung by its timing.
proc under_port_tree { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [tree_driver $net]
    if { $driver eq "" || [$driver findITerm A] eq "NULL" } {
      return 0
    }
    if { [branch_root $driver] } {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set taps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $clock_buffer || ![ungated [[$inst findITerm A] getNet]] } {
    continue
  }
  if { [under_port_tree [[$inst findITerm Y] getNet]] } {
    continue
  }
  set arrival [rising_arrival [get_pins [$inst getName]/Y] $slow_corner]
  lappend taps [list [[$inst findITerm Y] getNet] {*}[$inst getLocation] $arrival]
}
if { [llength $sram_clock_pins] > 0 && [llength $taps] == 0 } {
  error "no ungated clock buffer to hang the SRAM clock pins on"
}

set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_clock_pins {
  set sram [$iterm getInst]
  set clock [dict get $sram_clocks $iterm]
  if { [info exists ::register_mean_arrival($clock)] } {
    set mean $::register_mean_arrival($clock)
  } else {
    set mean [mean_clock_arrival $clock $slow_corner]
  }
  set target [expr { $mean - $sram_clock_lead }]
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_cost inf
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
    # A tap whose arrival the timer gave no rising path for is judged by distance alone.
    if { $arrival eq "" } {
      set estimate $target
      set cost [expr { 1000.0 + $distance }]
    } else {
      set estimate [expr { $arrival + $sram_buffer_delay + $clock_wire_delay * $distance }]
      set cost [expr { abs($estimate - $target) }]
    }
    if { $cost < $best_cost } {
      set best_cost $cost
      set best [list $net $estimate]
    }
  }
  lassign $best net estimate
  set name [$sram getName]
  connect_pin [get_nets [$net getName]] [get_pins $name/[[$iterm getMTerm] getName]]
  estimate_parasitics -placement
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set location [list [expr { double($x) / $dbu }] [expr { double([[$sram getBBox] yMax]) / $dbu + 2 * $macro_halo }]]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
    -location $location -buffer_name clkbuf_sram_$suffix -net_name clk_sram_$suffix
  puts [format "%s on %s, estimated at %.0f ps against a target of %.0f ps" $name [$net getName] $estimate $target]
}

detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# TIMING REPAIR WITH THE TREE
read_constraints 1
estimate_parasitics -placement
report_corners 5_1_cts_before_repair
repair_design_with_held_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
repair_hold_with_held_ports

# A second hold repair after legalization. In run T10 the top's first one stopped at -205.7 ps
# (RSZ-0064) after 5,758 buffers; called again on the saved database it closed hold at SS
# (+14.8 ps) with 19 more buffers and 5 resized cells.
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_hold_with_held_ports

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES AND CHECKS
connect_supplies
check_supplies
check_macros
check_endpoints
save_stage 5_1_cts
write_sdc $build_dir/5_1_cts.sdc

# REPORTS
report_corners 5_1_cts
report_to $build_dir/reports/5_1_cts_timing.rpt {
  {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}}
  {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
report_floorplan_area
