Runs
====

One row per run that decided something. Timing is at SS with the SDC of the ``func`` mode, ideal clocks
and estimated parasitics until a clock tree and routing exist. Overflow and DRC count stay empty until
global and detailed routing are run. Each row names its record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 9 11 7 8 6 21

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area and record
   * - S1
     - slice, top
     - synthesis
     -
     -
     -
     -
     -
     - 49,244 / 50,477 / 51,857 cells at ALLOC_ENTRIES 8 / 12 / 16; top 40,998 ("First cell counts")
   * - S0
     - slice, top
     - synthesis
     -
     -
     -
     -
     -
     - SLVT 15.7% / 34.5% before the Liberty order fix, 6.3% / 10.6% after ("ABC mapped without LVT inverters")
   * - P1
     - slice
     - detailed placement
     - -468
     - -229,321
     - not run
     - not run
     - not run
     - 54.3% of the free area ("Slice floorplan and placement", run 1)
   * - P2
     - slice
     - detailed placement
     - -64
     - -56,311
     - not run
     - not run
     - not run
     - 55.3%; port buffers and setup repair (run 2)
   * - P3
     - slice
     - detailed placement
     - -175
     - -287
     - not run
     - not run
     - not run
     - 54.5%; reset registered on entry, BIST compare split in bytes (run 3)
   * - P4
     - slice
     - detailed placement
     - +4.8
     - 0
     - not run
     - not run
     - not run
     - 56.1%; repair on the legal placement (run 4)
   * - P5
     - slice
     - detailed placement
     - -25.3
     - -1,109
     - not run
     - not run
     - not run
     - 56.3%; BIST expected bit applied after the byte flags, 50,750 cells (run 5)
   * - R1
     - slice
     - detailed route (running)
     - -98 (global route)
     - -4,360
     - +20.5 slow, +7.1 fast
     - 0
     - 103 (pass 12)
     - SRAMs lifted onto M4 tracks ("Slice clock tree, routing and first sign-off")
   * - T1
     - top
     - detailed placement
     - -2,936
     - -7,325,632
     - not run
     - not run
     - not run
     - first top placement on the slice abstract
   * - T2
     - top
     - detailed placement
     - -1,000
     - -589,114
     - +25.9 ps (ideal clocks)
     - not run
     - not run
     - S = 541.08 um, 12.6% of the free rows; hub logic spread along the spine ("Top floorplan and placement", run 1)
   * - T3
     - top
     - detailed placement
     - -383
     - -15,578
     - not run
     - not run
     - not run
     - 11.0% of the free rows; newer top netlist; port registers pulled from their pins (run 2)
   * - T4
     - top
     - global placement (stopped)
     - -349
     - -9,298
     - not run
     - not run
     - not run
     - port regions added without groups; the placers ignored them (run 3)
   * - T5
     - top
     - detailed placement
     - +13.0
     - 0
     - +20.8 ps (ideal clocks)
     - not run
     - not run
     - 9.7% of the free rows; port stages held in groups, drain engine and lookup logic shortened, 41,758 cells (run 4)
   * - T5c
     - top
     - clock tree
     - -814 (-70 without scan_out)
     - -25,986
     - +10.8 slow, -21.7 fast
     - not run
     - not run
     - 11.2%; 9,527 hold buffers; clk insertion 474 to 1,180 ps ("Top clock tree and global route")
   * - G1-G3
     - top
     - global route of T1's nets (probes)
     -
     -
     -
     - 75,536; 75,595; 0
     - not run
     - the slices close M7 to the global router; read as cells they do not (record "Top clock tree and global route", second pass)
   * - C1, C2
     - slice
     - clock tree (probes)
     - -102.7 (stock); C2 -119.5
     - C2 -17,309
     - +11.8 slow
     - not run
     - not run
     - C1 -balance_levels is obsolete; C2 clock gates split into clones of 64 registers ("Slice clock tree, routing and first sign-off")
   * - T6
     - top
     - global route (stopped)
     - -102.8
     - -1,266
     - +8.3 slow, -9.8 fast
     - 38,018 before rip-up
     - not run
     - T1 repeaters, slices hung ahead of the top's registers, no insertion-delay balancing; 8,654 hold buffers; global route stopped at its 19th extra round ("Top clock tree and global route", run T6)
   * - T7
     - top
     - global route
     - -83.9
     - -1,688
     - +8.4 slow, -6.3 fast
     - 29,091 before rip-up
     - not run
     - eviction column kept free of logic; 9,482 hold buffers (run T7)
   * - S3
     - slice
     - whole sign-off run
     - -102.3
     - -14,510
     - +13.7 func, -11.5 shift
     - 0
     - 87 router markers, 2 kit DRC
     - netlist of 7f98dda, 15 bounded detailed-route passes; 74.95 mW, IR 0.18% ("Slice clock tree, routing and first sign-off", third pass)
   * - A1, A2
     - slice
     - global route (probes)
     -
     -
     -
     - 0 and 71
     - not run
     - M2/M3 adjustments 0.60/0.35 and 0.65/0.50 (probes A1 and A2)
   * - S4
     - slice
     - whole sign-off run
     - -26.7
     - -427
     - -18.7 func FF, -67.8 shift
     - 0
     - 3 router markers, 0 kit DRC
     - netlist of 9690793 (inputs registered on entry), 50,821 cells, A1 adjustments; five open checks, 76.92 mW, IR 0.14% (fourth pass)
   * - G4
     - top
     - global route (probe)
     -
     -
     -
     - 1,430 after 15 rounds
     - not run
     - T7's overflow left on the edges of the drain-stage and join regions (probe G4)
   * - T9
     - top
     - global route, stopped in hold repair
     - -96.6 before repair
     - -10,121
     - -53.6 slow, -56.6 fast before repair
     - 0 after 12 rounds
     - not run
     - no regions for the drain stage and the read join; 5,275 hold buffers at the tree (run T9)
   * - S5
     - slice
     - whole sign-off run
     - -12.3
     - -16
     - -13.8 func FF
     - 0 after 67 rounds
     - 108 router markers, 0 kit DRC
     - S4's netlist with port buffers, leaves of 20 within 35 um, margins; clock slew and signal slew nearly closed, 41 shorts beside the map ("fifth pass")
   * - T10
     - top
     - GDS (detailed route bounded at six passes)
     - -97.7 routed (-24.8 at global route)
     - -10,102
     - -89.5 slow, -75.9 fast routed
     - 0 after 13 rounds
     - 2,959 after 6 passes (bounded), at the port stages' corner
     - on S4's views; regions released before the tree, port buffers, hold repaired twice at the tree and on placement estimates at global route (run T10)
   * - P1
     - slice
     - clock tree (probe)
     -
     -
     - -321 fast after the moves
     -
     -
     - S5's port registers moved to nets of their own branch nearer the mean: spread 93.6 to 316.5 ps, not taken up ("Probe P1")
   * - T11
     - top
     - global route (detailed route killed for memory)
     - -99.7 at global route
     - -10,782
     - +21.6 slow, +3.1 fast at global route
     - 0 after 13 rounds
     - not run
     - T10's netlist and views; clock gates moved ahead within their enable slack, directory SRAMs on the register tree, chains by gate: 5,611 delay cells after the tree (T10 15,451), hold met at global route (run T11)
   * - T12
     - top
     - final stage (detailed route bounded at six passes); GDS
     - -150.0 routed (-105.5 at global route)
     - -23,022
     - +18.3 slow, +8.1 fast routed
     - 0 after 14 rounds
     - 6,641 after 6 passes (bounded), at the port stages' corner
     - T11 with M7 straps across the T0-T1 channel, gate enables judged on the built tree's budgets with 90 ps kept (run T12)
   * - T13
     - top
     - detailed placement
     - +10.4 (estimates)
     - 0
     -
     -
     - not run
     - T12's flow with the port stages' cells spread over their regions by rank: the densest 10 um square at the notch's inner corner 51% (T12 86%) ("Run T13")
   * - S6
     - slice
     - whole sign-off run (``make signoff`` on a clean checkout)
     - -13.5
     - -160
     - -22.3 func FF (inputs)
     - 0
     - 0 router markers, kit DRC passes
     - S5's flow with port buffers built at placement; routing and LVS pass; 159 minutes from RTL to sign-off on seven threads ("Run S6")
   * - T14
     - top
     - global route, stopped (not converging)
     - -57.6 after the tree
     - -74
     - +7.9 slow, +2.5 fast after the tree
     - 851 after 3 rounds (probe), 599 at the notch's corner
     - not run
     - netlist of commit 0623d6e (write data and page check ungated); the eviction port buffers placed south of the lookup stage ("Run T14")
   * - T15
     - top
     - detailed route, three of six passes
     - -34.5 at global route
     - -59
     - -73.9 slow, -53.3 fast at global route (a few ``ev_page`` inputs)
     - 0 after 15 rounds
     - 10,218 after pass 2 (T12: 19,516)
     - T14 with the port buffers in their stages' regions ("Run T15")
   * - S7
     - slice
     - whole sign-off run (``make signoff`` on a clean checkout, thirteen threads)
     - -17.7
     - -63
     - -18.5 func FF (inputs)
     - 0
     - 0 router markers, kit DRC passes
     - S6's flow and netlist; 24 checks pass, clock-pin slew among them; 131.5 minutes from RTL to sign-off ("Run S7")
   * - T16
     - top
     - whole sign-off run, flat timing and checks (``make signoff`` on a clean checkout, thirteen threads)
     - -151.8 sign-off (-51.7 at global route), flat -172.3
     - -15,660
     - -10.8 FF, -6.5 TT in every mode (``hwdata``)
     - 0 after 14 rounds
     - 74 router markers after six passes, 85 in sign-off's check; LVS 8 shorts, kit DRC 6 markers
     - T15's flow with delay cells at endpoint pins (181), on S7's views; SIGNOFF FAIL, 20 checks pass; the make took 518.5 minutes ("Run T16", "Run T16 judged")
   * - S8
     - slice
     - whole sign-off run (``make signoff-slice``, main's flow, twelve threads)
     - -4.7
     - -5
     - -2.4 func FF (2 inputs)
     - 0
     - 0 router markers after 8 passes, kit DRC passes
     - the port registers' own tree (commit f483ad0); port-register skew 38.9 ps passes; 24 checks pass, open: 1 setup and 2 hold paths, 6 clock pins, 10 slew pins ("Run S8")
   * - S8E
     - slice
     - sign-off (S8's routed database with the ECO stage of commit 836e1f2, run E2; whole ``signoff run --record`` on main at commit b84da85, twelve jobs)
     - +3.1
     - 0
     - +4.5 func FF
     - 0
     - 0 router markers after the ECO's reroute, kit DRC passes
     - SIGNOFF PASS, 28 checks; 40 cells changed and 82 nets rerouted by the ECO stage; the project's port-register check 30.9 ps against 30 ("Slice ECO stage")
   * - S9
     - slice
     - sign-off (``make views-slice`` on seven threads with the leaf split and 40 ps input budgets, ECO stage in the chain; whole ``signoff run -j 4 --record`` at commit 4978517)
     - +3.1
     - 0
     - +8.9 func FF
     - 0
     - 0 router markers, kit DRC passes
     - SIGNOFF PASS, 28 checks; clock-pin slew 41.2 ps, sign-off's port-register skew 44.3 ps against 45.5; the project's port-register check 34.6 ps against 30 (record "Run S9")
   * - S10
     - slice
     - sign-off (S9's routed database through the ECO stage with its port-leaf sizing; whole ``signoff run -j 4 --record``)
     - +3.0
     - 0
     - +4.2 FF
     - 0
     - 0 router markers after the ECO's reroute of 19 nets
     - SIGNOFF PASS, 28 checks; sign-off's port-register skew 41.6 ps; the project's port-register check 29.7 ps at SS, 34.8 TT, 36.7 FF against 30 (record "Run S10")
   * - S14
     - slice
     - sign-off (S13's first ECO pass, then the second pass of commit a5c41c6 on its extraction; whole ``signoff run -j 6 --record``)
     - +9.6
     - 0
     - +9.4 FF
     - 0
     - 0 router markers after the second pass's reroute of 8 nets
     - SIGNOFF PASS, 28 checks; the project's port-register check 32.6 ps at FF against 30 (record "Run S14")
   * - S15
     - slice
     - sign-off (S14's chain again from an empty build, ``make views-slice route-slice`` on twelve threads at commit 6ccc98c; whole ``signoff run -j 4 --record`` at commit 71f15a1)
     - +9.6
     - 0
     - +9.4 FF
     - 0
     - 0 router markers after the second pass's reroute of 8 nets
     - SIGNOFF PASS with 28 checks; every stage's figures as in S14 (record "Run S15")
   * - S13
     - slice
     - sign-off (S12's routed database through the ECO stage of commit cf1144b; whole ``signoff run -j 4 --record``)
     - +1.5
     - 0
     - -4.8 FF (one scan-in pin)
     - 0
     - 0 router markers after the ECO's reroute of 145 nets
     - SIGNOFF FAIL: 27 checks pass, slack fails on hold at ``g_entry[3].data_q[434]``'s scan-in pin, whose capture leaf read 24 ps slower after the ECO's reroute of its input net than the stage estimated (record "Run S13")
   * - S12
     - slice
     - final stage and sign-off's timing checks (the repaired RTL of commit c7867cc, ``make views-slice`` on ten threads, flow of commit 6d5c661)
     - -19.2
     - not read
     - -8.1 FF
     - 0
     - 0 after the detailed route (198.7 min, peak 24.7 GB)
     - 50,584 cells at synthesis, 56.3% after placement; sign-off ``--only parasitics,slack,corners,clocks,electrical``: slack fails, the rest pass; the ECO stage's estimate read +5.4 ps (record "Run S12")
   * - T23
     - top
     - global route (the RTL of commit fec8ec4, make from an empty build with the flow of commit 687ec59, on the early views of S16's clock-tree database, eight threads)
     - -21.4 at global route
     - -42.9
     - -12.8 FF at global route
     - 0
     -
     - every figure through the tree equal to T22's; 12,035.4 um2 of cells (14.7%) after global route's repair; detailed route not started (record "Run T23")
   * - S16
     - slice
     - second ECO pass, not ended
     - +7.5 on the first ECO pass's extraction, +8.6 estimated after the second pass's repair
     - 0
     - +10.3 FF
     - 0
     - 124 router markers after the first ECO pass
     - S15's chain from an empty build on a new machine (``make route-slice views-slice`` on twelve threads from a checkout of commit 089027b); equal to S15 through its tree, a layout of its own from its detailed route on; not judged by sign-off (record "Run S16")
   * - T22
     - top
     - ECO stage, stopped at its placement check (the RTL of commit fec8ec4 with main's flow, on preliminary views of S15's clock-tree database, eight threads; detailed route on fourteen with S15's final abstract, twenty passes, 101.9 min)
     - -113.7 routed, before the ECO stage; -18.9 at global route
     - -9,136.9 routed
     - -28.1 FF routed; -17.5 FF at global route
     - 0
     - 8 router markers after the detailed route (6 at T0's east edge)
     - 44,037 cells at synthesis; 9,457.7 um2 of cells (11.6%) after placement, 12,037.5 um2 (14.7%) after global route's repair (record "Run T22")
   * - T21
     - top
     - ECO stage (the repaired RTL, flow of commit 6d5c661 to global route on S12's views; detailed route from it at commit d55cb70 on S14's abstract, twenty passes, 192.7 min on fourteen threads)
     - -102.9 routed, before the ECO stage; +1.9 at global route
     - -8,896.1 routed
     - -6.2 FF routed; +0.8 FF at global route
     - 0
     - 1 router marker after the detailed route (M2 at the notch's west edge)
     - 44,035 cells at synthesis; 9,458.5 um2 of cells (11.6%) after placement, 11,807 um2 (14.4%) after global route's repair; the ECO stage's estimate -4.2 ps SS, +3.2 ps FF hold, 1,807 nets routed again (record "Run T21, routed")
   * - T20
     - top
     - global route, not finished (commit a703833's flow on S9's views; corner keep-out and the west strip closed)
     - -23.1 after the tree; -121.8 at global route before its repair
     -
     - +3.7 FF after the tree; -19.0 FF before repair
     -
     -
     - the first global route stopped with RSZ-3006 in the last slew repair (delay cells held, fixed at commit a703833); the second was ended with its machine before its repair finished, and no database after the tree was kept (record "Run T20")
   * - T17
     - top
     - placement (main's flow and RTL, on S8's views, thirteen threads)
     - met (placement estimates)
     - 0
     -
     -
     -
     - global placement 14.7 minutes, detailed 7.2; HPWL 1.79 m; stopped there, its database kept for the tree and routing
   * - T19
     - top
     - tree, global and detailed route, ECO and final (main's flow with the port-branch tree of commit d1d657f, on S8E's views written one corner a session; stages after the tree started by hand)
     - -2,541.8 after the ECO stage (flow's figure), -196.2 before it
     - -103.5 ns
     - +2.1 ps (FF)
     - 0
     - 54, then 86 after the ECO
     - global route -28.6 / -29.2 ps; 94.5 minutes of detailed route on fifteen threads; the markers at T0's south-east corner; the ECO's new nets read up to 150 fF; sign-off (two runs of its checks): 12 LVS shorts, 295 slew pins, port-register skew 115.9 ps with 2 of 1,838 over, clock-pin slew met; record "Run T19"
   * - T18
     - top
     - detailed route, final and stream (main's flow at commit 80e94a5, with the split supply pins, on S8's views; the tree and routing stages started by hand); sign-off's power, IR, timing, clocks and electrical checks
     - -101.1 (outputs), -63.8 (write data into T1)
     - -0.75 ns (outputs), -0.86 ns
     - +2.2 ps (FF)
     - 0
     - 16
     - global route met timing (setup +10.2 ps, hold +9.6 ps); 20 router passes, 96.2 minutes on twelve threads; 380 slew pins at SS; record "Run T18"
   * - S8c
     - slice
     - clock tree stage alone on S8's placement (four threads)
     - -8.4
     - -149
     - -3.2 FF (1 endpoint)
     -
     -
     - leaves split to the clock-pin slew limit: 45.4 ps at SS, none over 60 at any corner (main's stage on the same placement: 83.5 ps, 5 pins); 188 more tree buffers ("Clock trees at both levels")
   * - T17c
     - top
     - clock tree stage alone on T17's placement (four threads)
     - +6.2
     - 0
     - +6.1 FF
     -
     -
     - port registers as branches hung at the mean: at most 24 ps from it at SS on ``clk`` (main's stage: 173), clock-pin slew 47.3 ps at SS; 178 hold buffers, 47.7 minutes ("Clock trees at both levels")

Bench runs
----------

The bench is run by ``signoff run signoff/esu.toml --only bench``. The workload figures are from its
``+test=workload +seed=1`` run, the other seeds from the same binary.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - commit
     - runs passing
     - evict per kcycle
     - read per kcycle
     - note
   * - 461e05c
     - 1 of 10
     - 0
     - 977
     - every AHB read returned 0: the bench drove the AHB inputs at the sampling edge
   * - ba3e7a7
     - 10 of 10
     - 909
     - 1000
     - drain tails starved the port and the slots filled ("Eviction throughput")
   * - 8ae2a75
     - 10 of 10
     - 1000 (seed 2: 961, seed 3: 1000)
     - 1000
     - the drain pops the next stripe during the head stripe's tail
   * - 2965ce7
     - 10 of 10
     - 1000 (seed 2: 994, seed 3: 1000)
     - 1000
     - write groups reorder past a merge that waits for older reads
   * - a925fd5
     - 11 of 11
     - 981
     - 1000
     - both resets start high and fall before the first clock edge; the reset releases about 1 ns earlier
