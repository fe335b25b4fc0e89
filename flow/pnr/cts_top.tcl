# CLOCK TREE AT THE TOP
# The stage is the common one (cts.tcl) with one change for the top, made around its call of the tree
# builder: the slices are clocked ahead of the top's registers. Each slice's registers sit its own
# tree's latency behind its clock pin, and its timing views count from that pin, so a slice pin that
# the tree builder balanced with the top's registers clocked the slices' registers that latency late.
# The builder also gave the four pins a macro tree of their own and balanced it coarsely: in the first
# pass the top's registers came 474 to 1,180 ps after the slice pins, and hold repair paid 9,527
# buffers for it (record "Top clock tree and global route"). The slice pins are therefore taken off
# the clock net before the tree is built, and each is hung afterwards, through buffers of its own, where
# the arrival at its pin meets the top registers' mean less the slice's latency.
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
# placement. The buffers that this stage puts in front of a branch (a port register net, a gate, a slice)
# lead to no tap, so that no branch is hung on another.
proc ungated_tree_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]
         || [branch_root $driver] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A branch (a slice, a gate, a port branch) is hung through a buffer of its own that stands beside the
# tap's driver and drives the wire to the branch. The tap net, often one of the clock root's repeater
# nets, so gains one pin and no wire. With the buffer at the branch instead, the first run of this tree
# loaded the root repeaters with up to 117 fF of such wires, and a gate's buffer at the end of one took
# 356 ps at the slow corner.
proc hang_on_tap { pin net x y name { count 1 } { destination {} } } {
  global clock_buffer
  set block [ord::get_db_block]
  lassign [expr { [llength $destination] == 2 ? $destination : [pin_centre $pin] }] to_x to_y
  set buffers {}
  for { set i 0 } { $i < $count } { incr i } {
    set label [expr { $count > 1 ? "${name}_$i" : $name }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_$label]
    set branch [odb::dbNet_create $block clk_$label]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set share [expr { $count > 1 ? double($i) / ($count - 1) : 0.0 }]
    $buffer setLocation [expr { round($x + ($to_x - $x) * $share) }] [expr { round($y + ($to_y - $y) * $share) }]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $branch
  }
  if { [$pin getNet] ne "NULL" } {
    $pin disconnect
  }
  $pin connect $net
  return $buffers
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Buffers in a chain from a tap to a branch: one beside the tap, one beside the branch where the wire is
# longer than the reach, and more between them so that none drives more than the reach
proc chain_length { distance } {
  return [expr { $distance > $::port_branch_reach ? 1 + int(ceil($distance / $::port_branch_reach)) : 1 }]
}

proc unhang { pin buffers original } {
  $pin disconnect
  if { $original ne "NULL" } {
    $pin connect $original
  }
  foreach buffer $buffers {
    set branch [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
}

# Taps for the branches that this stage hangs: the net of each clock port and the output of every buffer on
# an ungated path from it, each with its driver's place and its rising arrival at the slow corner. The port
# net counts, since the top's clock root stands some 230 ps behind the port: in the first run with taps on
# the tree's own buffers only, the slices came 40 to 100 ps after their targets and hold repair paid 8,654
# buffers.
proc ungated_taps { corner } {
  set block [ord::get_db_block]
  set taps [dict create]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_name $port]]
      set net [$bterm getNet]
      set load [lindex [$net getITerms] 0]
      set arrival [slow_rising_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $corner]
      if { $arrival ne "" } {
        dict lappend taps [$bterm getName] [list $net {*}[pin_centre $bterm] $arrival]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![regexp {^BUFx} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL" } {
      continue
    }
    set source [ungated_tree_port [[$inst findITerm Y] getNet]]
    set arrival [slow_rising_arrival [get_pins [$inst getName]/Y] $corner]
    if { $source ne "" && $arrival ne "" } {
      dict lappend taps $source [list [[$inst findITerm Y] getNet] {*}[$inst getLocation] $arrival]
    }
  }
  return $taps
}

proc hang_slices { slice_pins } {
  global repair_corners slice_clock_latency
  set corner [lindex [dict keys $repair_corners] 0]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set taps [ungated_taps $corner]
  foreach { iterm net_name } $slice_pins {
    set clock [get_name [get_clocks [[$iterm getMTerm] getName]]]
    hang_branch $iterm [expr { $::register_mean_arrival($clock) - $slice_clock_latency }] [dict get $taps $net_name] $corner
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
    set source [ungated_tree_port [[$inst findITerm Y] getNet]]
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
    if { [dict exists $::port_gates $name] } {
      continue
    }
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
      set chain [chain_length $distance]
      set estimate [expr { $arrival + $chain * $sram_buffer_delay + $clock_wire_delay * $distance }]
      set cost [expr { abs($estimate - $target) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $estimate $tap_x $tap_y $chain]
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
    lassign $move inst net estimate tap_x tap_y chain gate_arrival count latency target
    set name [$inst getName]
    hang_on_tap [$inst findITerm CLK] $net $tap_x $tap_y gate_[regsub -all {[^A-Za-z0-9]+} $name _] $chain
    estimate_parasitics -placement
    incr moved
    puts [format "%s on %s: CLK estimated at %.0f ps (was %.0f), %d registers %.0f ps behind it, target %.0f ps" \
      $name [$net getName] $estimate $gate_arrival $count $latency $target]
  }
  puts "$moved clock gates moved ahead on the tree"
}

# PORT REGISTERS AT THE MEAN ARRIVAL
# Port budgets count from the mean clock arrival at the top's registers, and sign-off holds each register on
# a port path within 5% of the period of that mean. In run T16 the drain port's registers came 141 ps before
# it and the eviction port's 80 ps after: the gates that clock them were hung by the other gates' rule, and
# the few ungated port registers sat wherever their leaves did. Each interface's port registers are
# therefore made branches of their own before the tree is built. The registers behind a port's clock gate
# are that gate's branch, and the ungated ones of each interface and clock get a net and a buffer of their
# own (clkbuf_ports_CLOCK_INTERFACE). After the tree, each branch is hung where its registers' mean arrival
# meets the mean of all registers off the branches, which is then the mean of all registers as well.
proc port_interface { name } {
  foreach { interface patterns } $::port_interfaces {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $interface
      }
    }
  }
  return ""
}

# The clock port or the clock gate that a clock pin's net reaches through buffers
proc clock_root { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [tree_driver $net]
    if { $driver eq "" } {
      return ""
    }
    if { [regexp $::clock_gate_pattern [[$driver getMaster] getName]] } {
      return $driver
    }
    if { ![regexp {^BUFx} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [lindex [$net getBTerms] 0]
}

proc make_port_branches {} {
  global unbudgeted_ports clock_buffer max_displacement
  set block [ord::get_db_block]

  # Registers on port paths, each with the interface of the first port that reaches it
  set registers [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set exempt 0
    foreach pattern $unbudgeted_ports {
      if { [string match $pattern $name] } {
        set exempt 1
      }
    }
    set interface [port_interface $name]
    if { $exempt || $interface eq "" } {
      if { !$exempt } {
        error "port $name belongs to no interface in port_interfaces"
      }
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
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if { [$master isBlock] || [regexp $::clock_gate_pattern [$master getName]] || [$inst findITerm CLK] eq "NULL" } {
        continue
      }
      if { ![dict exists $registers [$inst getName]] } {
        dict set registers [$inst getName] [list $inst $interface]
      }
    }
  }

  # Gated registers make their gate a branch, ungated ones are grouped by clock and interface
  set ::port_gates [dict create]
  set ungated [dict create]
  dict for {name entry} $registers {
    lassign $entry inst interface
    set clock_pin [$inst findITerm CLK]
    set root [clock_root [$clock_pin getNet]]
    if { $root eq "" } {
      error "port register $name is clocked through a cell that is neither a buffer nor a clock gate"
    }
    if { [string match *dbBTerm* $root] } {
      dict lappend ungated [list [$root getName] $interface] $clock_pin
    } elseif { ![dict exists $::port_gates [$root getName]] } {
      dict set ::port_gates [$root getName] [list $interface [clock_root [[$root findITerm CLK] getNet]]]
    }
  }

  set ::port_branches {}
  dict for {gate entry} $::port_gates {
    lassign $entry interface port
    lappend ::port_branches [list [[$block findInst $gate] findITerm CLK] [$port getName] $interface]
  }
  # An ungated group that lies wider than port_group_span is cut across its longer side until no part
  # does: the drain port's twelve ungated registers lie 300 um apart, and under one buffer their far
  # leaf came 25 ps late with no tap of the branch to mend it.
  dict for {key clock_pins} $ungated {
    lassign $key port interface
    set clock_net [[lindex $clock_pins 0] getNet]
    set groups [list $clock_pins]
    set parts {}
    while { [llength $groups] > 0 } {
      set group [lindex $groups end]
      set groups [lrange $groups 0 end-1]
      set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
      set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { [llength $group] < 2 || double(max($width, $height)) / [$block getDbUnitsPerMicron] <= $::port_group_span } {
        lappend parts $group
        continue
      }
      set axis [expr { $width >= $height ? 0 : 1 }]
      set ordered [lmap item [lsort -integer -index 1 [lmap iterm $group { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]] { lindex $item 0 }]
      set half [expr { [llength $ordered] / 2 }]
      lappend groups [lrange $ordered 0 [expr { $half - 1 }]] [lrange $ordered $half end]
    }
    foreach part $parts {
      set suffix ${port}_$interface[expr { [llength $parts] > 1 ? "_[lsearch -exact $parts $part]" : "" }]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_ports_$suffix]
      set port_net [odb::dbNet_create $block clk_ports_$suffix]
      $port_net setSigType CLOCK
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm Y] connect $port_net
      foreach clock_pin $part {
        $clock_pin disconnect
        $clock_pin connect $port_net
      }
      place_at_centre $buffer $part
      lappend ::port_branches [list [$buffer findITerm A] $port $interface]
    }
  }
  connect_supplies
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  foreach branch $::port_branches {
    lassign $branch root port interface
    puts "port branch [[$root getInst] getName] ($interface, $port): [llength [registers_below [branch_net $root]]] registers"
  }
}

# Register clock pins below a tree net, through buffers and clock gates
proc registers_below { net } {
  set found {}
  set stack [list $net]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [tree_cell $inst] } {
        foreach next [$inst getITerms] {
          if { [$next isOutputSignal] && [$next getNet] ne "NULL" } {
            lappend stack [$next getNet]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc branch_net { root } {
  set inst [$root getInst]
  if { [$inst findITerm GCLK] ne "NULL" } {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

# The mean arrival of the registers off the port branches, for each clock port. The slices and the SRAMs
# are targeted from it too.
proc port_branch_targets {} {
  global repair_corners
  set block [ord::get_db_block]
  set corner [lindex [dict keys $repair_corners] 0]
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set on_branches [dict create]
  foreach branch $::port_branches {
    foreach iterm [registers_below [branch_net [lindex $branch 0]]] {
      dict set on_branches [$iterm getInst] 1
    }
  }
  foreach port [lsort -unique [lmap branch $::port_branches { lindex $branch 1 }]] {
    set others {}
    foreach iterm [registers_below [[$block findBTerm $port] getNet]] {
      if { ![dict exists $on_branches [$iterm getInst]] } {
        lappend others $iterm
      }
    }
    lassign [mean_register_arrival $others $corner] count mean
    set ::register_mean_arrival([get_name [get_clocks $port]]) $mean
    puts [format "clock port %s: %d registers off the port branches, mean arrival %.1f ps" $port $count $mean]
  }
}

# Each branch is tried on the taps whose estimated arrival comes nearest to the target, and hung on the one
# whose registers' mean arrival, timed, comes nearest. The estimate alone (a buffer's delay and 0.3 ps an um
# of wire) missed by up to 30 ps at the slices. The buffer stands beside the tap's driver and drives the
# wire to the branch, so that the tap's other loads do not see it.
# The late rising arrival at a branch: the mean of its registers, or its own pin for a slice. The timer
# answers these queries from the clock network alone, so a trial needs no full timing update. The slow
# corner gives the late arrival.
proc branch_arrival { root_pin registers } {
  if { [llength $registers] == 0 } {
    return [get_property $root_pin arrival_max_rise]
  }
  set sum 0.0
  foreach iterm $registers {
    set sum [expr { $sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $registers] }]
}

proc hang_branch { root target taps corner { trials 0 } } {
  global clock_buffer sram_buffer_delay clock_wire_delay port_branch_trials port_branch_reach port_branch_chain macro_halo \
    port_branch_accuracy
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$root getInst]
  set name [$inst getName]
  estimate_parasitics -placement
  set root_pin [get_pins $name/[[$root getMTerm] getName]]

  # A slice is judged by the arrival at its clock pin, which is off the tree until it is hung. Its last
  # buffer stands just outside the slice's edge that holds the pin.
  lassign [pin_centre $root] x y
  set destination {}
  if { [[$inst getMaster] isBlock] } {
    set registers {}
    set count 1
    set mean inf
    set latency 0.0
    set box [$inst getBBox]
    if { abs($y - [$box yMax]) < abs($y - [$box yMin]) } {
      set destination [list $x [expr { [$box yMax] + round(2 * $macro_halo * $dbu) }]]
    } else {
      set destination [list $x [expr { [$box yMin] - round((2 * $macro_halo + 0.27) * $dbu) }]]
    }
  } else {
    set registers [registers_below [branch_net $root]]
    set count [llength $registers]
    set mean [branch_arrival $root_pin $registers]
    set latency [expr { $mean - [get_property $root_pin arrival_max_rise] }]
  }
  set candidates {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
    for { set chain 1 } { $chain <= $port_branch_chain } { incr chain } {
      if { $distance <= $chain * $port_branch_reach } {
        lappend candidates [list $net $tap_x $tap_y [expr { $arrival + $clock_wire_delay * $distance + $latency }] $chain]
      }
    }
  }

  # After each trial the delay assumed for a buffer of the chain is corrected by what the timer read, and
  # the untried candidates are ranked again.
  set buffer_delay $sram_buffer_delay
  set original [$root getNet]
  set best ""
  set best_error [expr { abs($mean - $target) }]
  set suffix branch_[regsub -all {[^A-Za-z0-9]+} $name _]
  if { $trials == 0 } {
    set trials $port_branch_trials
  }
  for { set trial 0 } { $trial < $trials && [llength $candidates] > 0 && $best_error > $port_branch_accuracy } { incr trial } {
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
      list [expr { abs([lindex $candidate 3] + [lindex $candidate 4] * $buffer_delay - $target) }] {*}$candidate
    }]]
    lassign [lindex $ranked 0] cost net tap_x tap_y base chain
    set candidates [lmap candidate [lrange $ranked 1 end] { lrange $candidate 1 end }]
    set estimate [expr { $base + $chain * $buffer_delay }]
    set buffers [hang_on_tap $root $net $tap_x $tap_y $suffix $chain $destination]
    estimate_parasitics -placement
    set timed [branch_arrival $root_pin $registers]
    puts [format "  %s tried on %s through %d buffers: %.1f ps, estimated %.1f ps" $name [$net getName] $chain $timed $estimate]
    if { abs($timed - $target) < $best_error } {
      set best_error [expr { abs($timed - $target) }]
      set best [list $net $tap_x $tap_y $timed $chain]
    }
    unhang $root $buffers $original
    set buffer_delay [expr { max(5.0, $buffer_delay + ($timed - $estimate) / $chain) }]
  }
  if { $best eq "" } {
    estimate_parasitics -placement
    puts [format "%s stays: %d registers at %.1f ps against a target of %.1f ps" $name $count $mean $target]
    return
  }
  lassign $best net tap_x tap_y timed chain
  hang_on_tap $root $net $tap_x $tap_y $suffix $chain $destination
  estimate_parasitics -placement
  puts [format "%s on %s through %d buffers: %d registers at %.1f ps (were %.1f), target %.1f ps" \
    $name [$net getName] $chain $count $timed $mean $target]
}

# LEAVES OF A PORT BRANCH
# The tree builder serves a branch's outlying registers from the far side of the branch through long
# repeated wires: in the drain port's branch, registers placed in the hub 130 um east of the others came
# 90 ps late, and in the AHB's branch those up the eviction column 85 ps late. Before a branch is hung,
# each of its leaves whose registers come more than port_leaf_tolerance from the branch's median leaf is
# hung again by the same trials, on a tap of the branch's own tree. The gate's own output is no tap: the
# kit's ICGx1 slowed down under the added buffers, and in the first run every leaf of the drain port's
# branch drifted out of tolerance after the first six were moved.
proc branch_taps { root skip } {
  set taps {}
  set stack [list [$root getInst]]
  while { [llength $stack] > 0 } {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { $inst eq $skip } {
      continue
    }
    set output [expr { [$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm Y] }]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [$output getMTerm] ne "NULL" && [[$output getMTerm] getName] eq "Y" } {
      set pin [get_pins [$inst getName]/Y]
      lappend taps [list $net {*}[$inst getLocation] [get_property $pin arrival_max_rise]]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]] } {
        lappend stack [$iterm getInst]
      }
    }
  }
  return $taps
}

proc balance_branch { root corner } {
  global port_leaf_tolerance
  estimate_parasitics -placement
  set leaves [dict create]
  foreach iterm [registers_below [branch_net $root]] {
    dict lappend leaves [tree_driver [$iterm getNet]] $iterm
  }
  set arrivals [dict create]
  dict for {leaf registers} $leaves {
    dict set arrivals $leaf [branch_arrival "" $registers]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr { [llength $sorted] / 2 }]]

  # The farthest leaf goes first. Each move loads a net of the branch and makes the leaves below it later,
  # so the median is taken again before each leaf is judged.
  set order [lsort -real -decreasing -index 1 [lmap {leaf arrival} $arrivals { list $leaf [expr { abs($arrival - $median) }] }]]
  foreach item $order {
    lassign $item leaf deviation
    if { $deviation <= $port_leaf_tolerance || $leaf eq [$root getInst] || ![regexp {^BUFx} [[$leaf getMaster] getName]] } {
      continue
    }
    estimate_parasitics -placement
    set now [lsort -real [lmap {other registers} $leaves { branch_arrival "" $registers }]]
    set median [lindex $now [expr { [llength $now] / 2 }]]
    if { abs([branch_arrival "" [dict get $leaves $leaf]] - $median) > $port_leaf_tolerance } {
      hang_branch [$leaf findITerm A] $median [branch_taps $root $leaf] $corner $::port_leaf_trials
    }
  }
}

proc hang_port_branches {} {
  global repair_corners
  set corner [lindex [dict keys $repair_corners] 0]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set taps [ungated_taps $corner]
  foreach branch $::port_branches {
    lassign $branch root port interface
    balance_branch $root $corner
    hang_branch $root $::register_mean_arrival([get_name [get_clocks $port]]) [dict get $taps $port] $corner
  }
}

# GATE OUTPUTS
# The tree builder puts a gated tree's root buffer at the middle of the gate's registers, which may lie
# far from the gate. The kit's ICGx1 then drives that wire itself: the drain port's gate drove 53 um to
# its root buffer at 161 ps of slew in the first tree of T17's placement. A gate whose output wire is
# long gets a buffer beside it.
proc buffer_gate_outputs {} {
  global clock_buffer clock_gate_pattern gate_output_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    if { ![regexp $clock_gate_pattern [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    if { double([$box dx] + [$box dy]) / $dbu <= $gate_output_reach } {
      continue
    }
    set suffix gclk_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_$suffix]
    set gated [odb::dbNet_create $block clk_$suffix]
    $gated setSigType CLOCK
    $output disconnect
    $output connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  connect_supplies
  puts "$buffered clock gates given a buffer beside them on their output"
}

# TREE ROOT DELAY
# The registers off the port branches set the mean arrival, and half of them sit behind the command
# queue's gates, which their enable paths keep about 170 ps after the other registers. The mean thus comes
# some 95 ps after the ungated registers, and a port branch that needs a long tree of its own cannot come
# that early from any tap near it: the drain port's registers, spread over 250 um at the spine's west
# end, came no earlier than 765 ps at the slow corner against a mean of 584 ps in the first run with port
# branches. The root of each clock's built tree is therefore put behind a chain of buffers
# (tree_root_delay), which makes every register on the tree, and the mean, that much later, while the
# root's repeater net and the chain itself stay early taps for the branches that need them.
proc delay_tree_roots {} {
  global clock_buffer tree_root_delay
  set block [ord::get_db_block]
  dict for {port count} $tree_root_delay {
    set net [[$block findBTerm $port] getNet]
    set root ""
    while { 1 } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 } {
        break
      }
      set load [lindex $loads 0]
      if { ![regexp {^BUFx} [[[$load getInst] getMaster] getName]] } {
        break
      }
      set root $load
      set net [[[$root getInst] findITerm Y] getNet]
    }
    if { $root eq "" } {
      error "no single root buffer found on the tree of $port"
    }
    set buffers [hang_on_tap $root [$root getNet] {*}[[$root getInst] getLocation] root_delay_$port $count]
    puts "tree root [[$root getInst] getName] of $port put behind [llength $buffers] buffers"
  }
  connect_supplies
}

rename clock_tree_synthesis clock_tree_synthesis_builtin
proc clock_tree_synthesis { args } {
  set slice_pins {}
  foreach iterm [slice_clock_pins] {
    lappend slice_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "[expr { [llength $slice_pins] / 2 }] slice clock pins taken off the clock net"
  make_port_branches
  clock_tree_synthesis_builtin {*}$args -no_insertion_delay
  buffer_gate_outputs
  split_clock_leaves
  delay_tree_roots
  hang_clock_gates
  port_branch_targets
  hang_slices $slice_pins
  hang_port_branches
}

source flow/pnr/cts.tcl
