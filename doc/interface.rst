Interface
=========

The ESU has four functional interfaces: the eviction stream and the lookup and read port from the
DRAM-cache controller, the drain port to the flash controller, all on ``clk``, and an AHB-Lite slave on
``hclk``. Every functional input and output is registered at the port. The design behind them is in
the Specification.

We count time in cycles of the port's clock. A signal *presented in cycle c* is stable during cycle c and
sampled at the rising edge that ends it, which we call *edge c*. A valid/ready transfer is *accepted at
edge c* when valid and ready are both high in cycle c.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.1 GHz (909 ps). Must run while ``rst_n`` is low.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released inside through a two-flop synchronizer.
   * - ``hclk``
     - in
     - 1
     - AHB fabric clock, 400 MHz, asynchronous to ``clk``. Must run while ``hresetn`` is low. It may stop
       between AHB transfers. The core goes on, and its events reach the registers when ``hclk`` runs again.
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, handled as ``rst_n``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate. Low in functional use.
   * - ``test_mode``
     - in
     - 1
     - Test mode. The reset synchronizers pass the raw reset inputs through. Low in functional use.
   * - ``scan_in[40:0]``
     - in
     - 41
     - Scan chain inputs. Chain 8s+k is chain k of slice s (s = 0..3, k = 0..7), chains 32..39 are the
       top's ``clk`` chains, chain 40 is the ``hclk`` chain.
   * - ``scan_out[40:0]``
     - out
     - 41
     - Scan chain outputs, indexed as ``scan_in``.

Eviction stream
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``ev_valid``
     - in
     - 1
     - A beat is offered.
   * - ``ev_data``
     - in
     - 512
     - Beat data. Byte i is ``ev_data[8i+7:8i]`` and lies at byte 64·``ev_beat`` + i of the page.
   * - ``ev_mask``
     - in
     - 64
     - Byte enables of a write-through (bit i covers byte i). Ignored for page beats.
   * - ``ev_page``
     - in
     - 28
     - Page number (device address bits 39:12).
   * - ``ev_beat``
     - in
     - 6
     - Beat of a page, or the line written by a write-through.
   * - ``ev_wt``
     - in
     - 1
     - 1 for a write-through, 0 for a page beat.
   * - ``ev_id``
     - in
     - 8
     - Tag of a write-through, returned with its response. Ignored for page beats.
   * - ``ev_ready``
     - out
     - 1
     - The beat offered in this cycle is accepted at the edge that ends it.
   * - ``ev_rsp_valid``
     - out
     - 1
     - A write-through response is presented.
   * - ``ev_rsp_absorbed``
     - out
     - 1
     - 1 when the write-through was merged into the staged copy of its page.
   * - ``ev_rsp_id``
     - out
     - 8
     - ``ev_id`` of the write-through answered.

Eviction transfers
~~~~~~~~~~~~~~~~~~

- An eviction is exactly 64 page beats (``ev_wt`` = 0) of one ``ev_page``, with ``ev_beat`` 0 to 63 in
  order. Cycles with ``ev_valid`` low may fall between its beats, but no other transfer may.
- A write-through (``ev_wt`` = 1) is a single beat and may only be sent between evictions.
- Every write-through gets exactly one response. Responses come in acceptance order, with no backpressure,
  and the response to a write-through accepted at edge c is presented no later than cycle c+16. Page beats
  get no response.
- The unit does not check these rules. A stream that breaks them gives undefined results.

``ev_ready`` comes from a flop and is ANDed after it with the raw ``rst_n``. It is low:

- while ``rst_n`` is low and during the map sweep after a core reset (see Resets),
- from an accepted BIST start until the next core reset,
- while the ordered command queue is near full (this can happen in the middle of a page),
- between evictions (after beat 63, after a write-through and after reset) while no page slot is free and
  unreserved. Beat 0 of an eviction is therefore never accepted without a slot for it. This holds also when
  the next transfer is a write-through or an overwrite, which need no new slot.
- between evictions until the previous beat 0 has been delivered to its slice, about 13 cycles after it
  was accepted. An eviction takes at least 64 cycles, so this is seen only while the ordered command queue
  stalls.
- between evictions while a completed page waits for a stripe ID (see Stripes and the directory).

Outcome of an eviction
~~~~~~~~~~~~~~~~~~~~~~

The outcome is decided at the edge at which beat 0 is accepted, from the state of the newest copy of the
page that is not superseded. A copy is *open* while it waits to join a stripe or its stripe is still taking
pages, and also while its stripe is closed but the drain engine has not yet asked for its seal. A copy is *sealed* once the seal has
been asked for. The drain engine asks for the seals of a stripe's pages one at a time, all before any beat
of that stripe leaves, so the pages of one closed stripe can be sealed at different edges.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - newest copy at beat 0
     - outcome
   * - none staged
     - New slot in the slice with the most free slots. The page joins the open stripe when its beat 63 is
       accepted.
   * - open
     - Overwritten in place. The page keeps its slot and its stripe position and does not join a stripe
       again. The seal of the slot waits until all 64 beats of the new copy are written, so the stripe is
       drained with the new copy whole.
   * - sealed, draining, waiting for completion, or failed
     - New slot. The old copy is superseded: it is no longer found by lookups, but it stays resident, is
       drained with its stripe and is released with it. Its directory word gets the superseded flag before
       the stripe holding the new copy closes.

Whether a copy in a closed stripe is still open at a given edge depends on when the drain engine reaches
that stripe, so the testbench must accept either of the first two rows for a closed stripe whose first
beat has not yet been presented on the drain port. A copy in the open stripe is always open. A copy whose
stripe has presented a drain beat is always sealed.

Outcome of a write-through
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write-through is absorbed if, and only if, the newest copy of its page is open at the edge at which the
write-through is accepted. The merge writes the bytes whose ``ev_mask`` bit is set into line ``ev_beat`` of
the staged copy. Those bytes are then seen by every later lookup and are included in the drained data and
its CRC. A page whose beat 63 has been accepted but not yet written counts as staged, and the merge is
applied after that beat.

A write-through that is not absorbed changes nothing. The staged copy, if any, keeps its old bytes, and a
later lookup can still hit it. The DRAM-cache controller then owns the newer data and must refill or
re-evict the page itself.

Lookup and read port
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``lk_valid``
     - in
     - 1
     - A lookup is offered.
   * - ``lk_page``
     - in
     - 28
     - Page number.
   * - ``lk_line``
     - in
     - 6
     - Line to read on a hit when ``lk_refill`` is 0. Ignored when ``lk_refill`` is 1.
   * - ``lk_refill``
     - in
     - 1
     - 1 to read the whole page (lines 0 to 63) on a hit, 0 to read one line.
   * - ``lk_id``
     - in
     - 8
     - Tag returned with the response and the data.
   * - ``lk_ready``
     - out
     - 1
     - The lookup offered in this cycle is accepted at the edge that ends it.
   * - ``lk_rsp_valid``
     - out
     - 1
     - A lookup answer is presented.
   * - ``lk_rsp_hit``
     - out
     - 1
     - 1 when the page is staged. Read data follows.
   * - ``lk_rsp_id``
     - out
     - 8
     - ``lk_id`` of the lookup answered.
   * - ``lk_rd_valid``
     - out
     - 1
     - A read beat is presented.
   * - ``lk_rd_data``
     - out
     - 512
     - Line data, bytes ordered as ``ev_data``.
   * - ``lk_rd_id``
     - out
     - 8
     - ``lk_id`` of the lookup the beat belongs to.
   * - ``lk_rd_last``
     - out
     - 1
     - Last beat of the request (the only beat of a line read).

Transfers and latency
~~~~~~~~~~~~~~~~~~~~~

- A lookup accepted at edge c gets its answer presented in exactly cycle c+7. Answers are in acceptance
  order and have no backpressure.
- A hit returns data: 64 beats, lines 0 to 63 in order, for a refill, or one beat with line ``lk_line``.
  The beats of one request are back to back. Requests return their data in acceptance order. A miss returns
  no data.
- The first beat of a request is presented no earlier than its answer. With no earlier request still
  returning data and the lines already written (no page beat or write-through of the page accepted in the
  16 cycles before the lookup, and no eviction of the page under way), it is presented no later than cycle c+32.
- A lookup sees every page beat and write-through accepted at an earlier edge or at the same edge, and
  nothing accepted at a later edge, with one exception. A lookup that hits a page whose eviction is still
  arriving returns the remaining beats of that eviction as they are written. If the eviction stream pauses,
  that read waits, and so do the reads accepted after it. The beats returned are those of the eviction
  under way at the lookup, even when the page is evicted again before the read leaves.
- A hit is always on the newest copy.

``lk_ready`` comes from a flop and is ANDed after it with the raw ``rst_n``. It is low:

- while ``rst_n`` is low and during the map sweep after a core reset,
- from an accepted BIST start until the next core reset,
- while 16 lookups are outstanding (answer or data not yet fully returned),
- while the ordered command queue is near full,
- for one cycle when a slice has waited 16 cycles for a pending-map write cycle. This lets queued map
  updates retire while lookups arrive every cycle.

Note that the DRAM-cache controller must keep sending the beats of an eviction without waiting for read
data or for ``lk_ready``, because a read of that page can wait for those beats.

Drain port
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``dr_valid``
     - out
     - 1
     - A beat is presented. Uses one credit.
   * - ``dr_data``
     - out
     - 512
     - Beat data, bytes ordered as ``ev_data``.
   * - ``dr_stripe``
     - out
     - 6
     - Stripe ID of the beat.
   * - ``dr_beat``
     - out
     - 8
     - Offset in the stripe: 64·position + beat of the page (0 to 255).
   * - ``dr_flash_page``
     - out
     - 32
     - Flash page of this attempt, taken from the free-page FIFO.
   * - ``dr_crc``
     - out
     - 32
     - CRC-32 of the page, valid with ``dr_crc_valid``.
   * - ``dr_crc_valid``
     - out
     - 1
     - On beat 63 of each page sent.
   * - ``dr_last``
     - out
     - 1
     - On the last beat sent for the stripe in this attempt.
   * - ``dr_credit``
     - in
     - 1
     - Returns one credit in each cycle it is high.
   * - ``dr_done_valid``
     - in
     - 1
     - Program completion of a stripe.
   * - ``dr_done_stripe``
     - in
     - 6
     - Stripe ID completed.
   * - ``dr_done_fail``
     - in
     - 1
     - 1 when the program failed.

Beats and credits
~~~~~~~~~~~~~~~~~

- The unit holds 16 credits after a core reset. A beat is presented only while a credit is held. A credit
  beyond 16 is a protocol error and is dropped.
- A stripe is sent only after it has taken a flash page from the free-page FIFO. The flash page is taken
  when the stripe's drain starts, which can be while the stripe ahead of it is still sending.
- The beats of one page leave in beat order. The pages of a stripe interleave in any order, so the flash
  controller places each beat by ``dr_stripe`` and ``dr_beat``.
- Stripes take their flash pages in the order in which they were closed, and their ``dr_last`` beats come
  in that order. Beats of the next stripe can come before the first beat of the stripe ahead of it.
  Beats of at most two stripes (the oldest stripe not yet fully sent and the next one) are interleaved.
- Positions that a partial stripe padded as empty send no beats. A stripe of k pages sends 64·k beats.
- ``dr_crc`` is the CRC-32 of the 4,096 bytes of the page as drained, including every absorbed
  write-through: IEEE 802.3 polynomial 0x04C11DB7 in reflected form (0xEDB88320), initial value 0xFFFFFFFF,
  final XOR 0xFFFFFFFF, bytes in address order starting with byte 0 of beat 0 (``dr_data[7:0]``).

Completion, failure and retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``dr_done_valid`` reports the program result of a stripe whose ``dr_last`` has been presented. Results of
  different stripes may come in any order.
- A success releases the stripe: its slots become free once the reads already accepted on them have
  returned their data, its pages are no longer found by lookups, and its directory status becomes
  programmed.
- A failure keeps the stripe resident and found by lookups. Its directory status becomes failed,
  IRQ_STATUS.PROGRAM_FAIL is set and FAIL_STRIPE shows the stripe. Failed stripes wait in the order their
  failures were reported. Each write of CTRL.RETRY sends the oldest waiting one again, with a new flash page
  from the FIFO, ahead of any stripe not yet started. The same data and CRC values are sent.
- An attempt is outstanding from the cycle after its ``dr_last`` beat until its result is accepted. A
  ``dr_done_valid`` for a stripe with no attempt outstanding is a protocol error and is ignored. A
  failed stripe waits from the edge after its failure is accepted, so a CTRL.RETRY written after firmware
  has seen the failure always finds it. A CTRL.RETRY with no failed stripe waiting is ignored. A stripe
  counts as started once it has taken its flash page.
- The completion time (from ``dr_last`` to ``dr_done_valid``) needed for the full rate is stated in the
  Specification, section Slot lifetime and completion time.

Stripes and the directory
-------------------------

- A page joins the open stripe at the edge at which its beat 63 is accepted, taking the next position
  (0 to 3), or later while the allocator waits for a stripe ID (below). An in-place overwrite keeps its
  position.
- A stripe closes when its fourth page joins, when CTRL.FLUSH is written while it holds at least one page,
  or when IDLE_TIME is not zero, it holds at least one page and no page beat has been accepted for
  IDLE_TIME cycles (at IDLE_TIME edges in a row, so a page beat accepted at the IDLE_TIME-th edge keeps
  the stripe open). The idle close happens between IDLE_TIME and IDLE_TIME+8 cycles after the last accepted
  page beat. Write-throughs do not restart the idle count. A CTRL.FLUSH with no page in the open stripe has
  no effect.
- The missing positions of a partial stripe are padded as empty.
- Stripe IDs are taken in the order 0, 1, ... 63, 0, ... when a stripe opens (its first page joins).
  ALLOC_COUNT counts IDs taken and RELEASE counts IDs released by firmware, both mod 128. A new ID is taken
  only while ALLOC_COUNT − RELEASE (mod 128) is less than 64. Otherwise the allocator stalls with
  STATUS.ID_STALL set, completed pages wait to join, and ``ev_ready`` is low between evictions while a
  page waits for an ID, so the stream stops before the slots fill.
- Firmware releases IDs in ID order, each only after its stripe's status is programmed and its record has
  been read. The unit does not check this.

Each stripe has a record of eight 64-bit words in the directory, indexed by stripe ID. Words 0 to 3 and 7
are written when the stripe closes. Words 4 to 6 are written by the time ``dr_last`` of an attempt is
presented, and word 6 again after the result arrives. The delay is free, so firmware polls the status.
Records are not cleared by reset and are rewritten
when their ID is next taken.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - word
     - bits
     - content
   * - 0 to 3
     - [27:0]
     - Page number at position p = word. 0 for an empty position.
   * -
     - [28]
     - valid: the position holds a page.
   * -
     - [29]
     - empty: the position was padded.
   * -
     - [30]
     - superseded: a newer copy of the page was staged. Firmware must not map the page to this stripe.
   * - 4
     - [31:0], [63:32]
     - CRC of position 0, CRC of position 1 (0 for an empty position).
   * - 5
     - [31:0], [63:32]
     - CRC of position 2, CRC of position 3.
   * - 6
     - [31:0]
     - Flash page of the latest attempt (0 before the first).
   * -
     - [33:32]
     - Status: 0 closed, 1 sent, 2 programmed, 3 failed.
   * -
     - [39:34]
     - Attempts sent.
   * - 7
     - [5:0]
     - Stripe ID. Other bits 0.

Unused bits of every word read 0. A record word is read over AHB in two halves (see DIR below). Firmware
should read a record after its status reads programmed or failed. A record whose status reads programmed
does not change again until its ID is next taken. The superseded flag of a failed stripe
can still change.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``hsel``
     - in
     - 1
     - Slave select.
   * - ``haddr``
     - in
     - 16
     - Byte address.
   * - ``htrans``
     - in
     - 2
     - IDLE and BUSY are answered OKAY with no wait state. NONSEQ and SEQ start a transfer.
   * - ``hwrite``
     - in
     - 1
     - 1 for a write.
   * - ``hsize``
     - in
     - 3
     - Must be 2 (word).
   * - ``hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``hready``
     - in
     - 1
     - Bus ready. An address phase is taken when ``hsel``, ``hready`` and a NONSEQ or SEQ ``htrans`` are
       seen together.
   * - ``hrdata``
     - out
     - 32
     - Read data.
   * - ``hreadyout``
     - out
     - 1
     - Data phase ends. From a flop, ANDed after it with the raw ``hresetn``.
   * - ``hresp``
     - out
     - 1
     - 1 for ERROR, given in two cycles as AHB-Lite requires.
   * - ``irq``
     - out
     - 1
     - Interrupt, level, from a flop: OR of IRQ_STATUS AND IRQ_ENABLE.

AHB transfers
~~~~~~~~~~~~~

- The address phase is registered before it is decoded, so every transfer has at least one wait state
  (``hreadyout`` low in the first cycle of its data phase). Registers on the hclk side, and a FREE_PAGE
  write, which goes straight into the FIFO, end after that one wait state. The other core-side registers
  are served through a request and acknowledge crossing into the core, which takes about 2 ``hclk`` plus 3
  to 8 ``clk`` plus 3 ``hclk`` cycles. The data phase is held with ``hreadyout`` low until the core has
  answered, at most 16 ``hclk`` cycles while the core is running.
- These get ERROR and have no effect: a transfer with ``hsize`` other than 2 or with ``haddr[1:0]`` not 0, a
  FREE_PAGE write while the FIFO is full, an access to a core-side register while the AHB side sees the
  core in reset or whose crossing a core reset cut off, and a DIR read while BIST runs.
- The AHB side sees a core reset from the second or third ``hclk`` edge after ``rst_n`` falls until the
  fourth or fifth ``hclk`` edge after it rises. A core-side access whose address phase falls near either
  end may get ERROR or be served. Core-side accesses during the map sweep that follows are served
  normally, although STATUS.CORE_RESET still reads 1.
- Unmapped addresses read 0 and ignore writes, with OKAY. Write-only registers read 0, and writes to
  read-only registers are ignored, with OKAY.
- The address-phase register is not reset. A transfer taken while ``hresetn`` is low, or before the
  reset's release has reached the slave, is recorded and its data phase is held with ``hreadyout`` low
  until the slave can serve it. The first transfer after the release of ``hresetn`` is therefore served,
  not lost.
- While the slave is in reset, a recorded data phase that sees ``hready`` low on four edges in a row is
  dropped with no effect. This clears a data phase left open by the reset, so a bus whose ``hready`` is
  this slave's own ``hreadyout`` does not hang. Masters drive IDLE while ``hresetn`` is low, so the rule
  drops no transfer on such a bus. On a bus where ``hready`` comes from another slave, a transfer taken
  while ``hresetn`` is low is dropped if the reset holds its data phase for four edges, and ends OKAY with
  no effect when the slave leaves reset.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 9 54

   * - offset
     - name
     - access
     - side
     - fields
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x45535501
   * - 0x004
     - CTRL
     - WO
     - core
     - [0] FLUSH, [1] RETRY. Write 1 to act. Reads 0.
   * - 0x008
     - STATUS
     - RO/W1C
     - hclk
     - [0] CORE_RESET, [1] CORE_IDLE, [2] FIFO_FLUSHED (W1C), [3] BIST_BUSY, [4] ID_STALL
   * - 0x00C
     - IDLE_TIME
     - RW
     - core
     - [15:0] idle close time in ``clk`` cycles, 0 disables the idle close
   * - 0x010
     - FREE_PAGE
     - WO
     - core
     - [31:0] flash page pushed into the free-page FIFO (8 deep)
   * - 0x014
     - FREE_LEVEL
     - RO
     - hclk
     - [3:0] entries in the FIFO, 0 to 8
   * - 0x018
     - RELEASE
     - RW
     - core
     - [6:0] count of stripe IDs released, mod 128
   * - 0x01C
     - ALLOC_COUNT
     - RO
     - core
     - [6:0] count of stripe IDs taken, mod 128
   * - 0x020
     - IRQ_STATUS
     - W1C
     - hclk
     - [0] PROGRAM_FAIL, [1] BIST_DONE, [2] FIFO_EMPTY_STALL
   * - 0x024
     - IRQ_ENABLE
     - RW
     - hclk
     - same bits as IRQ_STATUS
   * - 0x028
     - FAIL_STRIPE
     - RO
     - hclk
     - [5:0] stripe of the latest failure, [8] valid
   * - 0x02C
     - BIST_CTRL
     - WO
     - core
     - [0] START
   * - 0x030
     - BIST_STATUS
     - RO
     - hclk
     - [0] BUSY, [1] DONE, [2] PASS, [3] REFUSED
   * - 0x034
     - BIST_FAIL0
     - RO
     - hclk
     - bit i: macro i failed (macros 0 to 31)
   * - 0x038
     - BIST_FAIL1
     - RO
     - hclk
     - [5:0]: macros 32 to 37 failed
   * - 0x1000 to 0x1FFF
     - DIR
     - RO
     - core
     - Directory window: ``haddr[11:6]`` stripe, ``haddr[5:3]`` word, ``haddr[2]`` 1 for bits [63:32]

All other offsets are unmapped. Every register and field not named reads 0.

Field notes:

- STATUS.CORE_RESET is 1 from when the AHB side sees a core reset until the map sweep after it has ended.
  It follows ``rst_n`` with a delay of up to three ``hclk`` cycles.
- STATUS.CORE_IDLE is 1 while all 32 slots are free, no stripe is open or resident, no lookup or
  write-through response is outstanding, the command queues are empty, and no eviction, lookup or drain
  beat has been transferred for 16 cycles. It is 0 while BIST runs and until the next core reset after it.
  It is 0 until the map sweep after a core reset has ended.
- STATUS.FIFO_FLUSHED is set whenever either reset clears the free-page FIFO. Firmware clears it by writing
  1 and then refills the FIFO.
- STATUS.BIST_BUSY and BIST_STATUS.BUSY follow the core and are 1 while BIST runs. DONE, PASS, REFUSED
  and the fail bits are posted by the core when a start is decided and when a run ends.
- STATUS.ID_STALL is 1 while a page waits for a stripe ID.
- FREE_LEVEL is counted on the AHB side from the synchronized read pointer, so it can read high for a few
  ``hclk`` cycles after the drain takes a page. A write while FREE_LEVEL reads 8 gets ERROR.
- IRQ_STATUS bits are set by their events and cleared by writing 1. PROGRAM_FAIL is set on each failure
  report. BIST_DONE is set when a BIST run ends, pass or fail. FIFO_EMPTY_STALL is set when the drain has a
  stripe ready to send or retry and finds the FIFO empty, once per stall.
- FAIL_STRIPE is updated on each failure report. Its valid bit stays set until either reset.
- IDLE_TIME, RELEASE and ALLOC_COUNT are 0 after a core reset. The hclk-side registers are 0 after
  ``hresetn``, except STATUS.FIFO_FLUSHED, which is then 1, and the status bits that follow the core's
  state (CORE_RESET, CORE_IDLE, BIST_BUSY, ID_STALL).

Where requests meet
-------------------

The ordering at one edge is: internal control events (seal, supersede, release) first, then the eviction
stream, then the lookup. Every outcome below follows from that order and the rules above.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - eviction of a page whose newest copy is open
     - Overwritten in place (see Outcome of an eviction).
   * - eviction of a page whose newest copy is sealed
     - New slot, old copy superseded.
   * - overwrite against seal of the same slot
     - Either the overwrite is decided first, and the stripe is drained with the new copy whole, or the seal
       is, and the old copy is drained whole while the new copy takes a new slot. The drained page is never a
       mix of the two, and its CRC always matches it. Which one happens is free for a closed stripe that has
       not yet sent a beat.
   * - eviction of a page and a successful completion of its stripe, close together
     - New slot in every case. Whether the old record word is flagged superseded is free if the completion
       is accepted within 8 cycles before beat 0, and it is not flagged if the completion is accepted earlier.
   * - write-through and lookup of the same line, same edge
     - The lookup sees the write-through if it was absorbed.
   * - lookup accepted before a write-through to a line it reads
     - The read returns the line without the write-through, even if the write-through is absorbed while the
       read still waits behind other requests. A lookup accepted after the write-through sees it.
   * - two write-throughs to one line, then a lookup of that line
     - The read returns the line with both applied, in acceptance order.
   * - write-through absorbed, then an eviction that overwrites its page
     - The new copy holds none of the write-through's bytes, even if its merge was still in progress when
       the overwrite was accepted. The lookups that follow, the drained data and the CRC show the new copy
       with only the write-throughs accepted after its beat 63.
   * - write-through and seal of its page
     - Absorbed only if accepted before the copy is sealed. An absorbed write is in the drained data and CRC.
       Free for a closed stripe that has not yet sent a beat.
   * - lookup of a page being evicted
     - Hit on the new copy at the edge of beat 0 and in every cycle after it. Each beat is returned once it
       is written.
   * - lookup of a page being evicted, then a new eviction of the page before the read has left
     - The read returns the beats of the eviction under way at the lookup, and the new eviction then
       overwrites the page. The two never wait for each other.
   * - lookup accepted before beat 0 of an overwrite
     - Hit on the old copy, whose data is returned whole. The overwrite's writes wait for that read.
   * - read against release (completion of its stripe)
     - A read accepted before the release returns the staged data whole, and the slot is freed after it.
   * - lookup against a successful completion
     - A lookup accepted before the edge at which ``dr_done_valid`` is accepted hits. One accepted at that
       edge or up to 8 cycles after it may hit or miss. One accepted later misses, unless the page has been
       evicted again. A hit returns the staged copy, which equals the programmed data.
   * - lookup of a page with a superseded copy
     - Only the newest copy is found.
   * - pending-map set full (overflow)
     - Nothing changes at the ports. The page is staged with the overflow flag and found with the same
       answer and latency.
   * - every slot full or reserved
     - ``ev_ready`` stays low between evictions until a slot frees, whether the next transfer is a page or
       a write-through. Nothing is lost.
   * - beat 0 of an eviction while the previous beat 0 is not yet delivered to its slice
     - ``ev_ready`` stays low between evictions until it is delivered. Seen only while the ordered command
       queue stalls.
   * - two hits in a row on pages held in one slice
     - After a refill the second request can follow with no gap. After a single-line read at least 3 idle
       cycles lie between the two beats. Placement is not visible at the ports, so the testbench accepts
       either spacing.
   * - in-flight allocation table full
     - Map updates to that slice are held, the ordered command queue stops, and ``ev_ready`` and
       ``lk_ready`` fall before it can overflow. The lookup latency is unchanged.
   * - map writes starved by lookups
     - ``lk_ready`` is low for one cycle.
   * - ordered command queue near full
     - ``ev_ready`` and ``lk_ready`` are low.
   * - 16 lookups outstanding
     - ``lk_ready`` is low.
   * - no drain credits
     - ``dr_valid`` stays low until a credit returns.
   * - free-page FIFO empty
     - The next stripe (or retry) waits before its first beat, and IRQ_STATUS.FIFO_EMPTY_STALL is set.
       Stripes already sending continue.
   * - free-page FIFO full
     - A FREE_PAGE write gets ERROR and is not stored.
   * - stripe IDs not released
     - The allocator stalls (STATUS.ID_STALL). Lookups, drain and completions go on, and ``ev_ready`` is
       low between evictions while a completed page waits for an ID.
   * - program failure
     - See Completion, failure and retry.
   * - partial stripe (idle time or flush)
     - Closed with the pages it holds, empty positions padded. A page still arriving joins the next stripe.
   * - BIST start while the core is busy, or while BIST runs
     - Refused: BIST_STATUS.REFUSED is set and nothing else changes.
   * - core-side AHB access during a core reset
     - ERROR (see AHB transfers for the window). An access during the map sweep after it is served.

Resets
------

Each reset must stay low for at least 10 ns (4 ``hclk`` cycles, 11 ``clk`` cycles), with both clocks
running. No port accepts a transfer while the logic behind it is in reset. ``ev_ready``, ``lk_ready`` and
``hreadyout`` fall combinationally with their reset, and no transfer is accepted at an edge at which that
reset is low. The derivation of the length is in the Specification, section Resets.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- From the first ``clk`` edge at which ``rst_n`` is low, ``ev_rsp_valid``, ``lk_rsp_valid``,
  ``lk_rd_valid`` and ``dr_valid`` are low, and ``dr_credit`` and ``dr_done_valid`` are ignored.
- Every staged page, outstanding lookup, read and write-through response is discarded and never answered.
  Open and resident stripes are dropped. Drain credits return to 16. IDLE_TIME, RELEASE and ALLOC_COUNT
  return to 0, so stripe IDs start again at 0.
- The free-page FIFO is emptied (both pointers) and STATUS.FIFO_FLUSHED is set.
- FAIL_STRIPE.valid is cleared. The other AHB-side registers, including the BIST results, keep their
  values.
- A core-side access whose acknowledge had not reached the AHB side when the AHB side saw the reset ends
  with ERROR. One acknowledged earlier ends OKAY and took effect before the reset.
- A BIST run is stopped. BUSY clears and DONE stays 0.
- The directory SRAM contents are kept.
- After ``rst_n`` rises, the pending maps are swept (256 cycles). ``ev_ready`` and ``lk_ready`` rise
  together between 258 and 270 ``clk`` cycles after the first ``clk`` edge at which ``rst_n`` is high, and
  STATUS.CORE_RESET falls soon after. A transfer offered from the first cycle after the reset simply
  waits for ready.
- The DRAM-cache and flash controllers are reset by the same ``rst_n``, so no credit or completion from
  before the reset arrives after it.

AHB reset alone (``hresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``hreadyout`` is low and ``irq`` is low while ``hresetn`` is low.
- The slave, IRQ_ENABLE, IRQ_STATUS, FAIL_STRIPE and the posted BIST results (BIST_STATUS DONE, PASS
  and REFUSED, BIST_FAIL0, BIST_FAIL1) are cleared.
- The free-page FIFO is emptied (both pointers) and STATUS.FIFO_FLUSHED is set after the reset.
- A crossing in progress is cut. A core-side write it carried takes effect once or not at all, so firmware
  repeats it after the reset.
- After the reset, IRQ_STATUS.PROGRAM_FAIL and FAIL_STRIPE show no program failure accepted before
  ``hresetn`` rises or at the first ``clk`` edge after it (the first two when the release falls close to an
  edge). Its stripe is still marked failed in the directory and waits for CTRL.RETRY.
- The core keeps running: staged pages, stripes, IDLE_TIME, RELEASE and ALLOC_COUNT are kept, and the
  eviction and lookup ports go on. Up to two stripes besides the one sending can still use pages pushed
  before the reset, in FIFO order. The other pages are dropped, and the next stripe waits for the FIFO to
  be refilled.
- A BIST run continues, and BUSY still shows it. Its result is posted when it ends, unless the reset cut
  that transfer, in which case DONE stays 0.
- ``hreadyout`` rises at the third ``hclk`` edge after ``hresetn`` rises (the fourth when the release
  falls close to an edge), even with no transfer pending.
- A transfer seen in the first cycle after the reset is recorded and served. One seen while the reset is
  low is served or dropped as given in AHB transfers.

Both resets
~~~~~~~~~~~

Asserting both resets, in any order and with any overlap, gives the union of the two. The result does not
depend on which is released first.

Memory BIST
-----------

Firmware runs BIST as follows:

#. Wait for STATUS.CORE_IDLE. A core that has just been reset, has finished its map sweep and has seen no
   traffic is idle. A start during the sweep is refused. A start is also accepted after a finished run
   and before the next core reset.
#. Write BIST_CTRL.START. The write ends once the core has decided. BIST_STATUS then reads BUSY if the
   start was accepted, or REFUSED if the core was busy or BIST was already running. An accepted start
   clears DONE, PASS, REFUSED, BIST_FAIL0 and BIST_FAIL1.
#. From the accepted start, ``ev_ready`` and ``lk_ready`` are low and ``dr_valid`` stays low. All 38 SRAMs
   run March C- in parallel at speed on ``clk``: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
   up(r0) over 256 addresses. A run takes about 2,600 ``clk`` cycles.
#. At the end BUSY clears, DONE is set, PASS is set if no macro failed, BIST_FAIL0 and BIST_FAIL1 mark the
   failing macros, and IRQ_STATUS.BIST_DONE is set.
#. BIST overwrites every SRAM, so the core stays held off until the next core reset. The results survive
   that reset.

.. list-table:: Macro index
   :header-rows: 1
   :widths: 20 40 40

   * - index
     - instance
     - macro
   * - 9s + b (b = 0..7)
     - stripe buffer bank b of slice s (``u_slice<s>.u_bank<b>``)
     - fakeram_256x128
   * - 9s + 8
     - pending map of slice s (``u_slice<s>.u_map``)
     - fakeram_256x64
   * - 36
     - directory words 0 to 3 (``u_dir0``)
     - fakeram_256x64
   * - 37
     - directory words 4 to 7 (``u_dir1``)
     - fakeram_256x64
