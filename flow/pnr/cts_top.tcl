# CLOCK TREE AT THE TOP
# The stage is the common one (cts.tcl) with one change for the top, made around its call of the tree
# builder: the slices are clocked ahead of the top's registers. Each slice's registers sit its own
# tree's latency behind its clock pin, and its timing views count from that pin, so a slice pin that
# the tree builder balanced with the top's registers clocked the slices' registers that latency late.
# The builder also gave the four pins a macro tree of their own and balanced it coarsely: in the first
# pass the top's registers came 474 to 1,180 ps after the slice pins, and hold repair paid 9,527
# buffers for it (record "Top clock tree and global route"). The slice pins are therefore taken off
# the clock net before the tree is built, and each is hung afterwards, through a buffer of its own, on
# the ungated tree net whose arrival comes nearest to the top registers' mean less the slice's latency.
#
# The tree builder also balances the top's 24 clock gates, which it treats as macro sinks, against the
# register tree by chains of delay buffers: in the first pass a gated branch of the lookup port ran
# through 20 of them (about 450 ps), and the top's registers spread from 477 to 1,089 ps, for which hold
# repair paid 9,529 buffers. The tree is therefore built without that insertion-delay balancing
# (-no_insertion_delay).
source flow/pnr/common.tcl

proc slice_clock_pins {} {
  global block_views
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $block_views } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"
           && [[$iterm getMTerm] getName] in $::slice_clock_ports } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The slow-corner arrival of the rising clock edge at a pin, or "" where the timer has none. (cts.tcl has
# the same procedure, but defines it after the tree is built, later than this stage needs it; moving it
# into common.tcl would change every stage's signature at both levels.)
proc slow_rising_arrival { pin corner } {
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

# The clock port that a tree net reaches through buffers only, or "" for a gated net. Besides the
# tree's own, the top's clock root holds a repeater that timing repair put on the port's long net at
# placement.
proc ungated_tree_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc hang_slices { slice_pins } {
  global clock_buffer repair_corners slice_clock_latency sram_buffer_delay clock_wire_delay macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corner [lindex [dict keys $repair_corners] 0]

  # Taps: the net of each clock port that clocks a slice, and the output of every buffer on an ungated
  # path from it. The port net counts, since the top's clock root stands some 230 ps behind the port:
  # in the first run with taps on the tree's own buffers only, the slices came 40 to 100 ps after their
  # targets and hold repair paid 8,654 buffers.
  set taps {}
  foreach { iterm net_name } $slice_pins {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if { $net eq "NULL" || $bterm eq "NULL" || [llength [$net getITerms]] == 0 } {
      continue
    }
    set load [lindex [$net getITerms] 0]
    set arrival [slow_rising_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $corner]
    set box [$bterm getBBox]
    if { $arrival ne "" && [lsearch -index 0 $taps $net] < 0 } {
      lappend taps [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
        $arrival $net_name]
    }
  }
  foreach inst [$block getInsts] {
    if { ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      continue
    }
    set source [ungated_tree_port [[$inst findITerm A] getNet]]
    if { $source eq "" } {
      continue
    }
    set arrival [slow_rising_arrival [get_pins [$inst getName]/Y] $corner]
    if { $arrival ne "" } {
      lappend taps [list [[$inst findITerm Y] getNet] {*}[$inst getLocation] $arrival $source]
    }
  }
  if { [llength $taps] == 0 } {
    error "no ungated clock tree net with an arrival to hang the slices on"
  }

  foreach { iterm net_name } $slice_pins {
    set slice [$iterm getInst]
    set port [[$iterm getMTerm] getName]
    set clock [get_name [get_clocks $port]]
    # The top registers' mean, taken while the slices are off the tree, is kept for the SRAMs (cts.tcl):
    # once the slices are hung, the mean counts their registers, each its latency behind the pin.
    if { ![info exists ::register_mean_arrival($clock)] } {
      set ::register_mean_arrival($clock) [mean_clock_arrival $clock $corner]
    }
    set target [expr { $::register_mean_arrival($clock) - $slice_clock_latency }]
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set best ""
    set best_cost inf
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival source
      # The slice is hung on the tree of the port that clocked it before the tree was built.
      if { $source ne $net_name } {
        continue
      }
      set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
      set estimate [expr { $arrival + $sram_buffer_delay + $clock_wire_delay * $distance }]
      set cost [expr { abs($estimate - $target) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $estimate]
      }
    }
    if { $best eq "" } {
      error "no ungated tree net of $net_name to hang [$slice getName]/$port on"
    }
    lassign $best net estimate
    set name [$slice getName]
    connect_pin [get_nets [$net getName]] [get_pins $name/$port]
    # The buffer stands just outside the slice's edge that holds the pin.
    set box [$slice getBBox]
    if { abs($y - [$box yMax]) < abs($y - [$box yMin]) } {
      set by [expr { double([$box yMax]) / $dbu + 2 * $macro_halo }]
    } else {
      set by [expr { double([$box yMin]) / $dbu - 2 * $macro_halo - 0.27 }]
    }
    estimate_parasitics -placement
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/$port] \
      -location [list [expr { double($x) / $dbu }] $by] -buffer_name clkbuf_slice_$name -net_name clk_slice_$name
    puts [format "%s/%s on %s, estimated at %.0f ps against a target of %.0f ps (registers' mean less %.0f ps)" \
      $name $port [$net getName] $estimate $target $slice_clock_latency]
  }
}

# CLOCK GATES AHEAD
# Built without insertion-delay balancing, the tree hangs each clock gate at a leaf, like a register,
# and the gate's own tree then clocks its registers that much later. In run T10 the ungated registers
# came 600 to 700 ps after the port at the slow corner and the gated ones 800 to 950 ps: each gate's CLK
# at 620 to 690 ps and its registers 95 to 250 ps behind it. Hold repair paid 5,777 buffers, a third of
# them on the command queue's inputs from the eviction port, and they crowded the notch's inner corner,
# where the detailed route left its markers. Each gate's CLK is therefore moved, through a buffer of its
# own, to the ungated tree net of its clock port whose arrival, with that buffer and the wire to it,
# comes nearest to the ungated registers' mean less the gate's own latency (its registers' mean arrival
# behind its CLK pin).
proc clock_tree_fanout { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUFx} [[$inst getMaster] getName]] } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } {
        lappend sinks {*}[clock_tree_fanout $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_register_arrival { iterms corner } {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" || ![get_property $pin is_register_clock] } {
      continue
    }
    set arrival [slow_rising_arrival $pin $corner]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [list $count [expr { $count ? $sum / $count : 0.0 }]]
}

proc hang_clock_gates {} {
  global clock_gate_pattern repair_corners sram_buffer_delay clock_wire_delay clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The enables are judged with the port budgets of the built tree, which count from the registers'
  # mean arrival: with the placement's budgets, the eviction port's gate moved 169 ps ahead and its
  # enable from ev_valid then missed setup by 99.7 ps at global route (run T11).
  estimate_parasitics -placement
  read_constraints 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corner [lindex [dict keys $repair_corners] 0]

  # Taps and the ungated registers, by the clock port that reaches them through buffers only: the
  # net of each clock port, and the output of every buffer on an ungated path from one.
  set taps {}
  set ungated_sinks {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_name $port]]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        continue
      }
      set net [$bterm getNet]
      set load [lindex [$net getITerms] 0]
      if { $load eq "" } {
        continue
      }
      set arrival [slow_rising_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $corner]
      set box [$bterm getBBox]
      lappend taps [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
        $arrival [$bterm getName]]
    }
  }
  foreach inst [$block getInsts] {
    if { ![regexp {^BUFx} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL" } {
      continue
    }
    set source [ungated_tree_port [[$inst findITerm A] getNet]]
    if { $source ne "" } {
      lappend taps [list [[$inst findITerm Y] getNet] {*}[$inst getLocation] \
        [slow_rising_arrival [get_pins [$inst getName]/Y] $corner] $source]
    }
  }
  foreach tap $taps {
    lassign $tap net x y arrival source
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        dict lappend ungated_sinks $source $iterm
      }
    }
  }
  set taps [lsearch -all -inline -not -index 3 $taps ""]
  set targets {}
  dict for {source iterms} $ungated_sinks {
    lassign [mean_register_arrival $iterms $corner] count mean
    if { $count > 0 } {
      dict set targets $source $mean
      puts [format "clock port %s: %d ungated registers, mean arrival %.1f ps" $source $count $mean]
    }
  }

  # Every gate is judged before any is moved, since a move leaves the timer without arrivals.
  set moves {}
  foreach inst [$block getInsts] {
    if { ![regexp $clock_gate_pattern [[$inst getMaster] getName]] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set gated_net [[$inst findITerm GCLK] getNet]
    if { [$clock_iterm getNet] eq "NULL" || $gated_net eq "NULL" } {
      continue
    }
    set name [$inst getName]
    set source [ungated_tree_port [$clock_iterm getNet]]
    if { $source eq "" || ![dict exists $targets $source] } {
      puts "$name stays: its CLK is not on an ungated tree net"
      continue
    }
    set gate_arrival [slow_rising_arrival [get_pins $name/CLK] $corner]
    lassign [mean_register_arrival [clock_tree_fanout $gated_net] $corner] count gated_mean
    if { $gate_arrival eq "" || $count == 0 } {
      puts "$name stays: no arrival at its CLK or at its registers"
      continue
    }
    set latency [expr { $gated_mean - $gate_arrival }]
    set target [expr { [dict get $targets $source] - $latency }]
    # The gate's enable is timed to its CLK pin, so the gate moves ahead by no more than the enable's
    # setup slack less a margin. Moved in full, the drain port's gate, whose enable comes from the
    # slices' drain valid outputs across the spine, missed setup by 110 ps after repair. With the setup
    # margin (10 ps) alone, the command queue's skid gates, held to 17 and 22 ps of slack on placement
    # estimates, missed by 70 ps at global route (run T11).
    set enable_slack [get_property [get_pins $name/ENA] slack_max]
    set earliest [expr { $gate_arrival - max(0.0, $enable_slack - $::clock_gate_enable_margin) }]
    if { $target < $earliest } {
      puts [format "%s: enable slack %.0f ps, target %.0f ps held to %.0f ps" $name $enable_slack $target $earliest]
      set target $earliest
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_cost inf
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival tap_source
      if { $tap_source ne $source } {
        continue
      }
      set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
      set estimate [expr { $arrival + $sram_buffer_delay + $clock_wire_delay * $distance }]
      set cost [expr { abs($estimate - $target) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $estimate]
      }
    }
    # A gate is moved only where that brings its registers nearer the ungated mean.
    if { $best eq "" || $best_cost >= abs($gate_arrival - $target) } {
      puts [format "%s stays: CLK at %.0f ps, %d registers %.0f ps behind it, target %.0f ps" \
        $name $gate_arrival $count $latency $target]
      continue
    }
    lappend moves [list $inst {*}$best $gate_arrival $count $latency $target]
  }
  set moved 0
  foreach move $moves {
    lassign $move inst net estimate gate_arrival count latency target
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    connect_pin [get_nets [$net getName]] [get_pins $name/CLK]
    estimate_parasitics -placement
    set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/CLK] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clkbuf_gate_$suffix -net_name clk_gate_$suffix
    incr moved
    puts [format "%s on %s: CLK estimated at %.0f ps (was %.0f), %d registers %.0f ps behind it, target %.0f ps" \
      $name [$net getName] $estimate $gate_arrival $count $latency $target]
  }
  puts "$moved clock gates moved ahead on the tree"
}

rename clock_tree_synthesis clock_tree_synthesis_builtin
proc clock_tree_synthesis { args } {
  set slice_pins {}
  foreach iterm [slice_clock_pins] {
    lappend slice_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "[expr { [llength $slice_pins] / 2 }] slice clock pins taken off the clock net"
  clock_tree_synthesis_builtin {*}$args -no_insertion_delay
  hang_clock_gates
  hang_slices $slice_pins
}

# The top's port registers stay on the register tree, which hang_clock_gates balances against the gates.
set port_register_tree 0

source flow/pnr/cts.tcl
