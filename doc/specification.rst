Specification
=============

The eviction staging unit (ESU) sits between the DRAM cache of a flash-backed CXL memory expander and its
flash controller. The DRAM cache evicts dirty 4 KB pages into the ESU, which stages them in SRAM, groups
every four pages into a 16 KB stripe and drains full stripes to the flash controller. Until the flash
controller reports a stripe's program complete, lookups and reads of its pages are answered from the
staged copy. Host writes to a staged page (write-throughs) are merged into it while it is still open.

The block is built in ASAP7 at 1.1 GHz (909 ps, SS, 0.63 V, 100 C) as two levels: the top ``esu`` and the
partition ``esu_slice``, which is hardened once and placed four times (``u_slice0`` to ``u_slice3``). We
plan 24,000 cells per slice and 16,000 at the top, 112,000 in all, with 38 SRAM macros. Everything seen at
the ports and registers is specified in the Interface document.

Names
-----

The locked limits use these names, so the RTL, SDC and sign-off configurations keep them exactly.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - name
   * - levels (sign-off configurations, design files, top modules)
     - ``esu``, ``esu_slice``
   * - core clock and reset
     - ``clk``, ``rst_n`` (active low)
   * - AHB clock and reset
     - ``hclk``, ``hresetn`` (active low)
   * - modes (both levels)
     - ``func``, ``shift``, ``bist``
   * - port prefixes
     - ``ev_`` eviction stream, ``lk_`` lookup and read, ``dr_`` drain, ``h`` AHB-Lite and ``irq``,
       ``scan_`` and ``test_mode`` test
   * - sizing parameter
     - ``ALLOC_ENTRIES`` in ``esu_slice``, 8 to 16 allowed, set to 8 (see Measured size)
   * - shared constants
     - package ``esu_pkg``
   * - SRAM, clock gate and synchronizer wrappers
     - ``esu_sram_256x128``, ``esu_sram_256x64``, ``esu_clock_gate``, ``esu_sync``, ``esu_reset_sync``
   * - BIST
     - ``esu_bist_march`` engines, ``esu_mbist`` controller
   * - AHB slave and registers
     - ``esu_regs``

Addresses and sizes
-------------------

- The device address is 40 bits, so a page number is 28 bits (``page[27:0]``) and a page is 64 beats of
  64 bytes.
- Each slice holds 8 page slots (32 KB), so the unit holds at most 32 pages. A new page may go to any
  slice (see Ordering rules).
- The pending-map set is ``page[9:2] ^ page[17:10]``. The XOR spreads the victims of one DRAM-cache set,
  which share their low page bits, over the sets. The map tag is ``{page[27:10], page[1:0]}`` (20 bits), so
  the page number is recovered from set and tag.
- A stripe is four pages from any slices, in the order in which their last beats arrive. A stripe closed
  part-full holds fewer, so up to 32 stripes can be resident and every stripe queue is sized for 32.
- Stripe IDs are 6 bits, a ring of 64. An ID is reused only after firmware has released it.

Top level
---------

- **Port registers.** Every input and output of the four functional interfaces is registered at the port,
  so each I/O budget sees one flop and one buffer. The ready outputs are ANDed after their flop with the
  domain's raw reset.
- **Slot check and placement.** Beat 0 of a page and every write-through are broadcast from the port
  register to the four slices (``chk_*``). Each slice answers two cycles later with a mask of its live
  slots that hold the page. The hub clears the slots that it knows to be releasing or completed, and
  decides, one at a time in acceptance order: new slot, overwrite, supersede, absorb or not. A 32-bit free-slot mask
  at the top picks the slot of a new page.
- **Ordered command queue.** Every event that changes a slice's state or reads its data goes to that
  slice through one ordered stream, in acceptance order. The queue is indexed by acceptance cycle and
  presents each event at least 7 cycles after its acceptance edge. Its head stalls while the target slice
  has no write credit or raises ``hold``, and ``ev_ready`` and ``lk_ready`` fall before it can overflow.
- **Lookup.** Lookups go straight from the port register to the four slices (``lku_*``). Each slice
  answers with a mask of its live slots that hold the page, since a completed copy stays live in its slice
  until its release arrives there and a newer copy can sit beside it. The hub clears the slots that it knows
  to be dead, takes the lowest slot left, and corrects the answer for events accepted earlier but not yet
  delivered: the last page start and slots whose release or supersede is still in the queue. The
  correction covers one page start only, so a page start is not accepted until the previous one has been
  delivered (Ordering rules). Hits become read commands in the queue.
- **Read return.** A global order FIFO of (slice, length) starts the slice at its head (``rd_go``) when
  that slice reports its oldest read not yet started as ready. After a go in cycle c for a request of
  length n, the next go can follow in c+n, so its beats follow with no gap. This holds for the same slice
  too, which takes the go in the last cycle of its running stream. The slice's ready flag presented in c
  and c+1 may still describe the read that got the go, and the hub registers it, so the hub ignores it for
  3 cycles and the next go to that slice comes no earlier than c+4. The four slices' read data are ORed on
  one 512-bit bus (a slice drives zeros when idle), registered where the branches join and again at the
  port.
- **Stripe allocator.** Appends completed pages to the open stripe, takes stripe IDs, closes stripes when
  full, on CTRL.FLUSH or after the idle time, and pads the positions of a partial stripe as empty.
- **Drain engine.** Keeps the two oldest closed stripes sealed ahead of need. It asks for the seals of a
  stripe's pages one at a time, all before any beat of that stripe leaves, so the pages of one closed
  stripe can be sealed at different edges. It takes a flash page from the free-page FIFO,
  starts drain jobs in the slices, pops the slices' drain FIFOs at one beat per cycle under credit and
  interleaves pages (see Bank schedule and throughput). Its output stage and the drain port registers are
  a module of their own, placed at the spine's west end.
- **Stripe directory.** Two 256x64 SRAMs hold 64 records of eight 64-bit words, indexed by stripe ID
  (``u_dir0`` words 0 to 3, ``u_dir1`` words 4 to 7, row = 4·ID + word mod 4).
- **AHB slave and registers** (``esu_regs``) on ``hclk``. The address phase is registered before it is
  decoded, so every transfer has at least one wait state. Core-side registers are reached through request
  and acknowledge synchronizers, which take about 2 ``hclk`` plus 3 to 8 ``clk`` plus 3 ``hclk`` cycles.
  The free-page FIFO is an asynchronous FIFO of 8 entries with Gray pointers.
- **MBIST controller** (``esu_mbist``) on ``clk``: starts the slices' engines and the top's own on the
  directory, and collects done and fail per macro.

Slice
-----

All slice inputs are registered on entry and all outputs come from flops, so the spine is flop to flop.
The ordered commands reach a slice with these codes:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - code
     - meaning
   * - ``ctl_op``
     - 0 seal, 1 supersede, 2 release
   * - ``wr_op``
     - 0 page beat, 1 beat 0 of a page in a new slot (inserts it in the map), 2 beat 0 of an overwrite,
       3 merge

- **Slot table.** Eight entries in flops: page number, state (free, filling, staged, closed, sealed,
  releasing), superseded and overflow flags, beats written per bank group, reads in flight and the count of
  reads an overwrite waits for. A check compares the page against all eight in one cycle.
- **Pending map.** One 256x64 SRAM, one set per row, two 32-bit ways (valid, 20-bit tag, 3-bit slot, the
  rest zero). It holds the newest copy of each staged page and serves lookups, which have its port in every
  cycle they need it. A page whose set already has two valid ways is staged with the overflow flag, and
  lookups also compare every slot with that flag. After a core reset the map is swept (256 cycles) while
  ``init_done`` is low, so no stale way is ever seen.
- **In-flight allocation table.** ``ALLOC_ENTRIES`` entries, each a map insertion or removal not yet
  written. Every map update is a read and a write of the row, since the macro has no bit mask. Updates wait
  for free map cycles and are made one at a time, so an entry reads the row only after the previous entry
  has written it. Every lookup compares all valid entries in the same cycle as its map result, and an
  entry stays valid for 2 cycles after its map write, because a lookup reads the map two cycles before it
  compares the table.
  ``hold`` rises when 4 or fewer entries are free, which covers the commands already on their way. When an
  entry has waited 16 cycles the slice raises ``map_starved``, and the top takes no lookup in the next
  cycle.
- **Stripe buffer.** Eight 256x128 SRAMs in two groups of four (512 bits each). Beat b of slot s is in group
  b[0], row 32·s + b[5:1], so a sequential stream alternates groups. Each group takes one access per cycle.
  Each group has a reorder buffer of 4 entries for appends and merges, which writes the oldest ready entry
  but never passes an older entry of the same slot, and returns one write credit per freed entry.
- **Byte-merge path.** Read the line, merge the masked bytes, write it back. A later merge to the same
  line while the first is in the pipe is forwarded, never read stale, unless an overwrite came between
  the two (Ordering rules).
- **Read port** with a read queue of 16 entries, and a **drain read port** feeding a drain FIFO of 4 beats
  through a pipelined CRC-32 per slot, which runs over the data as it is drained, so absorbed writes are
  covered.
- **BIST engine** (March C-) for the slice's nine SRAMs.

Ordering rules
--------------

These rules are the block's main job. The outcomes they give at the ports are listed in the Interface
document, section Where requests meet.

#. A new page goes to the slice with the most free slots (ties to the lowest slice), to its lowest free
   slot. Placement by address would let one slice fill while others are half empty, and the stream would
   stop.
#. Between pages (after beat 63, after a write-through and after reset) ``ev_ready`` is high only while at
   least one slot is free and not reserved. Beat 0 of a page is therefore never accepted without a slot, so
   an accepted page is always visible to lookups. The rule holds before a write-through or an overwrite as
   well, although neither takes a new slot. Between pages ``ev_ready`` also stays low until the previous
   page start has reached its slice and left the lookup correction, about 13 cycles after its beat 0, so
   at most one page start is ever undelivered. A page takes at least 64 cycles, so this costs nothing
   unless the command queue stalls.
#. A slot is freed only by its stripe's program success, and only after the reads accepted on it have
   finished.
#. A page that is not staged gets a new slot. A page whose newest copy is open (filling or staged, and not
   closed for seal) is overwritten in place and keeps its stripe position. The slot is marked filling at
   the decision, so its seal waits until all 64 beats are written again. A page whose newest copy is closed
   for seal or later gets a new slot, and the old copy is marked superseded. The superseded copy stays until
   its program completes, is drained with its stripe and is never found by lookups.
#. A write-through is absorbed if, and only if, at its acceptance edge the newest copy of its page is open.
   A page whose last beat is accepted but not yet written counts as staged, and the merge waits for that
   beat to be written.
#. A seal first closes the slot to merges, then waits for the merges already in the pipe and for the
   latest fill to be fully written. The wait is bounded, and the drained data and CRC include every absorbed
   write.
#. Every state change and read reaches a slice through its ordered command stream, in acceptance order.
   Events at one edge are ordered control (seal, supersede, release), then the eviction stream, then the
   lookup. An event is presented at least 7 cycles after its acceptance edge, and a slice's lookup answer
   reflects every command presented up to the lookup's own cycle at the slice, so a lookup never sees an
   event accepted after it. The hub corrects the answers for the events accepted before it and not yet
   delivered. The one exception is a read of a page being filled, which returns the beats of that fill
   as they are written (rule 8).
#. A read of a filling slot waits for the fill that was under way when the read was accepted, and only
   until that fill has written the read's beat, whether or not that beat was accepted before the lookup.
   Each group is written in beat order, so the wait is decided per beat at acceptance from the per-group
   count of written beats. A read accepted in the cycle in which its beat is written does not wait, and a
   later overwrite of the slot never holds a read.
#. An overwrite writes a beat only after every merge to its slot accepted before the overwrite has been
   written and every read of the slot accepted before its beat 0 has taken its data. A read accepted later
   waits on the new fill (rule 8), so the two never wait for each other. A merge accepted after the
   overwrite waits for the overwrite's beat, so a merge never lands on a later overwrite.
#. A merge writes its beat only after every read of that beat accepted before the write-through has taken
   its data, so a read never returns a write-through accepted after its lookup.
#. A read waits for every merge of its beat accepted before it. The slice keeps a count of them, not a
   flag, because the first of two merges to finish would otherwise release the read early.
#. A merge is forwarded from the write stage of the merge pipe only when no overwrite of the slot came
   between the two write-throughs.
#. A lookup finds a page whose map update is in flight in every cycle, also while the update is being
   written (see In-flight allocation table).
#. Data beats of one read return in order and back to back, and reads complete in acceptance order.
#. A core reset discards every staged page. The DRAM-cache and flash controllers are reset by the same
   ``rst_n``, so no completion or credit from before the reset arrives after it.

Pipelines and latency
---------------------

A lookup is answered exactly 7 cycles after its acceptance edge c. The customer's limit is 8, so one stage
is spare. It is held for an extra spine register on the way to T1 if that route needs one, and using it
changes the interface to 8.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 12 30 58

   * - cycle
     - stage
     - work
   * - c
     - port register
     - ``lk_*`` captured at the acceptance edge
   * - c+1
     - spine to slice
     - broadcast to the four slice input registers
   * - c+2
     - map address
     - set hash, SRAM address and enable registered into the macro
   * - c+3
     - SRAM read
     - clock to output about 218 ps, read data registered
   * - c+4
     - compare
     - both ways' tags, overflow slots and in-flight entries, slice output flop
   * - c+5
     - slice to hub
     - four answers across the spine into the hub register
   * - c+6
     - combine
     - OR of the answers, correction for undelivered events, output port register
   * - c+7
     - port
     - ``lk_rsp_valid`` presented (flop, reset gate, buffer)

The longest spine hop is from the hub to T1, about 420 um of repeated wire. Taking about 0.8 to 1.05 ps/um
for repeated M6 and M7 wire, it needs 340 to 440 ps of the 909 ps period.

Other paths:

- **Slot check.** Beat 0 or a write-through accepted at edge c is checked in the slices in cycle c+1, the
  answers are in the hub in c+3 and the decision is made in c+4, unless an earlier decision is still
  pending. A write-through response leaves within 16 cycles, which leaves room for decisions queued behind
  a page start.
- **Writes.** A page beat or merge reaches its slice at least 7 cycles after acceptance and waits in the
  group's reorder buffer for a bank cycle.
- **Reads.** A read command reaches the slice at least 7 cycles after acceptance. The slice reports it
  ready, the hub sends ``rd_go`` and the beats leave the slice 4 cycles after the go, then pass the join
  register and the port register. Uncontended, the first beat is at the port about 17 cycles after
  acceptance. The Interface document bounds it at 32.
- **Drain.** The drain engine's pop reaches the slice pin in the next cycle and is registered on entry,
  so the slice presents the beat three cycles after the pop. The beat then passes the port register in the
  drain output stage at the spine's west end and is presented at the port four cycles after the pop. A
  returned credit passes the port's input register and one more register before it is counted, and can be
  spent in the cycle after that. The credit loop is therefore 7 cycles plus the flash controller's own
  return time, and 16 credits keep one beat per cycle while that return takes 9 cycles or less.

Bank schedule and throughput
----------------------------

The sustained rate is one eviction-stream beat accepted per cycle while one redirected read beat returns
per cycle, with the drain and absorbs running. In each slice the two bank groups give two 512-bit accesses
per cycle, and each group is claimed in this order:

#. a read beat (redirected read or refill),
#. the write of the merge write register,
#. the oldest ready entry of the group's reorder buffer (an append or a merge's read),
#. a drain beat into the slice's drain FIFO.

A merge waiting for older reads of its slot holds only its own buffer entry, so page beats of other slots
pass it. Four such merges in one group still take all its credits and stop the command stream until the
oldest read they wait for has finished, at most about 1,000 cycles with 16 refills outstanding.

Demand over the whole unit is at most four accesses per cycle (one append, one read, one drain beat, and a
merge's second access in place of an append) against eight available. The difficulty is locality:

- The stream carries one page at a time, and read beats return from one request at a time. So in any
  cycle at most one slice appends and at most one slice streams a read, and at least two slices have both
  groups free.
- An append and a read both alternate groups. In one slice they take both groups. If they fall in phase,
  the append waits one cycle in the reorder buffer and the two then run in anti-phase with one beat
  buffered per group.
- The drain needs one beat per cycle in steady state, because its port moves at most one beat per cycle,
  which is the append rate. A single page in a busy slice cannot give that. So the drain interleaves the
  pages of the current stripe and the next sealed one, up to eight pages, taking each cycle a beat from a
  page whose slice has a free group. Placement by most free slots spreads a stripe's pages over the
  slices. Each slice also fills its 4-beat drain FIFO whenever a group is free, so 16 beats in all are
  ready ahead of a short blockage.
- The drain stalls only when every page it can draw from lies in the one slice that is both appending and
  reading, and its FIFO is empty.
- Two margins absorb such stalls. Write-throughs share the stream, so page beats arrive at less than one
  per cycle whenever absorbs run. And at the workload's completion time only about 18 of the 32 slots are
  in use (next section), so about 14 pages (900 beats) of drain lag fit before ``ev_ready`` falls.

The read return has no such slack, because a cycle without a read beat is never made up. Requests follow
each other back to back through the order FIFO, since every slice's beats leave 4 cycles after its go and a
slice takes its next go while its stream is still running. Only a request behind a single-line read from
the same slice waits, and leaves a gap of 3 cycles at the port, because the ready flag lags the go. Refills
therefore return with no gap wherever their pages are placed, and a run of single-line reads from one slice
returns one beat per 4 cycles.

The workload run measures at least 20,000 cycles after warm-up with random page numbers. It sends 0 to 2
write-throughs between pages, one on average, 60% of them to staged pages. It prints
``FIGURE evict_beats_per_kcycle`` and ``FIGURE read_beats_per_kcycle`` (both must reach 1000), the drain
rate and the table occupancies. Its flash model returns a credit per cycle and completes a program 512
cycles after a stripe's last beat.

The drain engine pops beats of the head stripe first and fills the other cycles with beats of the next
stripe, whose jobs are already started. The next stripe's last beat waits until the head has gone, so
``dr_last`` keeps the stripe order. A slice reports the beats it has read from the banks, not only those in
its FIFO, because each of them reaches the FIFO before a pop based on the count can arrive. This shortens
the slice's pop loop to 4 cycles, so its 4 entries sustain one beat per cycle. The pop is registered on
entry to the slice, and a registered pop frees its entry for a bank read in the same cycle, which keeps
the loop at 4 cycles. The first workload runs popped only the head stripe and counted only beats already
in the FIFO. They lost about 2,200 drain cycles in 20,000, over 90% of them with the head's last pages in
one slice and the next stripe's beats waiting in another. The slots then filled, and the workload run
(seed 1) measured 909 eviction beats and 889 drain beats per 1,000 cycles. With both changes the workload
run measures:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - seed
     - ``evict_beats_per_kcycle``
     - ``read_beats_per_kcycle``
     - drain beats per 1,000 cycles
   * - 1
     - 1000 (909 before)
     - 1000
     - 981 (889 before)
   * - 2
     - 994 (941 before)
     - 1000
     - 1000 (889 before)
   * - 3
     - 1000 (925 before)
     - 1000
     - 985 (884 before)

Seeds 1 and 3 stage at most 19 pages. With first-in first-out write buffers seed 2 measured 961: a
write-through waited 753 cycles in slice 0's buffer for two earlier refills of its slot, the page beats
behind it waited with it, and ``ev_ready`` fell when the write credits ran out. The reorder buffer lets
those beats pass. The waiting merge still holds its slot's seal, and with it the drain of its stripe, until
the refills have read their beats. In seed 2 this happens during warm-up, so the drain starts about 1,000
cycles late, and since both streams then run at one beat per cycle the backlog stays. Up to 29 pages are
staged, and the remaining loss is one stall of 115 cycles with all 32 slots in use.

Slot lifetime and completion time
---------------------------------

A slot is held from the reservation before its beat 0 until its stripe's release. At the full rate a page
arrives every 64 cycles and a stripe fills in 256. For page j (0 to 3) of a stripe that starts filling at
t = 0:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - cycle
   * - slot reserved, beat 0 accepted
     - 64·j
   * - stripe closes (fourth page's last beat)
     - 256
   * - stripe drains (the previous one drained while this one filled)
     - 256 to 512
   * - last beat sent (``dr_last``)
     - about 512
   * - program completion
     - 512 + T
   * - slot free again in the top's mask (port register, ordered queue, slice, free notice)
     - about 532 + T

Page j therefore holds its slot for 532 + T − 64·j cycles, and just before a release the slots in use are
the pages started in the last 532 + T cycles plus one reserved:

    slots in use = (532 + T) / 64 + 1 ≤ 32, so T ≤ 1,452 cycles.

We state the limit as **T = 1,400 core cycles (1.27 us)** from ``dr_last`` to ``dr_done_valid``. Within it
the 32 slots hold the full rate. This holds while no merge waits for older reads of its slot; a merge that
waits holds its stripe's seal and the rate falls. With slower completion ``ev_ready`` falls between pages, the rate drops
and no data is lost. At the workload's T = 512 about 18 slots are in use at the peak and 15 on average.
``ALLOC_ENTRIES`` does not enter this, since the table holds map updates, not pages.

Merges behind older reads (proposed change)
-------------------------------------------

**Proposed, not adopted.** The hub answers a write-through as not absorbed while a lookup that hit the
same staged copy at an earlier edge is still returning its data. An absorbed merge then never has an
older read of its slot in the slice, so it no longer waits for refills, and neither does the seal of its
slot. In the slice, a merge's bank read and its write register go behind the group's appends, with an age
limit and a promotion for a read that waits. At the ports only the outcome of a write-through changes.
Nothing in this section is in the RTL, the reference model, the testbench or the protocol models.

This proposal replaces the old-line register of each bank group, first proposed in commit 06d51e5 and
revised in commit ac4cc8f. The review of the first version stays in the Design review, section "Review of
the proposed throughput change", and the proposal sections that its findings name are those of commit
ac4cc8f. The change alters the ordering rules, so it gets a review of its own, and the protocol models
are extended for it before any RTL is written. It stays a proposal until then and until the area decision
below is taken.

Why the drain falls behind
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 10 is kept today by making a merge wait until every read of its slot accepted before the
write-through has retired. Reads return in acceptance order, one beat per cycle, and the workload keeps
16 refills outstanding, so an older refill can be up to 15 refills, about 1,000 cycles, from its turn.
The seal of the slot waits for the merge (rule 6), and the drain engine starts a stripe only once all its
pages are sealed, so the drain stops when the stripes already started are sent.

Private probe builds of the bench at commit daad10a show this (record "Eviction throughput", section
"Probes at commit daad10a"). At seeds 1, 2, 4 and 5 one seal waited 834 to 901 cycles behind such a
merge, up to 31 pages were staged, and the stream lost 212 to 380 cycles of the window to page starts
held for want of a free slot (981 to 989 eviction beats per 1,000 cycles). Seed 3 has no such merge and
measures 1000. The same builds rule out the write credits as the cause:

- With 3 credits per group the appends lose 193 to 310 cycles of the window to a full command queue at
  every seed, so 4 (``WRITE_CREDITS``) stay the least that hold the rate.
- With 7 credits per group the late seals stay, because a merge that waits for a refill holds its seal
  whatever credits it has.
- Without the merge's wait, seeds 1 and 4 still lose 8 and 4 cycles to a full command queue. That loss is
  bank time in a group that serves the append stream and the read stream together, and it goes once a
  merge's bank read and its write come after the group's appends.

Drain rate and slot reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain port moves at most one beat per cycle. The workload sends 0 to 2 write-throughs between pages,
one on average, so at 1000 eviction-stream beats per 1,000 cycles the page beats arrive at
1000 · 64 / 65 = 985 per 1,000 cycles. The drain has 15 beats per 1,000 cycles to spare, and a drain
stall of d cycles leaves d beats more staged, which take 65·d cycles of full-rate stream to work off.

At the workload's completion time (T = 512) about 18 slots are in use (Slot lifetime and completion
time), so 14 slots, 896 beats, are the reserve. A stall of about 900 cycles uses all of it, after which
``ev_ready`` falls between pages and the stream runs at the drain's pace for as long as the run lasts.
The drain itself can go no faster, so the design must keep the stalls short:

- no single drain stall near 900 cycles,
- fewer than 15 idle drain cycles in 1,000 while beats are waiting.

A merge that waits about 1,000 cycles for refills and holds a seal breaks the first bound on its own.

Refusal at the hub
~~~~~~~~~~~~~~~~~~

A write-through accepted at edge w is refused when a lookup accepted at an earlier edge hit the copy that
the write-through would be merged into, and that lookup presents its last read beat (``lk_rd_last``) in
cycle w+6 or later. A lookup counts as accepted at the edge at which ``lk_valid`` and ``lk_ready`` are
both high, and as finished at the edge that loads its last beat into the read port register. So a lookup
whose last beat is presented in cycle w+5 or earlier does not refuse the write-through.

- A copy is one slot. An overwrite in place keeps the copy, and an eviction of a sealed copy starts a new
  one (rule 4). A lookup still reading a superseded copy therefore does not refuse a write-through to the
  new copy, since the merge lands in another slot.
- A lookup accepted at edge w itself does not count. Rule 7 orders it after the eviction stream, so it
  sees the write-through if that is absorbed.
- A lookup that missed does not count. It reads nothing, and a page cannot become staged between a miss
  and a later write-through without a whole eviction between them.
- Rule 3 frees a slot only after its reads have taken their data, a few cycles before the hub stops
  counting them. A later page in that slot takes 64 beats before it can take a write-through, so a
  lookup of the slot's earlier page never refuses one.

Every hit already has an entry in the read order FIFO from its answer until its last beat leaves the join
register, and at most 16 lookups are outstanding. The hub tracks the refusal in those entries, by slot:

.. list-table:: Hub registers added
   :header-rows: 1
   :widths: 26 14 60

   * - register
     - bits
     - contents
   * - entry slot
     - 3 per entry, 48
     - slot within its slice of the hit (the entry already holds the slice)
   * - entry live
     - 1 per entry, 16
     - set when a hit is pushed, cleared at the edge that moves its last beat from the join register to
       the port register
   * - recent match
     - 1
     - the lookup accepted one edge before the write-through being settled is of the same page

The write-through's outcome is decided in cycle w+5 as today, and the refusal takes no cycle of its own:

.. list-table:: Refusal of a write-through accepted at edge w
   :header-rows: 1
   :widths: 12 40 48

   * - cycle
     - write-through
     - lookups compared
   * - w+1 to w+3
     - port register, slot check in the slices, answers registered in the hub
     -
   * - w+4
     - newest copy settled
     - page of the lookup accepted at w−1, then in lookup stage 4, compared with the write-through's page
       and registered as the recent match
   * - w+5
     - outcome
     - slot of every live FIFO entry (hits accepted at w−2 or earlier) compared with the newest copy's
       slot, and the recent match
   * - w+6
     - response and merge command leave the decision registers
     -

The lookup accepted at w−1 is combined in cycle w+5, too late for its FIFO entry, so it is compared by
page. No page start can be accepted at edge w−1 or w, because w carries a write-through, so that lookup
hit exactly the copy that the write-through finds, or the write-through finds no open copy. Absorb
becomes the outcome cycle's present term ANDed with no live match and no recent match. ``rst_n`` clears
the live flags and the recent match with the FIFO pointers. BIST is accepted only from an idle core, with
no lookup outstanding.

Rules that change
~~~~~~~~~~~~~~~~~

Rule 5 becomes:

    A write-through accepted at edge w is absorbed if, and only if, at edge w the newest copy of its page
    is open and every lookup that hit that copy at an edge before w has presented its last read beat by
    cycle w+5. An overwrite in place keeps the copy, and a new slot starts another. A page whose last beat
    is accepted but not yet written counts as staged, and the merge waits for that beat to be written.

The Interface document changes with it:

- In "Outcome of a write-through" the first sentence becomes "A write-through accepted at edge w is
  absorbed if, and only if, the newest copy of its page is open at edge w and every lookup that hit that
  copy at an earlier edge has presented its last read beat (``lk_rd_last``) by cycle w+5." A second
  sentence adds that a lookup accepted at edge w, a lookup that missed and a lookup of a superseded copy
  do not count.
- In "Where requests meet" the row "lookup accepted before a write-through to a line it reads" becomes
  "The write-through is refused unless the lookup's last read beat is presented by cycle w+5, so the read
  returns the line without it. A lookup accepted after the write-through sees it if it was absorbed."
- "Where requests meet" gains the row "write-through to a page whose copy an older lookup is still
  reading", with the outcome "Refused, and the staged copy keeps its bytes".

Rules 6, 9, 10, 11 and 12 keep their text. Rule 10 stays in the slice, and with the new rule 5 every read
of the slot accepted before an absorbed write-through has had its last bank access before the merge
reaches the slice, so the wait is always met when the merge arrives. Rule 6 and rule 11 now wait at most
as long as the bank order below allows. In Bank schedule and throughput, the order of group claims
becomes the order below, and the paragraph on merges that wait for older reads and take all four credits
of a group no longer applies, because an absorbed merge waits only for its fill and for the bank.

Bank order in the slice
~~~~~~~~~~~~~~~~~~~~~~~

Each group is claimed in this order:

#. a read beat,
#. a promoted merge's bank read or the write of its write register,
#. the oldest ready append,
#. the merge write register,
#. the oldest ready merge's bank read,
#. a drain beat.

- **Same slot.** An append is ready only when no older merge of its slot is in the buffer, the merge pipe
  or the merge write register, and a merge only when no older entry of its slot is in the buffer, as
  today. Only an overwrite has appends younger than a merge of its slot, and its first beat already waits
  for every older merge (rule 9), with its other beats behind the first. A merge of the row that the write
  register holds still joins it (rule 12).
- **Age limit.** Each group has one merge age counter. It counts while the group holds a merge in its
  buffer, its merge pipe or its write register, and it is cleared in a cycle in which the group holds
  none, so it never reads less than the age of any merge the group holds. When it reaches 80 the group's
  merges are promoted until the group holds none. Promotion changes the order among ready accesses only,
  never whether an access is ready.
- **Reads waiting.** While a read in the slice's read queue or its running stream waits for a merge of its
  slot (rule 11), a registered flag promotes the merges of both groups, because a cycle without a read beat
  is never made up.

The limit must not promote a merge that only the next page holds back. While one slice appends and
streams a read, each of its groups serves an append in every second cycle and a read beat in the others,
so a merge there waits until one of the streams leaves the slice. A write-through is accepted between
pages and the page after it follows through the same ordered stream, so that page's last beat enters the
merge's group about 64 cycles after the merge and is written within 4 entries, 8 cycles, of arriving. A
merge held back by one page therefore waits at most about 72 cycles, and we add 8 cycles of margin to
reach 80. A group then promotes only when pages follow each other into one slice that also streams reads
(Design review, P5), or when the stream pauses in mid-page.

The limit also bounds what waits for a merge. A promoted merge loses bank cycles only to read beats,
which take a group in at most two cycles in a row, so each of its two accesses goes within 3 cycles. A
group holds at most five merges (four buffer entries and the write register), so every merge is written
within 80 + 5 · 2 · 3 = 110 cycles of its entry, and a seal waits no longer than that for the merges of
its slot. At the full rate a stripe is drained as soon as it closes (Slot lifetime and completion time),
so a seal wait can stall the drain for as long. A stall of 110 cycles takes 110 beats of the 896-beat
reserve, which the drain's spare 15 beats per 1,000 cycles work off in about 7,200 cycles. Waits that
long need pages to follow each other into one slice that also streams reads, so they stay rare. Probe
build K, which stands for this change without the limit (Measured support), waited at most 40 cycles for
a seal. A lost stream cycle is never made up, whereas a seal wait only borrows
from the reserve, so we keep the limit long rather than short.

A read that waits for a merge sets the flag within 2 cycles of reaching the slice. The merge is then
written within 8 cycles if it is the only one the group holds, and 6 cycles later for each merge ahead of
it. A read beat lost at the port this way is not made up. How often it happens is not measured, and
build K, which has no read promotion, measured 1000 read beats per 1,000 cycles at every seed.

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model records with each lookup the copy that it hit, not only the data version, and the
cycle in which its last read beat is presented. When a write-through is accepted it keeps the lookups
accepted at earlier edges that hit its target copy. A write-through's response comes no earlier than
cycle w+7, so at the response the model knows whether each of them presented its last beat by cycle w+5.
If one did not, the write-through must be refused. Otherwise the outcome is judged as today.

- The check ``refused, but its copy is in the open stripe`` applies only when no such lookup is
  outstanding, and a new check fails a write-through that is absorbed while one is.
- Where the outcome is free today (a copy in a closed stripe that has not sent a beat), an outstanding
  lookup of the copy makes a refusal the only outcome. A copy whose overwrite races its seal keeps both
  outcomes, because the overwrite may land in a new slot.
- The read checks stay as they are. A read never sees a write-through accepted after it.

Directed runs are needed for the refusal's edges: a refill of the page behind 15 others, with a
write-through to the open copy (refused), the same with the refill's last beat presented in cycles w+5
and w+6 (absorbed, then refused), lookups of the page at edges w−2, w−1 and w (refused, refused,
absorbed), and a lookup still reading a superseded copy while a write-through goes to the new copy
(absorbed). The bank order needs directed tests 11 (an overwrite after a merge behind appends) and 14 (a
read waiting for a merge in a saturated group) of the Protocol models document, and a burst of pages into
one slice that also streams reads, which must promote at the limit. The workload run prints the longest
wait from a merge's entry to its write and the longest seal wait.

The message model must refuse a write-through while a read of its copy is outstanding, and check that no
read returns a write-through accepted after it. The pipeline model must take the bank order above without
the old-line register, with an age limit of 2 cycles in place of 80, the read promotion and other pages'
traffic.

Measured support
~~~~~~~~~~~~~~~~

Two private probe builds of commit daad10a's bench stand for this change (record "Eviction throughput",
section "Probes of refusing write-throughs behind older reads"). Build J refuses alone. Build K also puts
a merge's bank read and its write register behind the group's appends, which is the slice part of this
proposal without its age limit and read promotion. Build A is the design as committed.

.. list-table:: Workload run, seeds 1 to 5
   :header-rows: 1
   :widths: 10 30 30 30

   * - build
     - ``evict_beats_per_kcycle``
     - stream cycles lost, no free slot and full command queue
     - longest seal wait (cycles)
   * - A
     - 981, 988, 1000, 989, 989
     - 380/0, 240/0, 0/0, 212/7, 215/0
     - 898, 834, 0, 901, 896
   * - J
     - 999, 1000, 1000, 999, 999
     - 0/8, 0/0, 0/0, 0/4, 0/3
     - 0 at every seed
   * - K
     - 1000, 1000, 1000, 1000, 999
     - 0/0, 0/0, 0/0, 0/0, 0/3
     - 0, 0, 0, 40, 0

In J and K the read rate is 1000 at every seed, the first drain beat leaves by cycle 611, at most 18
pages are staged, no merge waited more than 6 cycles by the probe's count, and every data check passes.
The write-throughs refused for an older read were 3, 2, 0, 1 and 4 per run of about 350. The only failed
checks are the outcome check ``refused, but its copy is in the open stripe``, once each at seeds 1, 2 and
5, which follows rule 5 as it stands and changes as described above.

The probes differ from this proposal, and the differences are not measured:

- The probe followed every lookup per page from the testbench, and the record does not give the edge at
  which it counted a lookup finished. This proposal counts per slot, up to cycle w+5.
- K has no age limit and no read promotion. K's longest seal wait, 40 cycles, is half the limit, so the
  limit would not have acted on the merges that held seals, but whether any other merge waited 80 cycles
  was not recorded.
- K loses 3 stream cycles to a full command queue at seed 5 (999). That loss was not diagnosed.

Area and timing
~~~~~~~~~~~~~~~

The hub adds the 65 flops of the table above, 16 five-bit compares, a 28-bit compare and an OR of 16,
about 270 cells and 40 um2 (0.365 um2 per scan flop and about 0.08 um2 for each other cell). The top
grows from 42,766 to about 43,040 cells. Each slice adds 25 flops, two 7-bit age counters with their
promotion flags (16), the read-wait flag (1) and a second candidate flag on each of the 8 buffer entries
(8), and about 110 other cells, about 18 um2. The slice grows from 50,832 to about 50,970 cells and from
about 8,377 to 8,395 um2 of standard cells.

Timing, all estimates until the changed levels are synthesized and timed with OpenSTA:

- **Outcome cycle (hub).** ``resolve_slot`` fans out to 16 five-bit compares, each ANDed with its live
  flag, then an OR of 16 and the AND into absorb, which ends at the response and merge-command registers.
  That is about seven gate levels and a fan-out buffer, between flops of two neighbouring hub modules.
  Today absorb is the AND of four flops, so nearly the whole 909 ps period is free for it.
- **Settle cycle (hub).** The 28-bit compare of ``decide_page`` with the page in lookup stage 4 ends at the
  recent-match flop, about five levels from flops.
- **Live flags (hub).** The set comes from the lookup's hit decision, which already moves the FIFO's write
  pointer, through one more gate.
- **Pick (slice).** On S8 (our OpenSTA run with sign-off's slow extraction, quoted in commit ac4cc8f's
  version of this section) the candidate flags had 26.9 ps of slack and the worst SRAM input path −4.7 ps,
  from the read claim into ``u_bank7``. Each entry's candidate flag is kept as two, for the class served
  first and the other, computed a cycle ahead with the promotion flag folded in. The pick then takes the
  oldest of the first class, else the oldest of the second, one AND-OR level more than today on a path
  that already misses. Finding P9 stays open on this path.
- **Write register and counters (slice).** The write register's go gains a term from flops (promotion,
  any append candidate). The age counters and the read-wait flag feed only the registered class flags. No
  clock-gate enable changes.

The slice's 8 chains grow by about 3 flops each (0.2%), and the top gains 65 flops. The chain balance
check must pass again, and the top's clock tree skew on the spine paths must be checked again, but no
restitch or rebalance is expected from changes this small.

Area decision (open)
~~~~~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from a slice utilization of 54%, 217.728 x 145.260 um with 15,519 um2
of free area. The project's utilization check holds the slice to 54% or less and read 53.98% on run S7,
which leaves about 3 um2. With this change the slice reads about 8,395 / 15,519 = 54.1%. The hub's cells
lie outside the slices and change no outline. We have not decided between these options:

- Keep the outline and re-base the check to 54.1% with a written reason. Placement and global route of
  the changed slice in the frozen outline must then show that it routes and times.
- Find about 15 um2 in the slice. We have found no source. The merge's read mark stays, because
  overwrites use it (rule 9).
- Leave the slice as it is and take the refusal alone (build J), which measured 999 at the bench's seed.
  It does not meet the goal.

Requirements it touches
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requirement
     - why it still holds
   * - the eviction stream carries byte-masked write-throughs, and a byte-merge path absorbs host writes
       into a staged page
     - The ports are unchanged, every write-through still gets exactly one response within 16 cycles,
       and the merge path still absorbs every write-through to an open copy that no older lookup is
       still reading. The DRAM-cache controller already keeps the data of a refused write-through. New is
       a refusal for a copy in the open stripe, 0 to 4 of about 350 write-throughs per run, which a
       controller that counts on absorption there would not expect.
   * - until a page's program completes, later reads and refills are redirected to the staged copy
     - Lookups and reads are unchanged. A refused write-through leaves the staged copy as it was, as for a
       sealed copy today, and no read ever returns a write-through accepted after it.
   * - one 64-byte beat appended per cycle while one redirected read beat returns
     - This is the change's purpose. Build K measured 1000 at the bench's seed 1 and at seeds 2 to 4, and
       999 at seed 5.
   * - a lookup answers hit or miss within 8 cycles
     - The refusal reads the lookup pipeline and the read order FIFO and adds no stage. The answer stays at
       7 cycles.
   * - a new miss is compared against every in-flight allocation and granted a slot in the same cycle
     - The slot check and the in-flight table are untouched.
   * - outline fixed at RTL freeze from a slice utilization of 54%
     - It does not hold yet. The slice reads about 54.1% against the check's 54% (Area decision).
   * - full scan with balanced chains, clocks at 1.1 GHz
     - About 3 flops more per slice chain and 65 at the top. The new paths start and end at flops and are
       estimated above.
   * - where requests can meet on one address, the interface gives the outcome
     - The write-through against an older lookup of its copy gets an exact outcome, given above for the
       Interface document.
   * - ordering rules model-checked before their RTL, and a change to the architecture reviewed like the
       plan
     - Both are still to be done for this change, before its RTL.

Findings of the earlier review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - finding
     - applies
     - answer in this proposal
   * - P1, P2, P3, P13, P14
     - no
     - There is no old-line register, so no read takes a line from anywhere but the bank, nothing is
       claimed, marked or tagged, and forwarding (rule 12) is unchanged.
   * - P4
     - yes
     - The same-slot rule of the bank order. Directed test 11.
   * - P5
     - yes
     - The group's age counter starts with its oldest merge and covers the bank read and the write
       register. Promotion never makes an access ready. Limit 80, every merge written within 110 cycles.
   * - P6
     - no
     - Drain and BIST take the bank as today, and the seal still waits for the slot's merges.
   * - P7
     - no
     - Nothing falls back to the long wait. An absorbed merge never has an older read of its slot.
   * - P8
     - yes
     - A read that waits for a merge promotes the merges of both groups, and the merge is written within
       8 cycles when it is the only one held. Directed test 14.
   * - P9
     - yes
     - The pick gains one level on a path at −4.7 ps. Open until the changed slice is timed.
   * - P10
     - yes
     - About 54.1% against 54% (Area decision).
   * - P11
     - yes, smaller
     - 0.2% per slice chain. The balance check and the top's tree skew are run again.
   * - P12
     - yes
     - ``rst_n`` clears the live flags, the recent match, the age counters and the promotion and read-wait
       flags. An idle core has none set. The four-state run covers them.
   * - P15
     - yes
     - The models must be extended as described above before the RTL.

Stripe IDs and the free-page FIFO
---------------------------------

- An ID is taken when a stripe opens and is needed again 64 stripes later, 64 × 256 = 16,384 cycles at
  the full rate. Firmware therefore has about 16,384 − 512 − T cycles from a completion to release the ID
  before the allocator stalls (14,900 cycles, 13.5 us, at T = 512).
- While the allocator stalls, completed pages wait to join in a FIFO of 4 entries, and ``ev_ready`` stays
  low between pages while a page waits for an ID. The stream therefore stops before the slots fill.
- Each stripe takes one flash page, one per 256 cycles (233 ns) at the full rate. The 8-entry FIFO covers
  about 1.9 us of firmware latency.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 30

   * - group
     - macro
     - count
     - size (um)
     - instances
   * - stripe buffer
     - fakeram_256x128
     - 8 per slice, 32
     - 16.72 x 84.0
     - ``u_slice<s>.u_bank0`` to ``u_bank7``
   * - pending map
     - fakeram_256x64
     - 1 per slice, 4
     - 16.72 x 42.0
     - ``u_slice<s>.u_map``
   * - stripe directory
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - ``u_dir0``, ``u_dir1``

Every SRAM sits behind its wrapper, which also holds the BIST input multiplexer, and the macro inside is
``u_macro``. Read data appears in the cycle after the enable and is registered before further logic. The
kit's behavioural model ORs writes, so the project supplies its own model. The Liberty view is typical
only, so sign-off derates it by 10%, and every figure that rests on it is an estimate.

Floorplan
---------

The die is a square of side S less its north-east quarter (the notch), which holds the DRAM-cache
controller's tag arrays. All figures below are first estimates. RTL freeze re-derives the slice from its
measured area at 54% utilization and S from the slice, and S grows if the slices do.

Slice outline
~~~~~~~~~~~~~

Utilization is counted as standard cells and macros over the slice area, as the floorplan tool reports it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area (um2)
   * - 8 x fakeram_256x128 (16.72 x 84.0)
     - 11,236
   * - 1 x fakeram_256x64 (16.72 x 42.0)
     - 702
   * - standard cells at 54% of 217 x 132 = 28,644
     - 3,530
   * - slice, 217 x 132 um
     - 28,644

- The nine macros stand in one row along a long edge, 150.5 um wide and 84 um deep. The logic and all
  pins are along the other long edge, a band of about 48 um, with 66 um beside the macro row.
- The cell budget of 3,530 um2 is an average of 0.147 um2 over 24,000 cells. A scan flop (``SDFHx1``) is
  0.365 um2 and a NAND2 0.058 um2, so the budget holds only while flops stay under about a fifth of the
  cells. The registers planned suggest 56 to 60% at this size, which is why the outline waits for the
  measured slice.
- The slice has about 1,820 pins (711 inputs, 1,110 outputs). Along 217 um at two-track spacing, M3
  (36 nm pitch) and M5 (48 nm) give 3,014 and 2,260 slots, so the pins use 35% of them.

Measured size
~~~~~~~~~~~~~

The first syntheses (the record "First cell counts" in runs/) measured the slice at 49,244 cells with
``ALLOC_ENTRIES`` at 8, 50,477 at 12 and 51,857 at 16, and the top at 40,998 cells with the slices as
black boxes. Each table entry costs about 330 cells, so no setting within 8 to 16 comes near the
24,000-cell estimate; we set 8, the nearest. The slice is twice the estimate because of storage the
architecture asks for: the reorder buffers, the drain capture and FIFO, the merge write registers and the
read and input registers hold about 10,000 of its 12,000 flops, and the 512-bit CRC-32 is about 5,000
cells. At the top the ordered command queue holds nine 604-bit stages of write data for its 7-cycle
minimum age. Neither level was padded or cut. Both stay within 1.5 times the cell counts of the locked
limits (48,000 for the slice and 32,000 for the top) once buffers and ties are left out.

The slice's first floorplan from this netlist (run record "Slice placement" in runs/) is 217.7 x 144.2 um,
taller than the 132 um of the estimate, at 55% utilization of the free area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from commit b190a00 (run records "Top floorplan and placement", run 4, and "Slice
floorplan and placement", run 5). Later RTL changes need a reason from a report, a review or a failing
test. One has been made since: the slot check in ``esu_decision`` now passes over slots whose stripe has
completed, as the lookup path already did, because the bench run ``+test=release_race`` showed an
eviction 9 to 18 cycles after a successful completion flagging the programmed copy superseded (the
interface's "Where requests meet" allows that only within 8 cycles). It adds one term on a register
input and moves no size below. A second change registers the slice's ``drn_pop`` on entry and clocks the
write-data capture registers without a gate, because the slice's timing at global route (run record "Slice
clock tree, routing and first sign-off", "Why the slice's inputs miss setup") showed 373 endpoints missing
setup by up to 96.6 ps, every one of them from ``drn_pop``, ``wr_valid``, ``wr_data`` or ``wr_mask`` into a
clock-gate enable or a 512-bit select. The drain engine then counts one more pop in flight and the drain port
aligns its attributes one cycle later. The slice synthesizes to 50,821 cells (from 50,750), which moves no
size below. A third change, after the top's first routed runs, clocks the command queue's 604 write-data
registers to the slices without a gate (a load enable in their place), and gives the slices' page check a
copy of the eviction port's page register clocked without a gate, because the routed top's timing (run
record "Top clock tree and global route", "Run T12") showed 403 of its 620 setup misses, up to 150 ps, on
paths from registers behind those two gates into the slices. Both gates' enables come late in the cycle (the
pop decision, and the eviction pin with its input budget), so the clock tree could not move them ahead by
their own latency, and their registers stayed about 150 ps behind the others. The behaviour at the ports
is unchanged; the top synthesizes to 42,679 cells (from 41,878), which moves no size below. A fourth change
takes two clock-gate enables off long paths. The drain port's data gate opens on the drain engine's pop,
delayed to the cycle in which the slice's beat arrives, in place of the OR of the four slices' ``drn_valid``,
and ``dr_last`` comes from the aligned attributes alone, because slice T1's ``drn_valid`` missed the gate's
enable by 34.5 ps at the top's global route (run record "Top clock tree and global route (first pass)", "Run T15"). The
engine raises exactly one ``drn_pop`` bit in the cycle that it raises ``meta_valid``, and the slice returns the
beat a fixed two cycles later, so the two are equal outside reset. The slice's drain output gate takes the
reset from a register of its own, because the slice's reset tree missed that enable by 13.5 ps (run record
"Slice clock tree, routing and first sign-off", "Run S6"). The slice synthesizes to 50,832 cells and the top
to 42,766, which moves no size below. A fifth set of changes repairs faults that port-level runs found
after both levels had been laid out (Design review, rows C10 to C16): retries from a queue of failed
stripes, program results only for attempts outstanding, credits held at 16, the slices' lookup and slot
check answers as masks of live matches (seven more slice outputs), the eviction port's stall at the last
beats of a page that will wait for an ID, and the BIST status, CORE_IDLE, DIR and FAIL_STRIPE fixes in
the registers. Each has a bench run that failed before it. The slice synthesizes to 50,584 cells and the
top to 44,035, so both levels are laid out again. A sixth change, in the top's register block alone, shows
BIST BUSY in the first read after an AHB reset that falls within a run (Design review, row C20). A seventh,
there too, tags each BIST run so that a start accepted just after a run ends keeps BUSY and its results
whichever way that end and the start reach ``hclk`` (row C21). The top synthesizes to 44,037 cells with
both. The outline below is derived from the frozen netlists of
the fourth change and replaces the estimates of the die outline that follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - measured
   * - slice standard cells at synthesis (50,750 cells)
     - 8,366 um2
   * - free area needed at 54% (rows less SRAMs and halos)
     - 15,492 um2
   * - slice, with the SRAM row of 150.5 x 84 um on one long edge
     - 217.728 x 145.260 um (free area 15,519 um2, 53.9%)
   * - L height: 3 slices, spine, T0-T1 channel and two core margins
     - 540.54 um, rounded up to whole row pairs: S = 541.08 um
   * - area of the L (0.75 S squared)
     - 219,576 um2
   * - spine (takes the rounding)
     - 90.72 um
   * - channels B0-B1 and T0-T1
     - 10.368 and 10.260 um
   * - eviction column (S/2 less the west arm's slice and margin)
     - 50.65 um

The slice keeps its width of 217.7 um, set by the SRAM row, and grows in height from 132 to 145.3 um.
S follows from the height of the west arm. The column is twice its planned 25 um because the west arm is
S/2 wide and the slice did not widen with S. The slices take 126,500 um2, 58% of the L.

Die outline (first estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- West arm: T0 and T1 are 217 um wide, the eviction column 25 um, and about 5 um go to the edge and
  keep-outs, so S/2 ≥ 247 um.
- Height: B row 132, spine 90, T0 132, channel 10, T1 132, 496 um in all. At S = 495 um the spine gets
  the remaining 89 um, so the sums close with no margin.
- South half: B0, a 10 um channel and B1 take 444 um, leaving 51 um east of B1 for top logic.
- Area: 0.75 × 495² = 183,800 um2, of which the slices take 114,600 (62%).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - placement
   * - B0, B1
     - Side by side along the south edge, pins facing north onto the spine.
   * - T0, T1
     - Stacked in the west arm, mirrored so their pins face south. T1 reaches the spine on M7 over T0,
       about 1,800 of T0's 3,390 M7 tracks.
   * - channels
     - 10 um between slices (12 um at most).
   * - spine
     - About 90 um, east to west across the die between the B row and T0, with the bus pipeline flops.
   * - hub
     - Top logic, directory SRAMs and the eviction and lookup port registers, in the spine's east half and
       under the notch's south edge, next to the inner corner.
   * - drain output stage
     - The drain engine's output stage and the drain port registers at the spine's west end, so drain data
       crosses the spine once and the 500 ps output budget holds.
   * - eviction column
     - 25 um wide, between T0/T1 and the notch's west edge, carrying the eviction stream down to the hub.

The spine's busiest cut is just west of the hub. It carries the ordered write bus to the slices (about
620 wires), the read return OR bus (514), B1's drain data (552), lookups and checks (58) and control, about
1,840 wires. M4 (48 nm) and M6 (64 nm) give 1,875 and 1,406 horizontal tracks in 90 um, so the cut is at
about 56%. At 50 um the same wires needed 134% of the tracks.

The column carries the eviction stream's 631 wires north to south. In 25 um, M3, M5 and M7 give 694, 520
and 390 vertical tracks, so it is at about 40% with room for buffers.

The column holds no logic but the eviction port stage: a soft placement blockage keeps the rest of it
free, after a placement that drew the command queue beside the stage congested it (record "Top clock tree
and global route", run T7). Each of T1's signal pins but the clock has a buffer in the channel between T0
and T1, beside the pin, so that its wire starts in the channel and climbs there to M7 to cross T0.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - interface
     - edge
     - pins
     - slots used (two-track)
   * - lookup (``lk_*``)
     - notch's south edge, within 80 um of the inner corner, M5 and M7
     - 577
     - 40% of 1,458
   * - eviction (``ev_*``)
     - notch's west edge, within 80 um of the inner corner, M4 and M6
     - 631
     - 43% of 1,458
   * - drain (``dr_*``)
     - west outer edge at the spine's height, M4 and M6
     - 602
     - 37% of 1,640
   * - AHB (``h*``, ``irq``, ``hclk``, ``hresetn``)
     - south outer edge, in the channel between B0 and B1, M5 and M7
     - 93
     - 51% of 182
   * - ``clk``, ``rst_n``, scan and test
     - south outer edge east of B1, below the hub, M5 and M7 (``rst_n`` on the notch's south edge at the
       inner corner, since it gates the ready outputs)
     - 86
     - 5% of 1,657

Layers
~~~~~~

Slices route to M6. The top routes signals to M7, over the slices as well. M8 and M9 carry power only.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - clock
     - ``func``, ``bist``
     - ``shift``
     - uncertainty (setup, hold)
   * - ``clk``
     - 909 ps
     - 10 ns
     - 30 ps, 8 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 8 ps

- ``clk`` and ``hclk`` are asynchronous. They meet only in the request and acknowledge synchronizers
  (``esu_sync``, two flops), the free-page FIFO's Gray pointers and the two reset synchronizers that carry
  each reset into the other domain (see Resets). The Gray pointer bits are held to one destination period
  of skew, so that a pointer is never sampled across two steps.
- The top's ``clk`` tree starts at the ``clk`` pin next to the hub and drives the hub, the spine flops and
  the four slice clock pins. Each slice has its own tree, and the top tree is balanced to the slices'
  insertion delay, so spine paths are flop to flop with little skew. Port budgets count from the mean
  clock arrival at the port registers.
- Clock gates are ``ICGx1`` behind ``esu_clock_gate``, with the test enable tied to ``scan_en``.
- Timing uses 5% OCV at every corner.
- ``bist_mode`` selects the SRAM inputs. It is constant by case analysis, 0 in ``func`` and 1 in ``bist``,
  because ``esu_mbist`` changes it at least 4 cycles before the first BIST access and at least 4 after the
  last. Each SRAM wrapper asserts that gap, so every bench run checks it at all 38 macros.
- In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns (100 MHz).

Power grid
----------

The IR limit is 3% per rail at 1.25 times peak power, at both levels together. Static drop is linear in
current, so this is 2.4% at peak, and we share it between the levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - share
     - % of 0.63 V
     - at peak
     - at 1.25 x peak
   * - inside a slice (M6 pins to cells)
     - 0.6%
     - 3.8 mV
     - 4.7 mV
   * - top (bumps to slice pins and top cells)
     - 1.8%
     - 11.3 mV
     - 14.2 mV
   * - total
     - 2.4%
     - 15.1 mV
     - 18.9 mV

Load. Peak is the workload run: append, absorb, redirected reads and drain at full rate on all four
slices with random data. The SRAMs count 3.5 mW per 256x128 and 2.0 mW per 256x64 on top of their Liberty
clock energy (about 3 mW each at 1.1 GHz), about 238 mW for the 38 macros. The SRAM load is therefore
over-estimated, which we keep as margin. With the logic, we expect about 350 mW over the L, 0.56 A per
rail.

Bumps. The package has a 50 um bump array, VDD and VSS alternating in a checkerboard, so each rail has one
bump per 5,000 um2 and its bumps are 71 um apart. Only the bumps over the L feed us, about 35 per rail, so
each VDD bump carries about 16 to 17 mA. Sign-off is given each bump as points on the M9 straps under its
pad.

Grid density. The mesh drop from one bump to the edge of the area it feeds, with the load spread evenly,
is about

    ΔV ≈ I·ρ / (2π) · (ln(R/a) − 1/2)

with R ≈ 40 um (the radius of 5,000 um2), a ≈ 10 um (the pad) and ρ the rail's effective sheet
resistance, ρ = R□ / f. The kit's extraction rules give R□ ≈ 0.34 Ω/sq for M8 and 0.36 Ω/sq for M9, and f
is the share of each layer given to the rail. For 17 mA this is ΔV ≈ 2.5 mV per Ω of ρ.

- The slices draw more than the average (the SRAM rows), and along the notch's two inner edges the area is
  fed from one side only, since the bumps over the notch are not ours. Together this is about twice the
  even case.
- The via stacks from M9 down through M7 to the slices' M6 pins and the top cells' M5 and M6 straps take
  the rest of the share. We give the mesh about 40% of the top's 11.3 mV, 4.5 mV.
- So ρ ≤ 4.5 / (2 × 2.5) = 0.9 Ω, and f ≥ 0.35 / 0.9 ≈ 0.39 for each rail. M8 and M9 are therefore
  filled to about 80% for both rails together. They carry no signals, so the fill costs no signal tracks.
- The cost is in M7, where the via stacks land. Their pitch is chosen with the spine's M7 use in mind, and
  they are placed off the bus turns.
- Points under each pad, rather than one point per bump, are needed for a true figure. One point per bump
  reads about twice the drop.

The slice grid has M1 and M2 followpins, M5 straps over the logic and over the SRAMs (which have M4 supply
stripes), and M6 straps that are its block pins. The top grid is M9 (vertical) and M8 (horizontal), stacked
down through M7 to the slices' M6 pins and to the top cells' own M5 and M6 straps. The grid is sized once
from these estimates with margin, checked by the first IR run at peak and then kept. Routing and timing
close under it.

Test
----

- Full scan with clock gating. Scan flops are ``SDFHx1`` (no asynchronous reset), so reset is synchronous
  everywhere except in the four reset synchronizers (see Resets), which pass the raw reset through in
  ``test_mode``.
- Chains are stitched by location and balanced to within 5% across both levels for each clock. Each slice
  brings out its own chains and the top exposes all of them.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - top index
     - clock
     - chain
   * - 8s + k
     - ``clk``
     - chain k (0 to 7) of slice s (0 to 3)
   * - 32 to 39
     - ``clk``
     - top ``clk`` chains
   * - 40
     - ``hclk``
     - the AHB domain's own chain

That is 32 slice chains, 8 top ``clk`` chains and 1 ``hclk`` chain, 41 in all.

- Memory BIST is in RTL (March C-, 10 accesses per address, all 38 macros in parallel at speed on ``clk``),
  started over AHB, and passes in simulation on the final netlist. A run with a stuck SRAM bit, set by a
  plusarg in the project's SRAM model, must report a fail. The sequence and the macro index are in the
  Interface document, section Memory BIST.
- BIST is accepted only from an idle core, holds the functional ports off and leaves the core needing a
  reset, because March C- overwrites every SRAM.

Resets
------

Each domain has its own reset, asserted asynchronously and released through ``esu_reset_sync`` (two
flops). Each is also carried into the other domain, and both halves of every crossing are cleared by
either reset. Four reset synchronizers do this, all of them ``esu_reset_sync``:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - instance
     - clock
     - input
     - use
   * - ``u_reset_sync``
     - ``clk``
     - ``rst_n``
     - the core's own reset
   * - ``u_hreset_sync``
     - ``hclk``
     - ``hresetn``
     - the AHB side's own reset
   * - ``u_regs.u_core_reset_catch``
     - ``hclk``
     - ``rst_n``
     - core reset seen by the AHB side, through two more ``esu_sync`` flops
   * - ``u_regs.u_ahb_reset_catch``
     - ``clk``
     - ``hresetn``
     - AHB reset seen by the core's halves of the crossings, through two more ``esu_sync`` flops

A catch synchronizer clears its output as soon as the other domain's reset asserts, and no logic uses it
before the two ``esu_sync`` flops, so a reset that lands near an edge never reaches two flops of the
receiving domain as different values. An acknowledge from the core gets one extra flop, so the reset is
always seen first. The AHB address-phase register is not reset, so a transfer seen during or just after
``hresetn`` is recorded and served, within the limits given in the Interface document, section AHB
transfers.

Minimum length. A reset must be seen by every domain it clears before it is released, so that no half of
a crossing restarts while the other half is still in reset:

- A core reset reaches the ``hclk`` logic after at most three ``hclk`` edges (7.5 ns), and the slave needs
  one more cycle to end a cut access with ERROR. That is 4 ``hclk`` cycles, 10 ns.
- ``hresetn`` reaches the ``clk`` logic after at most three ``clk`` edges (2.7 ns), and the two-flop
  pointer synchronizers are cleared two edges later.
- Every flop has a synchronous reset, so each clock must give at least one edge while its reset is held.

So each reset must stay low for at least 10 ns (4 ``hclk`` cycles, 11 ``clk`` cycles), with both clocks
running. What each reset does at the ports is in the Interface document, section Resets.

Protocol models
---------------

Two Murphi models check the ordering rules, each at the smallest size at which requests collide. They were
written and run before the slice RTL. ``make model`` runs them with Rumur outside CI, and both finish without
an error in under four minutes on three threads. The pipeline model is also run with the slice's read and
bank timing and with the old-line register that an earlier proposal added (commit ac4cc8f, replaced by
Merges behind older reads). How they are built and
run, what each leaves out and their counterexample traces are in the Protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - model
     - what it follows and checks
     - size
   * - message model
     - Every event that changes a page's state, through the hub, the ordered command stream (delivered at
       any later time) and the slices. A message that a state does not expect is an error. Checks
       ownership (one newest copy, never two open slots for one page), data (a read returns the newest
       data accepted at or before its lookup, and a drained page holds every absorbed write), order of
       reads, and the absence of a circular wait.
     - 2 pages, 2 slices of 2 slots, one map way per slice, stripes of 2 positions, 1 stripe ID, 2 data
       versions per page, a command queue of 3, 2 lookups outstanding. 2,539,185 states.
   * - pipeline model
     - One slice cycle by cycle, with the pending map, the in-flight table, the slot table, the write
       buffers, the merge pipe and the read queue, and only the stalls and bypasses stated here. Checks
       that a lookup names the newest copy, that a read returns the newest data for its beat, that a
       sealed page holds every accepted write, that every command fits its slot's state, and the absence
       of a circular wait.
     - 2 slots, 2 pages in one map set of one way (so one overflows), pages of 2 beats, an in-flight table
       of 2, a read queue of 2, a two-stage merge pipe, 3 data versions per beat. 1,082,795 states.

Neither model has resets, BIST, drain credits or the free-page FIFO, and the pipeline model takes no
lookups back to back and at most one command per cycle. Both check progress as the absence of a circular
wait rather than as liveness. The testbench covers what the models leave out.

The models found four gaps in the design as decided, and settled seven more points that it left open. Each
is now a rule of the design:

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - finding
     - rule
   * - A write-through absorbed after a lookup was written before that lookup's read took its beat, so the
       read returned bytes accepted after it.
     - A merge waits for the older reads of its beat (Ordering rules, rule 10).
   * - A merge still in the pipe when its page was overwritten landed on the new copy, and the drained CRC
       covered the mix.
     - An overwrite waits for the older merges of its slot, and later merges wait for its beat (rule 9).
   * - A read of a filling slot and a later overwrite of that slot waited for each other.
     - A read waits only for the fill under way at its acceptance (rule 8).
   * - An in-flight entry that wrote the map between a lookup's map read and its table compare was seen by
       neither, and the lookup missed.
     - An entry stays in the table for 2 cycles after its map write (rule 13, In-flight allocation table).
   * - With one pending flag per read, the first of two merges released the read.
     - A read counts the older merges of its beat (rule 11).
   * - A merge took its data from an older merge still in the write stage across an overwrite.
     - No forwarding across an overwrite (rule 12).
   * - A wait computed from the slot state alone held a read behind a later overwrite.
     - The wait is decided per beat from the written counts (rule 8).
   * - Two map updates of one row in flight together can lose one of them.
     - Map updates are made one at a time (In-flight allocation table).
   * - Whether the reservation holds before a write-through or an overwrite, which take no new slot, was
       left open.
     - It holds before every transfer between pages, since ``ev_ready`` cannot depend on the transfer
       offered (rule 2).
   * - The lookup correction covers one undelivered page start, and a stalled command queue could hold two.
     - A page start waits for the previous one to be delivered (rule 2).
   * - A lookup after a successful completion misses and reads flash at once.
     - The flash controller's translation for the stripe must be in force when ``dr_done_valid`` reports
       success (Integration notes, Flash controller).

Each counterexample is also a directed test at the ports. The seven tests are listed in the Protocol
models document and appear in the Design review table with the rows they cover.
