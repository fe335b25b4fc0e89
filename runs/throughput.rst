Eviction throughput
===================

The workload run (``+test=workload``) streams page evictions back to back with write-throughs between
pages, keeps 16 refills outstanding and drains at full rate, and the specification asks for 1000
eviction-stream beats and 1000 read beats per 1000 cycles over a 20,000-cycle window. Once every bench
run passed (commit ba3e7a7) the workload printed::

    FIGURE evict_beats_per_kcycle 909
    FIGURE read_beats_per_kcycle 1000
    FIGURE drain_beats_per_kcycle 889

Diagnosis
---------

A counter probe bound into a private build of the bench counted why ``ev_ready`` fell and why the drain
port idled, over the same window:

==========================================================  ======  ======  ======
seed                                                        1       2       3
==========================================================  ======  ======  ======
``ev_ready`` low, no free slot                              964     1,175   1,486
``ev_ready`` low, command queue full                        847     0       0
drain idle cycles                                           2,201   2,211   2,310
of those, the head stripe's remaining pages in one slice    2,044   2,043   2,230
of those, the next stripe had a beat ready elsewhere        2,124   2,202   2,310
==========================================================  ======  ======  ======

- The drain engine popped only the head stripe's beats, so the tail of each stripe, whose last pages
  often sat in one slice, starved the port.
- A slice counted a drain beat only once it was in its four-entry FIFO, so an entry was reused every six
  cycles and one slice gave at most about 0.67 beats a cycle.
- With the drain behind, the 32 slots filled and the reservation rule held ``ev_ready`` low between pages.

Fixes
-----

- The drain engine keeps jobs of two stripes in flight and pops a beat of the next stripe whenever the
  head stripe has none ready. The next stripe's last beat waits for the head stripe, so ``dr_last`` stays
  in stripe order.
- The slice counts a drain beat from its bank read, which closes a four-cycle loop over four entries.
- Seed 2 then lost 767 cycles to one write-through waiting at the head of a write group for two refills
  of its page, with page beats of other slots queued behind it. The write groups now write the oldest
  ready entry and never pass an older entry of the same slot.

Results
-------

================  =========  =========  =========
seed              1          2          3
================  =========  =========  =========
before (ba3e7a7)  909        941        925
drain fix         1000       961        1000
write groups      1000       994        1000
================  =========  =========  =========

Read beats are 1000 on all three after the read-return change (commit 3e6f11e). Seed 2 still misses: in
its warm-up, merges wait about 1,000 cycles for refills of their pages, which keeps the first stripe from
sealing, and the drain starts late and never catches up within the window. Four write-throughs to one
page in one group, all behind a refill, can still take all four credits of that group and stop the
command stream for up to about 1,000 cycles; a separate pool of merge credits would remove that, and is
open. The design's bench runs seed 1 only, so the goal passes there; the seed 2 figure is listed as a
weakness in the README.

The bench's power-up was mended later (both resets now start high and fall before the first clock edge,
record "Slice clock tree, routing and first sign-off", third pass). The reset releases about 1 ns earlier,
and the workload run at seed 1 then measures 981 eviction beats per 1,000 cycles, with 30 of the 32 page
slots staged at its peak. The goal of 1000 is missed at seed 1 too, and the throughput margin is open.

Probes at commit daad10a
------------------------

To find what holds the rate below 1000 at most seeds, we built the bench of commit daad10a privately with
a counter probe bound into the testbench and ran the workload at seeds 1 to 5. Besides the build as
committed, eight builds each changed one to three RTL lines to stand for a design choice. These are probes
of daad10a's bench. None of them is the change that the specification proposed at the time, an old-line
register per bank group (commit ac4cc8f), none has its register, fallback wait or age limit, and none is
committed.
Builds D to I skip the merge's wait for older reads, so a read accepted before a write-through can return
the merged line and those runs fail read checks. Their rates only bound what a correct design could reach.

.. list-table:: Private builds
   :header-rows: 1
   :widths: 6 44 50

   * - build
     - stands for
     - change to the RTL of commit daad10a
   * - A
     - the design as committed
     - none
   * - B
     - 3 write credits per group
     - ``WRITE_CREDITS`` 3
   * - C
     - 7 write credits per group, in place of a separate pool of merge credits
     - ``WRITE_CREDITS`` 7
   * - D
     - merges do not wait for older reads
     - the merge's readiness drops the read wait, and a read still waits for an exact merge count
   * - E
     - merges do not wait, with an unlimited old-line store as far as timing goes
     - as D, and a read waits only until the merges accepted before it have been written (a count
       compare that also passes once later merges are written)
   * - F
     - E with 3 write credits per group
     - as E, ``WRITE_CREDITS`` 3
   * - G
     - E, with merges taking no append credit
     - as E, 8 entries per group, and a merge neither spends nor returns a credit
   * - H
     - E, with a merge's bank read after the group's appends
     - as E, and the pick prefers appends over merges
   * - I
     - E, with a merge's bank read and its write register after the group's appends
     - as H, and the merge write register writes only when no append is ready

The probe reports, among others, every seal and merge that waited over 100 cycles. Build A, seed 1::

    MERGELONG slice 0 group 1 waited 968 cycles ending at 1494
    SEAL slice 0 slot 0 waited 898 cycles (merges pending 1) ending at 1496
    STREAM lost 380: queue full 0, no free slot 380, page start pending 0, stripe join 0, other 0
    FIRST close 588 seal 599 drain 1506; staged max 32 mean 28.0

.. list-table:: ``evict_beats_per_kcycle``, workload run
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - build
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - A
     - 981
     - 988
     - 1000
     - 989
     - 989
   * - B
     - 984
     - 983
     - 986
     - 977
     - 990
   * - C
     - 993
     - 1000
     - 1000
     - 989
     - 987
   * - D
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000
   * - E
     - 999
     - 1000
     - 1000
     - 999
     - 1000
   * - F
     - 987
     - 990
     - 986
     - 988
     - 985
   * - G
     - 999
     - 1000
     - 1000
     - 999
     - 1000
   * - H
     - 1000
     - 1000
     - 1000
     - 999
     - 1000
   * - I
     - 1000
     - 1000
     - 1000
     - 1000
     - 1000

.. list-table:: Stream cycles lost in the window (no free slot, full command queue), longest seal wait and failed read checks
   :header-rows: 1
   :widths: 8 18 18 18 18 20

   * - build
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - A
     - 380, 0; 898; 0
     - 240, 0; 834; 0
     - 0, 0; 0; 0
     - 212, 7; 901; 0
     - 215, 0; 896; 0
   * - B
     - 98, 219; 898; 0
     - 76, 263; 990; 0
     - 0, 268; 0; 0
     - 150, 310; 922; 0
     - 0, 193; 894; 0
   * - C
     - 140, 0; 898; 0
     - 0, 0; 834; 0
     - 0, 0; 0; 0
     - 219, 0; 901; 0
     - 252, 0; 934; 0
   * - D
     - 0, 0; 0; 264
     - 0, 0; 0; 259
     - 0, 0; 0; 0
     - 0, 0; 0; 3
     - 0, 0; 0; 517
   * - E
     - 0, 8; 0; 17
     - 0, 0; 0; 16
     - 0, 0; 0; 0
     - 0, 4; 0; 1
     - 0, 0; 0; 30
   * - F
     - 0, 258; 0; 15
     - 0, 195; 0; 16
     - 0, 268; 0; 0
     - 0, 227; 0; 2
     - 0, 292; 0; 30
   * - G
     - 0, 8; 0; 17
     - 0, 0; 0; 16
     - 0, 0; 0; 0
     - 0, 4; 0; 1
     - 0, 0; 0; 30
   * - H
     - 0, 0; 0; 17
     - 0, 0; 0; 16
     - 0, 0; 0; 0
     - 0, 4; 0; 1
     - 0, 0; 0; 30
   * - I
     - 0, 0; 0; 17
     - 0, 0; 0; 16
     - 0, 0; 0; 0
     - 0, 0; 40; 1
     - 0, 0; 62; 31

The read rate is 1000 at every seed of every build except D. The drain rate of build A is 996, 1000, 983,
950 and 1000, and its staged pages peak at 30, 30, 18, 31 and 29. Builds E to I peak at 17 or 18, and
their first drain beat leaves by cycle 668 (A: cycles 1,439 to 1,506 at seeds 1, 2 and 5).

- In A, every stream cycle lost at seeds 1, 2 and 5 is a page start held for want of a free slot. Each
  of those seeds has a seal in the warm-up that waited 834 to 898 cycles behind a merge, which waited for
  a refill of its page accepted before the write-through. The drain starts that much late, the slots fill,
  and the stream never catches up. Seed 4 has the same wait inside the window (a seal of 901 cycles ending
  at cycle 9,813). Seed 3 has none and meets the goal.
- Four merges holding all four credits of a group never happened. Over the whole run the command queue
  was full with its head out of write credit for 0 to 18 cycles.
- More credits (C) leave the late seals in place. Fewer (B, F) lose 193 to 310 cycles to a full command
  queue at every seed, with or without the merge wait.
- Without the merge wait, the remaining loss at seeds 1 and 4 (E) is bank time in a group that serves the
  append stream and the read stream together. Taking merges off the credits (G) changes nothing. Moving
  the merge's bank read (H) and then its write (I) behind the appends removes it.

Not checked, or failed:

- Build D stopped returning reads at seeds 1, 2, 4 and 5 (0 to 321 read beats per 1,000 cycles), because
  a read waiting for an exact merge count is passed over once a later merge is written. It is kept out of
  the conclusions.
- In B and F the probe's longest merge wait reads 23,319 cycles, because its loop reads a fourth buffer
  entry that those builds lack. Only that figure is wrong, and it is not used here.
- At seed 5, build I fails 31 read checks against 30 in H. Five reads differ between the two sets (two
  fail only in H, three only in I). This was not analysed.
- No build has an age limit or a single old-line register with a fallback wait, so the cost of both is
  unmeasured. The register proposal was never built as specified, and it has since been replaced by the
  refusal below (Specification, "Merges behind older reads (proposed change)").

Probes of refusing write-throughs behind older reads
----------------------------------------------------

Option E of the area decision in the register proposal (commit ac4cc8f) keeps the slice as it is and
narrows absorption instead: the hub answers a write-through as not absorbed while a lookup of its page
accepted at an earlier edge has not finished. Two more private builds of commit daad10a's bench stand for
it, with the same counter probe and a second one bound into the testbench. The second probe follows every
lookup from its acceptance to its miss answer or its last read beat, and the hub's absorb decision is
ANDed with its answer. They are probes, not a design of the hub's tracking, and they are not committed.

- Build J: the refusal alone.
- Build K: the refusal, with a merge's bank read and its write register behind the group's appends as in
  build I, and no age limit.

.. list-table:: Workload run, builds J and K
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - figure
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - J, ``evict_beats_per_kcycle``
     - 999
     - 1000
     - 1000
     - 999
     - 999
   * - J, stream cycles lost to a full command queue
     - 8
     - 0
     - 0
     - 4
     - 3
   * - K, ``evict_beats_per_kcycle``
     - 1000
     - 1000
     - 1000
     - 1000
     - 999
   * - K, stream cycles lost to a full command queue
     - 0
     - 0
     - 0
     - 0
     - 3
   * - write-throughs refused for an older read, J and K (of all write-throughs decided)
     - 3 of 378, 3 of 375
     - 2 of 377, 2 of 377
     - 0 of 368, 0 of 368
     - 1 of 355, 1 of 349
     - 4 of 343, 4 of 343

The read rate is 1000 at every seed, no stream cycle is lost for want of a free slot, and no merge waited
more than 6 cycles. The longest seal wait is 0 cycles, except 40 at seed 4 of K. The first drain beat
leaves by cycle 611, and at most 18 pages are staged. Every data check passes. The only failed checks, one
each at seeds 1, 2 and 5 in both builds, are the bench's outcome check ``refused, but its copy is in the
open stripe``, which follows rule 5 as it stands::

    CHECK FAILED at clk edge 523 (475862): write-through 4 to page 68d77c2 refused, but its copy is in the open stripe

Not checked: the refusal at the hub itself (a count of outstanding reads per slot and a compare against
the lookups in flight), its timing and area, and the age limit that K would need for the reasons of
findings P5 and P8 of the review. The lost absorbs (0 to 4 in a run) were not valued at the DRAM cache.

The specification now proposes build K's change (Specification, "Merges behind older reads (proposed
change)"). It tracks hits per slot in the hub's read order FIFO, refuses a write-through accepted at edge
w while an older hit of its copy presents its last beat after cycle w+5, and adds an age limit of 80
cycles and a promotion for a waiting read to the slice's bank order. None of these is in builds J and K,
and none has been built or run.

Review of the second proposal
-----------------------------

The proposal was given with the requirements and the specification alone to a reviewer who had no part
in it, and failed: one blocking finding and six must-fix findings (Design review, "Review of the second
proposed throughput change", K1 to K14). The blocking one is area. The slice placed at 53.98% of its
free area in run S7 and the outline was fixed from 54%, so the 25 flops and 110 to 150 cells that the
change adds to each slice (18 to 20 um2) put it at about 54.1%, and no cells have been found to remove.
The refusal alone, which adds nothing to the slice, measured 999 at the bench's seed (build J). The
must-fix findings are the slice's pick path at 1.1 GHz (K2), a merge lost behind the deferred write
register (K3), a refusal window tied to a decision cycle that may slip (K4), the read order entry's life
(K5), a running read that can wait on a deferred merge (K6) and the DRAM cache controller's contract
(K12).

With the first proposal's failed review, three attempts have now missed the goal: an old-line register
per bank group, the refusal with a new bank order (build K), and the refusal alone (build J). No RTL
was changed. The eviction rate stays at 981 beats per 1000 cycles at seed 1, listed as a miss.
