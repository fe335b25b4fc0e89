Design review
=============

Each row is a fault found in the plan by working a concrete case through it, the fix now in the
Specification and the check that covers it. Rows R23 to R26 are faults in the decided design that the
protocol models found, and directed tests 1 to 7 are the tests made from their counterexamples, as listed
in the Protocol models document. Testbench runs are named by their plusarg. A check marked passes is part
of a run that passes at commit 30baefd (all ten bench runs pass there), or of the implementation run named
with it. A check marked planned has no passing run yet. The two models pass at the sizes given in the
Specification. Rows C1 to C7, after the table, are faults that the implementation runs found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An append, a redirected read and the drain meet in one slice about one cycle in 16. The two bank
       groups serve the first two, the drain gets nothing, and the port cannot make the beat up later. The
       eviction rate settles near 940 beats per 1,000 cycles.
     - serious
     - The drain interleaves the pages of the current and the next sealed stripe, taking a beat from any
       slice with a free group, and each slice keeps a 4-beat drain FIFO. ``dr_beat`` carries the offset so
       the flash side places beats.
     - ``+test=workload`` (passes), ``+test=collisions`` with append, read and drain on one slice (passes)
   * - R2
     - A run of line reads to one slice holds the pending map's only port, so a page evicted into that
       slice cannot be checked and ``ev_ready`` falls for about 50 cycles. Giving the eviction priority
       makes the lookup take 9 cycles.
     - serious
     - Evictions and write-throughs are checked against the slot table in flops. Lookups own the map. Map
       writes wait in the in-flight table, which every lookup compares, and a starved write gets one cycle.
     - ``+test=collisions`` with back-to-back reads during an eviction (passes), ``+test=lookup_latency``
       (passes)
   * - R3
     - Three victims of one DRAM-cache set share their low page bits and land in one map set. The third
       finds both ways full and is either staged unseen by lookups, which then read stale flash, or held
       until a program completes.
     - serious
     - The set is an XOR hash of low and middle page bits. A page whose set is full is staged with an
       overflow flag and lookups compare the flagged slots.
     - both protocol models (full set), ``+test=ordering`` stages three pages of one set and reads each
       (passes)
   * - R4
     - A lookup of a page whose eviction is still arriving hits, reads line 40 at once and returns the
       slot's previous page. The same happens for a beat in a reorder buffer or a write-through in the merge
       pipe.
     - serious
     - Written beats are counted per slot and bank group. A read of a filling slot waits until the current
       fill has written its beat, and a later merge to a line in the pipe is forwarded.
     - ``+test=ordering`` reads ahead of the fill and right after a write-through (passes), directed
       tests 4 and 5 (passes), pipeline model
   * - R5
     - Write-throughs at one per cycle to a page of the oldest full stripe keep the merge pipe busy. The
       seal waits for the pipe, the page stays open and the drain port idles as long as they last.
     - serious
     - A seal first closes the slot to merges, then waits only for the merges already in the pipe.
     - ``+test=collisions`` (passes): the drain starts within the pipe depth and later write-throughs are
       not absorbed
   * - R6
     - A slot is held until its stripe programs. With 32 slots at the full rate, completion slower than
       about 1,500 cycles stops the stream.
     - minor
     - The limit is derived and stated as 1,400 cycles from ``dr_last`` to ``dr_done_valid``. The workload's
       flash model completes in 512.
     - ``+test=workload`` (passes), ``+test=drain_faults`` with slow completion shows ``ev_ready`` falling
       and no data lost (passes)
   * - R7
     - A core reset alone clears the free-page FIFO's read pointer but not its write pointer, so two stripes
       reuse programmed flash pages. An AHB reset alone gives the core 14 entries in an 8-entry FIFO. A
       handshake cut by a reset never ends, and the map and directory keep valid entries after a core reset.
     - serious
     - Each reset is carried into the other domain and clears both halves of every crossing. A cut core-side
       access ends with ERROR. The map is swept after a core reset with the ready outputs low, and the
       partners are reset by ``rst_n``.
     - ``+test=reset`` (passes): each reset alone in mid-traffic with the FIFO part full and in each
       cycle of a handshake, both together, at minimum length from a random start, and an access in the
       first cycle after each
   * - R8
     - ``rst_n`` falls just after an edge. The registered ready outputs still read 1 at the next edge, so
       the controller counts a beat or lookup as taken while the input registers are being cleared.
     - serious
     - Each ready output is ANDed after its flop with the raw reset, and the gate is counted in the output
       budget.
     - ``+test=reset`` asserts each reset just after an edge with valid high (passes), four-state run after
       reset (passes, runs S7 and T16)
   * - R9
     - An overwrite of a staged page starts. Its stripe fills, the seal finds the merge pipe empty and is
       granted, and the drain sends a mix of the new and old copies with a matching CRC.
     - serious
     - The overwrite marks the slot filling when it is decided, and the seal waits for all 64 beats again.
       If the seal came first, the eviction takes a new slot and the old copy is superseded.
     - pipeline model, ``+test=collisions`` completes a stripe while one of its pages is rewritten and checks
       data and CRC (passes)
   * - R10
     - A ring of 128 stripe IDs wraps every 30 us at the full rate with no interlock, so records are
       overwritten before firmware reads them, and a retried stripe's flash page is recorded nowhere.
     - serious
     - A ring of 64 IDs, eight-word records with the flash page and status of the latest attempt, a
       release count written by firmware, and an allocator that stalls on an unreleased ID.
     - ``+test=drain_faults`` (passes): releases withheld, then a program failure and its retried record
   * - R11
     - BIST started while pages are staged turns the SRAM inputs over mid-traffic: reads return March data,
       ingress is dropped with ready high, and the map ends empty while slots stay staged. The select path
       is timed in no mode.
     - serious
     - BIST starts only from an idle core, holds the ports off and needs a core reset after. The select
       changes 4 cycles before the first and after the last BIST access, which the testbench asserts.
     - ``+test=bist`` with a refused start while busy (passes), ``+test=bist_stuck`` (passes), the gap
       assertion in every run (planned)
   * - R12
     - Stripes closed part-full by the idle timer can hold one page each, so 32 can be resident. A queue
       sized for 8 overflows.
     - minor
     - Every stripe queue is sized for 32.
     - ``+test=partial`` leaves more than 8 partial stripes resident with sparse evictions and slow
       completion (passes)
   * - R13
     - The west arm is 225 um wide and a slice 220, leaving 5 um between T0 and the notch, through which
       the eviction stream's 631 wires and their port flops cannot pass.
     - serious
     - A 25 um top-level column beside the notch's west edge, with S re-derived as about 495 um.
     - CI floorplan check of the column and pin edges (passes), top placement and global route with no
       overflow there (passes, runs T15 and T16)
   * - R14
     - At its busiest cut a 50 um spine must carry about 2,440 wires on about 1,820 M4 and M6 tracks
       (134%).
     - serious
     - A spine of about 90 um, and the drain output stage at its west end so drain data crosses it once
       (about 1,840 wires at 56%).
     - top global route with no spine overflow (passes, runs T9 to T16), congestion map kept with the run
       records (probe G4)
   * - R15
     - Drain port registers in the hub leave 379 ps for 450 um of repeated wire, which needs 340 to 475 ps.
     - minor
     - The drain port registers sit at the spine's west end.
     - port budgets at the slow corner in the top's sign-off (drain outputs pass in run T16, which fails on
       three ``lk_rd_data`` outputs by 7.7 ps)
   * - R16
     - The floorplan sums close with no margin, and the planned registers suggest 56 to 60% slice
       utilization at 217 x 132 um.
     - minor
     - The outline is re-derived from the measured slice at RTL freeze.
     - utilization script at freeze (passes, 53.98%)
   * - R17
     - The SRAM load is about 236 mW. With about 350 mW over the L, the top's 1.8% share needs M8 and M9
       densely filled, and one point per bump reads about twice the drop of points under its pad.
     - minor
     - A dense M8 and M9 grid (about 80% for both rails), with sign-off points under each pad.
     - ``ir`` at both levels and the project's own report at 1.25 times peak (the slice passes in runs S7 and
       S8, the top fails in run T16, see C1)
   * - R18
     - All slots of the slice chosen by a page's address are programming while other slices have room.
       The page's beat 0 is accepted but waits for a slot, unseen by lookups, which miss or hit an older
       sealed copy.
     - serious
     - Between pages ``ev_ready`` is high only while a free slot can be reserved for the next page, and a
       page may use a slot in any slice.
     - ``+test=ordering`` fills every slot with programming stripes, then evicts and looks up (passes)
   * - R19
     - A read of line 40 of a page being filled into a reused slot waits only for beats accepted before
       it and returns the old page's line. An overwrite waiting for reads on its slot and a read of its
       line 0 can also wait for each other forever.
     - serious
     - A read of a filling slot waits for the current fill to write its beat. An overwrite waits only for
       reads accepted before its beat 0.
     - ``+test=ordering`` (passes), directed tests 3 and 7 (passes), pipeline model
   * - R20
     - With the slice chosen by address and random pages, about 1% of arrivals find their slice full while
       half the slots are free, and each stops the stream until a stripe is released. The rate falls below
       1000.
     - serious
     - A new page goes to the slice with the most free slots. Lookups and checks go to all slices, the map
       tag keeps the two slice bits, and a starved map write gets a cycle.
     - ``+test=workload`` (passes)
   * - R21
     - The first AHB write after ``hresetn`` rises is taken by the bus, whose ``hready`` comes from another
       slave, while the unit is still in reset. It completes OKAY and is lost. A testbench that ties
       ``hready`` to ``hreadyout`` cannot see this.
     - serious
     - The address-phase register is not reset, and a transfer seen during or just after the reset is held
       with ``hreadyout`` low until the slave serves it. A data phase that sees ``hready`` low on four edges
       while the slave is in reset is dropped, so a bus with ``hready`` tied to ``hreadyout`` does not hang
       on a stale record.
     - ``+test=reset`` and ``+test=ahb`` with ``hready`` driven apart from ``hreadyout`` (passes),
       ``+test=ahb`` through an AHB reset with ``hready`` tied to ``hreadyout`` (passes)
   * - R22
     - A core reset reaches the running AHB domain through plain logic. Near an ``hclk`` edge, ``hreadyout``
       and ``hresp`` can take different views of it, so a read can end OKAY with false data or hang.
     - serious
     - A core reset is caught in an asynchronously cleared flop and passed through two more ``hclk`` flops.
       Acknowledges get one extra flop so the reset is seen first.
     - ``+test=reset`` with a core reset in each cycle of a core-side access (passes), the clock-domain
       crossing check in sign-off (passes, runs S7 and T16)
   * - R23
     - A lookup of a staged page hits, and its read waits behind a refill from another slice. A
       write-through to the same line is absorbed in the next cycle and its merge writes the line before
       the read takes it, so the read returns bytes accepted after its lookup. Found by the message model.
     - serious
     - A merge writes its beat only after every read of that beat accepted before the write-through has
       taken its data.
     - message model, directed test 1 (passes)
   * - R24
     - A write-through to a staged page is absorbed, and the page is evicted again while the merge is still
       in the pipe. The overwrite is written first and the merge lands on it, so the new copy holds old
       bytes and the drained CRC covers them. Found by the message model.
     - serious
     - An overwrite writes a beat only after the older merges of its slot, later merges wait for its beat,
       and no merge is forwarded across an overwrite.
     - message model, directed tests 2 and 6 (passes)
   * - R25
     - A read of a filling page is accepted before its beat is written, and the page is overwritten before
       the read gets its go. The read waits for the current fill, which is now the overwrite, and the
       overwrite waits for the older read, so neither moves. Found by the pipeline model.
     - serious
     - A read waits only for the fill under way when it was accepted, decided per beat from the written
       counts, so a later overwrite never holds it.
     - pipeline model, directed tests 3 and 7 (passes)
   * - R26
     - A map entry is written between a lookup's map read and its in-flight compare, and leaves the table at
       its write. Neither sees it, so the lookup misses and the cache reads stale data from flash. Found by
       the pipeline model.
     - serious
     - An entry stays in the in-flight table for 2 cycles after its map write, and map updates are made one
       at a time.
     - pipeline model, directed test 4 (passes)

Findings from the implementation runs
-------------------------------------

These faults were found in the routed and judged runs (the record "Run history"). Each is open until its
covering run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
     - status
   * - C1
     - The top's IR drop at peak is 4.01% on VSS (inside T1) and 3.97% on VDD (inside T0) against its 1.8%
       share, in run T16. T12's IR check alone read 1.4% on the same grid with S5's views. The cause is not
       found.
     - serious
     - None yet. The grid was sized once and is kept, so the difference between T12 and T16 must be
       explained first.
     - sign-off's ``ir`` at both levels, the project's IR check at 1.25 times peak
     - open
   * - C2
     - The crossing of T1's inputs over T0 is left to the repairs. The command queue's write data reaches
       T1 on long M7 nets over T0, one driven at 424 ps of slew, and T1's inputs carry the slice's own
       input delay cells, inserted because the slice's minimum input budget is 0 ps. Setup misses by 151.8
       ps on 548 endpoints in the top's sign-off and by 172.3 ps in flat timing (run T16).
     - serious
     - None yet. The delay sits in the crossing's buffers and in T1's input delay cells (record "Run
       T16").
     - flat timing, the top's sign-off
     - open
   * - C3
     - The top's detailed router stepped two of T1's input nets through M6 over T0, the slice's own layer,
       where they touch T0's M6 rails, and shorted VDD to VSS (8 LVS shorts, 85 router markers and 6 DRC
       markers in run T16, all where the router stopped after six passes).
     - serious
     - The detailed route runs twenty passes since commit f483ad0, not yet on the top. T16's last two
       passes cut the markers from 908 to 74 in about three minutes.
     - sign-off's routing and LVS checks
     - open
   * - C4
     - The top's clock tree does not balance its port registers: they spread over 140.7 ps at SS against
       45.5 ps, with the drain port's data registers 141 ps before the mean (run T16). Neither tree meets
       the clock-pin slew limit of 60 ps at TT: the slice reads 70.2 ps on 6 pins (run S8) and the top
       108.9 ps on 111 pins.
     - serious
     - The slice's port registers have a tree of their own since commit f483ad0 (38.9 ps in run S8's
       sign-off). The top has no such step yet. Both trees aim 20% below the slew limit on estimated
       wires, which the routed trees exceed.
     - sign-off's clocks check, the project's port-skew check
     - open
   * - C5
     - The drain has no rate above the append rate, since its port moves one beat per cycle, so a drain lag
       is never made up. Merges also share the bank groups' write credits with page beats, and four merges
       behind a refill can stop the command stream for about 1,000 cycles. The workload at seed 1 measures
       981 eviction beats per 1,000 cycles.
     - serious
     - None yet. A separate pool of merge credits would remove the second cause (record "Eviction
       throughput").
     - the workload run at seeds 1 to 5
     - open
   * - C6
     - ``make signoff`` cannot end within one session: on a clean checkout it took 518.5 minutes of run time
       on thirteen threads, over two sittings.
     - minor
     - None. The make resumes by content signatures, so a second sitting rebuilds no stage that had ended,
       and only the sign-off runs and the checks run again.
     - the timed run of ``make signoff`` on a clean checkout
     - open
   * - C7
     - Seven of the top's surviving mutants (8, 13, 22, 90, 91, 102 and 106) were judged unable to change
       any port behaviour that the specification defines by reading the RTL alone.
     - minor
     - None yet.
     - a test or a proof for each
     - open
