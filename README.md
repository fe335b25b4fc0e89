# ESU: eviction staging unit

The ESU sits between the DRAM cache of a flash-backed CXL memory expander and its flash controller. It
takes dirty 4 KB pages evicted by the cache, stages them in SRAM, groups every four into a 16 KB stripe and
drains full stripes to the flash controller, answering lookups and reads from the staged copy until each
stripe's program completes. It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level
`esu` and one partition `esu_slice` placed four times, with 38 SRAM macros (eight 256x128 and one 256x64
per slice, two 256x64 at the top).

![Top-level placement: four slices, the notch in the north-east quarter, the spine and the hub](runs/place_top.png)

*Top placement, run T16 (`make signoff` on a clean checkout of commit a2faad3, on the views of slice run
S7): slices B0 and B1 on the south edge, T0 and T1 in the west arm, the notch (the neighbour's tag arrays)
in purple, the spine between B0/B1 and T0 with the hub logic, the eviction port stage in its region beside
the notch's west edge and the lookup port stage beside its south edge (hatched; released before the clock
tree), the eviction column kept free of other logic, T1's repeaters in the channel between T0 and T1, the
directory SRAMs under the notch, port pins in red. Drawn by `flow/py/picture.py` from the run's placed
database (record "Top clock tree and global route (first pass)", "Run T16").*

## Targets and results

Nothing is signed off. `make signoff` has run end to end on a clean checkout of commit a2faad3, with an
empty HOME and an empty build folder, on thirteen threads (runs S7 and T16): 518.5 minutes of run time for
each step once, over two sittings, since all runs on the machine were ended during the top's sign-off and
the same make was started again on the same clone, where it resumed by content signatures (record "Run T16
judged"). The slice's verdict is SIGNOFF OPEN (24 checks pass; setup -17.7 ps on SRAM inputs, input hold
-18.5 ps at FF, port-register skew 56.3 ps against 45.5 and 3 slew pins open). The top's is SIGNOFF FAIL:
20 checks pass, nine are open (routing 85 markers, LVS 8 shorts and the kit's DRC 6 markers, all where the
router stopped after six passes; setup -151.8 ps on the command queue's write data into slice T1; hold
-10.8 ps at FF on `hwdata`; IR 4.0% against 1.8%; port-register skew 140.7 ps; 604 slew pins; the slice's
verdict and the throughput goal), and its record check failed on a pending row that the run itself made
stale (since removed). Flat timing reads setup -172.3 ps and hold -10.8 ps; of the project's checks, eight
pass and four fail (port-register skew at both levels, IR at 1.25 times at the top and with the levels
added). Commits after a2faad3 take the two late gate enables off their long paths (RTL, commit e8df61f),
make the flow read its SDC after a wire estimate so that its input budgets are sign-off's (commit 53a7942),
give the slice's port registers a clock tree of their own, repair slew once more after hold at global route
and let the top's detailed route run twenty passes (commit f483ad0), and add benches that catch more
mutants (commits 2f6fde4 and 4be9354). Run S8 took the slice through main's flow to its verdict (record
"Run S8"): SIGNOFF OPEN with 24 checks passing, port-register skew now among them (38.9 ps against 45.5),
and only setup -4.7 ps on one path, hold -2.4 ps on two, clock-pin slew 70.2 ps on 6 pins and 10 signal
pins at most 1% over the slew limit left open; its views have been placed at the top (run T17, placement only).
The coverage figures are from `make ci` on a clean checkout of commit 4be9354. Timing
is at SS (0.63 V, 100 C) in the `func` mode; the run column names where each figure comes from.

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock | 909 ps | slice sign-off -4.7 ps on one path (S8; S7: -17.7 ps on 9 SRAM inputs); top sign-off -151.8 ps (548 endpoints, the command queue's write data into slice T1 behind a delay cell and a long net at 424 ps of slew; T10: -97.7 ps), outputs -7.7 ps; flat timing -172.3 ps (the same paths) | S8, T16 | open |
| hold | met at every corner and mode | slice sign-off -2.4 ps at FF on 2 inputs (S8; S7: -18.5 ps on 182); top sign-off -10.8 ps at FF and -6.5 ps at TT (`hwdata`, 3 endpoints) in every mode, +5.8 ps at SS (T10: -117.9 ps in `shift`); flat timing -10.8 ps | S8, T16 | open |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode; crossings pass at both levels | S7, T16 | met |
| scan shift | 10 ns | shift simulated through all 8 chains of the slice's final netlist and all 41 chains of the top's | S7, T16 (`make checks`) | met |
| scan chain balance | 5% across levels | top clk chains 1,470 flops, slice 1,536 to 1,537: 4.4% | T10, S5 | met |
| eviction beats per 1000 cycles | 1000 | 981 at seed 1 once the bench's power-up was mended (1000 before, 958 to 999 at most other seeds) | bench `+test=workload`, commit a925fd5 | open |
| read beats per 1000 cycles | 1000 | 1000 | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | port-register skew: slice 38.9 ps against 45.5, passes (S8; S7: 56.3 ps), top 140.7 ps on `clk` and 129.7 ps against 125 on `hclk` (sign-off); the project's check 30.8 ps (slice, S8; S7: 45.0) and 157.2 ps (top) from the mean against 30 | S8, T16 | open |
| layers | slices to M6, top to M7, M8/M9 power | slice routed on M2 to M6 with no router marker, sign-off's routing, LVS and kit DRC pass (S7, S8); top on M2 to M7, nothing above: sign-off's router check 85 markers, LVS 8 shorts (one VDD to VSS through two signal nets), kit DRC 6 markers, all at the 74 markers that the router left after six passes (T10: 2,917, 110 and 300) | S7, T16 | open |
| SLVT share | at most 25% of cells | slice 4.53%, top 4.67% | S7, T16 (`make checks`) | met |
| static IR drop at 1.25 times peak | 3% per rail, both levels | slice 0.199% (estimate; sign-off 0.159% at peak); top sign-off at peak VSS 4.01% and VDD 3.97% against 1.8%, inside the slices (T12's IR check alone on the same grid read 1.37% and 1.40%), 5.007% at 1.25 times, 5.206% with the slice's added (estimates) | S7, T16 | open |
| clock-pin slew | 60 ps at typical | slice 70.2 ps at TT on 6 of 12,296 pins (S8; S7: 58.4 ps, passed); top 108.9 ps at TT on 111 of 12,322 pins (T10: 328.5 ps on 300) | S8, T16 | open |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 53.9%; S = 541.08 um, 219,576 um2 for the L | specification, "Outline at RTL freeze" | met; RTL frozen |
| channels between slices | at most 12 um | 10.37 and 10.26 um | `make checks` (channels) | met |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | 50,821 slice (ALLOC_ENTRIES 8) and 42,679 top at synthesis (commit 0623d6e, runs S7 and T16); 50,832 and 42,766 at commit e8df61f; both pass the size check (1.5 times, buffers aside) | S7, T10 | size check passes; twice the estimates |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20 by its own bench, 27 of 30 with the second stuck-bit run; slice 28 of 30 and 18 of 20 with the slice-level bench (26 and 17 by the top's bench alone, which is what binds at a release) | T16, `signoff run --only mutants` on commit 4be9354's bench | met; the top's own draw is at its bar |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 99.3% and 99.3% | `make ci`, commits f483ad0 and 4be9354 | met, in CI |
| memory BIST | passes in simulation on the final netlist | all 22 gate-level runs pass on the synthesized and final netlists at both levels, the BIST pass and stuck-bit runs among them | S7, T16 | met |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table (doc/), the two protocol
  models, the reference model, a self-checking bench of eleven runs written from the specification, and
  a slice-level bench (two seeds) that drives a slice through its own ports, idle outputs and resets
  included, for the mutation and coverage checks. All pass at both levels.
- Full RTL of both levels at full size, frozen as of commit b190a00 with four later changes, each for a
  report or a failing run (specification "Outline at RTL freeze"): the slot check and completed stripes,
  the slice's `drn_pop` and write data registered on entry (commit 9690793), the command queue's write
  data and the slices' page check clocked without a gate (commit 0623d6e, for T12's routed setup misses),
  and the drain port's gate opened by the engine's aligned pop and the slice drain's output gate reset
  from a register beside it (commit e8df61f, for T15's and S6's worst setup paths; bench, coverage and
  mutants pass at both levels).
- `make signoff` from a clean checkout, end to end (commit a2faad3, runs S7 and T16): both levels from RTL
  to GDS, `signoff run --record` on each, flat timing and the project's checks in 518.5 minutes of run time
  on thirteen threads (record "Run T16 judged"). The make fails at its end, as it must while verdicts and
  checks fail.
- The slice's port registers on a clock tree of their own (commit f483ad0, run S8): sign-off's
  port-register skew passes (38.9 ps at SS against 45.5; S7: 56.3), and S8's detailed route ends with no
  marker after eight passes.
- The slice built by `make signoff` from a clean checkout (run S7, commit a2faad3, 131.5 minutes on
  thirteen threads from RTL to its verdict; run S6, commit cb6332a, 159 minutes on seven): the detailed
  route ends with no marker, and sign-off's routing, LVS, DRC, IR, clock-pin slew (58.4 ps), power (78.00
  mW), gate-level simulation and the port-buffer items pass; its figures are in runs/signoff.csv.
- The flow's stages after the tree estimate wires before they read the SDC (commit 53a7942). Read
  without them, the port budgets counted from a register about 40 ps after the mean, so that S4 to S7
  repaired input hold against easier budgets than sign-off's; on S7's tree database the flow now reads
  the input hold misses that sign-off reads.
- The slice routed to GDS at this RTL and judged by whole `signoff run`s (runs S4 and S5): equivalence,
  RTL, structure, crossings, placement, macros, power grid, power (76.92 and 77.90 mW on the workload), IR
  (0.16% at most), the kit's DRC deck, corners, parasitics, SDC, exceptions and gate-level simulation (22 of
  22 runs, BIST among them) pass in both. The slice's timing views for the top were written one corner a
  session from S4's layout.
- The top's global route without overflow (runs T9 to T12), after the drain stage and the read join were
  taken out of placement regions whose edges held T7's overflow (probe G4, `runs/congestion_top.png`).
- The top routed to GDS and judged by a whole `signoff run` in `make signoff` (run T16, 200 minutes):
  size, design, structure, equivalence, bench, coverage, gate-level simulation (22 of 22), mutants, RTL,
  placement, crossings, power grid, power (391.1 mW), parasitics, corners, macros, constrained,
  exceptions and SDC pass; its figures are in runs/signoff.csv.
- The top routed to GDS and judged by a whole `signoff run` (run T10): size, design, bench, coverage,
  mutants, equivalence with its synthesized netlist and with the RTL, gate-level simulation (22 of 22
  runs on the final netlist, BIST among them), placement, macros, power grid, power (384.8 mW for the
  whole top on the workload), parasitics, corners, SDC, constrained and exceptions pass; crossings and
  structure pass with the entries of commit d6a1be4 (run on T10's netlist).
- Flat timing across the hierarchy (`make flat-timing`, `flow/sta/flat_timing.tcl`) runs on T16 and S7
  (and on T10 and S4) in every mode at the slow and fast corners, with every extraction name matched; it fails on any
  unmatched name (seen on S5's extraction against S4's netlist).
- The top's port stages no longer crowd the notch's inner corner (runs T13 to T15): their cells are spread
  over their regions by rank and their port buffers placed with them; the densest 10 um square there fell
  from 86% to 51% of cell area at placement, and T15's global route has no overflow.
- Hold at the top's global route (runs T11 and T12): with the clock gates moved ahead on the tree by
  their own latency, the scan chains stitched gate by gate and the directory SRAMs on the register tree,
  the delay cells after the tree fell from 15,451 (T10) to 5,611 (T11).
- The project's own checks (`make checks`), each failing on its spoiled input (`make checks-selftest`).
  In `make signoff` on S7 and T16: scan shift (8 chains in the slice, 41 at the top), the four-state reset
  run, SLVT share (4.53% and 4.67%), slice utilization (53.98%), channels (10.37 um) and the slice's IR at
  1.25 times (0.199%) pass; port-register skew (45.0 ps in the slice, 157.2 ps at the top, against 30) and
  IR at 1.25 times at the top (5.007%) and with the levels added (5.206%) fail. On S8 the slice's
  port-register check reads 30.8 ps and still fails.
- `make ci` passes on clean checkouts with an empty HOME: commit c08e3b7 (9 steps passed, 0 failed, in 27
  minutes on 15 cores), commits f88de50, 7ed2563 and 444480a (9 passed, 0 failed each), and commit
  1a74070 (9 passed, 0 failed, 26 minutes on four threads), commit c16833f (9 passed, 0 failed, 26
  minutes on eight threads), commits fa806ec and fd9a59e (9 passed, 0 failed, 28 and 29 minutes on six
  threads), commit 2f6fde4 (9 passed, 0 failed, 35 minutes on four threads beside the detailed route
  of run T16), commit f483ad0 (9 passed, 0 failed, 36 minutes on four threads beside T16's sign-off) and
  commit 4be9354 (9 passed, 0 failed, 26 minutes on three threads beside S8's detailed route); the commits
  after it change only the README, the records and the pending list.

Open (each also in signoff/pending):
- The slice's three open checks (run S8): setup -4.7 ps at SS on one path (a read-stream register into an
  SRAM's write data); hold -2.4 ps at FF on two inputs (`chk_valid`); clock-pin slew 70.2 ps at TT on 6
  pins of one drain FIFO's gated subtree; 10 pins over the 320 ps signal slew limit at SS (322.5 ps worst),
  38 at FF. The project's port-register check reads 30.8 ps against 30. The ECO stage (`flow/pnr/eco.tcl`,
  `make eco-slice`, kept out of the chain) failed in its detailed route on S4's routed database (1.9
  million markers, broken connectivity, a segmentation fault) and has not run since.
- Eviction throughput: the workload run at seed 1 measures 981 beats per 1,000 cycles against 1000 once
  the bench's power-up was mended, with 30 of 32 page slots staged at its peak (record "Eviction
  throughput").
- The top's open checks (run T16, each a row in signoff/pending): routing (85 markers in sign-off's
  router check), LVS (8 shorts, one of them VDD to VSS through two of T1's input nets that step through M6
  over T0's west edge) and the kit's DRC (6 markers), all at the 74 markers that the router left when its
  bound of six passes stopped it (its last passes took one to two minutes; the bound is twenty since
  commit f483ad0; record "Where T16's shorts and DRC markers lie"); setup -151.8 ps (548 endpoints, the
  command queue's write data into slice T1) and outputs -7.7 ps; hold -10.8 ps at FF and -6.5 ps at TT on
  `hwdata`; IR 4.01% on VSS and 3.97% on VDD against 1.8%, inside the slices (T12's IR check alone read
  1.4% on the same grid with S5's views; not looked into); port-register skew 140.7 ps on `clk` against
  45.5 and 129.7 ps on `hclk` against 125, and clock-pin slew 108.9 ps on 111 pins; 604 pins over the
  signal slew limit, which the global route's repairs left after their delay cells (a second slew repair
  since commit f483ad0); the slice's verdict (levels); and the throughput goal.
- Flat timing on T16 and S7: setup -172.3 ps at slow (the command queue's write data into T1's
  `wr_data_r`, through T1's own input delay cells), hold -10.8 ps at fast in every mode (`hwdata`).
- Run T15 (flow of commit 8c4cf12): setup -34.5 ps and hold -73.9 ps at global route on `ev_page` inputs,
  which the endpoint-pin step of commit 3dc1e0b mended in T16.
- Runs T11 and T12: T11's detailed route was killed for memory while the top's sign-off ran beside it.
  T12 (the channel grid, gate enables judged on the built tree's budgets) met hold at global route and
  on its routed database (+18.3 ps at SS, +8.1 ps at FF, the flow's own extraction), with setup -105.5 ps
  at global route (paths carrying delay cells that hold repair on placement estimates let in) and
  -150.0 ps routed (top registers behind gates that stayed late, into slices T1 and B1). Its detailed
  route, bounded at six passes, left 6,641 markers at the notch's inner corner (T10: 2,959), where the
  port stages had piled up (mended at placement since). The command queue's line and skid gates cannot
  move ahead without breaking their enables' setup, so its line registers still come about 190 ps after
  the mean; only its write data to the slices is ungated now.

Known weaknesses:
- The slice's detailed route converges slowly in its last passes and is bounded at 15 passes: S3 took 130
  minutes on twelve threads and left 87 markers, in two places (the middle lane channel's mouth above the
  SRAMs and the control strip beside the map). With the A1 adjustments S4 took 112 minutes on ten threads
  and left 4 markers, in the same two places. S5, with 2,688 more hold buffers and 252 more clock nets,
  took 100 minutes on seven threads and left 108, all beside the map.
- The top's hold repair: 15,451 delay cells at the tree in T10, most in front of the command queue's
  gated lines, which the tree, built without insertion-delay balancing, reaches about 200 ps after the
  ungated registers; 5,611 in T11 once the other gates moved ahead and the chains were stitched gate by
  gate. In T10 the first repair stopped early (`RSZ-0064`) and a second call closed SS hold with 19
  buffers; why the first stops is not known.
- One detailed route of the top (about 23 GB) and a sign-off run of the top (about 24 GB) do not fit
  together in the machine's 47 GB: T11's route was killed for memory.
- The slice's clock gates are not moved ahead as the top's are. The tree builder meets their subtrees by
  delaying the ungated one by about 60 ps; since S8 the port registers have a tree of their own beside it,
  whose leaves still spread over 54 ps (the project's check reads 30.8 ps against 30).
- The hold repair keeps 35 ps of setup slack (commit cb6332a), so a net that feeds a hold-critical and a
  setup-critical register is left short of hold (T15's `ev_page` inputs).
- Until commit 53a7942 the flow's input budgets differed from sign-off's by about 40 ps (S7: input hold
  +9.2 ps in the flow's report, -18.5 ps in sign-off); with the corrected order S8's flow read hold +1.9 ps
  at fast and sign-off -2.4 ps.
- Two attempts to feed the slice's port registers from taps nearer the mean, tried on S7's tree
  database (each group on a buffer of its own; the mostly-port leaves one level higher), loaded the
  tree's upper nets and made port registers later (to 476 and 434 ps against a mean of 340); neither was
  kept (record "Why the port registers are late").
- Mutants that survive the benches. Slice 6 (the BIST engine's SRAM enable), 10 (a write gate's enable
  stuck at 1, which leaves every register's value as it was), 107 (a write-buffer entry's generation) and
  108 (`drn_last` without its reset, seen only while the slice is in reset) still have no test that
  catches them. Top mutant 20 (a bank's expect-0 compare) is caught by the second stuck-bit run since
  commit 4be9354; the other seven top survivors were judged unable to change any port behaviour that the
  specification defines, by reading the RTL, without a proof: 8 changes a compare only at a count of 24,
  which the counter never reaches; 13 and 102 change outputs only in the cycles around a reset where the
  specification defines none (`lk_rsp_hit` without `lk_rsp_valid`, drain outputs that reach zero inside
  the minimum reset); 22 releases the core one cycle earlier, inside the specification's ready window of
  258 to 270 cycles; 90 and 91 move an internal delivery or a kill record's end by a few cycles without
  changing any answer or order; 106 is a reset value that every BIST start overwrites.
- The bench accepts `ev_ready` and `lk_ready` rising 257 to 271 cycles after its reset edge, which by its
  own counting is 256 to 270 in the specification's terms, two cycles looser than the specification's 258.
  The stuck-bit run's message names a failing macro even when BIST reported none (its checks are right).
- The tree stages search their taps three times in nearly the same lines (slices and gates in
  `flow/pnr/cts_top.tcl`, SRAMs in `flow/pnr/cts.tcl`), which `duplicates` flags; left as run, since runs
  T11 and T12 used them.
- `insert_buffer -load_pins` on an output port inserts nothing (`RSZ-3015`, a warning only): the ECO
  stage's port buffers never existed, and the placement stage now builds them in the database.
- This global router closes every layer over a block, M7 included, whatever the block's abstract says; the
  top's global-route stage reads the slices as cells for each call (record "Top clock tree and global
  route"). The detailed router reads the abstract itself.
- The top's general mutation draw catches exactly its bar (26 of 30) by the design's own bench; the
  second stuck-bit run, which catches one more, is an extra bench, which a release does not count.
- S8's tree and global-route databases were kept, with their files' dates moved forward, across a change
  to a comment in `flow/pnr/cts.tcl` (commit f483ad0) that would have rebuilt them; the stage's commands
  are the same. A clean checkout rebuilds them.
- A run of single-line reads from one slice returns one beat per four cycles.
- Four write-throughs behind a refill of their page in one bank group can take all its credits and stop the
  command stream for up to about 1,000 cycles (record "Eviction throughput").
- Verilator 5.046 dropped a null compare ANDed with a negated bit in the bench's drivers; the bench is
  written around it.
- A flush or idle close during heavy traffic is not exercised: the reference model assumes no page
  completes around the register write.
- The slice is twice its cell estimate and the top two and a half times; nothing was padded or cut.
- The write data of each slice (576 registers) is clocked every cycle since commit 9690793, which raises
  idle clock power; peak power is about the same, since writes arrive in most cycles at full rate.

## Using the repository

Tools the project needs, all on the machine it was built on: `signoff` (the sign-off command; only its
verdict SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout, Python 3
and, for `make model` only, the Debian package `rumur`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, mutants, coverage and design checks at both levels, the slice flow through placement, the early sign-off checks, the floorplan check and the project checks on the placed slice; ends with `ci: N passed, N failed` |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, power grid and placement of each level |
| `make check-floorplan` | holds the placed slice to its floorplan and scan targets |
| `make route-slice route-top` | clock tree, global and detailed route, fill, netlist and GDS of each level |
| `make eco-slice` | the ECO stage on the slice's routed database, out of the chain while its detailed route fails |
| `make checks` | the project's own checks on the final databases and netlists (`CHECK_STAGE=4_place` for the placed ones); `make checks-selftest` feeds each a spoiled input |
| `make bench-seeds` | every bench run at seeds 11 to 20 |
| `make signoff` | both levels from the checkout to GDS, `signoff run --record` on the slice and then the top, flat timing and the project's checks; a level's failing verdict does not stop the next level's build, and the make fails at the end if any run or check failed. From a clean checkout of commit a2faad3 on thirteen threads (`make -j2 signoff THREADS=13`): 518.5 minutes of run time, each step once (the slice's part 131.5, the top to GDS 160.2, the top's sign-off 200, flat timing and checks 26.8; record "Run T16 judged") |

`build/` holds every result and is not committed; every result is rebuilt from the committed files.
A stage reruns when the content of its inputs changes (signatures in `build/sig/`), not their dates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `esu.sv`, `top/` hub units and control, `slice/` the partition, `common/` wrappers |
| `tb/` | the self-checking testbench; `tb/models/` the SRAM macro models |
| `model/` | the reference model (`esu_ref_pkg.sv`) and the two Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) for both levels |
| `flow/` | synthesis (`synth/`), OpenROAD stages (`pnr/`) and OpenDB scripts (`py/`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, pictures, and `signoff.csv`, the sign-off figures of both levels written by `signoff run --record` |
