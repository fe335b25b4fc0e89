# GLOBAL ROUTE AT THE TOP
# The stage is the common one (global_route.tcl), with the slices given to the global router as cells.
# As a block, a slice is closed by this router on every routing layer, M7 included, whatever its
# abstract obstructs (M1 to M6): over T0, M7 showed no capacity at all, and T1's buses, which the plan
# takes over T0 on M7, overflowed 65,564 times on M3 instead (record "Top global route"). Read as a
# cell, the slice obstructs M1 to M6 only, as its abstract says. The detailed router reads the
# obstructions in either case. The master is a block again after each call, and so when saved.
source flow/pnr/common.tcl

rename global_route global_route_builtin
proc global_route { args } {
  global block_views
  set masters {}
  foreach view $block_views {
    set master [[ord::get_db] findMaster $view]
    if { $master eq "NULL" || [$master getType] ne "BLOCK" } {
      error "no block master $view to open to the global router"
    }
    lappend masters $master
  }
  foreach master $masters {
    $master setType CORE
  }
  try {
    global_route_builtin {*}$args
  } finally {
    foreach master $masters {
      $master setType BLOCK
    }
  }
}

source flow/pnr/global_route.tcl
