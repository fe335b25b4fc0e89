Integration notes
=================

The ESU is delivered as one hard block, ``esu``, which contains four placed copies of the hard partition
``esu_slice``. Its outline is a square of side S less the north-east quarter, which is left for the
DRAM-cache controller's tag arrays. S is about 495 um until RTL freeze fixes it from the measured slices.
The block connects to the DRAM-cache controller (eviction stream, lookup and read port), the flash
controller (drain port), the AHB fabric, the power bumps and the test controller. The port behaviour is
specified in the Interface document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - pin
     - requirement
     - notes
   * - ``clk``
     - 1.1 GHz (909 ps), 100 MHz in scan shift
     - Shared with the DRAM-cache and flash controllers. Setup uncertainty 30 ps, hold 8 ps.
   * - ``hclk``
     - 400 MHz (2.5 ns), 100 MHz in scan shift
     - Asynchronous to ``clk``. Setup uncertainty 75 ps, hold 8 ps.
   * - ``rst_n``
     - Active low, asynchronous assertion, at least 10 ns low
     - Must also reset the DRAM-cache controller's ESU interface and the flash controller's drain interface.
   * - ``hresetn``
     - Active low, asynchronous assertion, at least 10 ns low
     - May be asserted alone at any time.

- Both clocks must run while either reset is low, because every flop has a synchronous reset. The 10 ns
  minimum assumes the nominal clock rates.
- The resets are released inside through four two-flop synchronizers, one for each reset in each clock
  domain, so their release needs no timing at the chip level. Either reset may be asserted alone, in any
  order, and in the middle of traffic.
- ``rst_n`` and ``hresetn`` also reach ``ev_ready``, ``lk_ready`` and ``hreadyout`` through one AND gate,
  so that no transfer is accepted at an edge at which the reset is low. The chip's reset tree should deliver
  the assertion early enough in the cycle for that path to meet the partner's setup time.
- After ``rst_n`` rises the block sweeps its pending maps for 256 cycles and then raises ``ev_ready`` and
  ``lk_ready``.

Port timing budgets
-------------------

The budgets are the external delays of the locked limits, counted from the mean clock arrival at the
block's port registers. The block takes what is left of the period after the external delay and the setup
uncertainty. The minimum external delay is 0 on every port. Every port is timed with ``BUFx2_ASAP7_75t_R``
driving it and 5 fF of load.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface
     - outside, inputs
     - outside, outputs
     - inside, inputs
     - inside, outputs
   * - eviction stream and lookup (``ev_*``, ``lk_*``)
     - 360 ps
     - 410 ps
     - 519 ps
     - 469 ps
   * - drain (``dr_*``)
     - 450 ps
     - 500 ps
     - 429 ps
     - 379 ps
   * - AHB (``h*``, ``irq``)
     - 1.1 ns
     - 1.1 ns
     - 1.325 ns
     - 1.325 ns
   * - every port in scan shift
     - 4 ns
     - 4 ns
     - about 6 ns
     - about 6 ns

Every functional input and output is registered at the port, with the single reset gate after the ready
flops as the only logic. Clock skew between the chip's flops and the block's port registers is the chip
team's to balance, using the block's insertion delay from its Liberty view.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - pins
     - edge
   * - lookup and read (``lk_*``)
     - notch's south edge, within 80 um of the inner corner, on M5 and M7
   * - eviction stream (``ev_*``)
     - notch's west edge, within 80 um of the inner corner, on M4 and M6
   * - drain (``dr_*``)
     - west outer edge, at the spine's height (90 um band about 132 um from the south edge), on M4 and M6
   * - AHB (``h*``, ``irq``, ``hclk``, ``hresetn``)
     - south outer edge, in the 10 um channel between the two southern slices, on M5 and M7
   * - ``clk``, ``rst_n``, ``scan_*``, ``scan_en``, ``test_mode``
     - east outer edge of the south half, at the spine's height, on M4 and M6

The pin order is handed over with the abstract. The two inner edges face the DRAM-cache controller, so its
eviction and lookup wires stay within about 80 um of the inner corner, and the drain and AHB wires leave
from the far outer edges.

Power
-----

- Supply comes only from the package bumps over the L (50 um array, VDD and VSS alternating in a
  checkerboard, about 35 of each rail). The bumps over the notch belong to the neighbouring block and must
  not be tied to our grid.
- The block's top grid is M9 (vertical) and M8 (horizontal), filled to about 80% for both rails together.
  M8 and M9 carry power only, and the M9 straps under the pads are where the bumps land.
- Signals inside the block use M1 to M7, so the block is a routing obstruction on every layer for the
  chip, apart from its pins.
- The IR result handed over is the static drop at 1.25 times the peak power of the workload, within 3% per
  rail for both levels together (0.6% in the slices, 1.8% at the top, at peak). Figures that rest on the
  typical-only SRAM model are estimates.

Scan
----

- 41 chains, on ``scan_in[40:0]`` and ``scan_out[40:0]``. Chains 0 to 31 are the slices' (8 each, chain k of
  slice s at index 8s+k), chains 32 to 39 are the top's ``clk`` chains and chain 40 is on ``hclk``. Chain
  lengths are handed over with the netlist and are balanced to within 5% for each clock.
- Shift at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high. ``scan_en`` is also the test
  enable of every clock gate.
- In ``test_mode`` the reset synchronizers pass ``rst_n`` and ``hresetn`` straight through, so the tester
  controls the resets directly.
- Tie ``scan_en`` and ``test_mode`` low in functional use. The SRAMs are not in the chains and are tested
  by the memory BIST.

Memory BIST
-----------

BIST is run over AHB from firmware, at speed on ``clk``, for all 38 SRAMs at once. It is accepted only
while STATUS.CORE_IDLE is set (for example, straight after a core reset), takes about 2,600 ``clk``
cycles, and leaves the core held off until the next ``rst_n``. The results are kept through that reset.
The sequence, the refusal rule and the macro index are in the Interface document, section Memory BIST.
The chip's reset controller must therefore be able to assert ``rst_n`` at firmware's request.

Flash controller
----------------

- **Completion time.** Program completion (``dr_done_valid``) must come within **1,400 core cycles
  (1.27 us)** of the stripe's ``dr_last`` beat for the unit to hold the full eviction rate. Slower
  completion is safe but lowers the rate, since the 32 page slots are held until their stripe programs.
  The derivation is in the Specification, section Slot lifetime and completion time.
- **Credits.** The unit starts with 16 credits after ``rst_n``. For one beat per cycle each credit must come
  back within 10 cycles of its beat. The controller must never return more credits than beats received.
- **Placement.** Beats arrive interleaved across the pages of a stripe, and across at most two stripes, so
  every beat must be placed by ``dr_stripe``, ``dr_beat`` and ``dr_flash_page``. A partial stripe sends no
  beats for its empty positions, and ``dr_last`` marks the end of the stripe.
- **Results.** One ``dr_done_valid`` per attempt, after its ``dr_last``, in any order across stripes. A
  failed stripe is sent again, to a new flash page, only after firmware writes CTRL.RETRY.
- **Translation.** A successful ``dr_done_valid`` releases the stripe's slots at once, and a lookup a few
  cycles later misses and sends the DRAM cache to flash. The flash controller must therefore have its
  translation for the stripe's pages in force before it reports success.

DRAM-cache controller
---------------------

- Lookups are answered exactly 7 cycles after acceptance. Responses and read data have no backpressure.
- The beats of an eviction must keep flowing without waiting for read data or for ``lk_ready``, because
  a read of a page being filled waits for its beats.
- A write-through answered as not absorbed has not reached the staged copy, so the controller keeps the
  newer data itself.
- Read data can pause between requests. Two hits in a row on pages held in one slice leave a gap of at
  least 4 cycles, so the refill path must not count on one beat per cycle across requests.

AHB fabric
----------

- Every transfer has at least one wait state, and a core-side register takes about 2 ``hclk`` plus 3 to 8
  ``clk`` plus 3 ``hclk`` cycles.
- Masters must drive IDLE while ``hresetn`` is low, as AHB-Lite requires. A data phase that the reset
  holds for four ``hclk`` edges with ``hready`` low is dropped with no effect, so a transfer started during
  the reset can be lost. The first transfer after the release is always served.
- ``hreadyout`` stays low for one ``hclk`` cycle after the release, even with nothing pending.

Firmware
--------

- After either reset, clear STATUS.FIFO_FLUSHED and refill the free-page FIFO. After a core reset, also
  set IDLE_TIME again.
- At the full rate the unit takes one flash page per 256 cycles (233 ns). The 8-entry FIFO covers about
  1.9 us.
- Release stripe IDs in order through RELEASE, each after its record shows programmed. At the full rate,
  with completion after 512 cycles, the ring stalls if a release lags its completion by more than about
  14,900 cycles (13.5 us).
- The unit raises no interrupt on a successful program. Firmware learns of it from the flash controller or
  by reading the directory status.

Hand-off views
--------------

``make`` builds, for ``esu`` and for ``esu_slice``: GDS, LEF abstract, Liberty timing model, gate-level
netlist, SPEF and the SDC of each mode (``func``, ``shift``, ``bist``). With them come the pin order, the
scan chain lengths and the IR-drop result at 1.25 times peak power. The Liberty view of the SRAMs is
typical only and is derated by 10% in sign-off.
