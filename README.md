# ESU: eviction staging unit

The ESU sits between the DRAM cache of a flash-backed CXL memory expander and its flash controller. It
takes dirty 4 KB pages evicted by the cache, stages them in SRAM, groups every four into a 16 KB stripe and
drains full stripes to the flash controller, answering lookups and reads from the staged copy until each
stripe's program completes. It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level
`esu` and one partition `esu_slice` placed four times, with 38 SRAM macros (eight 256x128 and one 256x64
per slice, two 256x64 at the top). The outline is a square of 541.08 um less its north-east quarter, which
holds the DRAM-cache controller's tag arrays.

![The routed top of run T16](runs/route_top.png)

*The routed top of run T16, drawn by `flow/py/route_picture.py` from the run's GDS. Only the top's own
wires on M3 to M7 are shown (M8 and M9 carry power only). B0 and B1 lie along the south edge and T0 and
T1 in the west arm, with T1's M7 wires to the spine covering T0. The notch is hatched, and the two
directory SRAMs hang from its south edge.*

## Targets and results

Nothing is signed off. The figures come from two runs. S8 is the slice on main's flow (commit f483ad0,
RTL of commit e8df61f), judged by `make signoff-slice`, with the verdict SIGNOFF OPEN. T16 is the top in
`make signoff` on a clean checkout of commit a2faad3, on the views of slice run S7, with the verdict
SIGNOFF FAIL. Coverage and mutants are from commit 4be9354. Timing is at SS in the `func` mode. Run T17,
the top on S8's views, has only been placed. Earlier figures and the detail behind these are in the record
"Run history" ([runs/history.rst](runs/history.rst)).

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock | 909 ps | slice -4.7 ps on one path; top -151.8 ps on 548 endpoints (the command queue's write data into slice T1), outputs -7.7 ps; flat timing -172.3 ps | S8, T16 | open |
| hold | met at every corner and mode | slice -2.4 ps at FF on 2 inputs; top -10.8 ps at FF and -6.5 ps at TT on `hwdata` (3 endpoints) in every mode; flat timing -10.8 ps | S8, T16 | open |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode; crossings pass at both levels | S7, T16 | met |
| scan shift | 10 ns | shifted through all 8 chains of the slice's final netlist and all 41 of the top's | S7, T16 (`make checks`) | met |
| scan chain balance | 5% across levels | 4.4% (top `clk` chains 1,470 flops, slice chains 1,536 to 1,537) | T10, S5 | met |
| eviction beats per 1000 cycles | 1000 | 981 at seed 1 | bench `+test=workload`, commit a925fd5 | open |
| read beats per 1000 cycles | 1000 | 1000 | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | port-register skew in sign-off: slice 38.9 ps against 45.5 (passes), top 140.7 ps against 45.5 on `clk` and 129.7 ps against 125 on `hclk`; the project's check from the mean, against 30 ps: slice 30.8 ps, top 157.2 ps | S8, T16 | open |
| layers | slices to M6, top to M7, M8/M9 power | slice on M2 to M6, routing, LVS and kit DRC pass; top on M2 to M7: 85 router markers, 8 LVS shorts (one VDD to VSS), 6 kit DRC markers, all where the router stopped after six passes | S8, T16 | open |
| slew and capacitance | the kit's limits (320 ps signal slew at SS) | slice 10 pins over at SS (322.5 ps worst); top 604 pins (632.9 ps worst) and 1 pin over its capacitance limit | S8, T16 | open |
| SLVT share | at most 25% of cells | slice 4.53%, top 4.67% | S7, T16 (`make checks`) | met |
| static IR drop at 1.25 times peak | 3% per rail, both levels | slice 0.199%; top at peak 4.01% (VSS) and 3.97% (VDD) against its 1.8% share, inside the slices; 5.007% at 1.25 times, 5.206% with the slice's added (estimates) | S7, T16 | open |
| clock-pin slew | 60 ps at typical | slice 70.2 ps on 6 of 12,296 pins; top 108.9 ps on 111 of 12,322 pins | S8, T16 | open |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 53.9%; S = 541.08 um, 219,576 um2 for the L | Specification, "Outline at RTL freeze" | met; RTL frozen |
| die area | top 292,800 um2, slice 31,650 um2 (locked at RTL freeze) | top 292,768 um2, slice 31,627 um2 in sign-off's figures | T16, S8 | within; locked after these runs, so not yet judged |
| channels between slices | at most 12 um | 10.37 and 10.26 um | `make checks` (channels) | met |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | slice 50,832 (`ALLOC_ENTRIES` 8), top 42,679 at the flow's synthesis (42,766 at commit e8df61f) | S8, T16 | size check passes (1.5 times, buffers aside); twice the estimates |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 16 of 20 by its own bench (27 of 30 with the second stuck-bit run); slice 28 of 30 and 18 of 20 with the slice-level bench | T16, and `signoff run --only mutants` on commit 4be9354 | met; the top's own draw is at its bar |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 99.3% and 99.3% | `make ci`, commits f483ad0 and 4be9354 | met, in CI |
| memory BIST | passes in simulation on the final netlist | all 22 gate-level runs pass on the synthesized and final netlists at both levels, BIST pass and stuck-bit among them | S7, T16 | met |

## What is closed and what is open

Closed:
- Specification, interface, integration notes, design review, the two protocol models, the reference
  model, the self-checking bench (eleven runs) and a slice-level bench. All pass at both levels.
- The RTL of both levels at full size, frozen at commit b190a00 with four later changes, each for a failing
  run (Specification, "Outline at RTL freeze").
- `make signoff` from a clean checkout, end to end (commit a2faad3). The slice's detailed route ends with no
  marker, and its routing, LVS, kit DRC and IR pass in sign-off.
- `make ci` passes on clean checkouts, most recently on commit 4be9354 (9 passed, 0 failed, 26 minutes on
  three threads).

Open (each a row in [signoff/pending](signoff/pending)):
- Slice (S8): one setup path (-4.7 ps), two hold paths (-2.4 ps), 6 clock pins and 10 signal pins over
  their slew limits, and the project's port-register check (30.8 ps against 30).
- Top (T16): routing, LVS and kit DRC at the 74 markers where the router stopped; setup on the command
  queue's write data into T1; hold on `hwdata`; IR 4.0% inside the slices, not yet explained (T12 read 1.4%
  on the same grid); port-register skew and clock-pin slew; 604 slew pins; flat timing.
- Eviction throughput: 981 beats per 1,000 cycles against 1000.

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
| `make signoff` | both levels from the checkout to GDS, `signoff run --record` on the slice and then the top, flat timing and the project's checks. A level's failing verdict does not stop the next level's build, and the make fails at the end if any run or check failed. On thirteen threads (`make -j2 signoff THREADS=13`) it took 518.5 minutes of run time |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, power grid and placement of each level |
| `make route-slice route-top` | clock tree, global and detailed route, fill, netlist and GDS of each level |
| `make check-floorplan` | holds the placed slice to its floorplan and scan targets |
| `make checks` | the project's own checks on the final databases and netlists (`CHECK_STAGE=4_place` for the placed ones); `make checks-selftest` feeds each a spoiled input |
| `make bench-seeds` | every bench run at seeds 11 to 20 |
| `make eco-slice` | the ECO stage on the slice's routed database, out of the chain while its detailed route fails |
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
