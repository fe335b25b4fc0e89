source flow/pnr/common.tcl
load_stage $build_dir/3_pdn.odb
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# Every switching port gets its own buffer, so the spine sees one known load and drive.
buffer_ports -inputs -outputs

# PORT BUFFERS OF THE PORT STAGES
# A port buffer joins the region of the stage whose cells it connects, so that it stays beside its pin.
# Left out, the eviction port's buffers were placed south of the lookup stage, and every eviction input
# and response crossed the notch's inner corner twice, which the global router could not clear (run T14).
proc connects_member { net members } {
  foreach iterm [$net getITerms] {
    if { [dict exists $members [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
foreach region [$block getRegions] {
  set members {}
  foreach inst [$region getRegionInsts] {
    dict set members [$inst getName] 1
  }
  set joined 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if { $port_net eq "NULL" } {
      continue
    }
    foreach port_iterm [$port_net getITerms] {
      set buffer [$port_iterm getInst]
      if { ![regexp {^BUFx} [[$buffer getMaster] getName]] || [$buffer isFixed] || [$buffer getRegion] ne "NULL" } {
        continue
      }
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && $net ne $port_net && [$net getSigType] eq "SIGNAL" && [connects_member $net $members] } {
          $region addInst $buffer
          incr joined
          break
        }
      }
    }
  }
  puts "region [$region getName]: $joined port buffers joined"
}

# GLOBAL PLACEMENT
# The port stages' regions are closed to the global placer by soft blockages, so that it leaves them
# free for the stages' own cells. Placed over them and then pushed out by legalization, the hub's cells
# stood at 90% just outside the lookup stage's region (run T12).
set region_blockages {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setSoft
  lappend region_blockages $blockage
}
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach blockage $region_blockages {
  odb::dbBlockage_destroy $blockage
}

# PORT STAGES
# Cells listed in a region at the floorplan are moved into it, and a group of them makes legalization
# keep them there. Each cell takes the place of its rank in x and in y, spread evenly over the region,
# so that the stage keeps its order and its density is the region's. Moved to the nearest point of the
# region instead, the cells that the placer had left beyond it met in the region's corner at the
# notch, where 229 of the lookup stage's cells filled 92% of a 10 um square and the detailed router
# left 6,318 of its 6,641 markers (run T12).
proc spread_by_rank { members box } {
  set count [llength $members]
  set placed {}
  foreach axis {0 1} low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] {
    set order [lsort -integer -index 1 [lmap inst $members {
      list $inst [lindex [$inst getLocation] $axis]
    }]]
    set rank 0
    foreach entry $order {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      set size [expr { $axis == 0 ? [$master getWidth] : [$master getHeight] }]
      set centre [expr { $low + ($rank + 0.5) * ($high - $low) / $count }]
      dict set placed $inst $axis [expr { int(max($low, min($centre - $size / 2, $high - $size))) }]
      incr rank
    }
  }
  foreach inst $members {
    $inst setLocation [dict get $placed $inst 0] [dict get $placed $inst 1]
  }
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [odb::dbGroup_create $region [$region getName]]
  set members [$region getRegionInsts]
  foreach inst $members {
    $group addInst $inst
  }
  spread_by_rank $members $box
  puts "region [$region getName]: [llength [$group getInsts]] cells spread over\
    [expr { ([$box xMax] - [$box xMin]) / [$block getDbUnitsPerMicron] }] x\
    [expr { ([$box yMax] - [$box yMin]) / [$block getDbUnitsPerMicron] }] um"
}
estimate_parasitics -placement

# ELECTRICAL AND TIMING REPAIR
repair_design_with_held_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement

save_stage 4_1_global
