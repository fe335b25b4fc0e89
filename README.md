# ESU: eviction staging unit

The ESU sits between the DRAM cache of a flash-backed CXL memory expander and its flash controller. It
takes dirty 4 KB pages evicted by the cache, stages them in SRAM, groups every four into a 16 KB stripe and
drains full stripes to the flash controller, answering lookups and reads from the staged copy until each
stripe's program completes. It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level
`esu` and one partition `esu_slice` placed four times, with 38 SRAM macros (eight 256x128 and one 256x64
per slice, two 256x64 at the top). The outline is a square of 541.08 um less its north-east quarter, which
holds the DRAM-cache controller's tag arrays.

![The routed top of run T18](runs/route_top.png)

*The routed top of run T18, drawn by `flow/py/route_picture.py` from the run's GDS. Only the top's own
wires on M3 to M7 are shown (M8 and M9 carry power only). B0 and B1 lie along the south edge and T0 and
T1 in the west arm, with T1's M7 wires to the spine covering T0. The notch is hatched, and the two
directory SRAMs hang from its south edge.*

## Targets and results

The RTL was repaired for faults that port-level runs found after both levels had been laid out (Design
review, rows C10 to C16, C20 and C21): retries, lookups just after a success, BIST status, program results,
credits, `ev_ready` at an ID stall, CORE_IDLE, DIR reads during BIST and FAIL_STRIPE at commit c7867cc, and
BIST BUSY after an AHB reset in mid-run and for a start accepted just after a run ends at commits 6ccc98c
and fec8ec4, which change the top's register block alone. The slice of that RTL is signed off: run S14, the
slice built by `make views-slice` and `make route-slice` with two passes of the ECO stage, judged whole by
`signoff run signoff/esu_slice.toml --record` at commit a5c41c6 (SIGNOFF PASS, 28 checks passed, none open;
record "Run S14"), and run S15, the same chain again from an empty build on twelve threads with the same
figures, SIGNOFF PASS with 28 checks at commit 71f15a1 (record "Run S15").
**The top of the repaired RTL is not signed off and has no finished layout.** Run T23, the top of commit
fec8ec4 built by make from an empty build on the early views of slice S16's clock-tree database (flow of
commit 687ec59), ended at its global route with -21.4 ps setup at SS and -12.8 ps hold at FF (the flow's estimates; T22: -18.9 ps and -17.5 ps); its detailed route, ECO stage, final database,
GDS and sign-off have not run (record "Run T23"). T22, the same RTL by the same steps done by hand, routed
to 8 router markers and read -113.7 ps setup at SS and -28.1 ps hold at FF on its extraction, and its ECO
stage stopped at its placement check; both causes are mended in the ECO stage (commit 687ec59; record
"What stopped T22's ECO stage"), which has not yet run at the top. S16, the slice under T23, is S15's
chain again from an empty build on a new machine; it repeats S15 up to its tree but not from its detailed
route on: its first ECO pass stopped once on a pin without access and ended at 124 router markers, and its second pass, which routes those nets again, was still routing at the end of this sitting (83 markers after its third pass), so S16 has no final database, views or sign-off yet (record "Run S16"). T21, the top of commit c7867cc, was
routed but never finished its ECO stage (record "Run T21, routed"). The last finished top layouts, T18 and
T19, are of the RTL before commit c7867cc and still hold every fault of rows C10 to C16, C20 and C21.
Top figures below therefore come from the RTL before the repair: T18 is the top on S8's views,
judged by seven sign-off checks (power, IR, corners, parasitics, slack, clocks, electrical); T19 is the top
with the port-branch tree and the ECO stage, on S8E's views, judged by sign-off's routing, LVS, timing,
clocks, electrical and power checks in two runs of their own (record "Run T19"); figures marked T16 are the
last whole top run's (`make signoff` on a clean checkout of commit a2faad3, on slice S7's views). Function,
coverage and mutants are of the repaired RTL. Coverage is from `make ci`. Timing is at SS in the `func`
mode. Earlier figures are in the record "Run history" ([runs/history.rst](runs/history.rst)).

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock | 909 ps | slice +9.6 ps; top of the repaired RTL -113.7 ps routed before its ECO stage (T22, the flow's figure on its extraction; -18.9 ps at global route; T23 -21.4 ps at global route), -102.9 ps in T21 of commit c7867cc; top before the repair -63.8 ps on 71 endpoints in sign-off (T18, no ECO stage: the command queue's write data into slice T1), outputs -101.1 ps; T19 -2,541.8 ps in sign-off after its ECO stage, whose new nets route far from their pins (-196.2 ps routed before it); flat timing on T16 -172.3 ps | S14, S15, T23, T22, T21, T18, T19 | slice met; top open |
| hold | met at every corner and mode | slice +9.4 ps at FF; top of the repaired RTL -28.1 ps at FF routed before its ECO stage (T22, the flow's figure on its extraction; T23 -12.8 ps at global route); top before the repair met in every mode at every corner in T18 (+2.2 ps at FF); T19 met in `func`, -36.4 ps at FF in `shift` and `bist` (MBIST address into a directory SRAM) | S14, S15, T23, T22, T18, T19 | slice met; top open |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode; crossings pass at both levels | S7, T16 | met |
| scan shift | 10 ns | shifted through all 8 chains of the slice's final netlist and all 41 of the top's | S7, T16 (`make checks`) | met |
| scan chain balance | 5% across levels | 4.4% (top `clk` chains 1,470 flops, slice chains 1,536 to 1,537) | T10, S5 | met |
| eviction beats per 1000 cycles | 1000 | 981 at seed 1 (988, 1000, 989, 989 at seeds 2 to 5 before the repair) | bench `+test=workload` at commit c7867cc | open: two proposed changes failed review |
| read beats per 1000 cycles | 1000 | 1000 | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | port-register skew in sign-off: slice 37.1 ps against 45.5 (passes); top 115.9 ps against 45.5 on `clk` with only 2 of 1,838 port registers over (T19; T18: 152.9 ps, 1,791 over), `hclk` passes; the project's check from the mean, against 30 ps: slice 32.6 ps at FF, top 157.2 ps (T16) | S14, T19 | open |
| layers | slices to M6, top to M7, M8/M9 power | slice on M2 to M6, routing, LVS and kit DRC pass (S14); top on M2 to M7: T22 (repaired RTL) left 8 router markers after twenty passes (6 at T0's east edge), its ECO stage not finished; T21 (RTL of c7867cc) left one router marker after twenty passes (an M2 spacing at the notch's west edge), not yet judged by sign-off; T19 left 54 router markers after twenty passes and 86 after its ECO stage (80 at T0's south-east corner, 6 M6 steps over T0's west edge), 12 LVS shorts in sign-off (T16: 8); the kit's DRC last ran on T16 (6 markers) | S14, T21, T19 | open |
| slew and capacitance | the kit's limits (320 ps signal slew at SS) | slice none over (287.9 ps at SS); top 380 pins over at SS in T18 (493.5 ps worst, no ECO stage), 295 in T19 after its ECO stage (on its long new nets) | S14, T18, T19 | slice met; top open |
| SLVT share | at most 25% of cells | slice 3.70%, top 4.67% | S14, T16 (`make checks`) | met |
| static IR drop at 1.25 times peak | 3% per rail, both levels; top 1.8% and slice 0.6% at peak in sign-off | slice 0.197% at peak, 0.246% at 1.25 times; top 1.27% (VDD) and 1.44% (VSS) at 391.5 mW; at 1.25 times 1.806% for the top and 1.984% with S8's drop added (estimates, scaled linearly) | S14, T18 | met (top in seven checks only) |
| clock-pin slew | 60 ps at typical | slice 39.2 ps; top passes in sign-off (T19, leaves split to the limit; T18: 178.8 ps on 164 pins) | S14, T19 | met at both levels |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 53.9%; S = 541.08 um, 219,576 um2 for the L | Specification, "Outline at RTL freeze" | met; RTL frozen |
| die area | top 292,800 um2, slice 31,650 um2 (locked at RTL freeze) | top 292,768 um2, slice 31,627 um2 in sign-off's figures | T16, S14 | slice within (sign-off's size check, S14); the top not yet judged against the lock |
| channels between slices | at most 12 um | 10.37 and 10.26 um | `make checks` (channels) | met |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | slice 50,584 (`ALLOC_ENTRIES` 8), top 44,037 at the flow's synthesis (repaired RTL) | S14, T22 | slice's size check passes in S14 (1.5 times, buffers aside); the top's not yet judged on the repaired RTL; about twice the estimates |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20 by the design's own bench, slice 27 of 30 and 17 of 20; old survivors have formal runs (`tb/formal/run.py`): top 8, 13, 102, 106 and slice 10 proved equal at the ports, top 22, 90 and 91 caught by checks of the rules they break; of the two new top survivors, 17 (a flush in the cycle a queued page takes its ID, which the ports cannot aim at) is caught by the formal run `flush_join`, and 107 (the retry queue's read pointer, bit 3) by a bench case with sixteen failed stripes waiting at once | `make ci` on a clean checkout of commit 109aa2a | met, in CI |
| coverage | 90% of lines and branches | top 99.5% and 99.0%, slice 99.3% and 99.3% | the same run | met, in CI |
| memory BIST | passes in simulation on the final netlist | slice: all 22 of sign-off's gate-level runs passed on its synthesized and final netlists, BIST pass and stuck-bit among them; top: passed on T16 (RTL before the repair); the repaired top has no final netlist yet | S14, T16 | slice met; top open |

## What is closed and what is open

Closed:
- Specification, interface, integration notes, design review, the two protocol models, the reference
  model, the self-checking bench (eleven runs), a slice-level bench, and a formal run for every surviving
  mutant of the RTL before the repair (`tb/formal/run.py`, 14 runs).
- The RTL of both levels at full size, frozen at commit b190a00 with four later changes, the repair of
  commit c7867cc and the BIST BUSY changes of commits 6ccc98c and fec8ec4, each for a failing run
  (Specification, "Outline at RTL freeze"). The repair's faults each have a bench run that failed on the RTL
  before it and passes now (Design review, rows C10 to C16, C20 and C21).
- IRQ_STATUS.FIFO_EMPTY_STALL is checked to stay set across writes of 1s to IRQ_ENABLE, STATUS and an
  unmapped offset and across reads of IRQ_STATUS and of a directory word at offset 0x20: `+test=ahb` fails
  on a fault that lets any of these clear it (Design review, row C22; commit da52f0e). No RTL changed.
- The slice of the repaired RTL is signed off: run S14, SIGNOFF PASS with 28 checks at commit a5c41c6
  (setup +9.6 ps at SS, hold +9.4 ps at FF, 0 router markers, LVS and the kit's DRC clean; record "Run S14").
  S15 repeats it from an empty build with the same figures, SIGNOFF PASS with 28 checks at commit 71f15a1
  (record "Run S15").
  Its ECO stage runs twice, the second pass on the extraction of the first pass's routed result, since the
  first pass's own estimate missed a hold of -4.8 ps in S13 (record "Run S13").
- The top's layout is built by make from an empty build while the slice routes: the slice's early views
  from its clock-tree database (`build/esu_slice/views_cts/`), the top's stages to global route on them,
  the final abstract's obstructions added to the slice master before the top's detailed route (stage
  `5_2_blocks`, `flow/py/block_views.py`, which stops if a pin or the outline differs), and every later
  stage on the final views (commit 687ec59). These were T22's steps by hand; T23 repeats T22's figures
  through its tree. No script or patch of an earlier layout is left outside the flow: the obstruction
  patch and the early views that T22 ran by hand are these stages now.
- The ECO stage keeps every changed cell off the others: after each legalization a cell that lies on
  another is put back as it was before the stage, or taken out if it is a hold cell of the stage, and the
  cells are legalized again. With `eco_hold_recheck` (the top) it judges its new hold cells for setup on
  their legal places and makes faster or takes out those that cost the setup margin. These mend what
  stopped T22's ECO stage (record "What stopped T22's ECO stage"); probes on the slice's placed database
  showed each at work, and the top's ECO stage has not yet run with them.
- Flat timing is judged: `checks/flat_timing.py` fails on negative setup or hold slack in any mode and
  corner, and its self-test runs in CI. The SRAM wrappers assert the BIST select's gap in every run.
- `make ci` passes on clean checkouts, most recently on commit d29844a with an empty HOME on four threads:
  eight steps passed in one run beside the layout runs, and `ci-bench`, which that run's memory cap (7 GB,
  set to keep the layout runs safe) killed in its mutant runs, passed alone on the same clone under a
  12 GB cap (mutants 2 of 2, survivors unchanged). The later commits change documents only.
- The top's static IR drop: the 4.0% of T16 came from the slice abstract's supply pins, which loaded each
  slice at one point; the abstract now gives them in pieces, and T18 reads 1.27% and 1.44% (record "Why the
  top's IR drop read 4.0%").

Open (each a row in [signoff/pending](signoff/pending)):
- The top of the repaired RTL must be laid out to its final database and GDS and signed off, with flat
  timing and memory BIST on its final netlist. T23 (commit fec8ec4, make from an empty build, flow of
  commit 687ec59) ended at its global route with -21.4 ps setup at SS and -12.8 ps hold at FF (the flow's estimates; T22: -18.9 ps and -17.5 ps); its detailed route and every later stage are
  still to run, on S16's final views. T22 (the same RTL) read -113.7 ps setup at SS and -28.1 ps hold at
  FF on its routed extraction, and its ECO stage stopped at its placement check (a resized buffer on a
  fixed repeater) at an estimate of -78.7 ps at SS, 63 ps of it from its hold cells at the directory
  SRAMs. No sign-off check has run on a top of the repaired RTL. The last finished top layouts, T18 and
  T19, are of the RTL before commit c7867cc and hold every fault of Design review rows C10 to C16, C20
  and C21.
- Slice S16, the build that T23 stands on, has no final database: its second ECO pass, on the 124
  router markers of its first, had not ended at the end of this sitting (record "Run S16"). Built again from
  an empty build, the slice does not repeat S15, so S16 needs its own sign-off before the top can rely
  on it.
- Slice: the project's port-register check, 32.6 ps from the mean at FF against 30 on S14 (sign-off's own
  port-register skew passes at 37.1 ps against 45.5).
- Top: T19's tree passes sign-off's clock-pin slew and `hclk` skew and leaves 2 of 1,838 port registers
  over the `clk` skew limit (115.9 ps). Its route left 54 markers (43 at T0's south-east corner, one net
  through M6 over T0's west edge) and LVS reads 12 shorts. The top's ECO stage made its timing worse
  (-196.2 ps routed to -2,541.8 ps in sign-off, 295 slew pins); it now adds no buffer and sizes drivers
  instead, which runs for the first time on T21's routed database. T21 carries T20's corner keep-out and
  closed west strip, and its detailed route left no marker at T0's south-east corner. The kit's DRC last
  ran on T16.
- Eviction throughput: 981 beats per 1,000 cycles against 1000. Two proposed changes failed their reviews
  and a third probe reached 999 (record "Eviction throughput"); it stays a listed miss.
- `make signoff` cannot end in one sitting: its schedule is planned at about 8 hours, since the sign-off
  command runs one job at a time on the top's 755 MB database (record "Schedule of make signoff").

Every miss, the surviving mutants and the known weaknesses are listed in the record "Run history"
([runs/history.rst](runs/history.rst)). The run table is [runs/runs.rst](runs/runs.rst), and
[runs/signoff.csv](runs/signoff.csv) holds both levels' sign-off figures, written by `signoff run --record`.
Faults found in review and their covering runs are in the Design review document.

## Using the repository

The sign-off is the machine's `signoff` command, and only its verdict SIGNOFF PASS counts as signed off.
The flow needs Yosys with `read_slang`, OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout and
Python 3, all on the machine it was built on, and the Debian package `rumur` for `make model` only. The
ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, mutants, coverage and design checks at both levels, the slice flow through placement, the early sign-off checks, the floorplan check and the project checks on the placed slice; ends with `ci: N passed, N failed` |
| `make signoff` | both levels from the checkout to GDS with the ECO stage in each chain, in three phases that set their own jobs and threads (the slice's flow; the top's flow beside the slice's sign-off; the top's sign-off beside the hand-off views and the checks that read no top sign-off), then flat timing and the remaining checks. A failing verdict does not stop the next step, and the make fails at the end if any failed. Planned at about 8 hours on 15 cores (record "Schedule of make signoff"); the last whole run took 518.5 minutes over two sittings (commit a2faad3) |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, power grid and placement of each level |
| `make route-slice route-top` | clock tree, global and detailed route, fill, netlist and GDS of each level; the top is placed and globally routed on the slice's early views (`make -j 2` runs it beside the slice's route) and routed on its final views |
| `make check-floorplan` | holds the placed slice to its floorplan and scan targets |
| `make checks` | the project's own checks on the final databases and netlists (`CHECK_STAGE=4_place` for the placed ones); `make checks-selftest` feeds each a spoiled input |
| `make bench-seeds` | every bench run at seeds 11 to 20 |
| `make eco-slice eco-top` | the ECO stage on a level's routed database (at the slice twice, the second pass on the extraction of the first pass's result), which the chain of `make route-slice route-top` also runs |
| `make handoff` | the hand-off views of both levels (Integration notes, "Hand-off views") |
| `make pin-order` | the pin tables of both levels in doc/, from their final databases |

`build/` holds every result and is not committed. Every result is rebuilt from the committed files, and a
stage reruns when the content of its inputs changes (signatures in `build/sig/`), not their dates.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog: `esu.sv`, `top/` hub units and control, `slice/` the partition, `common/` wrappers |
| `tb/` | the self-checking testbench; `tb/models/` the SRAM macro models |
| `model/` | the reference model (`esu_ref_pkg.sv`) and the two Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) for both levels |
| `flow/` | synthesis (`synth/`), OpenROAD stages (`pnr/`), OpenDB and KLayout scripts (`py/`), flat timing (`sta/`) |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes and the pin tables |
| `runs/` | the run table, a record of each run that decided something, the run history, pictures and `signoff.csv` |
