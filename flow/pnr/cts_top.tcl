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
    set target [expr { [mean_clock_arrival $clock $corner] - $slice_clock_latency }]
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

rename clock_tree_synthesis clock_tree_synthesis_builtin
proc clock_tree_synthesis { args } {
  set slice_pins {}
  foreach iterm [slice_clock_pins] {
    lappend slice_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "[expr { [llength $slice_pins] / 2 }] slice clock pins taken off the clock net"
  clock_tree_synthesis_builtin {*}$args -no_insertion_delay
  hang_slices $slice_pins
}

source flow/pnr/cts.tcl
