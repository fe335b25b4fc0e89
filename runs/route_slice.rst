Slice clock tree, routing and first sign-off
============================================

The slice is taken from placement to GDS by ``make route-slice``, which runs four stages on the
placed database, each a Tcl script in ``flow/pnr`` with its settings in the block "CLOCK TREE,
ROUTING AND FINISHING" of ``flow/pnr/settings/esu_slice.tcl``:

=============  ====================  ==============================================================
stage          script                what it does
=============  ====================  ==============================================================
5_1_cts        ``cts.tcl``           clock tree, SRAM clocks, SDC read again, repair at SS and FF
5_2_groute     ``global_route.tcl``  global route, repair on its parasitics at SS and FF
5_3_droute     ``detail_route.tcl``  detailed route and the router's DRC count
6_final        ``final.tcl``         fill, netlist, DEF, SPEF, reports; ``flow/py/gds.py`` streams
=============  ====================  ==============================================================

From the clock tree on, every stage loads the SS and FF libraries as two corners (the SRAMs' typical
view in both, derated 10% by the SDC) and repairs both together. The run recorded here was made with
``THREADS=8`` on the netlist of 50,750 cells, in a build folder of its own, from synthesis onwards.

Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` alone, with clock wires estimated as M5, leaf
clusters of up to 30 registers within 60 um, and a clock-path slew limit of 60 ps, the kit's limit
at typical, held at SS and FF. The tree builder would give the nine SRAMs a macro tree of their
own, so their clock pins are taken off before the tree is built. Each is then driven by a buffer of
its own, tapped from the ungated register tree where the tap's arrival and that buffer come to
20 ps ahead of the mean register arrival at SS. The SRAM views keep 50 ps of hold at every corner,
so at FF, where the registers in front of them are quickest, a late SRAM clock costs hold that a
data buffer cannot give back without breaking setup at SS.

A first tap beside the nearest leaf buffer put the SRAMs 55 to 65 ps behind the registers: 990
SRAM data inputs then missed hold at FF by up to 49 ps, and hold repair stopped at -40 ps on them.
With the target above, hold at the SRAMs closes with buffers.

The SDC is read again with the tree built, so that the port delays count from the mean register
arrival (``at_mean_arrival``). Hold is repaired with ``scan_en``, ``test_mode`` and ``bist_mode``
free, so the shift paths from each flop's QN to the next SI and the BIST paths into the SRAMs are
repaired with the functional ones. The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are allowed
for hold only. The slow-corner skew between the gated and ungated branches, about 70 ps across
12,294 flops, leaves some 9,300 endpoints under hold before repair, 4,200 of them scan inputs:

::

    [INFO RSZ-0046] Found 9265 endpoints with hold violations.
        final |  0 |  155 |  0 |  +4.9% | -13.966 | -28.987 | u_bank7.u_macro/wd_in[124]

Global route
------------

The stock adjustment of 0.25 on every layer, and a first choice of 0.5 on M2 falling to 0.2 on M6,
left overflow in two places: across the top of the banks in lanes 0 and 1, and in the control strip
east of the pending map, where M3 and M5 carry the buses up to the logic band. Over the SRAMs only
M5 and M6 are free. After five rip-up rounds:

==================================  ==========
adjustment M2 / M3 / M4 / M5 / M6   overflow
==================================  ==========
0.50 / 0.30 / 0.20 / 0.20 / 0.20    2,028
0.40 / 0.20 / 0.10 / 0.10 / 0.00    65
0.40 / 0.10 / 0.10 / 0.00 / 0.00    0
==================================  ==========

The last is the setting, and the stage stops on any overflow. ASAP7's technology LEF has no antenna
rules, so ``check_antennas`` has nothing to find (``Found 0 net violations``).

Detailed route
--------------

The first detailed route stopped in its first pass on the pins of the mirrored banks::

    Failed to find a path between pin u_bank0.u_macro/rd_out[1] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net bank_rdata\[1\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

The SRAMs sat on the core's edge (y = 0.540 um), which puts their M4 pins 12 nm off the M4 tracks,
so the router found only via access onto them (``#macroValidPlanarAp = 0``), and on the mirrored
banks none that it could route. ``flow/py/floorplan_slice.py`` now places the SRAMs with
``place_macro``, which lifts them 36 nm onto the tracks, and every SRAM pin gets a planar access
(``#macroValidPlanarAp = 673``). Removing the SRAM straps beside the pins, tried first, changed
nothing.

Status at this record
---------------------

The second detailed route (SRAMs lifted onto the M4 tracks) was still running when this record was
written, two hours in, at its 13th optimization pass. The router's violation count fell steadily:

==========  ==========
pass        violations
==========  ==========
0           29,852
4           623
8           429
12          103
==========  ==========

Figures of this run so far, SS and FF corners loaded together, estimated parasitics up to global route:

=================================  ==================  ==================
stage                              slow (setup, hold)  fast (setup, hold)
=================================  ==================  ==================
clock tree, before repair          -171 / -87 ps       +29 / -72 ps
clock tree, after repair           -103 / +14.6 ps     +45 / -15.2 ps
global route, after repair         -98 / +20.5 ps      +49 / +7.1 ps
=================================  ==================  ==================

Clock insertion at SS is 267 to 420 ps, with 154 ps of skew between the gated and ungated branches.
Stage times on 8 threads: global placement 6.7 min, detailed placement 1.8, clock tree 8.3, global route
13.4, detailed route over 120. Fill, GDS, the routed views and the whole ``signoff run`` of the slice
had not been reached, so no sign-off verdict exists for the slice yet. The setup misses of about 100 ps
at global route start at slice inputs (``wr_valid`` into the write-data clock gate, ``drn_pop`` into the
drain output gate and its reservation counters), whose 600 ps budget outside now counts from the mean
register arrival of the built tree; they are the first thing to close after routing.

Second pass
-----------

The whole chain again from the slice's netlist (commit 7f98dda's RTL, synthesis unchanged since), flow of
commit cbadc9c with the SRAMs lifted onto the M4 tracks, eight threads, ``make route-slice views-slice``
in a worktree of its own so that later commits could not reach the running stages.

==============================  ==============================  ==============================
stage                           slow (setup, hold)              fast (setup, hold)
==============================  ==============================  ==============================
clock tree, after repair        -102.7 / +14.6 ps               +45.4 / -15.2 ps
global route, after repair      -96.6 / +20.5 ps                +53.3 / +7.2 ps
==============================  ==============================  ==============================

Global placement 4.7 min, detailed placement 1.5 min (56.2% of the rows), clock tree 7.2 min (155 hold
buffers), global route 13.6 min (0 overflow, 1,007 hold buffers, 64.3% of the rows). Clock insertion at
SS after global route: 277 to 448 ps. Detailed routing started at 20:46 and took its violations from
31,019 after the first pass to 216 after the 11th, 39 after the 22nd and 7 after the 33rd, where it
stayed through the 38th (01:26; six metal-spacing markers on M3 and one short on M2). Each late pass took
3 to 6 minutes on what had become a single busy thread. The run was stopped there, four hours and forty
minutes in, without a saved database: the router keeps none between passes, and its default limit of 64
passes was two more hours away. Fill, GDS, the routed views and the slice's ``signoff run`` wait on it.

=====  ==========  =====  ==========  =====  ==========
pass   violations  pass   violations  pass   violations
=====  ==========  =====  ==========  =====  ==========
0      31,019      11     148         22     39
1      8,311       13     98          23     18
3      1,590       15     60          28     14
10     216         19     40          33-38  7
=====  ==========  =====  ==========  =====  ==========

The next pass needs a bound on the router's passes and a repair of what is left on the saved database,
or a layout that the router finishes sooner (the M3 spacing markers sit where M3 carried most of the
wire, 242,365 um of 609,969).

Why the slice's inputs miss setup
---------------------------------

The setup misses at global route are structural. 373 endpoints fail at SS (a timing run on the
global-route database of the second pass): 297 from ``drn_pop`` into ``u_drain/drn_data[*]``, 52 from
``wr_data`` into ``wr_data_r``, 6 from ``wr_mask``, and the two clock-gate enables, ``wr_valid`` into
``u_wr_data_gate`` and ``drn_pop`` into ``u_drain/u_output_gate``. The port budget puts the input
600 ps after the mean register arrival (352 ps); the tree builder hangs each clock gate about 200 ps
earlier than that (131 ps), because a gated branch of 512 to 576 registers needs three buffer levels
behind the gate, and the gated port registers land 50 to 80 ps before the mean. What is left for the
slice's own logic on those paths is 70 ps or less, while ``drn_pop`` has to select 512 bits and open
the output gate.

Two probes on the slice's placement, clock tree stage only (two threads), tried the flow alone:

==========================================================  ===================  ===========  =============
probe                                                       skew (SS, estimate)  setup WNS    setup TNS
==========================================================  ===================  ===========  =============
stock tree (the committed stage)                            154 ps               -102.7 ps    -7,046 ps
C1: -balance_levels (obsolete, CTS-0132)                    157 ps               as stock     as stock
C2: gates cloned per 64 registers, at their centroid        131 ps               -119.5 ps    -17,309 ps
==========================================================  ===================  ===========  =============

C2 brought the gates' clock 80 ps later (212 ps), but the enables now reach eight gates across the
drain engine, and the buffers on that net ate the gain. Neither goes into the flow. The fix that the
figures call for is in the RTL: the slice's clock-gate enables and the drain output's select should
not come straight from a port whose budget leaves the slice about a quarter of the cycle. Registering
``drn_pop`` and ``wr_valid`` at the slice's edge costs a cycle of latency on the drain and eviction
handshakes, which the interface specification would have to allow. This is open.

Third pass: bounded detailed route and the first whole sign-off run
-------------------------------------------------------------------

The second pass's global-route database (netlist of commit 7f98dda) was routed again with the router's
passes bounded (flow of commit 10d593d, ``route_passes`` 14, twelve threads), so that a database is saved
whatever the router has left. It ran passes 0 to 14 in 130 minutes and stopped at 87 markers:

=====  ==========  =====  ==========
pass   violations  pass   violations
=====  ==========  =====  ==========
0      31,019      8      641
4      1,167       12     104
6      880         14     87
=====  ==========  =====  ==========

The markers sit in two places: 67 at the mouth of the middle lane channel, just above the SRAMs' top edge
(x 100 to 120 um, y 80 to 90 um), where the read data of two banks leave the channel, and 20 in the
control strip east of the pending map (x 200 to 210 um, y 20 to 40 um). The pass reports of passes 4, 8
and 12 show the same two places from the start. The ECO stage that reroutes the marker nets was written
after this run and was not run on it (the next pass's detailed route held the memory): fill, netlist,
extraction, GDS and the three timing views were made from the detailed route's database as it stood.

Extracted timing at the final stage (flow's own extraction, SS and FF loaded together): setup -85.4 ps at
SS and +43.6 ps at FF, hold +13.7 ps at SS and +0.1 ps at FF.

``signoff run signoff/esu_slice.toml`` then ran whole for the first time (signoff 1.6d, 22 minutes, in a
checkout of commit 10d593d):

::

    SIGNOFF FAIL esu_slice (not signed off): 9 passed; failed: equiv, rtl, crossings, placement, macros,
    grid, antenna, power, ir, corners, parasitics, record; open: gatesim, structure, routing, drc, lvs,
    slack, clocks, electrical

Eleven of the failed checks failed only because their pending rows had nothing left to excuse
(``nothing fails under the pending row``): equivalence, RTL, crossings, placement, macros, grid, antenna,
power, IR, corners and parasitics all passed on this layout. What the run found:

=========================  ====================================================================================
check                      finding
=========================  ====================================================================================
slack                      setup -102.3 ps at SS in ``func`` and ``bist`` (``drn_pop`` into the drain output gate,
                           718 endpoints), -0.6 ps at TT; hold -11.5 ps at SS in ``shift`` (``bist_mode`` into
                           ``bist_mode_r``, one endpoint)
clocks                     port-register skew 57.9 ps at SS against 45.5 (30 of 1,816 port registers, the drain
                           output registers behind their gate the latest); clock-pin slew 92.6 ps at TT against
                           60 (175 of 12,294 pins, in the write groups' gated branches at the lane channel)
electrical                 34 pins over the 320 ps slew limit at SS (worst 337 ps); 8 ports with no buffer
                           (``bist_mode`` and ``scan_out[1]`` to ``scan_out[7]``)
routing, lvs, drc          the router's markers: 13 shorts, 29 M3 spacing and a few cut and end-of-line
                           markers, nine shorts between nets in the LVS trace, 2 M4.S.2 markers in the kit's deck
structure                  ``test_mode`` is not read inside the slice (now listed under [[allow]] with its reason)
gatesim                    every run fails at power-up: "a valid output is high after the first clk edge of a
                           core reset" and "irq high while hresetn is low"
record                     no row in runs/signoff.csv yet
=========================  ====================================================================================

Figures of the run: 74.95 mW on the workload at TT (59.7 of it the SRAMs' stated figures), static IR drop
0.18% on VSS and 0.15% on VDD against the slice's 0.6% share (ideal supplies on its M6 pins), 9,920 um2 of
cells, 610 mm of wire, 50,750 cells at synthesis.

The gate-level failure is at the start of every run, before any traffic. The bench held ``rst_n`` and
``hresetn`` low from time zero, so the reset synchronizers, which assert on the falling edge of the raw
reset, never saw one. With flops started at ones they were cleared only at the first clock edge, the port
registers one edge later, and the port checker saw a valid output at the second ``clk`` edge and ``irq`` at
the second ``hclk`` edge. The RTL runs start every flop at zero and did not show it. A real part clears
the synchronizers while its reset pin is low, so the bench now starts both resets high and lowers them at
1 ps, before the first edge of either clock. A second fault of the bench was found on the way: Verilator
5.046 dropped the fraction of ``$realtime`` inside a product, so the bench's function that keeps reset changes
off clock edges had never done so. With both mended, every bench run passes at RTL with flops started at
zeros, ones and random values, and fails at ones and random values with the old power-up.

The reset now releases about 1 ns earlier, and the workload run (seed 1) measures 981 eviction beats per
1,000 cycles instead of 1000, with 30 of the 32 page slots staged at its peak. The earlier bench already
measured 958 to 999 at most other seeds (seeds 2, 4 to 8, 12, 13, 15 to 17, 19 and 20), so seed 1's 1000
was not a margin. The specification's 1000 is therefore missed. The record "Eviction throughput" names one
known stall (write-throughs behind a refill taking all of a group's credits) and its fix, a separate pool of
merge credits; whether that stall is the cause at seed 1 has not been traced.

The stuck-bit BIST run (``+sram_stuck=u_slice2.u_bank5.u_macro``) also failed at gate level because the
flattened netlist names the macro ``u_slice2.u_u_bank5.u_macro``. The SRAM models now compare the two paths
without dots and ``u_`` prefixes.

Probes A1 and A2: global-route layer adjustments
------------------------------------------------

Read on the global-route grid of the second pass, M2 and M3 carried most of the demand while M5 and M6
stayed under a third used, and the router's markers sat on M2 and M3. Two global routes of the second pass's
tree database (no repair, two threads) moved the adjustments up on the lower layers:

=============================================  ===========  ==========  =========  ==========  ==========
adjustment M2 / M3 / M4 / M5 / M6              overflow     M2 demand   M3 demand  M5 demand   time
=============================================  ===========  ==========  =========  ==========  ==========
0.40 / 0.10 / 0.10 / 0 / 0 (second pass)       0            166,188     415,026    193,009     first route
A1: 0.60 / 0.35 / 0.10 / 0 / 0                 0            120,064     328,460    285,644     4 min
A2: 0.65 / 0.50 / 0.15 / 0 / 0                 71           98,877      272,306    339,795     12 min
=============================================  ===========  ==========  =========  ==========  ==========

A1 routes without rip-up and takes about a quarter of the demand off M2 and M3 onto M4 and M5 for 2% more
wire. It is the slice's setting from the fourth pass on.

Fourth pass: slice inputs registered on entry
---------------------------------------------

The whole chain again from synthesis with the RTL of commit 9690793 (``drn_pop`` registered on entry, write
data captured without a gate) and the A1 adjustments, six threads to global route and ten in detailed
routing, in a build folder of its own. 50,821 cells at synthesis (50,750 before).

==============================  ==============================  ==============================
stage                           slow (setup, hold)              fast (setup, hold)
==============================  ==============================  ==============================
clock tree, before repair       -30.4 / -93.2 ps                +75.9 / -72.1 ps
clock tree, after repair        -2.7 / +0.6 ps                  +91.6 / -10.6 ps
global route, before repair     -80.4 / -17.9 ps                +15.9 / -71.1 ps
global route, after repair      -3.6 / +15.1 ps                 +79.0 / -26.3 ps
==============================  ==============================  ==============================

Global placement 4.9 min, detailed placement 1.3, clock tree 5.7, global route 11.5 (no overflow). The
373 input paths of the second pass are gone. What is left at global route is hold at FF: hold repair
stopped with ``RSZ-0064`` and left -26.3 ps on slice inputs (``lku_valid``, ``wr_data``), whose capture
registers sit behind a leaf buffer of 106 ps in the control strip beside the map, where the router also left
markers in the third pass.

The detailed route started from 24,476 violations instead of 31,019 and fell much faster through its first
passes:

=====  ==================  ==================
pass   third pass          fourth pass
=====  ==================  ==================
0      31,019              24,476
1      8,311               5,087
2      7,200               3,727
3      1,590               174
4      1,167               67
5      1,013               57
8      641                 28
11     148                 13
14     87                  4
=====  ==================  ==================

The fifteen passes took 112 minutes on ten threads (130 on twelve in the third pass) and left 4 markers: two
at the middle lane channel's mouth (x 107 to 109 um, y 87 um) and two in the control strip beside the map
(x 197 um, y 15 to 18 um), the same two places as before. Extracted timing on the routed database, before
the ECO stage: setup -26.7 ps at SS (TNS -240.9 ps) and +58.4 ps at FF, hold +13.4 ps at SS and -29.0 ps at
FF (TNS -198 ps). The ECO stage then added the 9 missing port buffers, 13 buffers for slew and 275 for hold,
took the wires off 2,814 nets and called the detailed router on the routed database. The router did not
route those nets around the rest: its first pass ran over the whole block and ended with 1.9 million
markers, it then reported broken connectivity on 7,840 nets, and the session ended in a segmentation
fault::

    Completing 100% with 1917204 violations.
    Error: checkConnectivity break, net chk_page[14]

So the ECO stage does not work as written, and fill, netlist, GDS and sign-off of the fourth pass were made
from the detailed route's database without it (the port buffers, slew and hold repairs are missing there).

Sign-off of the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill, netlist, extraction and GDS from the detailed route's database (flow's final stage, 1.2 minutes on
twelve threads), then ``signoff run signoff/esu_slice.toml --record`` in a checkout of commit c3d2017
(15 minutes). Every check passed but five, which are the pending list's rows for the slice:

::

    SIGNOFF FAIL esu_slice (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, antenna, power, ir, drc, corners, parasitics, record; open: routing, lvs, slack,
    clocks, electrical

The fifteen failed checks are those whose pending rows, written before the run, had nothing left to
excuse. Those rows are now removed, and the five open checks are the slice's only rows; the run was not
repeated with the new list. Gate-level simulation now passes all 22 runs on the
synthesized and the final netlist with flops started at ones and at random values, the stuck-bit BIST run
among them, and the kit's DRC deck finds nothing.

=========================  ==========================================  ==========================================
check                      run S3 (netlist of 7f98dda)                 run S4 (netlist of 9690793)
=========================  ==========================================  ==========================================
setup, SS                  -102.3 ps, 718 endpoints                    -26.7 ps, 85 endpoints (bist_mode_r into an
                                                                       SRAM data input)
hold                       -11.5 ps in ``shift`` (``bist_mode``)       -18.7 ps at FF (``lku_valid``), -67.8 ps in
                                                                       ``shift`` (``bist_mode``)
router markers, shorts     87, 13 shorts                               3, 2 shorts
kit DRC                    2                                           0
gate-level simulation      every run stopped at power-up               22 of 22 pass
port-register skew, SS     57.9 ps                                     78.7 ps (``u_bist.done`` latest)
clock-pin slew, TT         92.6 ps, 175 pins                           81.8 ps, 114 pins
signal slew over 320 ps    34 pins                                     73 pins
ports without a buffer     8                                           8
power (workload, TT)       74.95 mW                                    76.92 mW
IR drop, VSS / VDD         0.18% / 0.15%                               0.14% / 0.13%
=========================  ==========================================  ==========================================

What is left needs the ECO stage or the next pass: the port buffers (which also carry the ``bist_mode``
hold in ``shift``), signal slew, the input hold at FF and the three router markers are what the ECO stage was
written for; the clock-pin slew and the port-register skew need the tree built with margin at the slow
corner; the setup miss into the SRAM data inputs runs from the BIST select register.

``runs/route_slice.png`` shows the finished slice of this pass (cells and fill in blue, the nine SRAMs in
grey with their pin channels hatched, the pins in red along the north edge).

The project's checks on the same database (``make checks-scan-slice checks-slvt-slice checks-skew-slice
checks-ir-slice``): the shift passes through all 8 chains of the final netlist (1,536 and 1,537 flops),
SLVT is 3.79% of the cells, the IR drop scales to 0.18% at 1.25 times peak (estimate), and the port
registers sit up to 72.9 ps from their mean arrival at SS against the project's 30 ps, so that check fails.

Fifth pass (S5): port buffers, smaller clock leaves, margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist of the fourth pass, placed again with the flow of commit d62f046 on seven threads, for the
causes that S4's sign-off showed rather than by an ECO:

- every port that has no buffer gets one at detailed placement (17 here: ``bist_mode``, ``scan_en``, the
  eight scan inputs and seven scan outputs), since ``buffer_ports`` passes over inputs held by case
  analysis and the scan outputs are stitched after it;
- repair keeps 15% below the slew and capacitance limits, since S4's routed slews read up to 10% over
  what the estimates had passed;
- ``bist_mode`` takes the spine budgets in the SDC, so that hold repair, which lifts the case analysis,
  sees its path from the port (S4: -67.8 ps in ``shift``);
- the tree's leaves hold 20 registers within 35 um (S4: 30 within 60 um, whose routed leaf nets took up to
  114 ps at SS and gave 82 ps of slew at TT), and the tree and its repair keep 20% under the clock-pin
  slew limit;
- hold is repaired to 20 ps at FF (S4: 10) and setup to 25 ps at SS (S4: 10).

=================================  ==================  ==================
figure (SS / FF, estimated)        S4                  S5
=================================  ==================  ==================
clock nets                         532                 784
hold buffers at the tree           (not counted)       2,688 (+6.1% area)
after the tree: setup              -2.7 / +91.6 ps     -3.2 / +93.5 ps
after the tree: hold               +0.6 / -10.6 ps     -12.1 / -34.1 ps
global-route rounds                17                  67 (28 minutes)
at global route: setup             -3.6 ps             -14.3 / +98.4 ps
at global route: hold              -26.3 ps at FF      +31.7 / -11.4 ps
=================================  ==================  ==================

The tree's skew did not change (setup skew 319 ps against 291): the spread comes from the gated branches,
not from the leaves. The setup misses left at global route are inputs (``wr_data`` into ``wr_data_r``):
to meet the 20 ps hold margin at FF, repair put three delay cells on each of them, and at SS those take
the 170 ps that the 600 ps input budget left. Global routing needed 67 rounds against S4's 17, and the
detailed route converged far more slowly:

=====  ==========  ==========
pass   S4          S5
=====  ==========  ==========
0      24,476      26,439
1      5,087       5,775
2      3,727       4,836
3      174         484
5      57          199
8      28          171
11     13          133
14     4           108
=====  ==========  ==========

Fifteen passes took 100 minutes on seven threads and left 108 markers (41 shorts), every one of them in
the control strip beside the pending map (x 180 to 200 um, y 0 to 40 um), where S3 and S4 also left theirs.
The 2,688 extra hold buffers and the 252 extra clock nets crowd that strip further: it needs room (a lower
placement density or a blockage beside the map, or the map moved off the core's south edge) before any
further margin is bought with cells.

The flow's GDS stage, which writes the stream under a temporary name, stopped on this run: KLayout takes
the format from the suffix and could not read ``.gds.new``. ``flow/py/gds.py`` now names the format
(commit 0e4a160).

Sign-off of the fifth pass: ``signoff run signoff/esu_slice.toml --record`` in a checkout of commit
d62f046 with its pending list (18 minutes)::

    SIGNOFF OPEN esu_slice (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==========================================  ==========================================
check                      run S4                                      run S5
=========================  ==========================================  ==========================================
setup, SS                  -26.7 ps, 85 endpoints (``bist_mode_r``     -12.3 ps, 4 endpoints (a write group's
                           into SRAM data inputs)                      ``entry_op`` into an SRAM data input);
                                                                       output ``init_done`` -7.2 ps
hold                       -18.7 ps at FF (``lku_valid``), -67.8 ps    -13.8 ps at FF (``lku_valid``, 28
                           in ``shift`` (``bist_mode``)                endpoints); ``shift`` as ``func``
router markers, shorts     3, 2 shorts                                 108 markers, 41 shorts (40 on M6), all
                                                                       beside the map
LVS                        2 shorts                                    16 shorts
kit DRC                    0                                           0
gate-level simulation      22 of 22 pass                               22 of 22 pass
port-register skew, SS     78.7 ps (``u_bist.done`` latest)            89.3 ps (``u_bist.done`` latest)
clock-pin slew, TT         81.8 ps, 114 pins                           61.8 ps, 23 pins
signal slew over 320 ps    73 pins                                     1 pin (320.4 ps)
ports without a buffer     8                                           7 (``scan_out[1]`` to ``[7]``)
power (workload, TT)       76.92 mW                                    77.90 mW
IR drop, VSS / VDD         0.14% / 0.13%                               0.16% / 0.14%
=========================  ==========================================  ==========================================

The margins and the smaller leaves did what they were for: the BIST select paths, ``bist_mode`` in
``shift`` and nearly all signal and clock-pin slew are gone. The scan outputs are still unbuffered because
``insert_buffer`` takes no port as a load: it warned (``RSZ-3015``) and inserted nothing. The placement stage
now builds an output's buffer in the database (commit 92fa71d; on S4's stitched slice all 18 port buffers
are there after the stage). The port-register skew is the tree's gated-branch spread and needs the port
registers balanced on purpose. The routing failure beside the map is the price of the extra cells, so S4,
with 4 router markers, stays the slice that the top is built on.

The project's checks on the fifth pass's final database (``make checks-scan-slice checks-slvt-slice
checks-skew-slice checks-ir-slice`` in the same checkout): the shift passes through all 8 chains, SLVT is
4.37% of the cells, the IR drop scales to 0.199% at 1.25 times peak (estimate), and the port registers sit
up to 77.4 ps from their mean arrival at SS against the project's 30 ps, so that check still fails.

Probe P1: port registers hung on other nets of their branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On S5's clock-tree database, with placement estimates at SS, the 1,817 registers on port paths (the same
count as sign-off's) spread up to 93.6 ps from the mean arrival, 741 of them more than 45.5 ps (routed and
extracted, sign-off found 37). A script moved every port register further than 25 ps from the mean onto
the net of its own branch (same clock gate or same ungated root) whose arrival, plus 0.3 ps per um of wire,
came nearest to the mean: it moved 1,515 of them in 24 seconds, and the spread grew to 316.5 ps (1,443 over
45.5 ps), with setup -157 ps and hold -321 ps at FF. The estimate leaves out the load that each move adds,
and hundreds of registers went to the same few nets. The script is not part of the flow. Port registers
need leaves of their own, balanced as a group, or moves bounded by the load that each net can take.

Run S6: the slice in ``make signoff`` from a clean checkout
-----------------------------------------------------------

``make -j2 signoff THREADS=7`` on a clean clone of commit cb6332a, with an empty HOME and an empty build
folder, built the slice from its RTL and judged it (the top's part of the same make followed; see record
"Top clock tree and global route"). The slice's flow is S5's with the output port buffers built at
placement (commit 92fa71d); its netlist is S4's and S5's (50,821 cells).

=================  ============================================
step               minutes on seven threads
=================  ============================================
synthesis          0.6 (both levels)
floorplan, grid    0.7
placement          6.8
clock tree         7.8
global route       14.1
detailed route     99.3 (15 passes bounded; 0 markers)
final, GDS, views  6
sign-off           24 (``signoff run -j 7 --record``)
all                159 (22:12 to 00:51)
=================  ============================================

The detailed route ended clean (no marker; S5: 108, S4: 4), and sign-off's routing and LVS checks pass;
their pending rows are removed. Sign-off (figures in runs/signoff.csv): 22 checks pass, among them the
kit's DRC deck, IR, gate-level simulation (22 of 22), power (77.99 mW on the workload) and the port
buffers (every port now has one). Open:

=================================  ==========================================  ==========================================
item                               S5                                          S6
=================================  ==========================================  ==========================================
setup at SS                        -12.3 ps (4 endpoints)                      -13.5 ps (8; ``slice_rst_n`` into the drain's output gate enable)
hold                               -13.8 ps at FF (28)                         -22.3 ps at FF (248, the ``wr_slot`` and ``wr_data`` inputs), -11.5 ps at SS (5)
port-register skew at SS           89.3 ps against 45.5                        54.8 ps (24 of 1,814 registers)
clock-pin slew at TT               61.8 ps on 23 pins                          62.2 ps on 4 pins
signal slew at SS                  1 pin at 320.4 ps                           4 pins, worst 345.5 ps (a scan input)
router markers                     108                                         0
=================================  ==========================================  ==========================================

The flow's own final report reads hold met on S6 (+31.9 ps at slow, +8.1 ps at fast); sign-off's misses
are on inputs, for the reason found in run S7 ("Why the flow and sign-off disagree on the inputs"). The verdict
is SIGNOFF FAIL only because the routing and LVS rows were still pending.

Run S7: the slice in ``make signoff`` on thirteen threads
---------------------------------------------------------

``make -j2 signoff THREADS=13`` on a clean clone of commit a2faad3, with an empty HOME and an empty build
folder, built the slice from its RTL and judged it; the top's part of the same make followed (record "Top
clock tree and global route (first pass)", "Run T16"). The slice's flow, netlist (50,821 cells) and SDC are
S6's; only the thread count differs.

=================  ===============================================
step               minutes on thirteen threads
=================  ===============================================
synthesis          0.8 (both levels)
floorplan, grid    0.9
placement          7.6
clock tree         8.3
global route       16.8
detailed route     71.4 (0 markers after 9 passes)
final, GDS, views  6.4
sign-off           19.0 (``signoff run -j 13 --record``)
all                131.5 (03:55 to 06:07)
=================  ===============================================

Sign-off passes 24 checks, clock-pin slew among them (58.4 ps at TT against 60), and leaves three open:

=================================  ==========================================  ==========================================
item                               S6                                          S7
=================================  ==========================================  ==========================================
setup at SS                        -13.5 ps (8; ``slice_rst_n`` into the       -17.7 ps (9, TNS -62.8 ps; ``bist_mode_r``
                                   drain's output gate enable)                 and the write groups into the SRAM inputs,
                                                                               on the SRAMs' typical views)
hold                               -22.3 ps at FF (248 inputs)                 -18.5 ps at FF (182 inputs, ``wr_beat``
                                                                               and ``wr_data``), -10.5 ps at SS (5)
port-register skew at SS           54.8 ps against 45.5                        56.3 ps (23 of 1,814 registers,
                                                                               ``wr_mask_r`` latest)
clock-pin slew at TT               62.2 ps on 4 pins                           58.4 ps, passes
signal slew at SS                  4 pins, worst 345.5 ps                      3 pins, worst 344.1 ps (a scan input in
                                                                               the drain's capture registers)
power on the workload              77.99 mW                                    78.00 mW
=================================  ==========================================  ==========================================

Why the flow and sign-off disagree on the inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own final report reads the opposite of sign-off on the input paths: setup -21.3 ps at slow
(``wr_mask[60]`` into ``wr_mask_r[60]``) and hold met (+9.2 ps at fast), where sign-off meets setup on every
input and misses hold on 182. Both read the same SDC, whose input budgets count from the register nearest
the mean clock arrival. The flow's stages after the tree read the SDC before any wire was estimated, so the
register they chose (``u_bank7.byte_zeros[0]_reg``) was nearest the mean without wires. Re-read on S7's final
database with the flow's extraction:

=======================================  ===========================  ===========================
SDC read                                 before the wire estimate     after it
=======================================  ===========================  ===========================
reference register                       ``u_bank7.byte_zeros[0]``    ``g_entry[1].data_q[49]``
its arrival at slow / fast               380.2 / 233.1 ps             332.5 / 192.0 ps
mean arrival at slow / fast              335.2 / 194.0 ps             335.2 / 194.0 ps
worst input hold at fast                 +19.0 ps                     -20.3 ps (sign-off -18.5)
worst input setup at slow                -21.3 ps                     +27.2 ps (sign-off met)
=======================================  ===========================  ===========================

The flow therefore repaired input hold against budgets about 40 ps easier than sign-off's, at every run
since the budgets followed the tree, which is the 29 ps that S4's inputs lost after routing and S6's and S7's
input hold misses. The stages now estimate wires before they read the SDC (``load_routed_stage``, the top's
clock-gate placement, and the views, which read the extraction first).

S7's tree database was taken through the global-route stage again with that order (two threads, 19.3
minutes). The false input setup misses are gone before repair, and hold repair now works against
sign-off's budgets:

=======================================  ========================  ========================
at global route (flow's estimates)       S7                        S7, SDC after wires
=======================================  ========================  ========================
setup before repair, slow                -60.9 ps (TNS -19.5 ns)   -40.5 ps (TNS -2.8 ns)
setup after repair, slow                 -13.8 ps (TNS -125 ps)    -9.6 ps (TNS -43 ps)
hold after repair, fast                  +14.9 ps                  -6.7 ps (5 inputs)
=======================================  ========================  ========================

The flow now shows the input hold misses that sign-off reads (``wr_data``, ``wr_page`` and ``wr_beat``).
Hold repair leaves five of them short, since
each delay cell on an input costs setup on the same path; the port registers that capture the inputs are
clocked 50 to 56 ps after the mean (the port-register skew that sign-off fails), and bringing them to the
mean would relieve both. Neither database was routed.

Why the port registers are late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers on the ungated clock (the port registers among them) hang on one subtree, ``clk_regs``, which
the tree builder put behind two delay buffers (``delaybuf_6_clk``, ``delaybuf_7_clk``, about 60 ps at SS)
to meet the gated subtrees, whose registers sit four levels below their gates. At S7's tree (placement
estimates) the 699 input registers arrive 16 to 55 ps after the mean at slow. A probe on that database
removed the two buffers: the input registers then lay within 23 ps of the new mean at both corners, but the
repaired setup fell from -9.5 to -61.3 ps (TNS -85 ps to -20.1 ns) and hold from -1.4 to -10.9 ps, since
the slice's critical paths run from gated registers into ungated ones and were repaired against the delay.
Moving the whole subtree is therefore no fix; the port registers alone need a tap ahead of the delay
buffers, before timing repair. Two further probes on the same database did not find one:

=========================================================  ==================  ==========  ==========
probe (S7's tree database, placement estimates)            port registers, SS  setup WNS   hold WNS
=========================================================  ==================  ==========  ==========
as built (mean 340 ps)                                     355 to 421 ps       -9.5 ps     -1.4 ps
777 registers, each group on a new buffer from a tap       261 to 476 ps       -109.2 ps   -164.4 ps
190 registers, 13 leaves fed from their grandparent net    339 to 434 ps       -47.2 ps    -13.2 ps
=========================================================  ==================  ==========  ==========

In the first, each group's buffer hangs on the tap whose arrival brings it nearest the mean, two buffers
a tap at most; in the second, the leaves whose sinks are mostly port registers skip one level. Both
loaded nets of the tree's upper levels, which made the registers below them later. A tree built for
the port registers by the tree builder itself, before timing repair, is the next thing to try. This is
open.

The project's own slice checks on S7's final database and sign-off's extraction (``make checks-skew-slice
checks-ir-slice checks-scan-slice checks-slvt-slice`` in the same checkout): scan shift through all 8
chains, SLVT share 4.53% and IR at 1.25 times peak 0.199% (an estimate) pass; port-register skew fails
at 45.0 ps from the mean against 30 (339.8 to 417.2 ps against a mean of 372.2 ps at SS; S5: 77.4 ps).

Run S8: the port registers' own tree
------------------------------------

Main's flow and RTL on eight threads (commit e8df61f's RTL, 50,832 cells; the flow of commit 53a7942,
which reads the SDC after a wire estimate, and of commit f483ad0). S7's sign-off left the port registers
56.3 ps from the mean clock arrival (limit 45.5), and on S8's first tree database, at placement estimates,
the port registers on the ungated clock lay 0 to 87 ps after the mean of all registers. Their leaf
buffers hang under the deepest subtree of the tree (``clk_regs``, nine levels from the port), whose level-4
buffers reach 319 to 358 ps and whose leaf stages take 30 to 82 ps.

The tree stage now takes the 777 port registers on the ungated clock off the clock net before the tree is
built and gives them a net of their own (``clk_ports``) behind one clock buffer at their centroid. The tree
builder then builds them a tree of three levels and balances it against the gated subtrees. On the first
such run the step that hangs each SRAM on a tap of the register tree put six of the nine SRAMs on the new
tree's level-1 nets, and its registers came 22 ps later than the tree alone had them; the port tree is now
no tap for the SRAMs. Measured on each tree database at the end of the stage (placement estimates, after the
stage's repairs, slow corner):

=====================================  ==================  ==================
figure                                 S8, one tree        S8, port tree
=====================================  ==================  ==================
port registers after the mean          -0.5 to +86.6 ps    +11.1 to +58.0 ps
port registers over 45.4 ps            731 of 1,801        440 of 1,801
setup before / after the repair        -110.5 / -7.7 ps    -56.2 / -6.3 ps
hold at FF before / after              -77.8 / -4.0 ps     -58.7 / +4.9 ps
delay cells of the hold repair         2,104               4,714
global route: setup / hold at FF       -2.8 / -3.6 ps      -2.6 / +2.3 ps
=====================================  ==================  ==================

Estimates put the port registers later than the routed database does (S7: 80.7 ps at the tree stage, 56.3
ps in sign-off). The port tree's own spread comes from its level-2 buffers, each of which drives 9 to 13
leaf buffers over 40 to 118 um of wire, so the leaves farthest from them are the latest; a fourth level or
buffers along those wires is the next step if the routed run still misses. The global route ends with the
second slew repair of commit f483ad0, which found nothing to do on the slice.

The tree and global-route databases above were built before a comment in ``flow/pnr/cts.tcl`` changed
(commit f483ad0), which would have rebuilt them; they were kept, with their files' dates moved forward, so
the make started at the detailed route. The detailed route (twelve threads) ended with no marker after
eight passes in 50.4 minutes (24,861, 5,176, 3,933, 166, 30, 8, 8, 0). The flow's own extraction reads
setup -4.7 ps at slow and hold +1.9 ps at fast (S7: -21.3 ps, its input budgets counted from the wrong
register). ``make signoff-slice`` judged it (``signoff run -j 13 --record``, 13 minutes):

=================================  ==========================================  ==========================================
item                               S7                                          S8
=================================  ==========================================  ==========================================
verdict                            OPEN, 24 checks pass                        OPEN, 24 checks pass
setup at SS                        -17.7 ps (9 endpoints, SRAM inputs)         -4.7 ps (1: ``u_reads.stream_active`` into
                                                                               ``u_bank7`` ``wd_in[27]``)
hold                               -18.5 ps at FF (182 inputs)                 -2.4 ps at FF (2: ``chk_valid`` into its
                                                                               entry register)
port-register skew at SS           56.3 ps against 45.5, fails                 38.9 ps, passes (37.2 TT, 35.5 FF)
clock-pin slew at TT               58.4 ps, passes                             70.2 ps on 6 of 12,296 pins (the drain's
                                                                               ``g_fifo[0]`` registers), fails
signal slew at SS                  3 pins, worst 344.1 ps                      10 pins, worst 322.5 ps (38 at FF, 340.1)
power on the workload              78.00 mW                                    78.10 mW
=================================  ==========================================  ==========================================

Routing, LVS, the kit's DRC, IR, gate-level simulation (22 of 22), mutants, coverage and the rest pass
as in S7. The project's port-register check (limit 30 ps) reads 30.4 ps at SS, 30.8 ps at TT and 30.3 ps
at FF from the port registers' own mean (S7: 45.0 ps), and still fails. What is left is small: one setup
path and two hold paths by less than 5 ps, six clock pins on one of the drain FIFO's gated subtrees and
ten signal pins within 1% of the slew limit at SS. These are the ECO stage's kind of work, which has not
run since it failed on S4. S8's views and GDS have not been through a top run.
