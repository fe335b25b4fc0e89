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

Nothing is signed off. `make signoff` was started on a clean checkout of commit a2faad3, with an empty
HOME and an empty build folder, on thirteen threads (runs S7 and T16). Its slice part ran from RTL to
the slice's verdict in 131.5 minutes (record "Slice clock tree, routing and first sign-off", "Run S7"): the
detailed route ends with no marker and 24 sign-off checks pass, routing, LVS, the kit's DRC, IR, clock-pin
slew and gate-level simulation among them; setup (-17.7 ps on SRAM inputs), hold on inputs (-18.5 ps at
FF), port-register skew (56.3 ps against 45.5) and 3 pins over the signal slew limit are open, each a row in
signoff/pending. Its top part (run T16, record "Top clock tree and global route (first pass)") routed
globally without overflow (setup -51.7 ps on one endpoint, hold -9.2 ps at FF) and in detail with 74
router violations left after six passes (T12: 6,641), and reached GDS 292 minutes after the start; on its
routed database the flow's own extraction reads setup -151.8 ps (the command queue's write data into
slice T1) and hold -12.0 ps at SS and -26.3 ps at FF. Its sign-off run started at 08:47 and had not
reached its verdict when these figures were written (record "Run T16 judged"): among the items that had
ended, setup reads -151.8 ps (548 endpoints), outputs -7.7 ps, hold -10.8 ps at FF (3 endpoints), LVS 8
shorts (one VDD to VSS), the kit's DRC 6 markers and 604 pins over the slew limit, and 16 items pass. The
whole make has therefore not ended, and the top's last whole sign-off run is still T10 (flow of commits e9481c9 to 4a621ee, on S4's views; record "Run T10 judged"), whose eleven
open checks stand in signoff/pending. Commits after a2faad3 take the two late gate enables off their long paths (RTL, commit
e8df61f), make the flow read its SDC after a wire estimate so that its input budgets are sign-off's (commit
53a7942; S7's flow and sign-off disagreed by about 40 ps on the inputs), and add a slice-level bench to the
mutation and coverage checks (commit 2f6fde4); none of them has been through a routed run yet. The bench,
mutation and coverage figures are from `make ci` on a clean checkout of commit 2f6fde4. Timing is at SS
(0.63 V, 100 C) in the `func` mode; the run column names where each figure comes from.

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock | 909 ps | slice sign-off -17.7 ps (9 endpoints, SRAM inputs on their typical views; S6: -13.5 ps); top sign-off -97.7 ps (279 endpoints, command queue write data into slice T1), outputs -50.4 ps; flat timing -251.3 ps (the same paths); T12 routed -150.0 ps (flow's extraction); T16 at global route -51.7 ps on one endpoint (slice T1 into the drain port's gate enable, taken off the gate since commit e8df61f), routed -151.8 ps (flow's extraction; command queue write data into T1), and the same in T16's sign-off (548 endpoints), outputs -7.7 ps | S7, T10, T12, T16 | open |
| hold | met at every corner and mode | slice sign-off -18.5 ps at FF (182 input endpoints), -10.5 ps at SS; top sign-off -85.1 ps SS, -71.4 ps FF (`hwdata`), -117.9 ps in `shift` at FF (directory BIST into the SRAMs); flat timing the same worst; T16 at global route +30.4 ps SS, -9.2 ps FF (`hwdata`), routed -12.0 ps SS and -26.3 ps FF (flow's extraction); T16's sign-off -10.8 ps at FF, -6.5 ps at TT (`hwdata`, 3 endpoints), met in `shift` at SS | S7, T10, T16 | open |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode; crossings pass at both levels (the top's with the entries of commit d6a1be4, on T10's netlist) | S4, T10 | met |
| scan shift | 10 ns | shift simulated through all 8 chains of the slice's final netlist and all 41 chains of the top's | S7, T10 (`make checks-scan-*`) | met |
| scan chain balance | 5% across levels | top clk chains 1,470 flops, slice 1,536 to 1,537: 4.4% | T10, S5 | met |
| eviction beats per 1000 cycles | 1000 | 981 at seed 1 once the bench's power-up was mended (1000 before, 958 to 999 at most other seeds) | bench `+test=workload`, commit a925fd5 | open |
| read beats per 1000 cycles | 1000 | 1000 | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | port-register skew: slice 56.3 ps against 45.5 (S7; S6: 54.8), top 155.6 ps (sign-off); the project's check 45.0 ps (slice, S7; S5: 77.4) and 238.6 ps (top) from the mean against 30 | S7, T10 | open |
| layers | slices to M6, top to M7, M8/M9 power | slice routed on M2 to M6 with no router marker, sign-off's routing, LVS and kit DRC pass (S6, S7); top on M2 to M7, nothing above: 2,917 router markers (723 shorts) and 300 kit-DRC markers at the notch's inner corner (T10), 6,641 markers there in T12, whose cause (the port stages piled into the corner) T13 to T15 removed at placement; T16: no global-route overflow and 74 router violations after six passes (not yet judged by sign-off) | S7, T10, T12, T16 | open |
| SLVT share | at most 25% of cells | slice 4.53% (S7), top 6.57% (T10, final) | S7, T10 (`make checks-slvt-*`) | met |
| static IR drop at 1.25 times peak | 3% per rail, both levels | slice 0.199% (estimate; S7, sign-off 0.159% at peak); top, with the grid of commit 5f108d4: sign-off 1.40% VDD, 1.37% VSS at peak against 1.8%, 1.756% at 1.25 times, 1.924% with the slice's added (estimates); T10, before that grid: 31.4% on the T0-T1 channel's rows | S7, T12 (`--only ir`), T10 | met at the top's peak and at 1.25 times on T12's ir-only run; no whole sign-off of that grid yet |
| clock-pin slew | 60 ps at typical | slice 58.4 ps at TT, passes (S7; S6: 62.2 ps on 4 pins); top 328.5 ps at TT on 300 of 12,294 pins | S7, T10 | slice met; top open |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 53.9%; S = 541.08 um, 219,576 um2 for the L | specification, "Outline at RTL freeze" | met; RTL frozen |
| channels between slices | at most 12 um | 10.37 and 10.26 um | `make checks` (channels) | met |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | 50,821 slice (ALLOC_ENTRIES 8) and 42,679 top at synthesis (commit 0623d6e, runs S7 and T16); 50,832 and 42,766 at commit e8df61f; both pass the size check (1.5 times, buffers aside) | S7, T10 | size check passes; twice the estimates |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20; slice 28 of 30 and 18 of 20 with the slice-level bench (26 and 17 by the top's bench alone, which is what binds at a release) | `make ci`, commit 2f6fde4 | met; the top's general draw is at its bar |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 99.3% and 99.3% | `make ci`, commit 2f6fde4 | met, in CI |
| memory BIST | passes in simulation on the final netlist | all 22 gate-level runs pass on the synthesized and final netlists at both levels, the BIST pass and stuck-bit runs among them | S7, S6, T10 | met |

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
- The top routed to GDS and judged by a whole `signoff run` (run T10): size, design, bench, coverage,
  mutants, equivalence with its synthesized netlist and with the RTL, gate-level simulation (22 of 22
  runs on the final netlist, BIST among them), placement, macros, power grid, power (384.8 mW for the
  whole top on the workload), parasitics, corners, SDC, constrained and exceptions pass; crossings and
  structure pass with the entries of commit d6a1be4 (run on T10's netlist).
- Flat timing across the hierarchy (`make flat-timing`, `flow/sta/flat_timing.tcl`) runs on T10 and S4
  in every mode at the slow and fast corners, with every extraction name matched; it fails on any
  unmatched name (seen on S5's extraction against S4's netlist).
- The top's port stages no longer crowd the notch's inner corner (runs T13 to T15): their cells are spread
  over their regions by rank and their port buffers placed with them; the densest 10 um square there fell
  from 86% to 51% of cell area at placement, and T15's global route has no overflow.
- Hold at the top's global route (runs T11 and T12): with the clock gates moved ahead on the tree by
  their own latency, the scan chains stitched gate by gate and the directory SRAMs on the register tree,
  the delay cells after the tree fell from 15,451 (T10) to 5,611 (T11).
- The project's own checks (`make checks`), each failing on its spoiled input (`make checks-selftest`).
  On the slice's final database of S7: scan shift (8 chains), SLVT share (4.53%) and IR at 1.25 times
  (0.199%) pass; port-register skew fails (45.0 ps from the mean against 30; S5: 77.4). On the top's (T10): scan shift
  (41 chains), SLVT share (6.57%) and channels (10.37 um) pass; port-register skew (238.6 ps) and IR at
  1.25 times (39.2%) fail; on T12's ir-only sign-off run, IR at 1.25 times passes (1.756%, 1.924% with
  the slice's drop added).
- `make ci` passes on clean checkouts with an empty HOME: commit c08e3b7 (9 steps passed, 0 failed, in 27
  minutes on 15 cores), commits f88de50, 7ed2563 and 444480a (9 passed, 0 failed each), and commit
  1a74070 (9 passed, 0 failed, 26 minutes on four threads), commit c16833f (9 passed, 0 failed, 26
  minutes on eight threads), commits fa806ec and fd9a59e (9 passed, 0 failed, 28 and 29 minutes on six
  threads) and commit 2f6fde4 (9 passed, 0 failed, 35 minutes on four threads beside the detailed route
  of run T16); the commits after it change only the README and the records.

Open (each also in signoff/pending):
- The slice's three open checks (run S7): setup -17.7 ps at SS (9 endpoints, the BIST select and write
  group registers into SRAM inputs, on the SRAMs' typical views); hold -18.5 ps at FF on 182 input
  endpoints (`wr_beat`, `wr_data`), which the flow repaired against budgets about 40 ps easier until
  commit 53a7942; port-register skew 56.3 ps against 45.5 (the ungated registers hang behind two delay
  buffers of the tree; record "Why the port registers are late"); 3 pins over the 320 ps signal slew
  limit (344.1 ps worst). The ECO stage (`flow/pnr/eco.tcl`, `make eco-slice`, kept out of the chain)
  failed in its detailed route on S4's routed database (1.9 million markers, broken connectivity, a
  segmentation fault) and has not run since.
- Eviction throughput: the workload run at seed 1 measures 981 beats per 1,000 cycles against 1000 once
  the bench's power-up was mended, with 30 of 32 page slots staged at its peak (record "Eviction
  throughput").
- The top's eleven open checks (run T10, each a row in signoff/pending): IR 31.4% on VSS and 24.3% on
  VDD against 1.8%, on the rows of the channel between T0 and T1, which the grid had closed to M7 for T1's
  bus turns and fed from one end (the grid of commit 5f108d4 crosses the channel with every second M7
  strap pair; sign-off's IR check alone on T12 passes with 1.37% and 1.40%); 2,917 router markers (723 shorts), 110 LVS shorts and 300 kit-DRC markers, all at the
  notch's inner corner where the eviction and lookup port stages meet; setup -97.7 ps and outputs
  -50.4 ps; hold -85.1 ps at SS and -117.9 ps in `shift`; port-register skew 155.6 ps against 45.5 and
  clock-pin slew 328.5 ps on 300 pins; 243 pins over the signal slew limit (T1's repeater inputs worst)
  and 3 scan outputs without a buffer; the slice's verdict (levels); the throughput goal; and `record`,
  since the top's whole run was started without `--record`.
- Flat timing on T10: setup -251.3 ps (the command queue's write data into slice T1, whose registers
  the views count from its clock pin), hold -85.1 ps at slow and -117.9 ps at fast in `shift` and `bist`.
- Run T16, the top part of the `make signoff` above (RTL of commit 0623d6e, on S7's views): at global
  route, no overflow after 14 rounds, setup -51.7 ps on one endpoint (slice T1 into the drain port's gate
  enable, the path that commit e8df61f removes), hold met at SS with 181 delay cells at endpoint pins
  (commit 3dc1e0b) and -9.2 ps at FF on `hwdata`; 13,068 delay cells from the hold repair at global route.
  Routed: 74 router violations after six passes (89.1 minutes on thirteen threads); the flow's
  extraction reads setup -151.8 ps (TNS -6.5 ns; the command queue's write data into slice T1, through
  a hold delay cell and a buffer that drives its long net in 272 ps) and -83.4 ps on `lk_rd_data`
  outputs, hold -12.0 ps at SS and -26.3 ps at FF. Its sign-off had not reached its verdict when these
  figures were written (setup -151.8 ps, hold -10.8 ps, LVS 8 shorts with one VDD-to-VSS, kit DRC 6
  markers, 604 slew pins among the ended items; record "Run T16 judged"); flat timing and the project's
  checks had not run, and the whole make has not ended.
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
  delaying the ungated one, which carries the port registers, by about 60 ps, hence the slice's
  port-register skew.
- The hold repair keeps 35 ps of setup slack (commit cb6332a), so a net that feeds a hold-critical and a
  setup-critical register is left short of hold (T15's `ev_page` inputs).
- Until commit 53a7942 the flow's input budgets differed from sign-off's by about 40 ps (S7: input hold
  +9.2 ps in the flow's report, -18.5 ps in sign-off); the corrected order has run only to global route
  on S7's tree database, where five input endpoints stay short of hold by up to 6.7 ps, since each delay
  cell there costs setup on the same input path.
- Two attempts to feed the slice's port registers from taps nearer the mean, tried on S7's tree
  database (each group on a buffer of its own; the mostly-port leaves one level higher), loaded the
  tree's upper nets and made port registers later (to 476 and 434 ps against a mean of 340); neither was
  kept (record "Why the port registers are late").
- Mutants that survive the benches, each still without a test that catches it: slice 6 (the BIST
  engine's SRAM enable), 10 (a write gate's enable stuck at 1, which leaves every register's value as it
  was), 107 (a write-buffer entry's generation) and 108 (`drn_last` without its reset, seen only while the
  slice is in reset); top 8, 13, 20, 22, 90, 91, 102 and 106 (listed in `mutants/mutants.csv` of each
  run).
- The tree stages search their taps three times in nearly the same lines (slices and gates in
  `flow/pnr/cts_top.tcl`, SRAMs in `flow/pnr/cts.tcl`), which `duplicates` flags; left as run, since runs
  T11 and T12 used them.
- `insert_buffer -load_pins` on an output port inserts nothing (`RSZ-3015`, a warning only): the ECO
  stage's port buffers never existed, and the placement stage now builds them in the database.
- This global router closes every layer over a block, M7 included, whatever the block's abstract says; the
  top's global-route stage reads the slices as cells for each call (record "Top clock tree and global
  route"). The detailed router reads the abstract itself.
- The top's general mutation draw catches exactly its bar (26 of 30).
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
| `make signoff` | both levels from the checkout to GDS, `signoff run --record` on the slice and then the top, flat timing and the project's checks; a level's failing verdict does not stop the next level's build, and the make fails at the end if any run or check failed. From a clean checkout of commit a2faad3 on thirteen threads (`make -j2 signoff THREADS=13`), the slice's part took 131.5 minutes (run S7) and the top reached GDS after 292 minutes (run T16, its detailed route 89.1 minutes); the top's sign-off had not ended when these figures were written. With T10's sign-off time (155 minutes), the whole make needs about seven and a half hours on this machine |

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
| `runs/` | the table of runs, a record of each run that decided something, pictures, and `signoff.csv`, the slice's sign-off figures written by `signoff run --record` |
