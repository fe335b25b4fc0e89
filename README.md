# ESU: eviction staging unit

The ESU sits between the DRAM cache of a flash-backed CXL memory expander and its flash controller. It
takes dirty 4 KB pages evicted by the cache, stages them in SRAM, groups every four into a 16 KB stripe and
drains full stripes to the flash controller, answering lookups and reads from the staged copy until each
stripe's program completes. It is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level
`esu` and one partition `esu_slice` placed four times, with 38 SRAM macros (eight 256x128 and one 256x64
per slice, two 256x64 at the top).

![Top-level placement: four slices, the notch in the north-east quarter, the spine and the hub](runs/place_top.png)

*Top floorplan: slices B0 and B1 on the south edge, T0 and T1 in the west arm, the notch (the neighbour's
tag arrays) in purple, the spine between B0/B1 and T0, port pins in red. From `make floorplan-top`
(run record "Top placement" in runs/).*

## Targets and results

Figures come from commit 30baefd (RTL and bench) and the placement runs of the records named and the runs named in the last column. Nothing is signed off yet:
the design has been synthesised and placed at both levels, and clock trees, routing, GDS and the full
`signoff run` come next.

| target (specification) | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 909 ps | slice placed: WNS -25 ps, TNS -1.1 ns (ideal clocks, estimated wires); top placed: WNS -383 ps, TNS -15.6 ns | runs P5 and T3 ("Slice floorplan and placement", "Top floorplan and placement") | slice within 5% at placement; top open: port registers pulled from their pins, drain engine paths |
| AHB fabric clock | 2.5 ns, asynchronous | constrained in every mode, crossings bounded | constraints/ | open: not yet timed on a layout |
| scan shift | 10 ns | `shift` mode SDC at both levels; 8 chains a slice and 9 at the top stitched by location at placement | "Slice floorplan and placement", "Top floorplan and placement" | open: clk chains 1,454 (top) against 1,537 (slice), 5.7% apart, over the 5% balance; no shift simulation yet |
| modes closed | func, shift, bist | placement timed in func only | | open |
| eviction beats per 1000 cycles | 1000 | 1000 (seed 1; seed 2 gives 994, seed 3 1000) | bench `+test=workload`, commit 2965ce7 | met at seed 1; seed 2 listed as a weakness |
| read beats per 1000 cycles | 1000 | 1000 (seeds 1 to 3) | bench `+test=workload` | met |
| lookup answer | within 8 cycles | 7 cycles | bench `+test=lookup_latency` | met |
| I/O budgets | ev/lk in 360 ps, out 410 ps; dr out 500 ps, in 450 ps; AHB 1.1 ns | written in the SDC against the mean clock arrival; `signoff --early` passes its checks at both levels | CI | open: not yet met at the top placement (the lookup read-data port register sits 1.2 ns of wire from its pin) |
| layers | slices to M6, top to M7, M8/M9 power | set in the flow; M8/M9 grid drawn at the top | flow/pnr | open: no routing yet |
| SLVT share | at most 25% of cells | 6.3% slice, 10.6% top (synthesis) | "First cell counts" | met at synthesis only |
| static IR drop at 1.25 times peak | 3% per rail, both levels | not analysed | | open |
| outline | square less one quarter, from a slice at 54% | slice 217.7 x 145.3 um at 54.3%; S = 541.08 um (219,576 um2 for the L) | "Top floorplan and placement" | open: RTL freeze not declared, the outline will be fixed then |
| channels between slices | at most 12 um | 10.37 and 10.26 um | "Top floorplan and placement" | met in the floorplan |
| cells | 24,000 per slice, 16,000 top (estimates); locked 48,000 and 32,000 | 50,750 slice (ALLOC_ENTRIES 8), 40,998 top at synthesis; both pass the size check (1.5 times, buffers aside) | "First cell counts", run P5, `signoff --only size` | size check passes; twice the estimates |
| mutants | 85% of 30, 70% of 20 | top draw 27 of 30 and 15 of 20; slice draw 23 of 30 and 15 of 20 | `signoff --only mutants` at both levels | met at the top; the slice's general draw is open (pending) |
| memory BIST | passes in simulation on the final netlist | passes on RTL (pass run and stuck-bit run) | bench `+test=bist`, `+test=bist_stuck` | open on the netlist |


## What is closed and what is open

Closed:
- Specification, interface, integration notes and the design review table (doc/), including a second
  review's five cases, each fixed in the design.
- The two protocol models pass (`make model`, about two minutes each); their four findings are rules of
  the design and seven directed bench cases.
- Full RTL of both levels at full size, and a self-checking bench of ten runs written from the
  specification; all ten pass (`signoff run signoff/esu.toml --only bench`), and the mutation check passes.
- Constraints by mode, synthesis of both levels to scan flops, and the slice through detailed placement
  within 5% of 909 ps (-25 ps) with ideal clocks. The top is placed on its L with the slice as a block.
- `make ci` passes on a clean checkout with an empty HOME in about 25 minutes on 15 cores.

Open (each also in signoff/pending or the table above):
- The top's placement timing: WNS -383 ps (run T3), mostly wire: the eviction and lookup port registers
  are pulled away from their pins (regions at the notch edges, as the drain stage has, are the next
  step), and 165 endpoints inside the drain engine miss by up to 196 ps and need RTL pipelining.
- Clock trees, routing, GDS, views and the full `signoff run` at both levels.
- The scan chain balance across levels (5.7% against 5%) and the slice's mutation draw (23 of 30).
- Coverage, gate-level simulation, equivalence, crossings, IR drop and the project's own checks (flat
  timing, scan shift simulation, four-state run after reset, SLVT share on the final netlist, skew,
  IR at 1.25 times peak).
- RTL freeze and the outline derived from the measured slice.

Known weaknesses:
- The workload at seed 2 gives 994 eviction beats per 1000 cycles: write-throughs waiting for refills of
  their page delay the first seal in warm-up. Four such write-throughs in one bank group can take all its
  credits and stop the command stream for up to about 1,000 cycles (record "Eviction throughput").
- A run of single-line reads from one slice returns one beat per four cycles.
- Eight mutants survive the bench (three of 30 in the general draw, five of 20 in control logic): a
  compare bit of the idle counter (by our reasoning it changes nothing, since the counter stops at 16,
  but no proof finished), the reset value of the hub's slice-answer register, the core reset
  synchronizer's first stage stuck at 1 (release one cycle early, inside the specified window), a
  command-queue age bit, a March engine reset constant, the drain engine's directory handshake inverted,
  the slot table's odd-group written count and the map's second-way check. Each still wants a better test.
- The slice is twice its cell estimate and the top two and a half times; nothing was padded or cut.
- A trial bench change that sent half the write-throughs to the page of the previous one made the
  `partial` run end with a stripe still resident after 12,000 cycles. It was not settled whether the
  bench or the design is at fault; a merge holding a seal is the suspected design cause.
- A flush or idle close during heavy traffic is not exercised: the reference model assumes no page
  completes around the register write.


## Using the repository

Tools the project needs, all on the machine it was built on: `signoff` (the sign-off command; only its
verdict SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3
and, for `make model` only, the Debian package `rumur`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, mutants and design checks at both levels, the slice flow through placement, the early sign-off checks and the floorplan check; ends with `ci: N passed, N failed` |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth-slice synth-top` | synthesis of each level |
| `make place-slice place-top` | floorplan, power grid and placement of each level |
| `make check-floorplan` | holds the placed slice to its floorplan and scan targets |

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
