Run history
===========

The slice of the repaired RTL is signed off (runs S14 and S15, each judged whole by ``signoff run
signoff/esu_slice.toml --record``, SIGNOFF PASS with 28 checks; records "Run S14" and "Run S15"). S16, the
same chain again from an empty build, is a layout of its own from its detailed route on and has not been
judged (record "Run S16"); the top's run T23 stands on it and ended at its global route (record "Run
T23"). The top is not signed off: its latest whole sign-off run is T16 (``make signoff`` on a clean checkout of commit a2faad3, on the
views of slice run S7, RTL before the repair). The section "Where closure stands" tells of that run and of
S8; the README gives the latest figures. This record keeps how closure got there, the figures that
came before, every miss that is still open and the weaknesses we know of. The run table is the record
"Runs", and each run has its own record, named below in quotes.

Where closure stands
--------------------

``make signoff`` has run end to end on a clean checkout of commit a2faad3, with an empty HOME and an empty
build folder, on thirteen threads (``make -j2 signoff THREADS=13``, runs S7 and T16). It took 518.5 minutes
of run time for each step once: the slice's part 131.5, the top to GDS 160.2, the top's sign-off 200, and
flat timing and the checks 26.8. It ran over two sittings. All runs on the machine were ended during the
top's sign-off, and the same make was started again on the same clone, where it resumed by content
signatures (record "Run T16 judged").

- The slice's verdict in that make (S7) was SIGNOFF OPEN: 24 checks passed, and setup -17.7 ps on SRAM
  inputs, input hold -18.5 ps at FF, port-register skew 56.3 ps against 45.5 and 3 slew pins were open.
- The top's verdict (T16) is SIGNOFF FAIL. 20 checks pass and nine are open: routing 85 markers, LVS 8
  shorts and the kit's DRC 6 markers, all where the router stopped after six passes; setup -151.8 ps on the
  command queue's write data into slice T1; hold -10.8 ps at FF on ``hwdata``; IR 4.0% against 1.8%;
  port-register skew 140.7 ps; 604 slew pins; the slice's verdict; and the throughput goal. Its record check
  failed on a pending row that the run itself had made stale (the row has since been removed).
- Flat timing reads setup -172.3 ps and hold -10.8 ps. Of the project's checks, eight pass and four fail
  (port-register skew at both levels, and IR at 1.25 times at the top and with the levels added).

Commits after a2faad3 take the two late gate enables off their long paths (RTL, commit e8df61f), make the
flow read its SDC after a wire estimate so that its input budgets are sign-off's (commit 53a7942), give the
slice's port registers a clock tree of their own, repair slew once more after hold at global route, let
the top's detailed route run twenty passes (commit f483ad0), and add benches that catch more mutants
(commits 2f6fde4 and 4be9354).

Run S8 took the slice through main's flow to its verdict (record "Run S8"). It is SIGNOFF OPEN with 24
checks passing, port-register skew now among them (38.9 ps against 45.5). Only setup -4.7 ps on one path,
hold -2.4 ps on two, clock-pin slew 70.2 ps on 6 pins and 10 signal pins at most 1% over the slew limit are
left open. Its views have been placed at the top (run T17, placement only).

The coverage figures are from ``make ci`` on a clean checkout of commit 4be9354. Timing is at SS (0.63 V,
100 C) in the ``func`` mode.

Figures before the current runs
-------------------------------

The README gives each target's figure from the latest run. These are the figures that came before, and
the detail behind some of the current ones.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - figures
   * - core clock
     - Slice: S7 -17.7 ps on 9 SRAM inputs, S8 -4.7 ps on one path. Top: T10 -97.7 ps, T16 -151.8 ps on 548
       endpoints (the command queue's write data into slice T1, behind a delay cell and a long net at 424 ps
       of slew) and outputs -7.7 ps. Flat timing on T16 -172.3 ps, on the same paths.
   * - hold
     - Slice: S7 -18.5 ps on 182 inputs, S8 -2.4 ps at FF on 2 inputs. Top: T10 -117.9 ps in ``shift``, T16
       -10.8 ps at FF and -6.5 ps at TT (``hwdata``, 3 endpoints) in every mode and +5.8 ps at SS. Flat timing
       on T16 -10.8 ps.
   * - eviction beats per 1000 cycles
     - 1000 at seed 1 before the bench's power-up was mended, 958 to 999 at most other seeds, 981 at seed 1
       since (commit a925fd5).
   * - port-register skew
     - Sign-off on the slice: S7 56.3 ps, S8 38.9 ps against 45.5 (passes). The project's check on the
       slice, from the mean against 30 ps: S7 45.0 ps, S8 30.8 ps. Top (T16): 140.7 ps on ``clk`` against 45.5
       and 129.7 ps against 125 on ``hclk`` in sign-off, 157.2 ps in the project's check.
   * - layers
     - The slice routes on M2 to M6 with no router marker, and sign-off's routing, LVS and kit DRC pass (S7,
       S8). The top routes on M2 to M7 with nothing above. T10 had 2,917 router markers, 110 LVS shorts and
       300 kit DRC markers. T16 has 85, 8 (one VDD to VSS through two signal nets) and 6, all at the 74
       markers that the router left after six passes.
   * - static IR drop
     - Slice 0.199% at 1.25 times (estimate; sign-off 0.159% at peak). Top sign-off on T16 at peak VSS 4.01%
       and VDD 3.97% against 1.8%, inside the slices, where T12's IR check alone on the same grid read 1.37%
       and 1.40%. 5.007% at 1.25 times, 5.206% with the slice's drop added (estimates).
   * - clock-pin slew
     - Slice: S7 58.4 ps (passed), S8 70.2 ps at TT on 6 of 12,296 pins. Top: T10 328.5 ps on 300 pins, T16
       108.9 ps at TT on 111 of 12,322 pins.
   * - cells
     - 50,821 in the slice (``ALLOC_ENTRIES`` 8) and 42,679 at the top at synthesis (commit 0623d6e, runs S7
       and T16), 50,832 and 42,766 at commit e8df61f. Both pass the size check (1.5 times, buffers aside).
   * - mutants
     - The slice's draws are 28 of 30 and 18 of 20 with the slice-level bench, and 26 and 17 by the top's
       bench alone, which is what binds at a release.

Closed
------

- Specification, interface, integration notes and the design review table, the two protocol models, the
  reference model, a self-checking bench of eleven runs written from the specification, and a slice-level
  bench (two seeds) that drives a slice through its own ports, idle outputs and resets included, for the
  mutation and coverage checks. All pass at both levels.
- Full RTL of both levels at full size, frozen as of commit b190a00 with four later changes, each for a
  report or a failing run (Specification, "Outline at RTL freeze"): the slot check and completed stripes;
  the slice's ``drn_pop`` and write data registered on entry (commit 9690793); the command queue's write
  data and the slices' page check clocked without a gate (commit 0623d6e, for T12's routed setup misses);
  and the drain port's gate opened by the engine's aligned pop and the slice drain's output gate reset from
  a register beside it (commit e8df61f, for T15's and S6's worst setup paths; bench, coverage and mutants
  pass at both levels).
- ``make signoff`` from a clean checkout, end to end (commit a2faad3, runs S7 and T16): both levels from RTL
  to GDS, ``signoff run --record`` on each, flat timing and the project's checks in 518.5 minutes of run time
  on thirteen threads (record "Run T16 judged"). The make fails at its end, as it must while verdicts and
  checks fail.
- The slice's port registers on a clock tree of their own (commit f483ad0, run S8). Sign-off's
  port-register skew passes (38.9 ps at SS against 45.5, S7 56.3), and S8's detailed route ends with no
  marker after eight passes.
- The slice built by ``make signoff`` from a clean checkout (run S7, commit a2faad3, 131.5 minutes on
  thirteen threads from RTL to its verdict; run S6, commit cb6332a, 159 minutes on seven). The detailed
  route ends with no marker, and sign-off's routing, LVS, DRC, IR, clock-pin slew (58.4 ps), power (78.00
  mW), gate-level simulation and the port-buffer items pass. Its figures are in runs/signoff.csv.
- The flow's stages after the tree estimate wires before they read the SDC (commit 53a7942). Read without
  them, the port budgets counted from a register about 40 ps after the mean, so S4 to S7 repaired input
  hold against easier budgets than sign-off's. On S7's tree database the flow now reads the input hold
  misses that sign-off reads.
- The slice routed to GDS at this RTL and judged by a whole ``signoff run`` each (runs S4 and S5):
  equivalence, RTL, structure, crossings, placement, macros, power grid, power (76.92 and 77.90 mW on the
  workload), IR (0.16% at most), the kit's DRC deck, corners, parasitics, SDC, exceptions and gate-level
  simulation (22 of 22 runs, BIST among them) pass in both. The slice's timing views for the top were written one corner a
  session from S4's layout.
- The top's global route without overflow (runs T9 to T12), after the drain stage and the read join were
  taken out of placement regions whose edges held T7's overflow (probe G4, runs/congestion_top.png).
- The top routed to GDS and judged by a whole ``signoff run`` in ``make signoff`` (run T16, 200 minutes):
  size, design, structure, equivalence, bench, coverage, gate-level simulation (22 of 22), mutants, RTL,
  placement, crossings, power grid, power (391.1 mW), parasitics, corners, macros, constrained, exceptions
  and SDC pass. Its figures are in runs/signoff.csv.
- The top routed to GDS and judged by a whole ``signoff run`` (run T10): size, design, bench, coverage,
  mutants, equivalence with its synthesized netlist and with the RTL, gate-level simulation (22 of 22 runs
  on the final netlist, BIST among them), placement, macros, power grid, power (384.8 mW for the whole top
  on the workload), parasitics, corners, SDC, constrained and exceptions pass. Crossings and structure pass
  with the entries of commit d6a1be4 (run on T10's netlist).
- Flat timing across the hierarchy (``make flat-timing``, ``flow/sta/flat_timing.tcl``) runs on T16 and S7
  (and on T10 and S4) in every mode at the slow and fast corners, with every extraction name matched. It
  fails on any unmatched name (seen on S5's extraction against S4's netlist).
- The top's port stages no longer crowd the notch's inner corner (runs T13 to T15). Their cells are spread
  over their regions by rank and their port buffers placed with them. The densest 10 um square there fell
  from 86% to 51% of cell area at placement, and T15's global route has no overflow.
- Hold at the top's global route (runs T11 and T12). With the clock gates moved ahead on the tree by their
  own latency, the scan chains stitched gate by gate and the directory SRAMs on the register tree, the
  delay cells after the tree fell from 15,451 (T10) to 5,611 (T11).
- The project's own checks (``make checks``), each failing on its spoiled input (``make checks-selftest``).
  In ``make signoff`` on S7 and T16, scan shift (8 chains in the slice, 41 at the top), the four-state reset
  run, SLVT share (4.53% and 4.67%), slice utilization (53.98%), channels (10.37 um) and the slice's IR at
  1.25 times (0.199%) pass. Port-register skew (45.0 ps in the slice, 157.2 ps at the top, against 30) and
  IR at 1.25 times at the top (5.007%) and with the levels added (5.206%) fail. On S8 the slice's
  port-register check reads 30.8 ps and still fails.
- ``make ci`` passes on clean checkouts with an empty HOME: commit c08e3b7 (9 steps passed, 0 failed, in 27
  minutes on 15 cores), commits f88de50, 7ed2563 and 444480a (9 passed, 0 failed each), commit 1a74070 (9
  passed, 0 failed, 26 minutes on four threads), commit c16833f (9 passed, 0 failed, 26 minutes on eight
  threads), commits fa806ec and fd9a59e (9 passed, 0 failed, 28 and 29 minutes on six threads), commit
  2f6fde4 (9 passed, 0 failed, 35 minutes on four threads beside the detailed route of run T16), commit
  f483ad0 (9 passed, 0 failed, 36 minutes on four threads beside T16's sign-off) and commit 4be9354 (9
  passed, 0 failed, 26 minutes on three threads beside S8's detailed route). The commits after it up to
  daad10a change only the README, the records, the pending list and the locked outline goals.

Open
----

Each of these is also a row in signoff/pending.

- The slice's three open checks (run S8): setup -4.7 ps at SS on one path (a read-stream register into an
  SRAM's write data), hold -2.4 ps at FF on two inputs (``chk_valid``), clock-pin slew 70.2 ps at TT on 6
  pins of one drain FIFO's gated subtree, and 10 pins over the 320 ps signal slew limit at SS (322.5 ps
  worst), 38 at FF. The project's port-register check reads 30.8 ps against 30. The ECO stage
  (``flow/pnr/eco.tcl``, ``make eco-slice``, kept out of the chain) failed in its detailed route on S4's
  routed database (1.9 million markers, broken connectivity, a segmentation fault) and has not run since.
- Eviction throughput. The workload run at seed 1 measures 981 beats per 1,000 cycles against 1000 once the
  bench's power-up was mended, with 30 of 32 page slots staged at its peak (record "Eviction throughput").
- The top's open checks (run T16):

  - routing (85 markers in sign-off's router check), LVS (8 shorts, one of them VDD to VSS through two of
    T1's input nets that step through M6 over T0's west edge) and the kit's DRC (6 markers), all at the 74
    markers that the router left when its bound of six passes stopped it. Its last passes took one to two
    minutes, and the bound is twenty since commit f483ad0 (record "Where T16's shorts and DRC markers
    lie").
  - setup -151.8 ps (548 endpoints, the command queue's write data into slice T1) and outputs -7.7 ps.
  - hold -10.8 ps at FF and -6.5 ps at TT on ``hwdata``.
  - IR 4.01% on VSS and 3.97% on VDD against 1.8%, inside the slices. T12's IR check alone read 1.4% on
    the same grid with S5's views, and the difference has not been looked into.
  - port-register skew 140.7 ps on ``clk`` against 45.5 and 129.7 ps on ``hclk`` against 125, and clock-pin
    slew 108.9 ps on 111 pins.
  - 604 pins over the signal slew limit, which the global route's repairs left after their delay cells (a
    second slew repair has run since commit f483ad0).
  - the slice's verdict (levels) and the throughput goal.

- Flat timing on T16 and S7: setup -172.3 ps at slow (the command queue's write data into T1's
  ``wr_data_r``, through T1's own input delay cells), hold -10.8 ps at fast in every mode (``hwdata``).
- Run T15 (flow of commit 8c4cf12): setup -34.5 ps and hold -73.9 ps at global route on ``ev_page`` inputs,
  which the endpoint-pin step of commit 3dc1e0b mended in T16.
- Runs T11 and T12. T11's detailed route was killed for memory while the top's sign-off ran beside it. T12
  (the channel grid, gate enables judged on the built tree's budgets) met hold at global route and on its
  routed database (+18.3 ps at SS, +8.1 ps at FF, the flow's own extraction), with setup -105.5 ps at
  global route (paths carrying delay cells that hold repair on placement estimates let in) and -150.0 ps
  routed (top registers behind gates that stayed late, into slices T1 and B1). Its detailed route, bounded
  at six passes, left 6,641 markers at the notch's inner corner (T10: 2,959), where the port stages had
  piled up (mended at placement since). The command queue's line and skid gates cannot move ahead without
  breaking their enables' setup, so its line registers still come about 190 ps after the mean. Only its
  write data to the slices is ungated now.

Known weaknesses
----------------

- A layout chain from an empty build does not repeat on another machine: S16 repeated S15 up to the tree
  (the top placed on its early views repeats T22 to the digit), but its router's first pass read 26,750
  markers against 26,420, and from there on it is a layout of its own. A slice built again is therefore
  judged again by sign-off before the top relies on it; S14's and S15's verdicts are for their own builds.
- S16's first ECO pass stopped once on ``DRT-1231`` and its second route attempt ended at 124 markers,
  unchanged over its last seven passes; the second ECO pass routes those nets again (record "Run S16").
- The ECO stage's overlap check puts a resized cell back as it was, so the repair that sized it is lost,
  and its hold recheck takes out hold cells that cost setup, which leaves their endpoints short of hold.
  Both are reported in the stage's log and show in its last timing report; neither has yet run at the top.
- The slice's detailed route converges slowly in its last passes and is bounded at 15 passes. S3 took 130
  minutes on twelve threads and left 87 markers, in two places (the middle lane channel's mouth above the
  SRAMs and the control strip beside the map). With the A1 adjustments S4 took 112 minutes on ten threads
  and left 4 markers, in the same two places. S5, with 2,688 more hold buffers and 252 more clock nets,
  took 100 minutes on seven threads and left 108, all beside the map.
- The top's hold repair: 15,451 delay cells at the tree in T10, most in front of the command queue's gated
  lines, which the tree, built without insertion-delay balancing, reaches about 200 ps after the ungated
  registers. There were 5,611 in T11 once the other gates moved ahead and the chains were stitched gate by
  gate. In T10 the first repair stopped early (``RSZ-0064``) and a second call closed SS hold with 19
  buffers. Why the first stops is not known.
- One detailed route of the top (about 23 GB) and a sign-off run of the top (about 24 GB) do not fit
  together in the machine's 47 GB. T11's route was killed for memory.
- The slice's clock gates are not moved ahead as the top's are. The tree builder meets their subtrees by
  delaying the ungated one by about 60 ps. Since S8 the port registers have a tree of their own beside it,
  whose leaves still spread over 54 ps (the project's check reads 30.8 ps against 30).
- The hold repair keeps 35 ps of setup slack (commit cb6332a), so a net that feeds a hold-critical and a
  setup-critical register is left short of hold (T15's ``ev_page`` inputs).
- Until commit 53a7942 the flow's input budgets differed from sign-off's by about 40 ps (S7: input hold
  +9.2 ps in the flow's report, -18.5 ps in sign-off). With the corrected order S8's flow read hold +1.9 ps
  at fast and sign-off -2.4 ps.
- Two attempts to feed the slice's port registers from taps nearer the mean, tried on S7's tree database
  (each group on a buffer of its own, and the mostly-port leaves one level higher), loaded the tree's upper
  nets and made port registers later (to 476 and 434 ps against a mean of 340). Neither was kept (record
  "Why the port registers are late").
- Mutants that survive the benches. Slice mutant 10 (the merge write register's gate enabled in every
  cycle) changes the register only when a merge waits on a count of 7, which needs seven read claims of one
  bank group in a row. The hub's go spacing keeps the read stream to two, and SBY proves both steps
  (``write_gate_enable``, ``read_claim_spacing``). Top mutants 8, 13, 102 and 106 are proved by SBY to change
  nothing that the interface defines at the ports. Top mutants 22, 90 and 91 are caught by formal checks of
  the specification's rules: 22 releases the core reset through one flop, 90 lets a seal or release queued
  with no other event reach its slice up to four cycles early (``command_queue_age``), and 91 ends a
  supersede record before its delivery, which the start record of the same page hides at the ports
  (``kill_record``). None of the three has a port-equality proof, and sign-off still counts 90, 91 and 22
  and slice 10 as survivors, since it counts only the benches. ``tb/formal/run.py`` runs every proof and
  check (14 runs, all as expected, 12.3 minutes on one thread at commit c954b85); each is also run on a
  spoiled design and seen to fail.
- The bench holds ``ev_ready`` and ``lk_ready`` to the interface's window (the same edge, 258 to 270 cycles
  after the first clk edge with ``rst_n`` high); every reset rises at 260. Flushes and idle closes that meet
  a completing page are exercised by ``+test=close_traffic``, whose model settles such a page from
  ALLOC_COUNT; it handles one completing page per close window, and a page re-evicted while its stripe
  closes is flagged, not modelled.
- The BIST select's gap is asserted in the SRAM wrappers (at least 4 cycles each side of every BIST access,
  in every bench run); the select's paths are still timed only in ``shift``.
- Weaknesses of the repair at commit c7867cc, found while making it and not covered by a test: an ignored
  program result still restarts the 16-cycle quiet count behind STATUS.CORE_IDLE; a core reset that cuts a
  BIST_CTRL.START write leaves the old DONE on the AHB side even if the core had accepted the start, and a
  run that ends within a few cycles of a core reset loses its result in the crossing (DONE stays 0); a
  flush pending across a long stripe close could close the next page's one-page stripe if the directory
  took several slow grants. The slot check's share of the lookup repair (Design review, C11) is not reached at
  the ports, so only the lookup's share has a failing-then-passing run. The case that catches mutant 107
  misses it with a chance of about 1 in 128.
- The ECO stage's margins are its own targets (setup +3.1 ps, hold +4.5 ps on S8E). The final stage's own
  timing report reads the slice's inputs 28 ps tighter than sign-off, since it picks the budgets' reference
  register on placement estimates with both corners loaded. Rerouting the nets of the routing stage's last
  markers ran on S9 (305 markers to none) and on T19. The retry on ``DRT-1231`` first ran on T21's routed
  top: each attempt that stops on a pin without access starts the whole route again with that pin's net
  destroyed, and T21's first two attempts stopped on two scan-enable pins that the stage had not touched
  (``u_command_queue/wr_data[107]_reg/SE`` after 5 minutes, ``u_lookup/join_data[291]_reg/SE`` after 31),
  which leaves the stage's last attempt (of three) to route all 1,807 nets (record "Run T21, routed"). On the top
  (T19) the stage made timing worse (-196.2 to -2,541.8 ps on the flow's figures): a net it made reads
  150 fF, with routed segments far from its two pins (record "Run T19"). The slice's port-leaf sizing
  (commit d051b33) has run only to its sizing step.
- The ECO stage judges its own changes on estimated wires, and a clock leaf on a resistive net read 24 ps
  slower once the net feeding it was routed (run S13). The slice now runs the stage a second time on the
  extraction of the first pass's result (run S14); the top runs it once. Each pass's route walks the whole
  slice whatever it changed: S14's second pass routed 8 nets in 54.2 minutes (peak 32.8 GB), which does not
  fit beside a detailed route of the top in the machine's 47 GB.
- S8E was placed, routed and repaired with the slice's input min budgets at 0 ps and signed off with
  40 ps; S9 is the first slice built with 40 ps. No top run has used S9's views: T18 used S8's, T19 S8E's.
  S9's global route ran on a copy of ``global_route.tcl`` that held the top's region adjustment (a no-op at
  the slice), since reverted, so a ``make`` of the slice starts again at its global route.
- Runs T18's and T19's stages after placement (T19's after the tree) were started by hand with the make
  rules' environment, because ``make`` would first have rebuilt the slice after a change to a shared script,
  or, in T19, restarted the top after its settings changed. T18's sign-off ran seven checks only; T19's
  placement logs were overwritten by the restarted make.
- The top's sign-off runs one OpenROAD job at a time, because the sign-off command admits a job by an
  estimate of 60 bytes for each byte of the database and the top's final database holds 2.5 million filler
  cells (755 MB; 201 MB before fill). Filling with decap cells, which are up to eleven times wider, would
  shrink it; decaps bring M1 shapes, so they must go in before detailed routing, which has not been tried.
- Both throughput changes proposed failed their reviews: an old-line register per bank group (three
  blocking findings) and the hub's refusal with a new bank order (one blocking finding, the slice's frozen
  area, and six must-fix); the refusal alone reached 999 at seed 1 in a probe build only.
- The tree stages search their taps three times in nearly the same lines (slices and gates in
  ``flow/pnr/cts_top.tcl``, SRAMs in ``flow/pnr/cts.tcl``), which ``duplicates`` flags. They are left as
  run, since runs T11 and T12 used them.
- The search for port registers stands in four places: the tree stages (``cts.tcl``, ``cts_top.tcl``),
  the ECO stage's port-leaf sizing (``eco.tcl``) and the project's check (``checks/port_skew.tcl``). The
  check keeps its own copy on purpose, so that it shares no code with the flow it judges; the three flow
  copies differ in which clocks they keep and are left as run.
- ``insert_buffer -load_pins`` on an output port inserts nothing (``RSZ-3015``, a warning only). The ECO
  stage's port buffers never existed, and the placement stage now builds them in the database.
- This global router closes every layer over a block, M7 included, whatever the block's abstract says. The
  top's global-route stage reads the slices as cells for each call (record "Top clock tree and global
  route"). The detailed router reads the abstract itself.
- The top's general mutation draw catches exactly its bar (26 of 30) by the design's own bench. The second
  stuck-bit run, which catches one more, is an extra bench, which a release does not count.
- S8's tree and global-route databases were kept, with their files' dates moved forward, across a change
  to a comment in ``flow/pnr/cts.tcl`` (commit f483ad0) that would have rebuilt them. The stage's commands
  are the same, and a clean checkout rebuilds them.
- A run of single-line reads from one slice returns one beat per four cycles.
- Four write-throughs behind a refill of their page in one bank group can take all its credits and stop the
  command stream for up to about 1,000 cycles (record "Eviction throughput").
- Verilator 5.046 dropped a null compare ANDed with a negated bit in the bench's drivers. The bench is
  written around it.
- The slice is twice its cell estimate and the top two and a half times. Nothing was padded or cut.
- The write data of each slice (576 registers) is clocked every cycle since commit 9690793, which raises
  idle clock power. Peak power is about the same, since writes arrive in most cycles at full rate.
- The bench's IRQ_STATUS case in ``+test=ahb`` (Design review, C22) has one FIFO_EMPTY_STALL event to
  watch, since the bit is set once per stall, so after the first access that clears it every later check
  of the case fails too, and only the first failing check names the access at fault. Each of its checks
  but the first read was seen to fail first on a build whose fault clears the bit at that access alone
  (a write to IRQ_ENABLE, a write to STATUS, a second read of IRQ_STATUS with 1s left on ``hwdata``, a
  directory read at offset 0x20); those builds are not kept. The first read forms its data before any
  clear can land, so it cannot show one. Only bit 2 is watched: a fault that clears PROGRAM_FAIL or
  BIST_DONE alone at such an access is not aimed at.
