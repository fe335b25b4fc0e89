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
passes but routing, LVS, slack, clocks and electrical, which are its rows in signoff/pending; S5 nearly
closes slack, clock-pin slew and signal slew, and S4 routes cleaner (3 router markers against 108), so the
top is built on S4's views. The top (run T10, on S4's views) has been placed, given its clock tree and
routed to GDS, with a detailed route bounded at six passes that left 2,959 markers at the port stages'
corner; it has no sign-off run or flat timing yet. The bench, mutation and coverage figures are from `make ci` on a
clean checkout of commit c08e3b7, repeated on commits f88de50, 7ed2563 and 444480a (9 passed, 0 failed). Timing is at SS
(0.63 V, 100 C) in the `func` mode; the run column names where each figure comes from.

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock | 909 ps | slice sign-off -12.3 ps (4 endpoints into SRAM data inputs; S4: -26.7 ps, 85 endpoints); top -97.7 ps on the routed top's own extraction, -24.8 ps at global route (T9: -78.2 ps after repair) | S5, S4, T10 | open |
| hold | met at every corner and mode | slice sign-off -13.8 ps at FF (`lku_valid` input, 28 endpoints), `shift` closed (S4: -18.7 ps at FF, -67.8 ps in `shift`); top -89.5 ps SS, -75.9 ps FF on the routed top's own extraction (-23.5 and -45.7 ps at global route, on the directory SRAMs' data inputs and the AHB inputs) | S5, S4, T10 | open |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode; crossings passed in the slice's sign-off run | S4 | open at the top |
| scan shift | 10 ns | slice: shift simulated through all 8 chains of the final netlist; top: 41 chains on the placed netlists | S5, S4 (`make checks-scan-slice`) | met on the slice's final netlist; open at the top |
| scan chain balance | 5% across levels | top clk chains 1,470 flops, slice 1,536 to 1,537: 4.4% | T10, S5 | met |
| eviction beats per 1000 cycles | 1000 | 981 at seed 1 once the bench's power-up was mended (1000 before, 958 to 999 at most other seeds) | bench `+test=workload`, commit a925fd5 | open |
| read beats per 1000 cycles | 1000 | 1000 | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | slice port-register skew 89.3 ps against 45.5 in sign-off (S4: 78.7 ps); top not read on a routed layout | S5, S4, T10 | open |
| layers | slices to M6, top to M7, M8/M9 power | slice routed on M2 to M6: 3 router markers in S4, 108 in S5 (beside the map), kit DRC clean in both; top routed on M2 to M7, 2,959 router markers after a route bounded at six passes, at the port stages | S4, S5, T10 | open |
| SLVT share | at most 25% of cells | slice 4.37% (final database of S5; S4: 3.79%); top 9.0% (placed, T9) | S5, S4 (`make checks-slvt-slice`) | met |
| static IR drop at 1.25 times peak | 3% per rail, both levels | slice 0.16% VSS, 0.14% VDD at peak against its 0.6% share, 0.199% at 1.25 times (estimate, scaled linearly; S4: 0.18%); top not analysed | S5, S4 (`make checks-ir-slice`) | slice within its share; open at the top |
| clock-pin slew | 60 ps at typical | slice 61.8 ps at TT (23 of 12,295 clock pins; S4: 81.8 ps, 114 pins); top not read on a routed layout | S5, S4 | open |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 53.9%; S = 541.08 um, 219,576 um2 for the L | specification, "Outline at RTL freeze" | met; RTL frozen |
| channels between slices | at most 12 um | 10.37 and 10.26 um | `make checks` (channels) | met |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | 50,821 slice (ALLOC_ENTRIES 8), 41,872 top at synthesis (T10); both pass the size check (1.5 times, buffers aside) | S4, T5 | size check passes; twice the estimates |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20; slice 27 of 30 and 18 of 20 | `make ci`, commits f562d05 and c08e3b7 | met; the top's general draw is at its bar |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 99.3% and 99.3% | `make ci`, commits f562d05 and c08e3b7 | met, in CI |
| memory BIST | passes in simulation on the final netlist | slice: all 22 gate-level runs pass on the synthesized and final netlists, the BIST pass and stuck-bit runs among them; top netlist not yet | S5, S4 | met for the slice; open at the top |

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
- The top's global route without overflow (runs T9 and T10), after the drain stage and the read join were
  taken out of placement regions whose edges held T7's overflow (probe G4, `runs/congestion_top.png`).
- The project's own checks (`make checks`), each failing on its spoiled input (`make checks-selftest`).
  On the slice's final database of S5: scan shift, SLVT share (4.37%) and IR at 1.25 times (0.199%) pass;
  port-register skew fails (77.4 ps from the mean against 30; S4: 72.9).
- `make ci` passes on clean checkouts with an empty HOME: commit c08e3b7 (9 steps passed, 0 failed, in 27
  minutes on 15 cores), commits f88de50, 7ed2563 and 444480a (9 passed, 0 failed each).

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
- The top (run T10): its detailed route took about 35 minutes a pass on eight threads; bounded at six
  passes on thirteen threads it took 88.6 minutes and left 2,959 markers, nearly all at the notch's inner
  corner where the eviction and lookup port stages meet, which need more room. Its GDS is written. No
  whole sign-off run, flat timing or project checks on the top yet. Hold at global route is -45.7 ps at FF: repaired on
  placement estimates, which read the directory SRAMs' and AHB inputs' paths 20 to 45 ps more generously
  than the global routes. Its hold repair on global-routing estimates took 8 to 12 minutes a pass and was
  stopped after 80 minutes.

Known weaknesses:
- The slice's detailed route converges slowly in its last passes and is bounded at 15 passes: S3 took 130
  minutes on twelve threads and left 87 markers, in two places (the middle lane channel's mouth above the
  SRAMs and the control strip beside the map). With the A1 adjustments S4 took 112 minutes on ten threads
  and left 4 markers, in the same two places. S5, with 2,688 more hold buffers and 252 more clock nets,
  took 100 minutes on seven threads and left 108, all beside the map.
- The top's hold repair: 5,275 buffers at the tree in T9 and 5,777 in T10, most on scan paths from ungated
  registers into the command queue's gated lines, which the tree, built without insertion-delay
  balancing, reaches about 360 ps later. In T10 the first repair stopped early (`RSZ-0064`) and a second
  call closed SS hold with 19 buffers; why the first stops is not known.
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
| `make signoff` | both levels from the checkout to GDS, `signoff run` on the slice and then the top, flat timing and the project's checks (not yet run end to end) |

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
