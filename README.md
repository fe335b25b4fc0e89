# ESU: eviction staging unit

The ESU sits between the DRAM cache of a flash-backed CXL memory expander and its flash controller. It
takes dirty 4 KB pages evicted by the cache, stages them in SRAM, groups every four into a 16 KB stripe and
drains full stripes to the flash controller, answering lookups and reads from the staged copy until each
stripe's program completes. It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level
`esu` and one partition `esu_slice` placed four times, with 38 SRAM macros (eight 256x128 and one 256x64
per slice, two 256x64 at the top).

![Top-level placement: four slices, the notch in the north-east quarter, the spine and the hub](runs/place_top.png)

*Top placement, run T10 (flow of commit e9481c9, netlist of commit 9690793, on the views of slice run S4): slices B0 and B1 on
the south edge, T0 and T1 in the west arm, the notch (the neighbour's tag arrays) in purple, the spine
between B0/B1 and T0 with the hub logic, the eviction and lookup port stages hatched at the notch's edges
(their regions are released before the clock tree), the eviction column kept free of logic around its
stage, T1's repeaters in the channel between T0 and T1, port pins in red. Drawn by `flow/py/picture.py`
from the run's placed database (record "Top clock tree and global route", run T10).*

## Targets and results

Nothing is signed off. The slice at this RTL (commit 9690793, inputs registered on entry) has been routed
to GDS and judged by two whole `signoff run`s (record "Slice clock tree, routing and first sign-off"):
run S4 (flow of commit 0b28dec, sign-off in a checkout of commit c3d2017) and run S5 (flow of commit
d62f046, sign-off in a checkout of that commit, SIGNOFF OPEN with 22 checks passed). In both, every check
passes but routing, LVS, slack, clocks and electrical, which are its rows in signoff/pending; the top is
built on S4's views. The top has been routed to GDS and judged once in full: run T10 (flow of commits
e9481c9 to 4a621ee, on S4's views; sign-off in a checkout of commit cd74890, 155 minutes on six cores,
record "Run T10 judged"), with flat timing and the project's checks on it. Its verdict was SIGNOFF FAIL
with 9 checks passed: ten others passed their items but failed on pending rows written before the top
had a layout (rewritten since), `record` had no row for the top, and eleven are open, the grid's IR drop
(31%, on the channel between T0 and T1) and the router's markers at the notch's inner corner the largest.
Runs T11 and T12 followed (records "Run T11" and "Run T12"): the clock gates moved ahead on the tree and
the grid across the T0-T1 channel. T12 (flow of commit ea0fd44) reached GDS with hold met on its routed
database at both corners (flow's own extraction) and setup -150.0 ps, with 6,641 router markers at the
same corner; sign-off's IR check alone passes on it (1.40% against 1.8%); it has no whole sign-off run. The bench,
mutation and coverage figures are from `make ci` on a clean checkout of commit c08e3b7, repeated on commits
f88de50, 7ed2563, 444480a, 1a74070 and c16833f (9 passed, 0 failed). Timing is at SS (0.63 V, 100 C) in the `func`
mode; the run column names where each figure comes from.

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock | 909 ps | slice sign-off -12.3 ps (4 endpoints into SRAM data inputs; S4: -26.7 ps); top sign-off -97.7 ps (279 endpoints, command queue write data into slice T1), outputs -50.4 ps; flat timing -251.3 ps (the same paths into T1's registers); T12 routed -150.0 ps (flow's extraction) | S5, S4, T10, T12 | open |
| hold | met at every corner and mode | slice sign-off -13.8 ps at FF (28 endpoints); top sign-off -85.1 ps SS, -71.4 ps FF (`hwdata`), -117.9 ps in `shift` at FF (directory BIST into the SRAMs); flat timing the same worst; T12 meets hold on its routed database (+18.3 ps SS, +8.1 ps FF, flow's extraction) | S5, T10, T12 | open |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode; crossings pass at both levels (the top's with the entries of commit d6a1be4, on T10's netlist) | S4, T10 | met |
| scan shift | 10 ns | shift simulated through all 8 chains of the slice's final netlist and all 41 chains of the top's | S5, T10 (`make checks-scan-*`) | met |
| scan chain balance | 5% across levels | top clk chains 1,470 flops, slice 1,536 to 1,537: 4.4% | T10, S5 | met |
| eviction beats per 1000 cycles | 1000 | 981 at seed 1 once the bench's power-up was mended (1000 before, 958 to 999 at most other seeds) | bench `+test=workload`, commit a925fd5 | open |
| read beats per 1000 cycles | 1000 | 1000 | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | port-register skew: slice 89.3 ps against 45.5, top 155.6 ps (sign-off); the project's check 77.4 ps (slice) and 238.6 ps (top) from the mean against 30 | S5, T10 | open |
| layers | slices to M6, top to M7, M8/M9 power | slice routed on M2 to M6 (3 router markers in S4, 108 in S5, kit DRC clean); top on M2 to M7, nothing above: 2,917 router markers (723 shorts) and 300 kit-DRC markers, at the notch's inner corner | S4, S5, T10 | open |
| SLVT share | at most 25% of cells | slice 4.37% (S5), top 6.57% (T10, final) | S5, T10 (`make checks-slvt-*`) | met |
| static IR drop at 1.25 times peak | 3% per rail, both levels | slice 0.199% (estimate); top, with the grid of commit 5f108d4: sign-off 1.40% VDD, 1.37% VSS at peak against 1.8%, 1.756% at 1.25 times, 1.924% with the slice's added (estimates); T10, before that grid: 31.4% on the T0-T1 channel's rows | S5, T12 (`--only ir`), T10 | met at the top's peak and at 1.25 times on T12's ir-only run; no whole sign-off of that grid yet |
| clock-pin slew | 60 ps at typical | slice 61.8 ps at TT (23 pins); top 328.5 ps at TT on 300 of 12,294 pins | S5, T10 | open |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 53.9%; S = 541.08 um, 219,576 um2 for the L | specification, "Outline at RTL freeze" | met; RTL frozen |
| channels between slices | at most 12 um | 10.37 and 10.26 um | `make checks` (channels) | met |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | 50,821 slice (ALLOC_ENTRIES 8), 41,872 top at synthesis (T10); both pass the size check (1.5 times, buffers aside) | S4, T5 | size check passes; twice the estimates |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20; slice 27 of 30 and 18 of 20 | `make ci`, commits f562d05 and c08e3b7 | met; the top's general draw is at its bar |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 99.3% and 99.3% | `make ci`, commits f562d05 and c08e3b7 | met, in CI |
| memory BIST | passes in simulation on the final netlist | all 22 gate-level runs pass on the synthesized and final netlists at both levels, the BIST pass and stuck-bit runs among them | S5, S4, T10 | met |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table (doc/), the two protocol
  models, the reference model, and a self-checking bench of eleven runs written from the specification.
  All pass at both levels, with the mutation and coverage checks.
- Full RTL of both levels at full size, frozen as of commit b190a00 with two later changes, each for a
  report or a failing run (specification "Outline at RTL freeze"): the slot check and completed stripes,
  and the slice's `drn_pop` and write data registered on entry (commit 9690793).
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
- Hold at the top's global route (runs T11 and T12): with the clock gates moved ahead on the tree by
  their own latency, the scan chains stitched gate by gate and the directory SRAMs on the register tree,
  the delay cells after the tree fell from 15,451 (T10) to 5,611 (T11).
- The project's own checks (`make checks`), each failing on its spoiled input (`make checks-selftest`).
  On the slice's final database of S5: scan shift, SLVT share (4.37%) and IR at 1.25 times (0.199%) pass;
  port-register skew fails (77.4 ps from the mean against 30; S4: 72.9). On the top's (T10): scan shift
  (41 chains), SLVT share (6.57%) and channels (10.37 um) pass; port-register skew (238.6 ps) and IR at
  1.25 times (39.2%) fail; on T12's ir-only sign-off run, IR at 1.25 times passes (1.756%, 1.924% with
  the slice's drop added).
- `make ci` passes on clean checkouts with an empty HOME: commit c08e3b7 (9 steps passed, 0 failed, in 27
  minutes on 15 cores), commits f88de50, 7ed2563 and 444480a (9 passed, 0 failed each), and commit
  1a74070 (9 passed, 0 failed, 26 minutes on four threads) and commit c16833f (9 passed, 0 failed, 26
  minutes on eight threads); the commits after it change only the README and the records.

Open (each also in signoff/pending):
- The slice's five open checks. Run S5: 108 router markers (41 shorts, 16 seen by LVS), all in the
  control strip beside the pending map, which S5's extra hold and clock buffers crowd (S4: 3); setup
  -12.3 ps at SS (4 endpoints) and -7.2 ps on the output `init_done`; hold -13.8 ps at FF on inputs
  (28 endpoints); port-register skew 89.3 ps against 45.5 (S4: 78.7); clock-pin slew 61.8 ps at TT on 23
  pins (S4: 81.8 ps, 114 pins); 1 pin at 320.4 ps against the 320 ps slew limit (S4: 73 pins); 7 scan
  outputs without a buffer, since `insert_buffer` inserted nothing for output ports (fixed in the
  placement stage, commit 92fa71d, not yet run through a pass). The ECO stage (`flow/pnr/eco.tcl`,
  `make eco-slice`, kept out of the chain) failed in its detailed route on the routed database (1.9
  million markers, broken connectivity, a segmentation fault).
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
- Runs T11 and T12: T11's detailed route was killed for memory while the top's sign-off ran beside it.
  T12 (the channel grid, gate enables judged on the built tree's budgets) met hold at global route and
  on its routed database (+18.3 ps at SS, +8.1 ps at FF, the flow's own extraction), with setup -105.5 ps
  at global route (paths carrying delay cells that hold repair on placement estimates let in) and
  -150.0 ps routed (top registers behind gates that stayed late, into slices T1 and B1). Its detailed
  route, bounded at six passes, left 6,641 markers at the notch's inner corner (T10: 2,959): fewer delay
  cells did not relieve it, and the port stages need other regions or padding there. The command queue's
  gates cannot move ahead without breaking their enables' setup, so its registers still come about 200 ps
  after the mean.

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
- The slice's clock gates are not yet moved ahead as the top's are; its port-register skew comes from
  the same gated branches.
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
| `make signoff` | both levels from the checkout to GDS, `signoff run` on the slice and then the top, flat timing and the project's checks (not yet run end to end in one go; the top's sign-off alone took 155 minutes on six cores) |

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
