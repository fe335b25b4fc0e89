Top clock tree and global route (first pass)
============================================

Run T5 (record "Top floorplan and placement", run 4) was taken on through the clock tree and into global
routing with the back-end stages that the slice uses (``flow/pnr/cts.tcl``, ``global_route.tcl``), the
slice as a block with the views of its placed trial tree, and the top settings in
``flow/pnr/settings/esu.tcl``. The stages were started by hand on ``build/esu/4_place.odb``, because the
stage scripts changed after that placement and ``make`` would have placed the top again (about an hour).
The netlist is that of commit b190a00, before the slot-check change of commit 7f98dda. Eight threads.

Clock tree
----------

Three tries were needed before the tree stage ran through:

- The first stopped where the SRAM clock pins are hung on the register tree: at the top the search for an
  ungated tree buffer found none (``no ungated clock buffer to hang the SRAM clock pins on``). The top's
  two directory SRAMs now stay on the tree builder's macro tree, which it balances against the register
  tree (setting ``sram_register_tree``).
- The second stopped when the SDC was read again after the tree: its check that one register drives the
  four slices' ``bist_mode`` compared the lists that ``get_fanin -startpoints_only`` returns, and once
  the tree was built those held each slice's own pin, so they could not match. The check now walks each slice's pin back through buffers and inverters to the register, as it
  already did for the first slice.

============================================  ==============  ==============
figure (after tree and repair, estimated)     slow corner     fast corner
============================================  ==============  ==============
setup WNS / TNS (ps)                          -814 / -25,986  -265 / -4,322
setup WNS without the scan_out paths (ps)     -70             not read
hold WNS / TNS (ps)                           +10.8 / 0       -21.7 / -52
clk insertion, slice pins to top registers    474 to 1,180 ps
hold buffers inserted                         9,527
utilization of the free rows                  11.2%
stage time                                    10.4 min
============================================  ==============  ==============

The worst paths end on ``scan_out``, which the functional SDC bounded to one core period although the
chains carry no functional data outside shift. The chains of T1 end 500 um and a slice's clock latency
from their pins, so the bound is now two periods. Without them the worst setup paths are the eviction
port (``ev_beat[5]``, -70 ps) and the drain engine's flash-page metadata (-67 ps).

The tree is poor. The tree builder balanced 27 clock nets (the top's registers, 24 clock gates of up to
604 registers in the command queue, the lookup join, the drain engine and the port stages, and the four
slices' clock pins on the macro tree), inserted 108 delay buffers for that balance, and left the top's
registers 474 to 1,180 ps after the slices' clock pins. The spread is what the 9,527 hold buffers paid
for. Four ``scan_in`` ports also break the 320 ps slew limit (529 ps). Neither was mended in this pass.

Global route
------------

The first global route was stopped after 27 minutes, at its twelfth extra iteration of 100, without a
figure: between iterations the router took the double-spacing rule off the command queue's clock
root nets one at a time (``GRT-0273 Disabled NDR (to reduce congestion)``). A second try takes the rule
off every clock net first (setting ``clock_ndr``) and allows 30 iterations with congestion allowed, so
that the overflow can be read. It had not finished when this record was written.

What was not run
----------------

Detailed routing, fill, GDS, the top's views and every sign-off check after placement were not run on
the top in this pass. The congestion is the next thing to read: the two port edges, where 1,208 pins
enter 80 um each, and the command queue in the hub are the places to look first. The directory SRAMs are
still placed on the row grid, which in the slice left their M4 pins off the M4 tracks and stopped detailed
routing (record "Slice clock tree, routing and first sign-off"); they need the same lift before the top is
routed.
