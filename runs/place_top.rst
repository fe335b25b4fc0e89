Top floorplan and placement
===========================

The top is placed by ``make place-top`` with the slice as a hardened block, from the abstract and
the slow-corner timing view that ``make views-slice`` writes from the placed slice. Timing is at SS
with ``constraints/esu_func.sdc``, ideal clocks and estimated parasitics.

Outline
-------

The L is a square of side S less its north-east quarter. The database holds the whole square, and
the notch is closed by a placement blockage and by routing obstructions on M1 to M9, which also keep
the grid out of it. Rows stop one core margin (2.16 um) short of the notch's edges, as they do at the
outer edges. The height of the L is three slices, the spine and the channel between T0 and T1, so S
follows from the slice:

    S = 2 x 2.16 + 3 x 145.26 + 90.18 + 10.26 = 540.54 um, rounded up to 541.08 um

S is a whole number of row pairs, so that the notch's edges fall on the row grid, and the spine
takes the 0.54 um that the rounding adds (90.72 um). The plan's 495 um assumed a slice of 132 um.

=============================  ==================  ===================
figure                         plan                runs 1 and 2
=============================  ==================  ===================
slice (abstract)               217 x 132 um        217.728 x 145.260 um
side S                         495 um              541.08 um
area of the L                  183,800 um2         219,576 um2
spine                          90 um               90.72 um
channels B0-B1, T0-T1          10 um (12 at most)  10.37 um, 10.26 um
eviction column                25 um               50.65 um
=============================  ==================  ===================

The column is wider than planned because the west arm is S/2 wide and the slice did not widen with
S. B0 and B1 stand on the south edge with their pins facing north (R0), T0 and T1 in the west arm
mirrored (MX) so that their pins face south. The directory SRAMs hang from the notch's south edge
90 um east of the inner corner, their pins facing each other across a 6 um channel. The drain port
and its output stage (``u_drain_port``, 689 cells) are held in an inclusive region at the spine's
west end, beside the drain pins.

The channel between B0 and B1 carries wires only (its rows are under 14 um). The channel between T0
and T1 keeps its rows: a first placement with it blocked failed legalization on 311 repeaters that
repair had put on T1's read buses over T0, more than 100 um from any row::

    [INFO DPL-0034] Detailed placement failed on the following 311 instances:
    [ERROR DPL-0036] Detailed placement failed.

Ports
-----

The lookup port (577 pins, with ``rst_n`` at the corner, since it gates ``lk_ready`` and
``ev_ready``) runs east along the notch's south edge from the inner corner, and the eviction stream
(631 pins) north along the notch's west edge, each within 80 um of the corner. The drain port is on
the west outer edge at the spine's height, AHB and ``hclk`` on the south edge inside the channel
between B0 and B1, and the clock, scan enable and scan ports on the south edge east of B1. Pins are on
M5 and M7 along horizontal edges and on M4 and M6 along vertical ones, two tracks apart on a layer,
and clear of the straps that end at the notch.

Power grid
----------

M9 (vertical) and M8 (horizontal) straps of 1.6 um at a 4.0 um pair pitch cover the L, 80% of each
layer for both rails. M7 straps of 0.544 um at a 21.6 um pitch carry them down to the top cells' M6
and M5 straps and, over the slices, to the slices' M6 pins. The cut pitches are 0.078 um between M6
and M7 and 0.114 um between M8 and M9, and M8 and M9 get the extraction rules' resistance (8.4e-3 and
8.9e-3). While the grid is drawn, M7 is closed in a 10 um band along the notch's west and south edges
next to the ports and in the channel between T0 and T1, so that no strap or via stack takes M7 tracks
where the eviction, lookup and T1 buses turn. A first try that also closed the whole eviction
column left its M6 straps with no way up (``PDN-0179 Unable to repair all channels``). Static IR drop
was not run.

Placement
---------

Two placements were run, on two versions of the top netlist. Both pass the floorplan checks except
the chain balance below, and neither meets the clock yet.

=====================================  =================  =================
figure                                 run 1              run 2
=====================================  =================  =================
top cells at synthesis                 40,998             41,870 (6,845 um2)
buffers from electrical repair         11,904             5,813
utilization (free rows)                12.6%              11.0%
HPWL                                   3,415,322 um       2,207,913 um
WNS / TNS (SS, setup, ps)              -1,000 / -589,114  -383 / -15,578
worst hold (ideal clocks)              +25.9 ps           +17.9 ps
=====================================  =================  =================

In run 1 every failing path was mostly wire: the hub's logic spread along the spine, up the eviction
column and into the channel over T0, and single cycles crossed 300 um or more (15 repeaters in the
worst drain-engine path, about 1.2 ns of repeated wire from ``u_lookup_port.lk_rd_data[289]_reg`` to
its pin). The RTL of run 2 cut most of those paths. Grouped by start and end, run 2 leaves::

    ev_data[354]   -> u_evict_port            1 endpoint    -383.1 ps
    u_lookup       -> u_lookup_port           2 endpoints   -282.1 ps
    u_drain_engine -> u_drain_engine        165 endpoints   -195.6 ps
    u_lookup_port  -> lk_rd_data[302]         1 endpoint    -143.8 ps
    u_slice1       -> u_lookup               14 endpoints    -93.8 ps

The port paths fail because the eviction and lookup port registers are pulled away from their pins
toward the slices. The next step is a region for each of ``u_evict_port`` and ``u_lookup_port`` at
its notch edge, as the drain stage already has at the spine's west end. The drain engine's own paths
need RTL work.

Runs 3 and 4
------------

Run 3 added a region for each port stage at its notch edge, beside the drain stage's, with the cells
listed in the region only. Its global placement ended at -349 ps on the same eviction path as run 2,
and the register that failed, ``u_evict_port.port_data[354]_reg``, lay at (17.4, 213.5) um, inside the
drain stage's region and 250 um from its pin. Cells listed in a region alone are placed anywhere: the
placers follow a region only through a group of its cells. Run 2's drain stage had been free too (its
cells' centroid was at x = 94 um, east of the 62 um region). The run was stopped after global
placement.

A group per region makes the global placer diverge on regions this small::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

So the floorplan lists the cells in their regions, and global placement, once done, moves each into
its region and makes the group that legalization follows. A trial without timing placed all 2,413
cells of the four groups inside their regions.

Run 4 has four such stages: the drain port at the spine's west end (689 cells), the eviction port in
the column under the notch's west edge (632), the lookup port under its south edge (579), and the read
join, where the four slices' returns meet, in the spine above the channel between B0 and B1 (513:
``u_lookup`` join registers and their clock gate). Its netlist also has the shorter drain-engine and
lookup logic (one-hot slot picks registered a cycle ahead, a registered seal request, lookup overrides
registered before the order FIFO), which took the worst synthesized path from 933 to 632 ps.

=====================================  =================  =================
figure                                 run 2              run 4
=====================================  =================  =================
top cells at synthesis                 41,870             41,758
utilization (free rows)                11.0%              9.7%
HPWL                                   2,207,913 um       1,743,650 um
WNS / TNS after global placement (ps)  (not kept)         +10.7 / 0
WNS / TNS (SS, setup, ps)              -383 / -15,578     +13.0 / 0
worst hold (ideal clocks)              +17.9 ps           +20.8 ps
clk chains at the top                  1,454 to 1,455     1,464 to 1,465
=====================================  =================  =================

Timing is met at placement with ideal clocks. One electrical miss remains: ``bist_busy``, which drives
the four slices' ``bist_mode`` from one inverter, has a 1,695 ps slew against 320 ps. The functional
SDC holds it by case analysis, so repair passed over it. Repair now lifts that case as it does for the
held ports. The clk chains are 4.8% shorter than the slice's 1,537, inside the 5% balance, and
``make check-floorplan-top`` passes all 75 items.

Checks and what was not run
---------------------------

``make check-floorplan-top`` passed 74 of 75 items on run 2: the notch closed on every layer, the
slice orientations and channels, the spine, the column, the directory SRAMs' channel, the four port
edges and layers, the nine top chains (eight of 1,454 or 1,455 flops on ``clk``, one of 526 on
``hclk``) and the 32 slice chains passing through the slices, and the layers (signals to M7, supply
pins on M9). It fails the balance of the ``clk`` chains across the levels: 1,454 at the top against
1,537 in the slice, 5.7% apart (7.6% in run 1). With eight chains a level, fixed by the interface, the
two levels' flop counts must come within 5% of each other for the rule to hold. Run 4 passes all 75
(its RTL added 79 flops to the top's clk domain).

No global route, clock tree or IR analysis was run on these placements. The slice views come from a trial
clock tree of the placed slice, so every figure here that crosses a slice pin is an estimate.
