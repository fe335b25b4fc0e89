# ESU: eviction staging unit

The ESU sits between the DRAM cache of a flash-backed CXL memory expander and its flash controller. It
takes dirty 4 KB pages evicted by the cache, stages them in SRAM, groups every four into a 16 KB stripe and
drains full stripes to the flash controller, answering lookups and reads from the staged copy until each
stripe's program completes. It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level
`esu` and one partition `esu_slice` placed four times, with 38 SRAM macros (eight 256x128 and one 256x64
per slice, two 256x64 at the top).

![Top-level placement: four slices, the notch in the north-east quarter, the spine and the hub](runs/place_top.png)

*Top placement, run T7 (commit ab54575): slices B0 and B1 on the south edge, T0 and T1 in the west arm,
the notch (the neighbour's tag arrays) in purple, the spine between B0/B1 and T0 with the hub logic, the
four port stages hatched (drain at the spine's west end, eviction and lookup at the notch's edges, the read
join in the spine), the eviction column kept free of logic around its stage (hatched), T1's repeaters in
the channel between T0 and T1, port pins in red. Drawn by `flow/py/picture.py` from the run's placed
database (record "Top clock tree and global route", run T7).*

## Targets and results

Nothing is signed off: no level has been routed to GDS and judged by a whole `signoff run` yet. The RTL
and bench figures come from commit 7f98dda (`signoff run --only lock,design,bench,mutants` at both levels),
the slice's back-end figures from its second pass (flow of commit cbadc9c, record "Slice clock tree,
routing and first sign-off"), the top's from runs T6 and T7 (flows of commits ddc1949 and ab54575,
record "Top clock tree and global route"), both on the netlists of commit 7f98dda. Timing is at SS
(0.63 V, 100 C) in the `func` mode, with estimated parasitics.

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock | 909 ps | slice after its tree -102.7 ps and at global route -96.6 ps (slice inputs into clock gates and port registers); top after its tree -83.9 ps | slice second pass, T7 | open |
| hold | met at every corner | slice at global route +20.5 ps slow, +7.2 ps fast; top after its tree +8.4 ps slow, -6.3 ps fast (9,482 hold buffers, 5,829 chains of them in the command queue) | slice second pass, T6, T7 | open |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode, crossings bounded | constraints/ | open: not yet timed on a routed layout |
| scan shift | 10 ns | 8 chains a slice, 9 at the top, stitched by location; shift simulated through all 8 and 41 chains on the placed netlists | `make checks CHECK_STAGE=4_place` | open on the final netlists |
| scan chain balance | 5% across levels | top clk chains 1,464 to 1,465 flops, slice 1,537: 4.8% | T5, `make check-floorplan-top` | met at placement |
| eviction beats per 1000 cycles | 1000 | 1000 (seed 1) | bench `+test=workload` | met |
| read beats per 1000 cycles | 1000 | 1000 | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | met at the T5 placement with ideal clocks; after T5c's tree the eviction port missed by 70 ps; not read for T6 and T7 | T5, T5c | open |
| layers | slices to M6, top to M7, M8/M9 power | set in the flow; T1's buses cross T0 on M7 once the global router reads the slices as cells (29,091 overflow before rip-up at the top, 35 of it on M7) | flow/pnr, T7 | open: no routed top |
| SLVT share | at most 25% of cells | 4.8% slice, 9.0% top (placed netlists) | `make checks CHECK_STAGE=4_place` | met at placement |
| static IR drop at 1.25 times peak | 3% per rail, both levels | not analysed; bumps generated as sign-off sources (85 bumps over the L) | | open |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 53.9%; S = 541.08 um, 219,576 um2 for the L | specification, "Outline at RTL freeze" | met; RTL frozen |
| channels between slices | at most 12 um | 10.37 and 10.26 um | `make checks` (channels) | met |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | 50,750 slice (ALLOC_ENTRIES 8), 41,758 top at synthesis; both pass the size check (1.5 times, buffers aside) | "First cell counts", T5 | size check passes; twice the estimates |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20; slice 28 of 30 and 18 of 20 | `signoff --only mutants` at both levels | met; the top's general draw is at its bar |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 99.3% and 99.3% (commit 7fff7b7) | `signoff --only coverage` | met, in CI |
| memory BIST | passes in simulation on the final netlist | passes on RTL (pass run and stuck-bit run) | bench `+test=bist`, `+test=bist_stuck` | open on the netlist |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table (doc/), the two protocol
  models, the reference model, and a self-checking bench of eleven runs written from the specification.
  All eleven pass at both levels, and the mutation and coverage checks pass at both levels. At seeds 11
  to 20 all 110 runs pass (`make bench-seeds`); before the slot-check change, 11 of them failed on it.
- Full RTL of both levels at full size, frozen as of commit b190a00 with one later change for a failing
  run (the slot check and completed stripes, specification "Outline at RTL freeze"). The outline derived
  from the measured slice is in the specification.
- Both levels placed on their floorplans within 5% of 909 ps with ideal clocks: slice -25 ps, top +13 ps.
  The port stages are held next to their pins in groups, and the scan chains balance within 5%.
- The project's own checks (`make checks`): scan shift simulation through every chain, a four-state Icarus
  run after reset, SLVT share, slice utilization, channel widths, port-register skew and the IR drop at
  1.25 times peak. Each fails on its spoiled input (`make checks-selftest`). On the placed databases the
  first five pass. Flat timing across the levels is written (`make flat-timing`) and not yet run.
- `make ci` (bench, mutants and coverage at both levels, the slice flow through placement, the early
  sign-off checks, the floorplan check and the project checks on the placed slice) passes on a clean
  checkout of commit ab54575 with an empty HOME: 9 steps passed, 0 failed, in 24 minutes on 15 cores.

Open (each also in signoff/pending):
- The first back-end pass. The slice's second pass (record "Slice clock tree, routing and first
  sign-off") has a clock tree, a global route without overflow and a detailed route that stayed at 7
  violations from its 33rd to its 38th pass and was stopped there, after 4 h 40 min, without a saved
  database. The top (run T7) has its repeaters, a clock tree with the slices
  hung ahead of its registers, and a global route that did not converge in this session (29,091 overflow
  before rip-up, along the slices' pins at the spine and where the four slices' read and drain buses meet).
  No GDS, view from a routed slice or whole `signoff run` exists yet at either level, so every layout
  check, IR drop, gate-level simulation and flat timing is still open.
- The slice's setup at SS (-96.6 ps at global route) is structural: inputs with a 600 ps budget drive
  clock-gate enables and 512-bit selects, while the tree clocks the gates about 200 ps ahead of the mean
  register. Flow-only probes did not help; the fix is in the RTL (record "Slice clock tree, routing and
  first sign-off", "Why the slice's inputs miss setup").
- Port-register skew and IR at 1.25 times peak (no tree or IR result in the committed flow yet).

Known weaknesses:
- The top's hold repair: 9,482 buffers, 5,829 chains of them between the command queue's nine gated
  604-bit lines, whose sibling branches the tree builder does not balance closely.
- This global router closes every layer over a block, M7 included, whatever the block's abstract says; the
  top's global-route stage reads the slices as cells for each call (record "Top clock tree and global
  route"). The detailed router reads the abstract itself.
- The slice's detailed route takes over four hours on eight threads, most of it in a long tail of
  passes with a few dozen violations left, and keeps no database between passes.
- The top's general mutation draw catches exactly its bar (26 of 30); one mutant's proof depends on
  time, so a loaded machine can drop it to a survivor.
- A run of single-line reads from one slice returns one beat per four cycles.
- Four write-throughs behind a refill of their page in one bank group can take all its credits and stop the
  command stream for up to about 1,000 cycles (record "Eviction throughput").
- Verilator 5.046 dropped a null compare ANDed with a negated bit in the bench's drivers; the bench is
  written around it.
- A flush or idle close during heavy traffic is not exercised: the reference model assumes no page
  completes around the register write.
- The slice is twice its cell estimate and the top two and a half times; nothing was padded or cut.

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
| `runs/` | the table of runs, a record of each run that decided something, pictures |
