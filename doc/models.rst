Protocol models
===============

The ordering rules of the unit are checked by two Murphi models, run with the Rumur model
checker before the slice RTL is written. The message model (``model/esu_messages.m``) follows
every event that changes a page's state through the hub, the ordered command stream and the
slices. The pipeline model (``model/esu_slice_pipeline.m``) follows one slice cycle by cycle, with
the pending map, the in-flight allocation table, the slot table, the write buffers, the merge pipe
and the read queue. Both are kept at the smallest size at which requests collide.

Running the models
------------------

The models need the ``rumur`` package and a C compiler. From the top of the checkout::

   make model

This generates the C verifier of each model under ``build/model/``, compiles it with
``cc -O2 -mcx16 -pthread``, runs it on three threads with a limit of 300 seconds and keeps the log
as ``build/model/<model>.log``. The target fails if a model reports an error, runs out of time or
does not print its summary. The pipeline model is run several times with its options set
differently (see below). Two of those runs follow the old-line register as first proposed, and
they pass only if the model finds a read of stale data. That rule was seen to fail when given the
register run, which finds no error (``make build/model/esu_slice_pipeline_register.miss``). The target
is not part of CI.

Message model
-------------

Each event is a message. A message that reaches a state that does not expect it (a SEAL of a
free slot, a MERGE into a closed slot, a READ of a releasing slot, a free notice for a slot the
hub did not release) stops the run with an error.

Contents:

* The DRAM-cache controller: evictions (page start with its beats abstracted to a data version,
  then the last beat), write-throughs, lookups with their reads, and refills that make a page
  dirty in the DRAM cache again.
* The hub: slot check and placement (the slice with the most free slots, then its lowest free
  slot), reservation between pages, lookup fix-up for undelivered page starts, supersedes and
  releases, the stripe allocator with an ID ring and firmware release, flush, the drain engine
  (seal ahead of need, drain in close order) and the global read order.
* The ordered command stream to the slices, delivered at any later time.
* The slices: slot table, one map way per slice with overflow entries, fill, merge pipe, seal,
  release, reads in flight and the overwrite wait.
* The flash controller: program done with success or failure, and firmware retry.

Checks:

* Ownership: at most one newest copy of a page in the hub and in the slices, so two evictions of
  one page never hold two open slots. A lookup finds at most one copy, and it is the newest.
* Data: a read returns the newest data accepted at or before its lookup. A miss happens only
  while flash holds the newest data. A drained page, and so its CRC, holds every absorbed write.
  A programmed copy that is not superseded is the newest.
* Order: reads are delivered to the slices and returned in acceptance order.
* Progress: while commands or reads are pending, the slices can always take a step on their own.

Size: 2 pages, 2 slices of 2 slots, one map way per slice, stripes of 2 positions, a ring of 1
stripe ID, 2 data versions per page beyond the initial one, a command queue of 3 and 2 lookups
outstanding.

Left out:

* Beats within a page (the pipeline model has them), drain credits, the free-page FIFO, resets and
  BIST.
* A third write to one page. The run with 3 versions did not finish in 300 seconds. The case
  that needs it (a write-through merge still in the pipe when the page is overwritten) was found
  with 3 versions before the cut, and its fix is in the model.
* The command queue of 3 never holds two undelivered page starts, so the hub's fix-up for the
  last page start only is not exercised (see the rules below).
* Progress is checked as the absence of a circular wait, not as a liveness property. The
  liveness check of Rumur took far longer than five minutes at this size.

Pipeline model
--------------

One slice at cycle level. Each cycle the hub presents at most one ordered command (NEW,
OVERWRITE, the second beat, MERGE, SEAL, SUPERSEDE, RELEASE or READ), may present a lookup and may
give a read its go. The slice then runs, in this order: the read that was given its go (reads
have first claim on a bank group), the merge write stage, the write buffer of each group (an
overwrite waits for the reads and merges accepted before it), the merge read with forwarding from
the write stage, fill, seal and free, the lookup compare, and the map port. A read waits for every
merge of its slot accepted before it, as the slice counts them. The map port serves a
lookup in its address cycle, and otherwise the oldest in-flight entry, which reads the row in one
free port cycle and writes it in a later one.

Checks:

* A lookup answer names the newest copy as it stood when the lookup was accepted, or as it
  stands at the compare.
* A read returns the newest data accepted for its beat, which for a filling slot is the data of
  the fill under way.
* A sealed page holds every accepted write.
* A command that does not fit the slot's state is an error.
* Pending reads, appends and merges always have a step that can be taken, given that the hub
  gives a ready head its go.

Size: 2 slots, 2 pages in one map set with one way (so the second page overflows), pages of 2
beats (one per group), an in-flight table of 2 entries, a read queue of 2, a two-stage merge pipe,
data versions up to 3 per beat, and a starvation limit of 1 cycle.

Left out:

* Lookups back to back. A lookup is taken only when the lookup pipe is empty, and lookups are of
  one page only. The full set of lookups did not finish in 300 seconds.
* Merges to the second beat, refill reads of more than one line, the drain port and CRC, the chk
  port, wr_credit and hold, and more than one command per cycle.
* Progress is checked as the absence of a circular wait, as in the message model.

Options and runs
~~~~~~~~~~~~~~~~

The options at the top of the model add what the proposed old-line register needs (Specification,
"Merges behind older reads (proposed change)"). As written in the file they follow the run above.
``make model`` also runs the model with these settings:

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - run
     - settings
     - what the run adds
   * - streams
     - ``LOOKUPS=0 PAGES=1 REFILLS=1 MERGE_BEATS=2 DRAIN=1 READ_LATENCY=1 REGISTERED_FLAGS=1``
     - The slice as built, with a read's first bank access in the cycle after its go, retirement at its
       last access, refills of both beats with the next go in a refill's last cycle, merges to both
       beats, every bank access decided from the state at the start of the cycle, and a drain of every
       sealed beat before the release.
   * - register
     - streams and ``OLD_LINE_REGISTER=1``
     - The old-line register of each group with its claim, marks, load, select and free, the bank order
       with promotion at an age of 2 cycles (16 in the slice) or when a read waits for the merge, and
       the fallback wait.
   * - register_traffic
     - register and ``SLOTS=1 OTHER_TRAFFIC=1``
     - Reads and appends of pages not modelled, which may take either group in any cycle ahead of the
       modelled merges and appends. This covers every order that other traffic can impose.
   * - first_select
     - register and ``FIRST_SELECT=1``
     - A read takes the register when it had no merge of its slot pending at its acceptance, as first
       proposed. The run must fail.
   * - first_load
     - register_traffic and ``FIRST_LOAD=1``
     - A merge may claim the register while an older merge of its line is in the merge pipe, and the
       register is then loaded from the bank, as first proposed. The run must fail.

The register runs check, besides the checks above, that a drained beat holds every accepted write, that
a read marked for a register refers to a register held for its slot, and that a merge holding the
register never takes a forwarded line.

Left out of these runs:

* Lookups and the map, which the register does not touch, and a second page.
* Two merges claiming one register in one cycle. The model takes one command per cycle, so it cannot
  show the first proposal's double claim (Design review, P3).
* More than one merge of a group in flight ahead of the merge pipe, and the exact age limit of 16. The
  runs check data and order under promotion, not the bound on a merge's wait.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (3 threads)
     - result
   * - esu_messages
     - 2,539,185
     - 9,844,770
     - 116 s
     - no error
   * - esu_slice_pipeline
     - 1,082,795
     - 9,335,722
     - 210 s
     - no error
   * - esu_slice_pipeline, streams
     - 294,080
     - 1,153,587
     - 18 s
     - no error
   * - esu_slice_pipeline, register
     - 882,858
     - 3,763,165
     - 55 s
     - no error
   * - esu_slice_pipeline, register_traffic
     - 815,563
     - 8,101,431
     - 46 s
     - no error
   * - esu_slice_pipeline, first_select
     - 22,733
     - 48,217
     - 1 s
     - read of stale data, as required
   * - esu_slice_pipeline, first_load
     - 19,632
     - 86,823
     - 1 s
     - read of stale data, as required

The machine was also running place-and-route jobs (load about 20 on 15 cores), so the times are long
for the state counts. Before the options were added, the pipeline model passed with 1,044,819 states in
139 s on two threads. Larger runs before the cuts (3 versions, 2 lookups, queue of 4, ring of 2 IDs)
stopped at the time limit after 6 to 31 million states, without an error. Runs of the options with two
slots and two pages, or with lookups and the read timing together, stopped at the time limit after 0.8 to
4.8 million states without an error (earlier versions of the model, before the fix of finding 8), which
is why the register runs leave out lookups and the second page.

Findings
--------

Each finding below came from a counterexample. The first four are gaps in the decided design,
the others are rules that the slice must follow and that the specification has to state.

1. **Write-through after a lookup.** A lookup of page P hits, its read waits in the slice for
   its turn in the read order, and a write-through to P is absorbed after the lookup. The merge
   writes the beat before the read takes it, so the read returns the new bytes, although the
   lookup must see no write accepted after it. The plan makes an overwrite wait for older reads
   but says nothing of a merge. Trace (message model): evict P, last beat, lookup P, write-through
   to P absorbed, then the fill, the merge and only then the read.

2. **Merge in the pipe when the page is overwritten.** A write-through to P is absorbed and still
   in the merge pipe when P is evicted again and overwritten in place. The overwrite writes its
   beats first and the merge's write-back lands on top, so the staged page holds old bytes in the
   new copy and the drained CRC covers them. Trace (message model): evict P, write-through
   absorbed, refill and dirty P, evict P (overwrite), deliver the commands, fill written, then the
   merge written.

3. **A read of a filling slot and a later overwrite.** A read of P line 0 is accepted while P is
   filling, before beat 0 is written. Before the read is given its go, P is overwritten. The
   contract says the read waits for the current fill, which is now the overwrite, and the
   overwrite waits for the read, which was accepted before it. Neither can move. Trace (pipeline
   model): NEW P, READ P line 0, second beat, fill done, OVERWRITE P, second beat, then no step
   is possible.

4. **In-flight entry retired under a lookup.** A lookup reads the map in the cycle after its
   acceptance and compares the in-flight table two cycles later. An entry that writes the map in
   between and leaves the table is seen by neither. Trace (pipeline model, with entries leaving at
   their write): NEW P in cycle 0, the entry reads the row in cycle 1 while a lookup of P is
   accepted, the lookup reads the map in cycle 2, the entry writes it in cycle 3, and the compare
   in cycle 4 misses.

5. **Reads behind two merges.** A read waits for every merge of its beat accepted before it. With
   one pending flag per read, the first merge's write releases the read, which then returns data
   without the second write-through.

6. **Forwarding across an overwrite.** A merge accepted after an overwrite must not take its
   value from a merge still in the write stage that was accepted before the overwrite. It waits
   for the overwrite's beat instead.

7. **Wait per beat.** A read accepted in the cycle in which its beat is written by the fill must
   not wait for the fill. Computing the wait from the slot state alone holds it behind a later
   overwrite, as in finding 3.

The runs with the read and bank timing added three more:

8. **A merge from before an overwrite taken for one of the new fill (the model's own fault).** A
   merge accepted while P was filling was held off the bank by other traffic until P was overwritten.
   The model took its wait for the fill as a wait for the new fill, and the merge, a read behind it
   and the overwrite then waited for each other. The slice keeps each merge's fill generation and
   makes the overwrite wait for every older merge (rule 9), so it does not do this. The model now
   marks such merges as older at the overwrite. Trace (register run with other traffic): NEW P,
   second beat, MERGE line 0, READ line 0 while the merge is held, OVERWRITE P, second beat.

9. **Old-line register selected by merge count** (Design review, P1). A read's count of pending
   merges at its acceptance does not tell whether it came before the merge that holds the register.
   In the run's trace the read is older but counts a merge, so it takes the bank. Trace
   (first_select): NEW P, second beat, MERGE W1 line 0, READ line 0 (counts W1), MERGE W2 line 0 after
   W1 is written (the read is older, so W2 claims the register), go for the read. It returns the line
   with W2 applied. In the review's case the read is younger, counts no merge and takes the register.

10. **Old-line register loaded from the bank under a forwarded merge** (Design review, P2). Trace
    (first_load): NEW P, second beat, MERGE W1 line 1 held off the bank by other traffic for two
    cycles, READ line 1 and READ line 0 (both wait for W1), MERGE W2 line 1 (claims the register
    while W1 is in the pipe), other traffic holds W1's write, W2 takes its line from W1 while the
    register loads the bank's line, then the go of the read of line 1. It returns the line before
    both merges.

Probes on the register runs, each an added invariant that must fail, showed that the runs reach the
cases the review asked for: a drain read of a beat whose register is held (8 cycles), an overwrite
accepted while its slot's register is held and loaded (5), a younger read of a held row (7), a marked
read taking the register (5), a go in the last cycle of a refill whose reads carry marks (5), a merge
that falls back while the register is held (8), a promoted merge write (5, with other traffic) and a
forwarded merge (6, with other traffic). The probes are not part of ``make model``.

Rules for the specification
---------------------------

These rules settle what the models had to decide. Each holds in both models as they stand.

* A merge writes its beat only after every read of that beat accepted before the write-through
  has taken its data. Write-throughs accepted after a lookup are never seen by its read.
* An overwrite writes a beat only after every merge to its slot accepted before the overwrite has
  been written, and after every read of the slot accepted before its beat 0 has taken its data.
  Merges accepted after the overwrite wait for the overwrite's beat.
* A read of a filling slot waits for the fill that was under way when the read was accepted, and
  only until that fill has written the read's beat. The wait is decided per beat from the
  per-group written count at acceptance. A later overwrite of the slot does not hold it.
* A read waits for every merge of its beat accepted before it (a count, not a flag).
* A merge is forwarded from the write stage only when no overwrite of the slot came between the
  two write-throughs.
* An in-flight entry stays in the table, and is compared by lookups, for 2 cycles after its map
  write, the distance between a lookup's map read and its compare.
* Map updates are made one at a time: an entry reads the row only after the previous entry has
  written it, so no update is lost.
* Between pages, `ev_ready` requires a free, unreserved slot, also for a write-through and an
  overwrite (the reservation rule applied as written).
* The hub's lookup fix-up covers one undelivered page start. The specification must therefore
  guarantee at most one: between pages, `ev_ready` stays low until the previous page start has
  been delivered to its slice. A page takes at least 64 cycles and delivery at least 7, so this
  costs nothing unless the command queue stalls.
* When `dr_done_valid` reports success, the flash controller's translation for the stripe's
  pages must already be in force, because the slots are released at once and a later lookup
  misses and reads flash. This is an integration rule for the flash controller.

Directed tests
--------------

Each counterexample is a testbench case at the unit's ports. Line L below is any line, and D0,
D1 and D2 are different random data.

.. list-table::
   :header-rows: 1

   * - finding
     - stimulus
     - expected outcome
   * - 1
     - Evict P with data D0. Hold read returns busy with a 64-beat refill from another slice.
       Look up P line L, then send a write-through to P line L with D1 in the next cycle.
     - The write-through is absorbed. The read of line L returns D0. A second lookup of line L
       returns D0 merged with D1.
   * - 2
     - Evict P with D0, send a write-through to P line 0 with D1 (absorbed), then evict P at once
       with D2. Flush the stripe and let it drain.
     - The drained page is D2 exactly and `dr_crc` is the CRC-32 of D2. A lookup of P line 0
       after the overwrite returns D2.
   * - 3
     - Start evicting P and look up P line 0 in the cycle after beat 0 is accepted, with read returns held
       busy by another slice. Finish P, then evict P again at once.
     - The first read returns the first copy's line 0 and the second eviction completes. No hang
       within the watchdog.
   * - 4
     - Evict P into an idle unit. Look up P in each of the 12 cycles after beat 0 is accepted,
       one lookup per run.
     - Every lookup answers hit, and every read returns P's data.
   * - 5
     - Stage P. Send two write-throughs to P line L back to back with different masks, then look
       up P line L in the next cycle.
     - The read returns the page with both writes applied.
   * - 6
     - Stage P. Send a write-through to P line 0, evict P at once (overwrite), and after its last
       beat send another write-through to line 0.
     - A lookup of line 0 and the drained page show the overwrite's data with only the last
       write-through applied.
   * - 7
     - Evict P and look up P line 0 in the cycle in which beat 0 is accepted and in the cycle
       after, then overwrite P as soon as the last beat is accepted.
     - Both reads return the first copy's line 0, and the overwrite completes.

Tests 8 to 15 cover the old-line register of the proposed change and the findings of its review
(Design review, P1 to P14). They can only be written with its RTL. "Saturated" below means that another
slice's page streams into the same slice while a refill streams out of it.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - expected outcome
   * - 8
     - Stage P in slot 3 with D0. Queue 15 refills of other pages, then a refill of P. Send a
       write-through to P line 62 with D1, and look up P line 62 once the merge is written, while the
       refill of P waits. Repeat with an overwrite of P between the write-through and the second
       lookup.
     - The refill returns line 62 as D0. The single-line read returns D0 merged with D1, or the
       overwrite's data in the repeat.
   * - 9
     - Saturate P's slice. Send a write-through W1 to P line 10, look up P line 10, then send W2 to
       line 10 with a different mask.
     - The read returns P with W1 applied and without W2. W2 waits for the read.
   * - 10
     - Queue refills of pages in slots 1 and 5 of one slice, then send write-throughs to even lines of
       both pages in consecutive cycles.
     - The second merge waits for its older read, and both refills and a later read of each line return
       the right data.
   * - 11
     - Saturate slot 3's slice with appends of slot 6's page. Send a write-through to P line 20 (slot
       3), then evict P again (overwrite), flush and drain.
     - The drained page is the overwrite's data exactly, and ``dr_crc`` matches it.
   * - 12
     - Queue a refill of P behind 15 others, send a write-through to P, close P's stripe (flush) and let
       it drain while the refill waits.
     - The drained page and ``dr_crc`` include the write-through, and the refill returns the line
       before it.
   * - 13
     - Queue a refill of P behind 15 others and send write-throughs to lines 0 and 2 of P, both even,
       between two pages.
     - Data as for test 12. The run prints the second merge's wait, the wait of P's seal and the
       longest drain stall.
   * - 14
     - Saturate slice 1 and send a write-through to slot 4 line 8, then look up that line.
     - The read returns the merged line, and no read beat is missing at the port between the read and
       the request before it.
   * - 15
     - Hold a register (test 8's set-up), then assert ``rst_n`` for 11 cycles. After the reset, evict a
       page into the same slot, refill it and look up the same row in the first cycle allowed.
     - Every read returns the new page, and the four-state run shows no unknown read data or select.
