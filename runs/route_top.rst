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

============================================  ================  ================
figure (after tree and repair, estimated)     slow corner       fast corner
============================================  ================  ================
setup WNS / TNS (ps)                          -814 / -25,986    -265 / -4,322
setup WNS without the scan_out paths (ps)     -70               not read
hold WNS / TNS (ps)                           +10.8 / 0         -21.7 / -52
clk insertion, slice pins to top registers    474 to 1,180 ps
hold buffers inserted                         9,527
utilization of the free rows                  11.2%
stage time                                    10.4 min
============================================  ================  ================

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

Second pass: the slices closed M7 to the global router
-------------------------------------------------------

The congestion report of the stopped global route (30 rounds with congestion allowed, 2 h 50 min)
put most of the overflow over T0 and T1 themselves, in global-routing cells with no capacity at all:
316,315 in total, 170,842 of it on M2 and 89,251 on M3, and the setup figure of that route (-9.1 ns)
was that of nets sent round the slices. Probe runs on the clock-tree database of run T5c, each routing a
subset of its nets (global route only, four threads), found the cause:

==========================================================  =====================  =========
probe                                                       overflow               time
==========================================================  =====================  =========
G1: T1's 1,821 nets alone                                   75,536 (65,564 on M3)  5.7 min
G2: the same, each T1 pin buffered in the T0-T1 channel     75,595 (61,498 on M3)  5.6 min
G3: as G2, slice master read as a cell, not a block         0                      6 s
==========================================================  =====================  =========

In G1 and G2 the router ran T1's buses over T0 on M3 and M5, which the slice's abstract obstructs, and
kept M7 at under 1% use. Reading the global-routing grid after a route of 40 nets showed why: over a
slice every layer from M2 to M7 was full before any net was routed (M7: capacity 9, usage 9 in each
cell), while the slice's abstract obstructs M1 to M6 only. Neither removing the top's power grid nor
removing every obstruction from the slice's master changed that; removing the slice instance, or
giving its master the type of a cell, freed M7 (capacity 9, usage 0) and left M2 to M6 closed by the
abstract as before. This global router thus closes every layer over a block, the one above its top
layer included, whatever the block's abstract says. The plan takes T1's buses over T0 on M7, so the
top's global-route stage (``flow/pnr/global_route_top.tcl``) gives the slice master to the router as a
cell for each call and back as a block at once; the detailed router reads the abstract in either case.
G3 routed all of T1's nets and their repeaters without overflow, 4% of M7 used.

The repeaters of G2 stay: each of T1's 1,820 signal pins but the clock gets a BUFx4f in the channel
between T0 and T1 (new stage ``2_4_repeaters``, ``flow/py/repeaters_top.py``), fixed in place so that
timing repair keeps it, with the short net to the pin kept from repair. The long wire over T0 then starts
in the channel, where it can climb to M7, and is driven by a buffer of known strength. Two first tries of
the stage stopped and were mended: the global connection passed over the buffers while they were marked
untouchable (3,640 supply pins unconnected at the grid stage), and an untouchable buffer stopped the
resizer where it buffered a broadcast net that the buffer loads (``RSZ-3006`` on ``chk_valid``).

Clock tree changes for this pass
--------------------------------

The top's clock-tree stage (``flow/pnr/cts_top.tcl``) takes the four slices' clock pins off the net
before the tree is built, and hangs each afterwards, through a BUFx12 of its own beside the slice, on the
ungated tree net whose arrival comes nearest to the top registers' mean less the slice's latency
(setting ``slice_clock_latency``, 350 ps at SS from the slice's own tree). Balancing gated branches by
level was tried on the slice (probe C1) and dropped: this version of the tree builder takes
``-balance_levels`` as obsolete (``CTS-0132``) and builds the stock tree.

Run T6: placement, clock tree and global route with the repeaters
-----------------------------------------------------------------

Netlist of commit 7f98dda (the slot-check change), flow of commit ddc1949, six threads, slice views of
the placed slice (``TOP_VIEWS=`` left empty, so that the top did not wait for the routed slice).
Placement: global placement 13.5 min, detailed placement and repair 11.6 min; 12.0% of the free rows
used after the tree.

Clock tree, in three test runs on this placement and the stage itself:

============================================  ============  ==============  ==============  ============
run                                           slice pins    top registers   setup / hold    hold buffers
                                              (SS, est.)    (SS, est.)      after repair
============================================  ============  ==============  ==============  ============
test, taps on the tree only, insertion delay  368-417 ps    477-1,089 ps    not reached     9,529
T6 stage, -no_insertion_delay (ddc1949)       388-416 ps    494-610 ps      -102.8 / -9.8   8,654
test, taps from the port net on (e744549)     322-390 ps    about the same  -106.6 / -2.5   8,889
============================================  ============  ==============  ==============  ============

Without insertion-delay balancing the top's registers spread over 116 ps instead of 612, and the
clock gates' delay chains (20 buffers, about 450 ps, on one lookup-port branch) are gone. The slices'
targets are the top registers' mean less 350 ps (315 to 395 ps); from the port net on they are met
within 30 ps. The hold buffers did not fall, and their cause is now plain: 5,829 of the 6,865 chains of
hold buffers end in the command queue, whose nine lines of 604 registers are each clocked by a gate of
their own and pass data line to line; the tree builder does not balance those sibling gated branches
closely enough for a flop-to-flop path of a clock-to-output and a short wire. The eviction port (846)
and the drain engine (416) follow. That is the next thing to mend at the top: the command queue's
gates placed together and their branches built as one balanced set, or the queue's lines moved into
SRAM.

Global route of T6 (the slices read as cells by the router): a separate route of the same database
with no extra rounds showed 38,018 overflow before rip-up (M2 13,461, M6 11,473, M4 8,953), against
316,315 after 30 rounds in the first pass. It sits in three places: the column under the notch's west
edge where the eviction stream comes in and turns down (x 220 to 260 um, y 240 to 320 um), the spine's
west end at the drain port stage (x 60 to 80 um, y 220 to 240 um), and the row of B0's and B1's pins
along the spine's south edge (y 140 to 160 um).

Run T7: the eviction column kept free of logic
----------------------------------------------

Flow of commit ab54575 (run T6's, with the slices tapped from the clock port's net on and a soft
placement blockage over the eviction column around its port stage), six threads, in a build folder of
its own. Global placement 12.5 min, detailed placement 13.0 min; the column now holds the eviction
port stage alone, and the command queue sits in the spine with the rest of the hub.

=================================  ===================  ===================
figure (SS / FF, estimated)        T6                   T7
=================================  ===================  ===================
setup WNS after the tree           -102.8 / +70.5 ps    -83.9 / +72.5 ps
hold WNS after the tree            +8.3 / -9.8 ps       +8.4 / -6.3 ps
hold buffers                       8,654                9,482
slice pins against their targets   +12 to +100 ps       -3 to +31 ps
top registers after repair (SS)    not read             529 to 946 ps
global-route overflow, no rip-up   38,018               29,091
=================================  ===================  ===================

The overflow left is horizontal and sits where the slices' buses meet: along B0's and B1's pins at the
spine's south edge and over the channel between them (x 220 to 280 um, y 120 to 180 um, about 9,000),
at the read join (x 180 to 260 um, y 160 to 240 um), where the four slices' read data meet, and at the
drain port stage's east side (x 60 to 80 um), where the four slices' drain data meet. M7 carries no
overflow (35). The top's registers spread again (529 to 946 ps after repair), the drain port's the
latest: with no insertion-delay balancing the tree reaches the spine's west end last.

T7's global route (100 extra rounds allowed) had run 25 of them in 1 h 55 min when the session's runs were
stopped, without a database; it had not converged.

Probe G4: where run T7's overflow stays
---------------------------------------

T7's tree database was routed again with congestion allowed and 15 rip-up rounds (two threads, 46 minutes),
to see what the rounds leave. Overflow fell from 29,091 to 1,430 (M2 596, M4 420, M6 399, M3 and M5 7 each,
M7 1), at most 4 in any global-routing cell. Drawn over the placement (``runs/congestion_top.png``, red
marks), what is left stands in three vertical lines one cell wide: the east edge of the drain stage's
region (x 62 um) and the west and east edges of the read join's region (x 190 and 250 um), from the spine's
floor to its top.

.. image:: congestion_top.png
   :width: 450

The regions cause it. Their registers are drawn towards the buses that feed them and line up against the
region's edge, so every one of the 2,048 wires into each stage crosses the same column of cells on its
horizontal layers. The drain stage's OR gates, which the placer may put anywhere, sit in a band just
outside that edge.

Run T9: no regions for the drain stage and the read join
--------------------------------------------------------

Flow of run T7 with the drain stage's and the read join's regions removed (the eviction and lookup port
stages keep theirs), six threads. A first try that only widened both regions (drain stage to 90 um, join to
120 um) was stopped in placement once G4 had shown that the registers line up against any edge.

Placement (11.4 and 7.5 min): with no edge to hold them, the drain port's 512 data registers spread from
x 3 to 166 um with half of them west of x 39 um, drawn to the port pins on the west edge, and the join's
registers spread along the spine (x 13 to 250 um, median 131 um). The spine's west half is evenly filled
(``runs/place_top.png``).

=================================  ===================  ===================
figure (SS / FF, estimated)        T7                   T9
=================================  ===================  ===================
setup WNS after the tree           -83.9 / +72.5 ps     -78.0 / +133.1 ps
hold WNS after the tree            +8.4 / -6.3 ps       +11.0 / -9.2 ps
hold buffers                       9,482                5,275
=================================  ===================  ===================

Global route of T9, four threads: no overflow after 12 rip-up rounds, 5 min 40 s of routing (T7 had not
converged after 25 rounds and 1 h 55 min), 2,028 mm of wire (T7's probe: 2,394 mm), M7 9% used.

::

    M2   1940838   526826   27.14%   0 / 0 / 0
    M7   5683815   509509    8.96%   0 / 0 / 0
    Total        19002491  3295814   17.34%   0 / 0 / 0
    [INFO GRT-0303] Global routing runtime = 00:05:40

Timing on the global routes before repair: setup -96.6 ps at SS (the eviction port's data registers), hold
-53.6 ps at SS and -56.6 ps at FF. Setup repair left 645 endpoints; hold repair then stopped the stage in
its own legalization, where one of its buffers found no free site within 27 um::

    [INFO DPL-0035]  hold41309
    [ERROR DPL-0036] Detailed placement failed.

The stage saved no database. A rerun that wrote the database when hold repair failed located the buffer::

    HOLD REPAIR FAILED: DPL-0036
    hold41309 at 289818 285120 status PLACED
      A ev_data[407]

It buffers the eviction input ``ev_data[407]`` and was put beside its pin, on the notch's west edge, 19 um
inside the notch, where there are no rows. The nearest rows belong to the eviction port stage's region,
which holds only its listed cells, and the rows west of that region lie more than 27 um away. Hold buffers
on the eviction and lookup inputs need a place in or beside their port stages (joining the stage's group,
or a region with room for them) before the top's hold repair can finish; the top's detailed route on the
routed slice's views follows.

Run T10: the top on the routed slice's views
--------------------------------------------

The top at this RTL (the drain engine and drain port of commit 9690793, synthesized afresh: 41,872 cells),
placed on the timing views and abstract that the fourth slice pass (S4) wrote from its routed layout, one
corner a session. Flow of commit e9481c9 up to the clock tree, eight threads:

- the eviction and lookup port stages' regions are removed before the tree (commit 2159880), so that tree
  and repair buffers on those inputs legalize beside them; T9's hold repair had stopped on such a buffer
  (DPL-0036). On T9's stopped database the same buffer legalized 17 um away once the regions were gone;
- every port without a buffer gets one at detailed placement: 36 at the top (``scan_en``, ``test_mode``,
  the scan inputs and outputs stitched after ``buffer_ports``);
- repair keeps 15% below the slew and capacitance limits.

Placement met timing on ideal clocks (global 13.8 min, detailed 9.1 min); the chains are 1,470 flops on
``clk`` (slice chains 1,536 and 1,537: 4.4% apart) and 526 on ``hclk``.

The clock tree stage's hold repair stopped early (``RSZ-0064``) at -205.7 ps after 5,758 buffers, on scan
paths from ungated registers into gated branches, which the tree, built without insertion-delay
balancing, reaches about 360 ps later. Called again in a session of its own on the saved database, the same
repair closed SS hold with 19 more buffers and 5 resized cells; the stage now repairs twice (commit
c4c2adc).

=================================  ===================  ===================
figure (SS / FF, estimated)        T9                   T10
=================================  ===================  ===================
after the tree: setup              -78.0 / +133.1 ps    -52.6 / +111.4 ps
after the tree: hold               +11.0 / -9.2 ps      +14.8 / -23.0 ps
hold buffers at the tree           5,275                5,777
global route                       12 rounds, 5:40      13 rounds, 5:11
at global route, before repair     -96.6 ps setup       -113.3 ps setup, hold -23.5 / -69.1 ps
setup repair at global route       -78.2 ps left        -24.1 ps left (15 endpoints, ``lk_rd_data``,
                                                        ``dr_flash_page``)
=================================  ===================  ===================

Hold repair on global-routing estimates (1,830 endpoints, worst -94 ps at the directory SRAMs' data inputs)
routes the changed nets again and legalizes after every pass, 8 to 12 minutes a pass at the top. After
80 minutes it had not finished. A second copy of the stage repairs hold on placement estimates instead and
routes the changed nets once afterwards (``hold_estimate placement``, commit e9fc925); its first try
crashed in legalization, because the incremental route was opened after the repair and the router did not
know the new nets (signal 11 in ``GlobalRouter::addDirtyNet``). With the incremental route opened first
(commit 9da9b7c):
the stage took 20.8 minutes on four threads. Global route: no overflow after 13 rounds, 6 minutes, M7 9%
used. Setup repair left -24.1 ps against its 10 ps margin (15 endpoints); hold repair on placement
estimates put in 215 buffers and met its margin there. On the global routes afterwards:

=================================  ======================  ======================
corner                             setup                   hold
=================================  ======================  ======================
slow                               -24.8 ps (TNS -195)     -23.5 ps
fast                               +94.8 ps                -45.7 ps (TNS -6,183)
=================================  ======================  ======================

The hold left sits at the directory SRAMs' data inputs, which stay on the tree builder's macro tree at the
top, and at the AHB inputs (``hwdata`` into ``u_regs.wdata``). Placement estimates read these paths
20 to 45 ps more generously than the global routes do, so hold repair on placement estimates needs a
margin of that size at the top; that is the next run's setting, not this one's.

Detailed route (flow of commit 9da9b7c, eight threads, at most 21 passes, the setting naming the last, 20,
counted from 0): the first pass took 34.5 minutes and left 50,249 violations, the second 36.4 minutes and
left 17,250. On the slice the first three passes take about half of the route's time (S5: 14, 17 and 15 of
100 minutes), so twenty-one passes at the top come to three and a half hours or more on eight threads, and
the stage saves nothing before its end. The route was stopped in its third pass and started again from the
same global route with the flow of commit 83b7cb8, which bounds the top at six passes, on thirteen threads;
the first full pass of the top is judged after those six, with what they leave.

The bounded route took 88.6 minutes on thirteen threads (passes of 23.5 and 26 minutes, then shorter) and
left 2,959 markers (807 of them shorts) after six passes:

=====  ==========
pass   violations
=====  ==========
0      50,249
1      17,250
2      13,427
3      4,593
4      3,376
5      2,959
=====  ==========

Nearly all of them (2,787) lie in one 50 x 100 um window, x 250 to 300 um and y 200 to 300 um, at the
notch's inner corner, where the eviction and lookup port stages meet (1,211 registers placed in their
regions, with the port and hold buffers added around them since). M3 and M4 carry most (327 and 172
shorts). The port stages need more room or a different shape before the top's route can close; the
rest of the die is nearly clean. The final stage (fill, netlist, the flow's own extraction; 11.6 minutes)
read the routed top at:

=================================  ==================  ==================
corner                             setup               hold
=================================  ==================  ==================
slow                               -97.7 ps (TNS       -89.5 ps (TNS -531)
                                   -10,102)
fast                               +87.9 ps            -75.9 ps (TNS -2,487)
=================================  ==================  ==================

Setup is 73 ps worse than on the global routes, hold 30 to 66 ps worse: the routes through the crowded
corner run long. The GDS merge first stopped on the slice's 256x128 SRAMs, which the top's stream rule
did not list as black boxes (``cell fakeram_256x128 has no layout``); with them listed (commit 4a621ee)
it wrote the top's stream: 165 cells, 27.9 million via cuts on V1 to V8, the three SRAM kinds black boxes.
At this point the top had no sign-off run, flat timing or project checks (they follow in "Run T10 judged").


Run T10 judged: sign-off, flat timing and the project's checks
---------------------------------------------------------------

The routed top of run T10 (its GDS of commit 4a621ee's stream rule, on slice S4's views and GDS) was
judged by a whole ``signoff run signoff/esu.toml`` (signoff 1.6d, six cores, in a checkout of commit
cd74890 whose build folder held T10), which took 155 minutes (9,320 s; the router check over tiles of the crowded corner took the last 40).
Its verdict was SIGNOFF FAIL with 9 checks passed: ten checks failed only on rows of the pending list
that no longer name a failure, ``record`` stopped because ``runs/signoff.csv`` holds no row for the top
(a run with ``--record`` writes it; this one had none), and eleven checks are open on their rows.

What passed: the size of the netlist, the design and bench checks, coverage and mutants, the top's own
equivalence with its synthesized netlist and with the RTL (every output, register, clock, reset and
macro input proved equal, scan_en held at 0), gate-level simulation (22 of 22 runs on the synthesized and
final netlists, the BIST runs among them), placement, macros, the power grid's structure, power,
parasitics and corners. The checks that passed still failed in this run on their rows in
signoff/pending, which had been written before the top had a layout and now name nothing that fails;
those rows are rewritten with this run's figures.

Two checks failed on the configuration and were mended in commit d6a1be4: ``htrans[0]`` is unread
(an AHB-Lite slave acts on ``htrans[1]`` alone) and is now listed, and the top's 681 crossings between
``clk`` and ``hclk`` had no entries. With five entries (the handshakes' requests and acknowledges, the
free-page FIFO's Gray pointers and the core's status levels as synchronisers, the two resets, and the
held handshake data and FIFO words as qualified) the crossings and structure checks pass on T10's netlist
(``--only crossings,structure``, own output folder).

What failed, with its figure:

=================  ===========================================================================
check              T10
=================  ===========================================================================
routing            2,917 router markers (723 shorts) by sign-off's own check, 0 of 77,953
                   signal nets open, nothing above M7
LVS                110 shorts, the router's markers at the port stages' corner
DRC (kit deck)     300 markers in 13 rules on the 605 of 3,025 windows that the deck ran on; the
                   places it prints lie at the notch's inner corner (x 247 to 281 um, y 242 to
                   289 um)
IR                 VSS 31.4% (220 mV), VDD 24.3% (170 mV), both on the rows of the channel
                   between T0 and T1 (x 2 to 220 um, y 383 to 394 um), against 1.8%
slack              setup -97.7 ps at SS (``u_command_queue/wr_data`` into slice T1's
                   ``wr_data``, 279 endpoints), outputs -50.4 ps (``lk_rd_data``, 76
                   endpoints); hold -85.1 ps at SS and -71.4 ps at FF (``hwdata`` into
                   ``u_regs.wdata``), -117.9 ps in ``shift`` at FF (the directory BIST engine
                   into the directory SRAMs)
electrical         243 pins over the 320 ps slew limit at SS (worst 567.8 ps at the input of
                   one of T1's repeaters); 3 scan outputs without a buffer
clocks             port-register skew 155.6 ps at SS against 45.5 (1,146 of 1,810 registers on
                   ``clk`` over; ``u_drain_port.dr_flash_page`` latest, behind its gate);
                   clock-pin slew 328.5 ps at TT against 60 on 300 of 12,294 pins
                   (``u_mbist.slice_fail`` worst)
=================  ===========================================================================

The IR figure is the top's power-grid fault: the channel between T0 and T1 holds T1's 1,820 repeaters,
and the grid closed the channel to M7 so that T1's buses could turn there, which left its rows fed from
the column east of T0 alone, up to 220 um away. The grid now lets every second M7 strap pair cross the
channel (commit 5f108d4); on the placed database of run T11, the flow's own grid analysis (placement
estimates, bumps every 100 um) reads the channel's worst VSS node at 0.74 mV with the new grid and at
3.89 mV with the old one. Sign-off's IR check on run T12, with that grid, passes (record "Run T12").

Flat timing (``flow/sta/flat_timing.tcl``: both final netlists, the top's and each slice copy's sign-off
extraction under its instance, each mode and corner; two minutes a corner, 0 names of any extraction
unmatched). The first version read the extractions with the timer's divider set to theirs and matched
no name holding a '/' (2.2 million warnings): its figures were wrong and were discarded. The script now
fails on any unmatched name; fed S5's extraction against S4's netlist it stopped on 228,299 unmatched
names.

=====  ======  ======================  =====================
mode   corner  setup WNS / TNS (ps)    hold WNS / TNS (ps)
=====  ======  ======================  =====================
func   slow    -251.3 / -39,643        -85.1 / -1,226
func   fast    +67.9 / 0               -71.4 / -4,503
shift  slow    +4,850.8 / 0            -85.1 / -632
shift  fast    +5,204.6 / 0            -117.9 / -9,680
bist   slow    -251.3 / -39,017        -85.1 / -1,439
bist   fast    +67.9 / 0               -117.9 / -12,660
=====  ======  ======================  =====================

Flat setup is 154 ps worse than sign-off's reading of the same top through the slices' timing views:
its worst paths run from the command queue's write data (clocked about 900 ps after the port, behind
its gated lines) into slice T1's ``wr_data_r``, which the views count from the slice's clock pin. Flat hold
at FF adds the eviction inputs (-36.6 ps, ``ev_beat[3]``) and the lookup join's data from slice T2
(-30.5 ps) to sign-off's list.

Project checks on T10 (``make BUILD=... checks-...`` in the same checkout): scan shift through all 41
chains of the final netlists passes; SLVT share 6.57% of cells passes; channels 10.368 and 10.260 um pass;
port-register skew fails: at SS the 1,810 port registers on ``clk`` arrive 629 to 1,041 ps after the
port, 238.6 ps from their mean at most, against 30 (``hclk``: 114.6 ps). IR at 1.25 times peak, scaled from sign-off's figures, fails: 39.2% on VSS at the
top, 39.4% with the slice's 0.18% added, against 3%. Sign-off's power of the whole top on the workload is
384.8 mW, of which 317.9 mW are the slices and SRAMs as macros.

Run T11: clock gates moved ahead, scan chains by gate
-----------------------------------------------------

In T10's tree (its database after the tree, at SS on placement estimates) the top's ungated registers
came 600 to 700 ps after the clock port and its gated ones 800 to 950 ps: the tree, built without
insertion-delay balancing, hangs each of the top's 24 clock gates at a leaf like a register, and the
gate's own tree (up to 604 registers) then adds 95 to 250 ps. T10 held 15,451 delay cells after the
tree, most of them in front of the command queue's gated lines, in the crowded corner where its router
markers lie. Run T11 changes the tree stage and the scan stitch (flow of commit d6a1be4, T10's netlist
and slice views, placement redone, four to eight threads, twelve for the detailed route):

- each gate's clock pin is moved, through a buffer of its own, to the ungated tree net whose arrival
  comes nearest to the ungated registers' mean less the gate's own latency, but by no more than the
  enable's setup slack less 10 ps; a trial on T10's placement moved all 24 gates in full and left
  setup -110 ps on the drain port's gate enable, hence the limit;
- the directory SRAMs are hung on the register tree like the slices' (the tap search now accepts the
  root's repeater, which timing repair placed and which is not the tree's buffer), targeted at the top
  registers' mean taken while the slices are off the tree;
- along each half stripe the scan chain takes the flops of one clock gate after one another (HPWL
  1,759,630 um against T10's 1,736,647 after detailed placement): in the trial on T10's placement,
  with the gates moved and the chains still stitched by place alone, 4,802 scan inputs sat behind a
  delay cell;
- hold repair on placement estimates at global route keeps 35 ps above the hold margin.

The limit held the command queue's nine gates near their place (enable slack 17 to 124 ps; moved 7 to
127 ps), so its registers still come about 200 ps after the mean; the other 15 gates moved ahead by 97
to 275 ps.

===================================  ===================  ===================
figure (SS / FF, estimated)          T10                  T11
===================================  ===================  ===================
before repair at the tree: setup     -199.4 ps            -171.8 ps
before repair at the tree: hold      -279.8 / -187.7 ps   -294.4 / -194.5 ps
hold TNS before repair (SS / FF)     -402 / -348 ns       -188 / -180 ns
after the tree: setup                -52.6 / +111.4 ps    -71.9 / +165.3 ps
after the tree: hold                 +14.8 / -23.0 ps     +10.4 / +6.0 ps
cells after the tree                 82,004               72,354
delay cells (HB*) after the tree     15,451               5,611
scan inputs behind a delay cell      not counted          1,314
global route                         13 rounds            13 rounds, stage 18.8 min
at global route before repair        -113.3 ps setup      -87.4 ps setup, hold -47.0 / -54.9 ps
after repair at global route         -24.8 ps setup,      -99.7 ps setup (TNS -10.8 ns),
                                     hold -23.5 / -45.7   hold +21.6 / +3.1 ps
===================================  ===================  ===================

Hold closed at global route for the first time at the top, and the top lost 9,650 cells. Setup got
worse: the worst paths at global route are gate enables, the eviction port's gate from ``ev_valid``
(-99.7 ps: it was moved 169 ps ahead on the placement's port budgets, which the built tree moves) and the
command queue's skid gates from its ``head`` pointer (-70 ps, moved 7 and 12 ps with 17 and 22 ps of slack on
placement estimates). The tree stage now judges enables with the built tree's budgets and leaves a gate
90 ps of enable slack (commit ea0fd44, run T12). In T12 the skid gates did not move at all and their
enable still missed by 105.5 ps at global route: that path is long in itself, not made so by the move.

T11's detailed route (twelve threads) was killed by the kernel for memory 20 minutes into its first
pass, at 22.6 GB, while the top's sign-off run held about 24 GB beside it (70% of the pass done, 41,177
violations so far). T12 carries T11's changes with the grid fix, so T11 was not routed again. The
machine's 47 GB hold one top detailed route and no sign-off run of the top beside it.

Run T12: the grid across the T0-T1 channel, enables on the built tree's budgets
--------------------------------------------------------------------------------

Flow of commit ea0fd44 (T11's with the grid of commit 5f108d4 and the enable rule), T10's netlist and
slice views, from the power grid on; four threads to global route, eleven for the detailed route. The
placement came out as T11's (the same enable slacks at the tree). With the built tree's budgets the
eviction port's gate has 5 ps of enable slack and stays, as do the command queue's eight line and skid
gates; 15 gates moved.

===================================  ===================  ===================
figure (SS / FF, estimated)          T11                  T12
===================================  ===================  ===================
before repair at the tree: setup     -171.8 ps            -187.3 ps (TNS -57.3 ns)
before repair at the tree: hold      -294.4 / -194.5 ps   -276.8 / -186.9 ps
hold TNS before repair (SS / FF)     -188 / -180 ns       -99 / -97 ns
after the tree: setup                -71.9 / +165.3 ps    -90.8 / +149.3 ps
after the tree: hold                 +10.4 / +6.0 ps      +9.5 / +6.1 ps
cells after the tree                 72,354               73,140
delay cells (HB*) after the tree     5,611                6,448
global route                         13 rounds, 18.8 min  14 rounds, 17.8 min
at global route before repair        -87.4 ps setup       -206.8 ps setup, hold -27.3 / -49.3 ps
after repair at global route         -99.7 ps (TNS        -105.5 ps (TNS -6.5 ns), hold +25.7 /
                                     -10.8 ns), hold      +11.1 ps
                                     +21.6 / +3.1 ps
===================================  ===================  ===================

The worst setup paths at global route are the command queue's skid-gate enables from its ``head``
pointer (-105.5 ps) and the drain engine's ``pop_delay2`` into its metadata registers (-103.6 ps). Both
carry delay cells from hold repair: one HB4 of 159 ps right before the skid gate's enable pin, and three
of 72 to 97 ps (257 ps together) on the drain engine's path. Hold repair at global route runs on
placement estimates (``hold_estimate placement``), so the setup slack that it protects is read on those
estimates too, which flatter these paths; the delay cells then break setup on the global routes. This
(an inference from the two paths, not yet tried) is where the next run's setup is to be found: setup
repair again on global-route parasitics after the hold repair, or hold repair with a setup margin.

T12's detailed route (eleven threads, bounded at six passes) took 97.4 minutes and left 6,641 markers
(pass by pass: 56,196, 22,280, 19,516, 8,850, 7,349, 6,641), against T10's 2,959. They lie where T10's
did: 6,318 of them in x 225 to 300 um, y 225 to 275 um, the notch's inner corner. Fewer delay cells did
not relieve it. The cells there are as dense as in T10 (92% of a 10 x 10 um square at x 250, y 250, where
the two port stages' regions meet, and 89% just south of the lookup stage, against 78% and 86% in T10):
the crowding comes from the port stages themselves, whose registers the regions line up along their
edges, and from the hub logic pressed against them. The stages need larger or other regions, or padding,
before the corner can route.

T12's final stage (fill, netlist, the flow's own extraction read at each corner; 10.8 minutes) read the
routed top at:

=================================  ==================  ==================
corner                             setup               hold
=================================  ==================  ==================
slow                               -150.0 ps (TNS      +18.3 ps
                                   -23,022)
fast                               +85.7 ps            +8.1 ps
=================================  ==================  ==================

Hold is met on the routed top at both corners for the first time (T10: -89.5 and -75.9 ps). Setup is
52 ps worse than T10's: the worst paths run from top registers behind gates that stayed late (the
command queue's write data, the eviction port's ``port_page``, both about 900 ps after the port) into
slices T1 and B1, whose views count from their clock pins (about 340 ps), and from slice T1 into the drain
port's gate enable (-134.5 ps).

Sign-off's IR check alone on T12 (``signoff run signoff/esu.toml --only ir``, its own output folder, in a
checkout of commit ea0fd44 whose build folder held T12; 29 minutes with the activity, power and grid
steps it needs) passes both rails: VSS 1.372% (9.6 mV, at a delay cell at x 268, y 286 um) and VDD 1.404%
(9.83 mV, at a clock buffer of the eviction port's gated tree) against 1.8%, from T10's 31.4% and 24.3%.
The worst drop has moved from the T0-T1 channel to the crowded corner. The project's check at 1.25
times peak passes on it: 1.756% for the top, 1.924% with the slice's drop added (S4), against 3%.
This run is not a whole sign-off; the other checks were not run on T12.

Where T12's setup misses come from
----------------------------------

The flow's final timing report shows five paths a group, so T12's final database was read again with
``flow/pnr/setup_misses.tcl`` (the flow's extraction, slow corner), which counts every endpoint that
misses setup by the register families of its start and end point: 620 endpoints miss.

=========  =========  ===========================================================================
endpoints  worst ps   start family -> end family
=========  =========  ===========================================================================
302        -150.0     command queue ``wr_data`` -> slice T1 (and 8 into B1, -102.0)
41, 20     -101.5     command queue ``wr_mask``, ``wr_page`` -> slice T1
12, 16     -140.4     eviction port ``port_page`` -> slices T1, B1 (and 4 into T0 and B0)
57         -124.9     drain engine ``pop_delay2`` -> its metadata (41) and job registers
93         -69.4      directory ``supersede_pending`` -> the two directory SRAMs
12         -83.1      drain engine ``active_slot`` -> the two directory SRAMs
28         -67.6      ``ev_data`` pins -> eviction port ``port_data``
1          -134.5     slice T1 -> the drain port's gate enable
=========  =========  ===========================================================================

403 of the 620 (all the worst) start at registers behind two clock gates that stayed late on the tree:
the command queue's ``u_data_out_gate`` (enable from the pop decision; 124 ps of enable slack at the
tree, so it moved about 40 ps of the 220 it needed) and the eviction port's capture gate (enable from
``ev_valid`` with the 360 ps input budget; 5 ps of enable slack, not moved). Their registers reached the
slices about 150 ps after the tree's other registers. The RTL change of commit 0623d6e (specification
"Outline at RTL freeze") clocks the write data without a gate, with a load enable, and gives the slices'
page check its own ungated copy of the page register. The worst of the drain engine's 57 carried three
hold-repair delay cells at global route (T12, above), which the hold repair's setup margin of commit
cb6332a is to keep off; the directory SRAMs' inputs and ``ev_data`` are open.

Run T13: the port stages spread over their regions
--------------------------------------------------

Flow of commit 5b7b94c on T10's netlist and S4's views, from the power grid to detailed placement (six
threads); run to placement only, since run T14 took its flow further. Global placement now sees the two
port stages' regions as soft blockages, so it leaves them to the stages' cells, and each stage cell is
then moved to the place of its rank in x and in y, evenly over its region. T12 moved each cell to the
region's nearest point, so the cells that the placer had left west and south of the regions met in the
corner where the two regions touch.

=================================================  ===========  ===========
10 x 10 um square at the placement (cell area)      T12          T13
=================================================  ===========  ===========
x 250, y 250 (where the two regions meet)           86%          14%
x 270, y 240 (south of the lookup stage's region)   76%          36%
densest square in x 200 to 300, y 200 to 300         86%          51%
setup at detailed placement (estimates)             +10.0 ps     +10.4 ps
=================================================  ===========  ===========

Run T14: the RTL change, stopped in global route
------------------------------------------------

Flow of commit cb6332a (T13's placement, the hold repair's setup margin and setup repair after it at global
route) on a top netlist synthesized from commit 0623d6e (42,679 cells) and S4's views, from the
floorplan on, eight threads. With the write data and the page check ungated, the eviction capture gate is
the only gate left late that feeds the slices; nine gates stay (the command queue's line and skid gates and
the eviction capture gate), 14 move ahead.

==========================================  ====================  ====================
figure (SS / FF, estimated)                 T12                   T14
==========================================  ====================  ====================
setup at detailed placement                 +10.0 ps              +9.2 ps
after the tree: setup                       -90.8 / +149.3 ps     -57.6 / +160.4 ps
after the tree: hold                        +9.5 / +6.1 ps        +7.9 / +2.5 ps
==========================================  ====================  ====================

The worst path after the tree runs from slice T1 into the drain port's gate enable (-57.6 ps), a gate moved
ahead in full; the command queue and the eviction port no longer head the list.

Global routing did not converge: its first route was still in overflow iterations after 30 of them (35
minutes; T12 needed 14), and the run was stopped. A separate global route of T14's tree database with three
iterations (``-allow_congestion``) left 851 overflows, 599 of them in the 20 um square at the notch's inner
corner (x 260 to 280, y 260 to 280), mostly in grid cells inside the notch, which has no capacity; the same
probe on T12's tree database left 468 overflows and none at that corner. The nets through the corner were
the eviction pins' port buffers: ``buffer_ports`` adds them before global placement, outside the stages'
regions, and with the regions and the eviction column closed to the global placer they were placed south of
the lookup stage (``ev_rsp_id[0]``: pin at x 270.1, y 276.6, buffer at x 276.8, y 239.8), so each eviction
input and response ran from the notch's west edge around its corner and back. Global placement now puts
each port buffer into the region of the stage whose cells it connects (621 of the eviction stage's, 43 of
the lookup stage's), and the next run (T15) starts from global placement with that.

Run T15: port buffers in the stages' regions
--------------------------------------------

T14 with the port buffers placed in their stages' regions (flow of commit 8c4cf12; netlist of commit
0623d6e; S4's views), from global placement on, eight threads. The three-round probe of global routing on
T15's tree database leaves 118 overflows, none at the notch's corner (T14: 851, 599 there), and the
stage's own global route converged in 15 rounds.

==========================================  ====================  ====================
figure (SS / FF, estimated)                 T12                   T15
==========================================  ====================  ====================
setup at detailed placement                 +10.0 ps              +7.1 ps
after the tree: setup                       -90.8 / +149.3 ps     -56.8 / +165.5 ps
after the tree: hold                        +9.5 / +6.1 ps        -42.8 / -23.1 ps
delay cells (HB) after the tree             6,448                 5,748
global route                                14 rounds, 17.8 min   15 rounds, 29.0 min
at global route before repair: setup        -206.8 ps             -50.3 ps
after hold repair at global route: setup    -105.5 ps             -68.2 ps
after the setup repair that follows it      (none)                -34.5 ps (TNS -59 ps)
at global route: hold                       +25.7 / +11.1 ps      -73.9 / -53.3 ps
delay cells (HB) after global route         19,759                19,072
==========================================  ====================  ====================

Setup at global route is 71 ps better than T12's. The worst setup path is slice T1 into the drain port's
gate enable (-34.5 ps), a gate moved ahead in full, and the drain port's ``dr_last`` output (-24.8 ps).
The setup repair after hold repair took setup from -68.2 to -34.5 ps with the delay cells held.

Hold now misses on a few of the eviction page inputs (``ev_page[26]`` into ``port_page[26]``, -73.9 ps at
SS, TNS -146 ps): with the RTL change, each ``ev_page`` pin feeds both the capture register behind the
late capture gate, which needs about 150 ps more hold delay, and the ungated check copy, whose setup has
little slack. Hold repair, which now keeps 35 ps of setup slack, left them (``RSZ-0064``) at the tree and
again at global route. A delay cell on the capture register's pin alone serves both: the global-route
stage now ends with such a step (commit 3dc1e0b), one delay cell in front of each endpoint still short of
hold whose setup slack is at least 120 ps, in up to three rounds. Tried alone on T15's global-route
database (placement estimates, the hold repair's 45 ps margin), it placed 238 cells in two rounds and
took hold from -43.7 / -23.9 ps to +52.1 / +33.2 ps, with setup unchanged (-57.2 ps on those estimates).
It has not run in a pass.

T15's detailed route (eight threads, bounded at six passes) started at 01:45 and had run three passes when
this record was written (03:25): 51,406, 14,188 and 10,218 violations after passes 0 to 2, against T12's
56,196, 22,280 and 19,516. Where they lie was not yet reported (the router writes its marker report after
the fourth pass), and the run had no final stage or sign-off.
