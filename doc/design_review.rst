Design review
=============

Each row is a fault found in the plan by working a concrete case through it, the fix now in the
Specification and the check that covers it. Rows R23 to R26 are faults in the decided design that the
protocol models found, and directed tests 1 to 7 are the tests made from their counterexamples, as listed
in the Protocol models document. Testbench runs are named by their plusarg. A check marked passes is part
of a run that passes at commit 30baefd (all ten bench runs pass there), or of the implementation run named
with it. A check marked planned has no passing run yet. The two models pass at the sizes given in the
Specification. Rows C1 to C19, after the table, are faults that the implementation runs and port-level
simulation found.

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
     - Found: sign-off loads a placed block at the middle of each supply pin shape, and the slice's M6
       straps span its width, so each slice's current entered at one point a strap; T12 had loaded the
       slices at 0 W. The slice abstract gives the straps in pieces of about 10.8 um; the grid is kept.
     - sign-off's ``ir`` at both levels, the project's IR check at 1.25 times peak
     - closed in run T18's sign-off (seven checks): VDD 1.27%, VSS 1.44%; 1.984% at 1.25 times with the
       slice added; a whole run is still to come
   * - C2
     - The crossing of T1's inputs over T0 is left to the repairs. The command queue's write data reaches
       T1 on long M7 nets over T0, one driven at 424 ps of slew, and T1's inputs carry the slice's own
       input delay cells, inserted because the slice's minimum input budget is 0 ps. Setup misses by 151.8
       ps on 548 endpoints in the top's sign-off and by 172.3 ps in flat timing (run T16).
     - serious
     - The slice's input min budgets are 40 ps in every mode, from the earliest arrival over the four
       copies (46.5 ps on T16), so the slice adds no input delay cells that the top does not need (run S9).
       T18 (on S8's views) read -63.8 ps into T1; T19's ECO stage repaired its 291 routed setup endpoints
       on its own figures.
     - flat timing, the top's sign-off
     - open: no top run on S9's views, and T19 not yet judged
   * - C3
     - The top's detailed router stepped two of T1's input nets through M6 over T0, the slice's own layer,
       where they touch T0's M6 rails, and shorted VDD to VSS (8 LVS shorts, 85 router markers and 6 DRC
       markers in run T16, all where the router stopped after six passes).
     - serious
     - Twenty passes (T18: 16 markers, T19: 54), and the ECO stage routes every net of a last-pass marker
       again. The project's check ``over_slices`` finds top wires on M6 and below over a slice. One net
       still steps through M6 over T0's west edge in T18 and T19, and T19 crowds T0's south-east corner
       (43 markers). Keeping 30% of M7 back over the slices in global route did not converge (run T19).
     - sign-off's routing and LVS checks, ``over_slices``
     - open
   * - C4
     - The top's clock tree does not balance its port registers: they spread over 140.7 ps at SS against
       45.5 ps, with the drain port's data registers 141 ps before the mean (run T16). Neither tree meets
       the clock-pin slew limit of 60 ps at TT: the slice reads 70.2 ps on 6 pins (run S8) and the top
       108.9 ps on 111 pins.
     - serious
     - The slice's port registers have a tree of their own (44.3 ps in run S9's sign-off, 34.6 ps in the
       project's check). Both trees split their leaves to the slew limit with a 25% margin (S9: 41.2 ps),
       and the top hangs each interface's port registers on branches of their own at the mean (run T19:
       2 of 1,838 port registers over sign-off's 45.5 ps, at 115.9 ps; clock-pin slew and ``hclk`` pass).
       The ECO stage sizes late port leaves at the slice (not yet routed).
     - sign-off's clocks check, the project's port-skew check
     - open at the top; slice sign-off passes, the project's check does not
   * - C5
     - The drain has no rate above the append rate, since its port moves one beat per cycle, so a drain lag
       is never made up. Merges also share the bank groups' write credits with page beats, and four merges
       behind a refill can stop the command stream for about 1,000 cycles. The workload at seed 1 measures
       981 eviction beats per 1,000 cycles.
     - serious
     - None yet. Probes at seeds 1 to 5 found the stop behind four merges in no run, and late seals behind
       merges that wait for older reads in four of them, which more credits do not remove (record "Eviction
       throughput", section "Probes at commit daad10a"). Two changes were proposed and both failed their
       reviews below; three attempts have now missed the goal.
     - the workload run at seeds 1 to 5
     - open, a listed miss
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
     - Each mutant has a formal run (``tb/formal/run.py``). Top mutants 8, 13, 102 and 106 and slice mutant
       10 (the merge write register's gate enabled in every cycle) are proved to change no port behaviour.
       Top mutants 22, 90 and 91 change internal timing only and are caught by checks of the rules they
       break: the two-flop reset release, an event reaching its slice at least 7 cycles after acceptance
       (90 lets a seal or release leave 4 cycles early), and a superseded slot held dead until its
       supersede is delivered (91). Sign-off's mutants check counts benches only, so it still lists them.
     - the formal runs, each also seen to fail on a spoiled design
     - closed
   * - C8
     - The top's ECO stage made its timing worse: its new buffers' nets were guided far round the full
       spine (run T19: a 108 um net with 945 um of guides, 150 fF; -196.2 ps routed to -2,541.8 ps in
       sign-off, 295 slew pins). Its incremental global route ran with the slices closed to the router,
       and once they were opened about one changed net in nine still went round.
     - serious
     - The ECO stage routes through the top's wrapper with the routing stage's layer adjustments, adds no
       buffer at the top (slew by sizing drivers, setup by sizing and Vt), and lists the changed nets whose
       guides run over twice their pin box. A probe on T19 to its global route left 56 of 2,406 such nets
       and setup -18.0 ps on its own estimates.
     - sign-off's slack and electrical checks on a top run through the ECO stage
     - open: not yet through a routed run
   * - C9
     - Hold repair freed the held test ports but not the top's BIST select, so the BIST address paths into
       the directory SRAMs were never repaired (run T19: -36.4 ps at FF in ``shift`` and ``bist``).
     - serious
     - Every repair now frees the BIST select too. The ECO probe on T19 then finds those endpoints 4 to
       33 ps short with only 2 to 25 ps of setup slack: the SRAM's clock arrives about 100 ps after the
       MBIST registers', so the fix lies in the tree, not in delay cells.
     - sign-off's hold in ``shift`` and ``bist`` at FF
     - open
   * - C10
     - A CTRL.RETRY that came while the completion handler was still entering a failed stripe's slots found
       none or part of it: the stripe was not sent, or sent again later with no RETRY for it, on a new flash
       page, and its later beats carried data of no staged page. One RETRY released every waiting stripe,
       and the lowest slot's stripe went first, not the oldest failure.
     - serious
     - Failed stripes wait as a queue of stripe IDs in report order. Each RETRY grants the head once, and
       it starts when all its slots are entered.
     - ``+test=drain_faults`` (retry order, a RETRY right after a failure, random failures with a RETRY
       for each; the reference model holds the rule in every run)
     - closed in RTL
   * - C11
     - A page evicted again into the slice of its completed copy was missed by lookups for 2 or 3 cycles:
       the slice named its lowest live match, the old slot whose release was still queued, and the hub
       dropped it as completed.
     - serious
     - Each slice reports every live match as a mask, and the hub clears dead slots before it picks. The
       slot check is mended the same way.
     - ``+test=release_race`` (lookups of the page in every cycle after its new beat 0, at D+2 to D+4).
       The slot check's case is not reached at the ports, since a write-through to the new copy follows its
       beat 63 and the old release is delivered well before that.
     - closed in RTL
   * - C12
     - After a core reset a BIST start changed nothing on the core side, so no result was posted: the old
       DONE and PASS stayed and IRQ_STATUS.BIST_DONE never rose. BUSY also read 0 two ``hclk`` cycles
       before DONE and PASS.
     - serious
     - Results post on events (start decided, run ended), not on differences. BUSY is held at ``hclk``
       until the end-of-run event arrives.
     - ``+test=bist`` (a start after a core reset, a run stopped by a core reset, BIST_STATUS polled back
       to back)
     - closed in RTL
   * - C13
     - A program result for a stripe with no attempt outstanding (never taken, waiting for its RETRY, still
       sending) set PROGRAM_FAIL and FAIL_STRIPE, or released the stripe.
     - minor
     - The drain engine marks a stripe's slots from the cycle after its ``dr_last`` until its result, and
       acts only on marked slots.
     - ``+test=drain_faults``
     - closed in RTL
   * - C14
     - Credits returned beyond 16 were added, and the 5-bit count wrapped at 32 (17, 20, then 4 beats sent).
     - minor
     - The count of credits held at the port saturates at 16.
     - ``+test=drain_faults``
     - closed in RTL
   * - C15
     - A beat 0 or a write-through was accepted at the edge after beat 63 of a page that must wait for a
       stripe ID, and with a stripe closing at the same time up to three edges later.
     - minor
     - The allocator predicts the wait from the room left for queued pages, and ready falls from the page's
       last two beats.
     - ``+test=ordering`` (two direct cases and twelve rounds with a flush near beat 63)
     - closed in RTL
   * - C16
     - FAIL_STRIPE.valid survived a core reset, and STATUS.CORE_IDLE read 1 during and after BIST. A DIR
       read during BIST ended OKAY with data from the SRAM under test.
     - minor
     - A core reset clears FAIL_STRIPE.valid. CORE_IDLE is held low from an accepted start to the next
       core reset, and a DIR read during BIST ends with ERROR.
     - ``+test=reset``, ``+test=bist``
     - closed in RTL
   * - C17
     - Flat timing passed ``make signoff`` with negative slack, since its rule failed only on a crash.
     - minor
     - ``checks/flat_timing.py`` fails on negative setup or hold slack in any mode and corner.
     - ``make selftest-flat-negative`` (in CI)
     - closed
   * - C18
     - The BIST select's gap around BIST accesses, which lets ``func`` and ``bist`` hold the select by case
       analysis, was checked nowhere.
     - minor
     - Each SRAM wrapper asserts at least 4 cycles with the select set before every BIST access and after
       the last.
     - every bench run (seen to fail with the gap cut to 1 cycle)
     - closed
   * - C19
     - Two new top mutants survived the bench on the repaired RTL: 107 (the retry queue's read pointer,
       bit 3) shows only with more than eight failed stripes waiting, and 17 (a flush lost in the cycle a
       queued page takes a new stripe ID) needs the flush to reach the allocator in that one cycle, which a
       write over AHB cannot aim at.
     - minor
     - A bench case in which sixteen failed stripes wait and are retried one at a time (it catches 107 on
       sign-off's mutated build; each RETRY has about an even chance to show it, so a miss is about 1 in
       128), and a formal run of the allocator for the rule that 17 breaks.
     - ``+test=drain_faults``, ``tb/formal/run.py`` runs ``flush_join`` and ``flush_join_mutant``
     - closed
   * - C20
     - After an AHB reset in the middle of a BIST run, the first read that ``hreadyout`` allows showed
       BIST_STATUS.BUSY and STATUS.BIST_BUSY as 0 (BIST_STATUS 0x0, which reads as a run cut by the reset).
       The flag behind both is cleared by the AHB reset and set again one ``hclk`` cycle after the
       synchronized level rises, the edge at which that read forms its data.
     - serious
     - Both BUSY bits read the flag or the level's rise in the cycle before the flag follows it.
     - ``+test=bist`` (six runs through an AHB reset, released at set phases of ``hclk``, with BIST_STATUS
       or STATUS read first)
     - closed in RTL
   * - C21
     - A START accepted in the ``clk`` cycle after a run ends reaches ``hclk`` in the same cycle as that
       run's end event, or before or after it, since the two cross by paths of different delay. Where they
       met, the end cleared the BUSY flag and the start kept DONE at 0, so BUSY read 0 through the whole new
       run and a START written in it was refused.
     - serious
     - Every accepted start toggles a run tag in the core. The start's answer and the run's end event
       carry it, and only the end of the run that BUSY shows clears BUSY and posts results. Any end sets
       IRQ_STATUS.BIST_DONE.
     - ``+test=bist`` (24 STARTs stepped over a run's end in 250 ps steps, each run read until its
       results post)
     - closed in RTL
   * - C22
     - No bench run held an IRQ_STATUS bit across an access other than the write of 1 that clears it. A
       fault that let a write of 1s to IRQ_ENABLE or STATUS clear IRQ_STATUS bits, or let any access whose
       address bits [5:2] are 8 (IRQ_STATUS itself or a directory word) clear them with the write data
       that the slave registers from ``hwdata`` in every cycle, passed all eleven bench runs.
     - minor
     - No RTL change: the RTL clears IRQ_STATUS bits only on a write of 1 to IRQ_STATUS. A bench case
       holds FIFO_EMPTY_STALL set across a write of all 1s to an unmapped offset and two reads of
       IRQ_STATUS after it, a directory read at offset 0x20, a write of 7 to IRQ_ENABLE and a write of 7 to
       STATUS, and checks IRQ_STATUS after each, and ``irq`` after the write to IRQ_ENABLE and at the end.
     - ``+test=ahb`` (fails on the fault and on each of its halves)
     - closed

Review of the proposed throughput change
----------------------------------------

The first version of the change proposed in the Specification, section "Merges behind older reads
(proposed change)", was given with the requirements and the specification alone to a reviewer who had no
part in it. The verdict was that it cannot go to RTL as written. A blocking finding stops the RTL until the
specification answers it. The rule broken is named by its section. Directed tests 8 to 15 are listed in
the Protocol models document, and none of them can be written before the RTL. A finding stays open until its
covering test or run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 14 18 16 10

   * - id
     - failing case
     - severity
     - rule broken
     - fix, or the reason for none
     - covered by
     - status
   * - P1
     - A refill of slot 3 waits 15 deep. A write-through to beat 62 claims the register with line A and
       writes B. A single-line read of beat 62 accepted after that write has merge count 0 like an older
       read, streams while the refill has not retired, matches the register and returns A.
     - blocking
     - Ordering rules (rules 7 and 10), Interface "Where requests meet"
     - A read takes the register only if it carries the register's mark, set at the claim on the reads of
       the slot already queued.
     - pipeline model with the register (passes, and returns stale data with the selection by merge
       count), directed test 8
     - open, test to write
   * - P2
     - A read of beat 10 waits for merge W1, whose line B sits in the merge write register behind appends.
       W2 to beat 10, with that read older, claims the register. Its line is forwarded from W1, but the
       register loads A from the bank, and the read returns A.
     - blocking
     - Ordering rules (rules 10 and 12), Slice "Byte-merge path"
     - A merge whose row already has an older merge in the buffer, the merge pipe or the write register
       never claims. It waits for its older reads.
     - pipeline model with other pages' traffic (passes, and finds this case with the claim allowed),
       directed test 9
     - open, test to write
   * - P3
     - Merges of slots 1 and 5 in one group, both with older reads, become ready in consecutive cycles.
       The registered candidate flags still show the register free, so the second claims it and overwrites
       slot 1's old line.
     - blocking
     - Ordering rules (rule 10), the proposal's one register per group
     - The claim is made as the merge enters the buffer, from the held flop itself. A group takes one
       write per cycle.
     - directed test 10. The model takes one command per cycle and cannot show two claims.
     - open, test to write
   * - P4
     - A merge to slot 3 beat 20 waits behind slot 6's appends. The page is evicted again and overwrites
       slot 3, and beat 20 of the overwrite, a younger append, wins the bank. The merge then lands on the
       new copy and the drained CRC covers the mix.
     - serious
     - Ordering rules (rule 9), Slice "Stripe buffer"
     - An append is ready only when no older merge of its slot is in the buffer, the merge pipe or the
       write register. The overwrite's first beat already waits for them (rule 9).
     - pipeline model with an overwrite after a merge and other pages' traffic (passes), directed test 11
     - open, test to write
   * - P5
     - Three slices hold 30 or 31 pages and every new page goes to slice 2, which also streams reads. A
       promoted merge's line waits in the write register behind appends for up to 512 cycles, and its seal,
       the reads of its beat and the next merge wait with it.
     - serious
     - Proposal "Drain rate and slot reserve"
     - The age counts from the merge's entry into the buffer, and the limit covers its bank read and its
       write register. Promotion never makes an access ready.
     - a build of the proposal at seeds 1 to 5 printing the longest wait from a merge's arrival to its
       write and the longest seal wait, pipeline model with a limit of 2 (passes)
     - open
   * - P6
     - A write-through is absorbed while an older refill of its page is queued. Its stripe closes and is
       sealed, and the drain reads that beat while the register holds it and takes the line before the
       merge.
     - serious
     - Proposal "Drain rate and slot reserve" (drained data and CRC), Slice "CRC-32"
     - Drain reads and BIST accesses always take the bank.
     - pipeline model draining every sealed beat (passes), directed test 12
     - open, test to write
   * - P7
     - A refill of page P waits 15 deep. The host writes lines 0 and 2 of P, both in group 0. The first
       merge claims the register, the second waits about 1,000 cycles, P's seal waits with it and the drain
       stalls about 900 cycles, using the slot reserve. The probe builds stand for an unlimited register
       without an age limit and fail read checks.
     - serious
     - Proposal "Drain rate and slot reserve", "Bank schedule and throughput"
     - None yet. A second merge of a group with older reads still falls back to the long wait.
     - a build of the proposal as specified (one register per group, fallback, limit 16) at seeds 1 to 5
       recorded in runs/, directed burst test 13
     - open
   * - P8
     - Slice 1 appends and streams reads. A write-through to slot 4 beat 8 is followed by a read of that
       line, which waits for the merge (rule 11). The merge yields to appends, and the read at the head of
       the global order holds every slice's reads for 16 to 20 cycles.
     - serious
     - Bank schedule and throughput, goal ``read_beats_per_kcycle``
     - A merge that a queued read waits for is promoted at once.
     - directed test 14 under a saturated group, the workload run with the limit in place
     - open, test to write
   * - P9
     - The timing claim rests on old paths of a slice that already fails: S8's worst path (-4.7 ps) is the
       read claim into ``u_bank7``, which the new order rewrites, and the register's gate enable would come
       from the late claim, the kind of enable that failed on 373 endpoints before.
     - serious
     - Outline at RTL freeze
     - The claim is on the push path, the load enable and the gate enable come from registered flags, and
       each entry's class is registered with its candidate flag.
     - synthesis and OpenSTA of the changed slice before acceptance
     - open
   * - P10
     - The slice would place at about 57% in an outline fixed from 54%, about 57.6% with what the first
       count left out (a forwarding multiplexer, read marks, age counters). The requirements relax no
       target, and CI checks utilization.
     - serious
     - Outline at RTL freeze
     - Not decided. The options and their figures are in the proposal's "Area decision".
     - the utilization check, placement and global route of the changed slice in the frozen outline
     - open
   * - P11
     - The slice grows from about 12,000 to 13,100 flops and each of its 8 chains from about 1,500 to
       1,640 (9%). Chains are balanced within 5% across levels, and the top's tree is balanced to the
       slices' insertion delay.
     - serious
     - Test, Clocking
     - The top's chains are stitched again and its tree balanced again.
     - the chain balance check, the scan shift run, the top's clock tree skew on spine paths
     - open
   * - P12
     - Reset, BIST and four-state behaviour of the register were not stated.
     - minor
     - Resets, Test
     - Held, loaded and marks are reset by ``rst_n``, the select comes from them, and an idle core has
       every register free.
     - directed test 15 (core reset of 11 cycles while the register is held and a refill waits, then a
       refill of the same row read at the earliest cycle), the four-state run
     - open, test to write
   * - P13
     - The 14-bit tag left 2 bits for a merge count that can exceed 3, repeated the slot inside the row, and
       could not tell older reads apart.
     - minor
     - the proposal's "Area and timing"
     - The tag is the row, held and loaded. Older reads carry marks (P1).
     - as P1
     - open
   * - P14
     - Rule 9 asks only that older reads have taken their beat, so a 64-beat older refill can still be
       running when an overwrite writes, and the register can match a beat of the new copy.
     - minor
     - Ordering rules (rule 9)
     - Reads of the new copy carry no mark, and the overwrite waits for older reads to retire.
     - pipeline model with an overwrite after a merge (passes), directed test 8 with an overwrite between
       the merge and the younger read
     - open, test to write
   * - P15
     - The pipeline model as described could not reach P1 to P5: no back-to-back reads, one command per
       cycle, no overlap of retirement with a later read.
     - serious
     - Protocol models
     - The model now has bank latency after the go, retirement at the last access, back-to-back refills,
       registered readiness, other pages' traffic, an age limit of 2, a drain of every sealed beat and an
       overwrite after a merge.
     - ``make model`` (Protocol models document, "Results")
     - closed, except two claims in one cycle (P3), which the model cannot show

Review of the second proposed throughput change
-----------------------------------------------

The second version of the change (a refusal at the hub while an older lookup of the copy is live, with a
new bank order in the slice; the Specification, section "Merges behind older reads (proposed change)")
was given with the requirements and the specification alone to a second reviewer who had no part in
either version. The verdict again was that it cannot go to RTL as written: one finding blocks it and six
must be answered in the text first. The cycles follow the Lookup pipeline table (a lookup accepted at
edge c is answered at edge c+7). The specification keeps the change as proposed, not adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 16 22 16

   * - id
     - failing case
     - severity
     - rule broken
     - fix, or the reason for none
     - status
   * - K1
     - The slice placed at 53.98% of its free area in run S7 (8,377 um2 of 15,519). The change adds 25 flops
       and 110 to 150 cells, 18 to 20 um2, to about 54.1%, over the 54% that fixed the outline.
     - blocking
     - Outline at RTL freeze, utilization target
     - None found. Re-basing the check relaxes a target, no 15 to 20 um2 of slice cells have been found to
       remove, and the refusal alone (probe build J) measured 999 at the bench's seed.
     - open
   * - K2
     - The slice's bank pick gains an AND-OR level on the path that read -4.7 ps at SS in run S8.
     - must-fix
     - Core clock of 1.1 GHz at SS
     - Choose the class a cycle ahead in one registered candidate vector, or time the changed slice first.
     - open
   * - K3
     - Merge M1's bank read goes at t and M2's at t+2 while the write register is empty. A read stream starts
       at t+3, M1 lands in the write register, an append wins t+4 and M2's merged line arrives with M1 still
       held. Reads and appends then alternate and the register does not write for up to about 80 cycles.
     - must-fix
     - Ordering rules (rule 6), "No clock-gate enable changes"
     - Issue a merge's bank read only while the merge pipe and the write register are empty, or add a hold
       (more area, see K1). The age bound becomes about 120 cycles.
     - open
   * - K4
     - The refusal is settled in cycle w+4 with the outcome at w+5, but the Slot check lets a decision slip
       behind an earlier pending one. A slip of two cycles or more counts the lookup accepted at w, drops
       lookups that finish in w+6 to w+5+k, and compares the wrong recent lookup.
     - must-fix
     - Rule 5 as proposed against the Slot check
     - State that a write-through's outcome is always at w+5 and rule the pending case out, with a
       testbench assertion. Both sections must use the same cycles.
     - open
   * - K5
     - The hub's read order entry must live until the last beat, but nothing states that it outlives its go.
       A refill's entry reused after its go lets a write-through ten cycles later find no live lookup and be
       absorbed.
     - must-fix
     - Rule 5 as proposed, Read return
     - State a retire pointer apart from the go pointer, 16 entries counted to retire, and ``lk_ready``'s
       count of outstanding lookups to the same point. A push wins over a retire of the same entry.
     - open
   * - K6
     - A write-through and a refill of the same page accepted at the same edge in a saturated slice: the
       refill can take its go near w+10 while the merge is written near w+17, so the stream stops mid-read
       or reads the line without the merge.
     - must-fix
     - Ordering rules (rules 11 and 14), Read return
     - A slice reports a read ready only when no merge of any of its beats is outstanding.
     - open
   * - K7
     - The compare in cycle w+4 is named as lookup stage 4, which then holds the lookup accepted at w, not
       the one at w-1.
     - minor
     - Rule 5 as proposed
     - Name the register by its edge (loaded at w+3, read in cycle w+4).
     - open
   * - K8
     - A live flag or age counter behind a clock gate that misses its clear refuses every later
       write-through to the slot, or promotes early.
     - minor
     - Rule 5 as proposed, Clocking
     - State each new flop's clock, ungated or with its clear inside the enable.
     - open
   * - K9
     - The age bound for five merges adds to 112 cycles, not 110 (about 120 with K3), and a 110-cycle seal
       stall breaks the idle-drain bound if that is read over any window of 1,000 cycles.
     - minor
     - Drain rate and slot reserve
     - Correct the figures and state the idle-drain bound as a long-run average.
     - open
   * - K10
     - The age counter measures the group's busy time, so a run of write-throughs promotes with no merge 80
       cycles old, and a 7-bit counter wraps at 128.
     - minor
     - Age limit as proposed
     - The counter saturates, promotion holds until the group is empty, and a busy group promotes by design.
     - open
   * - K11
     - A copy is not visible at the ports. A page start that races the seal lands in place (refused) or in a
       new slot (absorbed), but the new Interface row says only refused.
     - minor
     - Interface, write-through outcome
     - Define a copy in port terms and give the race as either outcome.
     - open
   * - K12
     - A refusal for a copy in the open stripe is new to the DRAM cache controller (0 to 4 of about 350
       write-throughs a run).
     - must-fix
     - Integration with the DRAM cache controller
     - Update the integration notes and obtain the controller's acceptance before RTL.
     - open
   * - K13
     - Rule 10 stays in the slice, so a wrong absorb still returns correct data and no data check fails.
       Neither model covers the hub's edges w-2, w-1 and w+5.
     - minor
     - Protocol models
     - A bench assertion and a pipeline-model check that an absorbed merge never finds a rule 10 wait
       pending; the workload run prints the read waits.
     - open
   * - K14
     - An overwrite behind a queued refill still waits about 1,000 cycles under rule 9, stalling the command
       queue, ``ev_ready`` and the seal.
     - minor
     - Claim that nothing falls back to the long wait
     - State that this wait remains, or bound it (a new slot while a lookup of the open copy is live).
     - open
