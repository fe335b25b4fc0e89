package esu_ref_pkg;

  // PORT-LEVEL CONSTANTS
  localparam int PAGE_BEATS = 64;
  localparam int TOTAL_SLOTS = 32;
  localparam int LOOKUP_LATENCY = 7;
  localparam int RESPONSE_LIMIT = 16;
  localparam int MAX_LOOKUPS = 16;
  localparam int DRAIN_CREDITS = 16;
  localparam int STRIPE_IDS = 64;
  localparam int NO_SEQ = 32'h7fffffff;

  // A lookup this many cycles after a program completion may still hit the released copy
  localparam int RELEASE_RACE = 8;

  // A read with nothing ahead of it starts within this many cycles of its lookup
  localparam int FIRST_BEAT_LIMIT = 32;

  // A stripe that the idle timer is about to close is treated as closing this many cycles early, and
  // the close itself lands within IDLE_SPAN cycles of IDLE_TIME (interface, Stripes and the directory)
  localparam int IDLE_MARGIN = 3;
  localparam int IDLE_SPAN = 8;

  // A flush lands inside its CTRL write, or this many cycles after it while the allocator finishes a join
  localparam int FLUSH_SETTLE = 16;
  localparam longint NO_EDGE = 64'h7fff_ffff_ffff_ffff;

  // Expected lookup answers and write-through outcomes
  localparam int MISS = 0;
  localparam int HIT = 1;
  localparam int EITHER = 2;
  localparam int REFUSE = 0;
  localparam int ABSORB = 1;

  // Directory status codes
  localparam int STATUS_CLOSED = 0;
  localparam int STATUS_SENT = 1;
  localparam int STATUS_PROGRAMMED = 2;
  localparam int STATUS_FAILED = 3;

  // LOOP BOUNDS
  // Held in variables so that the simulator compiles these loops as loops, not unrolled.
  int loop_beats = 64;
  int loop_bytes = 64;
  int loop_words = 16;

  // CHECK REPORTING
  int errors = 0;
  longint cycle = 0;

  // +trace_page=HEX prints every event on one page
  bit        tracing = 1'b0;
  bit [27:0] traced_page = '0;

  function automatic void trace(bit [27:0] page, string message);
    if (tracing && (page == traced_page || traced_page == '1)) begin
      $display("TRACE clk edge %0d page %0h: %s", cycle, page, message);
    end
  endfunction

  function automatic void check_fail(string message);
    errors++;
    $display("CHECK FAILED at clk edge %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A private generator, so runs repeat exactly for one +seed whatever the simulator does with $urandom.
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic void set_seed(int unsigned seed);
    random_state = 64'h2545F4914F6CDD1D ^ {seed, ~seed};
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int i = 0; i < loop_words; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic bit [511:0] expand_mask(bit [63:0] mask);
    bit [511:0] bits;
    for (int i = 0; i < loop_bytes; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // CRC-32
  // IEEE 802.3, reflected, byte 0 of beat 0 first
  bit [31:0] crc_table [256];
  bit        crc_table_ready = 1'b0;

  function automatic void crc_table_fill();
    for (int n = 0; n < 256; n++) begin
      bit [31:0] value = n;
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
      crc_table[n] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic bit [31:0] crc_update(bit [31:0] crc, bit [511:0] data);
    if (!crc_table_ready) crc_table_fill();
    for (int i = 0; i < loop_bytes; i++) begin
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ data[8*i +: 8]];
    end
    return crc;
  endfunction

  // PAGE CONTENTS
  // One fill of a page: raw keeps the beats as evicted, data adds absorbed write-throughs.
  class esu_version;
    bit [27:0]  page;
    bit [511:0] raw [PAGE_BEATS];
    bit [511:0] data [PAGE_BEATS];
    bit [63:0]  accepted;
    int         filling_reads;
    longint     complete_edge;

    function new(bit [27:0] page_number);
      page = page_number;
      accepted = '0;
      filling_reads = 0;
      complete_edge = -1;
    endfunction

    function bit [31:0] crc();
      bit [31:0] value = 32'hFFFFFFFF;
      for (int b = 0; b < loop_beats; b++) begin
        value = crc_update(value, data[b]);
      end
      return ~value;
    endfunction
  endclass

  typedef class esu_stripe;

  // One occupied slot
  class esu_copy;
    int          number;
    bit [27:0]   page;
    esu_version  version;
    esu_version  undecided;     // overwrite racing the seal, in place or new slot not yet known
    esu_stripe   stripe;
    int          position;
    bit          staged;
    bit          superseded;
    esu_copy     superseded_by;
    bit          superseded_free;   // evicted again just after its release: the flag is not judged
    int          closed_seq;    // write-throughs with a later sequence number must be refused
    longint      released_edge;

    function new(int id, bit [27:0] page_number, esu_version fill);
      number = id;
      page = page_number;
      version = fill;
      undecided = null;
      stripe = null;
      position = 0;
      staged = 1'b0;
      superseded = 1'b0;
      superseded_by = null;
      superseded_free = 1'b0;
      closed_seq = NO_SEQ;
      released_edge = 0;
    endfunction

    function esu_version newest();
      return (undecided != null) ? undecided : version;
    endfunction
  endclass

  class esu_stripe;
    int         seq;
    bit [5:0]   id;
    esu_copy    copies [4];
    int         count;
    bit         closed;
    bit         closing;       // a flush or the idle timer may close it at any edge now
    int         attempts;
    int         status;
    bit [31:0]  flash_page;
    bit         sending;
    bit         sent;
    bit         programmed;
    int         beats_sent;
    int         next_beat [4];
    bit [31:0]  running_crc [4];
    bit [31:0]  page_crc [4];
    bit         crc_known [4];

    function new(int number);
      seq = number;
      id = number[5:0];
      count = 0;
      closed = 1'b0;
      closing = 1'b0;
      attempts = 0;
      status = STATUS_CLOSED;
      flash_page = '0;
      sending = 1'b0;
      sent = 1'b0;
      programmed = 1'b0;
      beats_sent = 0;
      for (int p = 0; p < 4; p++) begin
        copies[p] = null;
        next_beat[p] = 0;
        running_crc[p] = 32'hFFFFFFFF;
        page_crc[p] = '0;
        crc_known[p] = 1'b0;
      end
    endfunction
  endclass

  class esu_write;
    int          seq;
    bit [7:0]    id;
    bit [27:0]   page;
    int          line;
    bit [511:0]  data;
    bit [63:0]   mask;
    esu_copy     copy;
    esu_version  target;
    bit          undecided;
    int          rule;          // REFUSE, ABSORB or EITHER
    longint      accept_edge;
    bit          resolved;
    bit          absorbed;
  endclass

  class esu_lookup;
    bit [7:0]    id;
    bit [27:0]   page;
    int          line;
    bit          refill;
    longint      accept_edge;
    int          expect_hit;
    esu_version  version;
    bit          filling;
    bit [511:0]  snapshot [$];
    esu_write    pending [$];
    int          beats;
    longint      last_edge;
    bit          prompt;        // nothing ahead of it and its lines long written
  endclass

  // Checks that wait until every earlier write-through has its answer
  class esu_deferred;
    int          need_seq;
    bit          drain;
    esu_lookup   lookup;
    int          line;
    esu_copy     copy;
    esu_stripe   stripe;
    int          position;
    bit [511:0]  data;
    bit [31:0]   crc;
    bit          crc_valid;
  endclass

  // MODEL
  class esu_ref;

    // staged pages
    esu_copy     newest [bit [27:0]];
    esu_copy     recent [bit [27:0]];
    esu_copy     resident [$];
    int          copy_count;

    // fill in progress on the eviction stream
    esu_version  fill;
    esu_copy     fill_copy;
    int          fill_next;
    bit          fill_new_copy;
    esu_copy     join_waiting;

    // stripes
    esu_stripe   open;
    esu_stripe   live [$];
    esu_stripe   in_flight [$];
    esu_stripe   by_id [STRIPE_IDS];
    int          stripe_count;
    int          first_unsent;
    bit          programmed_seq [int];
    int          idle_time;
    longint      last_page_beat;

    // closes that may meet a completing page
    esu_stripe   closing;
    longint      closing_until;     // the close has landed by this edge, unless a page floats
    bit          closing_idle;
    bit          flush_open;        // between the start and the end of a CTRL.FLUSH write
    esu_copy     floating;          // completed while the close was undecided: not yet in a stripe

    // write-throughs, lookups and reads
    esu_write    writes [$];
    int          write_count;
    int          resolved_count;
    esu_lookup   lookups [$];
    esu_lookup   reads [$];
    esu_deferred deferred [$];

    // flash pages given to the free-page FIFO, with the edge at which each write began
    longint      flash_written [bit [31:0]];
    bit          flash_used [bit [31:0]];

    // failed stripes in report order, and the CTRL.RETRY writes that found one waiting
    esu_stripe   failed_waiting [$];
    longint      retry_due_edge [$];
    int          retries_free;      // a failure reported during the write: the retry may or may not come
    bit          retry_open;
    bit          retry_open_used;
    int          retry_open_waiting;
    int          failures_reported;
    int          retries_sent;
    int          ignored_results;

    // statistics
    int          max_resident;
    int          max_lookups;
    int          max_writes;
    int          max_latency;
    int          max_live_stripes;
    int          lookups_done;
    int          hits;
    int          absorbed_count;
    int          refused_count;
    int          overwrites;
    int          supersedes;
    int          undecided_count;
    int          joined_closing;    // pages that completed while their stripe closed, and joined it
    int          after_closing;     // and those that opened the next stripe
    longint      evict_beats;
    longint      read_beats;
    longint      drain_beats;

    function new();
      foreach (by_id[i]) begin
        by_id[i] = null;
      end
      max_resident = 0;
      max_lookups = 0;
      max_writes = 0;
      max_latency = 0;
      max_live_stripes = 0;
      lookups_done = 0;
      hits = 0;
      absorbed_count = 0;
      refused_count = 0;
      overwrites = 0;
      supersedes = 0;
      undecided_count = 0;
      joined_closing = 0;
      after_closing = 0;
      evict_beats = 0;
      read_beats = 0;
      drain_beats = 0;
      retries_sent = 0;
      ignored_results = 0;
      idle_time = 0;
      copy_count = 0;
      core_reset();
    endfunction

    // RESET
    // Directory expectations stay: the SRAM keeps its records until an ID is used again.
    function void core_reset();
      newest.delete();
      recent.delete();
      resident.delete();
      fill = null;
      fill_copy = null;
      fill_next = 0;
      fill_new_copy = 1'b0;
      join_waiting = null;
      open = null;
      live.delete();
      in_flight.delete();
      stripe_count = 0;
      first_unsent = 0;
      programmed_seq.delete();
      idle_time = 0;
      last_page_beat = cycle;
      closing = null;
      closing_until = NO_EDGE;
      closing_idle = 1'b0;
      flush_open = 1'b0;
      floating = null;
      writes.delete();
      write_count = 0;
      resolved_count = 0;
      lookups.delete();
      reads.delete();
      deferred.delete();
      flash_used.delete();
      failed_waiting.delete();
      retry_due_edge.delete();
      retries_free = 0;
      retry_open = 1'b0;
      retry_open_used = 1'b0;
      retry_open_waiting = 0;
      failures_reported = 0;
    endfunction

    // OCCUPANCY
    function int outstanding_lookups();
      return lookups.size() + reads.size();
    endfunction

    function bit quiet();
      return (fill == null) && (writes.size() == 0) && (lookups.size() == 0) && (reads.size() == 0) && (deferred.size() == 0);
    endfunction

    function bit all_programmed();
      return (live.size() == 0) && (open == null) && (fill == null) && (floating == null);
    endfunction

    function void note_levels();
      if (resident.size() > max_resident) max_resident = resident.size();
      if (outstanding_lookups() > max_lookups) max_lookups = outstanding_lookups();
      if (writes.size() > max_writes) max_writes = writes.size();
      if (live.size() > max_live_stripes) max_live_stripes = live.size();
    endfunction

    // STRIPES
    function void join_stripe(esu_copy copy);
      if (join_waiting != null) begin
        check_fail($sformatf("testbench: page %0h completed while the overwrite of page %0h is undecided", copy.page, join_waiting.page));
      end
      if (floating != null) begin
        check_fail($sformatf("testbench: page %0h completed before the stripe of page %0h was settled", copy.page, floating.page));
      end
      // Handles are compared on their own: Verilator 5.046 drops a null compare ANDed with a negated bit
      if (open == null) begin
        if (flush_open) check_fail($sformatf("testbench: page %0h completed during a flush with no stripe open, which ALLOC_COUNT cannot settle", copy.page));
      end
      if (closing != null) begin
        if (!flush_open && cycle > closing_until) close_open();
      end
      if (closing != null) begin
        // the close may land before or after this page joins
        floating = copy;
        copy.staged = 1'b1;
        trace(copy.page, $sformatf("copy %0d completed while stripe %0d closes", copy.number, closing.id));
        return;
      end
      place(copy);
    endfunction

    function void place(esu_copy copy);
      if (open == null) begin
        open = new(stripe_count);
        stripe_count++;
        by_id[open.id] = open;
        live.push_back(open);
      end
      copy.stripe = open;
      copy.position = open.count;
      trace(copy.page, $sformatf("copy %0d joins stripe %0d (number %0d) at position %0d", copy.number, open.id, open.seq, open.count));
      copy.staged = 1'b1;
      open.copies[open.count] = copy;
      open.count++;
      if (open.count == 4) begin
        close_open();
      end
    endfunction

    function void close_open();
      if (open == null) return;
      if (open.count > 0) begin
        open.closed = 1'b1;
        open.closing = 1'b0;
        open = null;
      end
      if (closing != null) begin
        closing.closing = 1'b0;
        closing = null;
      end
    endfunction

    function void cancel_close();
      if (closing != null) closing.closing = 1'b0;
      closing = null;
    endfunction

    // CLOSES AROUND A COMPLETING PAGE
    // The flush lands at an edge inside the CTRL write. A page that completes inside the write, or
    // inside the idle window, floats until ALLOC_COUNT or a drain beat shows where it went.
    function void flush_begin();
      flush_open = 1'b1;
      if (open == null) return;
      closing = open;
      closing.closing = 1'b1;
      closing_idle = 1'b0;
      closing_until = NO_EDGE;
    endfunction

    function void flush_end();
      flush_open = 1'b0;
      if (closing != null) begin
        if (!closing_idle) closing_until = cycle + FLUSH_SETTLE;
      end
    endfunction

    // The floating page joined the closing stripe (the close came after it) or opened the next one
    function void settle(bit joined);
      esu_copy copy = floating;
      bit flush = !closing_idle;
      floating = null;
      trace(copy.page, $sformatf("%s stripe %0d, which was closing", joined ? "joins" : "follows", closing.id));
      if (joined) begin
        joined_closing++;
        place(copy);
        if (open == null) begin
          cancel_close();
        end else if (!flush) begin
          cancel_close();
        end
      end else begin
        after_closing++;
        close_open();
        place(copy);
      end
      update_closes();
    endfunction

    // ALLOC_COUNT read once every page that completed has joined and before the next completes
    function void alloc_count_read(bit [6:0] value);
      if (floating != null) begin
        if (value == 7'(stripe_count)) begin
          settle(1'b1);
        end else if (value == 7'(stripe_count + 1)) begin
          settle(1'b0);
        end else begin
          check_fail($sformatf("ALLOC_COUNT reads %0d after page %0h completed while stripe %0d closed, expected %0d or %0d",
                               value, floating.page, closing.id, 7'(stripe_count), 7'(stripe_count + 1)));
          settle(1'b0);
        end
      end else if (value != 7'(stripe_count)) begin
        check_fail($sformatf("ALLOC_COUNT reads %0d, expected %0d", value, 7'(stripe_count)));
      end
    endfunction

    // The idle timer starts a close, and a close whose time has passed has landed
    function void update_closes();
      if (open != null) begin
        if (closing == null) begin
          if (idle_time > 0 && cycle - last_page_beat >= idle_time - IDLE_MARGIN) begin
            closing = open;
            closing.closing = 1'b1;
            closing_idle = 1'b1;
            closing_until = last_page_beat + idle_time + IDLE_SPAN + 1;
          end
        end
      end
      if (closing != null) begin
        if (floating == null) begin
          if (!flush_open && cycle > closing_until) close_open();
        end
      end
    endfunction

    function void tick();
      update_closes();
      process_deferred();
      note_levels();
    endfunction

    // EVICTION STREAM
    function void ev_accept(bit wt, bit [27:0] page, bit [5:0] beat, bit [511:0] data, bit [63:0] mask, bit [7:0] id);
      evict_beats++;
      if (wt) begin
        accept_write(page, beat, data, mask, id);
      end else begin
        page_beat(page, beat, data);
      end
    endfunction

    function esu_copy new_copy(bit [27:0] page, esu_version version);
      esu_copy copy = new(copy_count, page, version);
      copy_count++;
      if (resident.size() >= TOTAL_SLOTS) begin
        check_fail($sformatf("beat 0 of page %0h accepted with all %0d slots in use", page, TOTAL_SLOTS));
      end
      resident.push_back(copy);
      newest[page] = copy;
      if (recent.exists(page)) begin
        recent.delete(page);
      end
      return copy;
    endfunction

    function void page_beat(bit [27:0] page, bit [5:0] beat, bit [511:0] data);
      if (closing != null) begin
        if (floating == null && closing_idle && closing_until != NO_EDGE) begin
          if (cycle - last_page_beat < idle_time) begin
            cancel_close();
          end else if (cycle <= closing_until) begin
            // the beat meets the idle close: it landed before this page or never
            closing_until = NO_EDGE;
          end
        end
      end
      last_page_beat = cycle;
      if (beat == 0) begin
        if (fill != null) begin
          check_fail($sformatf("testbench: page %0h restarted at beat 0 after %0d beats", fill.page, fill_next));
        end
        start_fill(page);
      end else if (fill == null) begin
        check_fail($sformatf("testbench: page beat %0d of page %0h without beat 0", beat, page));
        return;
      end else if (fill.page != page || beat != fill_next) begin
        check_fail($sformatf("testbench: page beat %0d of page %0h out of order", beat, page));
        return;
      end
      fill.raw[beat] = data;
      fill.data[beat] = data;
      fill.accepted[beat] = 1'b1;
      fill_next = beat + 1;
      if (beat == 63) begin
        finish_fill();
      end
    endfunction

    function void start_fill(bit [27:0] page);
      esu_copy current = newest.exists(page) ? newest[page] : null;
      trace(page, $sformatf("beat 0 accepted, newest copy %s", (current == null) ? "none" : $sformatf("%0d", current.number)));
      fill = new(page);
      fill_next = 0;
      if (current == null && recent.exists(page)) begin
        if (cycle - recent[page].released_edge <= RELEASE_RACE) recent[page].superseded_free = 1'b1;
      end
      if (current == null) begin
        fill_copy = new_copy(page, fill);
        fill_new_copy = 1'b1;
      end else if (current.undecided != null) begin
        check_fail($sformatf("testbench: page %0h evicted again while its overwrite is undecided", page));
        fill_copy = current;
        fill_new_copy = 1'b0;
      end else if (current.stripe == null) begin
        check_fail($sformatf("testbench: page %0h evicted again while its stripe is not settled", page));
        current.version = fill;
        current.staged = 1'b0;
        fill_copy = current;
        fill_new_copy = 1'b0;
      end else if (current.stripe.closing) begin
        check_fail($sformatf("testbench: page %0h evicted again while its stripe closes", page));
        current.version = fill;
        current.staged = 1'b0;
        fill_copy = current;
        fill_new_copy = 1'b0;
      end else if (!current.stripe.closed) begin
        // open stripe: overwrite in place, position kept
        current.version = fill;
        current.staged = 1'b0;
        fill_copy = current;
        fill_new_copy = 1'b0;
        overwrites++;
      end else if (current.closed_seq != NO_SEQ) begin
        // sealed: new slot, old copy superseded
        current.superseded = 1'b1;
        supersedes++;
        fill_copy = new_copy(page, fill);
        current.superseded_by = fill_copy;
        fill_new_copy = 1'b1;
      end else begin
        // closed but perhaps not yet sealed: the drain or a refused write-through decides
        current.undecided = fill;
        fill_copy = current;
        fill_new_copy = 1'b0;
        undecided_count++;
      end
    endfunction

    function void finish_fill();
      fill.complete_edge = cycle;
      trace(fill.page, "beat 63 accepted");
      if (fill_copy.undecided == fill) begin
        join_waiting = fill_copy;
      end else if (fill_new_copy) begin
        join_stripe(fill_copy);
      end else begin
        fill_copy.staged = 1'b1;
      end
      fill = null;
      fill_copy = null;
    endfunction

    function void decide(esu_copy copy, bit in_place);
      esu_version fresh = copy.undecided;
      copy.undecided = null;
      if (in_place) begin
        copy.version = fresh;
        copy.staged = (fresh.accepted == '1);
        overwrites++;
        if (join_waiting == copy) begin
          join_waiting = null;
        end
      end else begin
        esu_copy moved;
        copy.superseded = 1'b1;
        supersedes++;
        moved = new_copy(copy.page, fresh);
        copy.superseded_by = moved;
        if (fill == fresh) begin
          fill_copy = moved;
          fill_new_copy = 1'b1;
        end else if (join_waiting == copy) begin
          join_waiting = null;
          join_stripe(moved);
        end
      end
    endfunction

    // WRITE-THROUGHS
    function void accept_write(bit [27:0] page, bit [5:0] line, bit [511:0] data, bit [63:0] mask, bit [7:0] id);
      esu_write write = new();
      esu_copy current = newest.exists(page) ? newest[page] : null;
      write_count++;
      write.seq = write_count;
      write.id = id;
      write.page = page;
      write.line = line;
      write.data = data;
      write.mask = mask;
      write.accept_edge = cycle;
      write.resolved = 1'b0;
      write.absorbed = 1'b0;
      write.copy = current;
      write.target = null;
      write.undecided = 1'b0;
      if (fill != null) begin
        check_fail("testbench: write-through between the beats of a page");
      end
      if (current == null) begin
        write.rule = REFUSE;
      end else begin
        write.target = current.newest();
        if (current.undecided != null) begin
          write.rule = EITHER;
          write.undecided = 1'b1;
        end else if (current.closed_seq < write.seq) begin
          write.rule = REFUSE;
        end else if (current.stripe == null) begin
          write.rule = EITHER;
        end else if (!current.stripe.closed && !current.stripe.closing) begin
          write.rule = ABSORB;
        end else begin
          write.rule = EITHER;
        end
      end
      writes.push_back(write);
      trace(page, $sformatf("write-through %0h accepted, rule %0d", id, write.rule));
    endfunction

    function void write_response(bit absorbed, bit [7:0] id);
      esu_write write;
      if (writes.size() == 0) begin
        check_fail($sformatf("ev_rsp_valid with id %0h and no write-through outstanding", id));
        return;
      end
      write = writes.pop_front();
      trace(write.page, $sformatf("write-through %0h answered absorbed=%0b", id, absorbed));
      write.resolved = 1'b1;
      write.absorbed = absorbed;
      resolved_count = write.seq;
      if (id != write.id) begin
        check_fail($sformatf("ev_rsp_id %0h, expected %0h", id, write.id));
      end
      if (cycle - write.accept_edge > RESPONSE_LIMIT) begin
        check_fail($sformatf("write-through %0h answered %0d cycles after acceptance", write.id, cycle - write.accept_edge));
      end
      if (write.rule == REFUSE && absorbed) begin
        check_fail($sformatf("write-through %0h to page %0h absorbed, but the page has no open staged copy", write.id, write.page));
      end
      if (write.rule == ABSORB && !absorbed) begin
        check_fail($sformatf("write-through %0h to page %0h refused, but its copy is in the open stripe", write.id, write.page));
      end
      if (absorbed && write.copy != null && !write.undecided) begin
        if (write.seq > write.copy.closed_seq) begin
          check_fail($sformatf("write-through %0h to page %0h absorbed after its copy was closed", write.id, write.page));
        end
      end
      if (absorbed) begin
        bit [511:0] bits = expand_mask(write.mask);
        write.target.data[write.line] = (write.target.data[write.line] & ~bits) | (write.data & bits);
        absorbed_count++;
      end else begin
        refused_count++;
        if (write.copy != null) begin
          if (write.copy.undecided != null && write.copy.undecided == write.target) begin
            decide(write.copy, 1'b1);
          end
          if (write.seq < write.copy.closed_seq) begin
            write.copy.closed_seq = write.seq;
          end
        end
      end
    endfunction

    function void write_timeouts();
      if (writes.size() == 0) return;
      if (cycle - writes[0].accept_edge > RESPONSE_LIMIT) begin
        check_fail($sformatf("write-through %0h has no response after %0d cycles", writes[0].id, RESPONSE_LIMIT));
        void'(writes.pop_front());
      end
    endfunction

    // LOOKUPS
    function void lookup_accept(bit [27:0] page, bit [5:0] line, bit refill, bit [7:0] id);
      esu_lookup lookup = new();
      esu_copy current = newest.exists(page) ? newest[page] : null;
      lookup.id = id;
      lookup.page = page;
      lookup.line = line;
      lookup.refill = refill;
      lookup.accept_edge = cycle;
      lookup.beats = 0;
      lookup.filling = 1'b0;
      lookup.version = null;
      lookup.prompt = (lookups.size() == 0) && (reads.size() == 0);
      lookup.expect_hit = MISS;
      if (current != null) begin
        lookup.expect_hit = HIT;
        lookup.version = current.newest();
      end else if (recent.exists(page)) begin
        if (cycle - recent[page].released_edge <= RELEASE_RACE) begin
          lookup.expect_hit = EITHER;
          lookup.version = recent[page].version;
        end
      end
      if (lookup.version != null) begin
        if (lookup.version == fill) begin
          // filling: the read returns this fill's beat whenever it is accepted
          lookup.filling = 1'b1;
          lookup.version.filling_reads++;
        end else begin
          if (lookup.version.complete_edge < 0 || cycle - lookup.version.complete_edge < 40) lookup.prompt = 1'b0;
          for (int b = 0; b < loop_beats; b++) begin
            if (refill || b == line) begin
              lookup.snapshot.push_back(lookup.version.data[b]);
            end
          end
          foreach (writes[i]) begin
            if (writes[i].target == lookup.version) begin
              lookup.pending.push_back(writes[i]);
            end
          end
        end
      end
      lookups.push_back(lookup);
      trace(page, $sformatf("lookup %0h accepted, expect %0d%s", id, lookup.expect_hit, lookup.filling ? " (filling)" : ""));
    endfunction

    function void lookup_response(bit hit, bit [7:0] id);
      esu_lookup lookup;
      int latency;
      if (lookups.size() == 0) begin
        check_fail($sformatf("lk_rsp_valid with id %0h and no lookup outstanding", id));
        return;
      end
      lookup = lookups.pop_front();
      latency = int'(cycle - lookup.accept_edge);
      if (latency > max_latency) max_latency = latency;
      lookups_done++;
      if (latency != LOOKUP_LATENCY) begin
        check_fail($sformatf("lookup %0h answered %0d cycles after acceptance, expected %0d", lookup.id, latency, LOOKUP_LATENCY));
      end
      if (id != lookup.id) begin
        check_fail($sformatf("lk_rsp_id %0h, expected %0h", id, lookup.id));
      end
      if (lookup.expect_hit == HIT && !hit) begin
        check_fail($sformatf("lookup %0h of page %0h missed, but the page is staged", lookup.id, lookup.page));
      end
      if (lookup.expect_hit == MISS && hit) begin
        check_fail($sformatf("lookup %0h of page %0h hit, but the page is not staged", lookup.id, lookup.page));
      end
      trace(lookup.page, $sformatf("lookup %0h answered hit=%0b, expected %0d", lookup.id, hit, lookup.expect_hit));
      if (hit) begin
        // a wrong hit still returns data, so it is taken off the read stream unchecked
        hits++;
        reads.push_back(lookup);
      end else if (lookup.filling) begin
        lookup.version.filling_reads--;
      end
    endfunction

    function void lookup_timeouts();
      if (lookups.size() == 0) return;
      if (cycle - lookups[0].accept_edge > 4 * LOOKUP_LATENCY) begin
        esu_lookup lost = lookups.pop_front();
        check_fail($sformatf("lookup %0h of page %0h has no response", lost.id, lost.page));
        if (lost.filling) lost.version.filling_reads--;
      end
    endfunction

    // READ BEATS
    function void read_beat(bit [511:0] data, bit [7:0] id, bit last);
      esu_lookup lookup;
      esu_deferred check;
      int length;
      int line;
      read_beats++;
      if (reads.size() == 0) begin
        check_fail($sformatf("lk_rd_valid with id %0h and no hit waiting for data", id));
        return;
      end
      lookup = reads[0];
      length = lookup.refill ? PAGE_BEATS : 1;
      line = lookup.refill ? lookup.beats : lookup.line;
      if (id != lookup.id) begin
        check_fail($sformatf("lk_rd_id %0h, expected %0h", id, lookup.id));
      end
      if (lookup.beats == 0 && cycle < lookup.accept_edge + LOOKUP_LATENCY) begin
        check_fail($sformatf("read %0h starts before its response", lookup.id));
      end
      if (lookup.beats == 0 && lookup.prompt && !lookup.filling && cycle > lookup.accept_edge + FIRST_BEAT_LIMIT) begin
        check_fail($sformatf("read %0h with nothing ahead of it starts %0d cycles after its lookup", lookup.id, cycle - lookup.accept_edge));
      end
      if (last != (lookup.beats == length - 1)) begin
        check_fail($sformatf("read %0h beat %0d: lk_rd_last is %0b", lookup.id, lookup.beats, last));
      end
      if (lookup.version == null) begin
        // unchecked data of a wrong hit
      end else if (lookup.filling && !lookup.version.accepted[line]) begin
        check_fail($sformatf("read %0h of page %0h line %0d returned before that beat was evicted", lookup.id, lookup.page, line));
      end
      check = new();
      check.drain = 1'b0;
      if (lookup.version == null) begin
        lookup.beats++;
        lookup.last_edge = cycle;
        if (lookup.beats == length) void'(reads.pop_front());
        return;
      end
      check.lookup = lookup;
      check.line = line;
      check.data = data;
      check.need_seq = 0;
      foreach (lookup.pending[i]) begin
        if (lookup.pending[i].seq > check.need_seq) check.need_seq = lookup.pending[i].seq;
      end
      deferred.push_back(check);
      lookup.beats++;
      lookup.last_edge = cycle;
      if (lookup.beats == length) begin
        void'(reads.pop_front());
        if (lookup.filling) lookup.version.filling_reads--;
      end
    endfunction

    // Called on edges without lk_rd_valid
    function void read_idle();
      if (reads.size() == 0) return;
      if (reads[0].beats > 0) begin
        check_fail($sformatf("gap in the data of read %0h after %0d beats", reads[0].id, reads[0].beats));
        reads[0].beats = -1000;
        void'(reads.pop_front());
      end
    endfunction

    function bit [511:0] expected_read(esu_deferred check, output bit [511:0] other);
      esu_lookup lookup = check.lookup;
      bit [511:0] value;
      if (lookup.filling) begin
        other = lookup.version.raw[check.line];
        return lookup.version.raw[check.line];
      end
      value = lookup.snapshot[lookup.refill ? check.line : 0];
      foreach (lookup.pending[i]) begin
        if (lookup.pending[i].absorbed && lookup.pending[i].line == check.line) begin
          bit [511:0] bits = expand_mask(lookup.pending[i].mask);
          value = (value & ~bits) | (lookup.pending[i].data & bits);
        end
      end
      other = value;
      return value;
    endfunction

    // DRAIN BEATS
    function esu_stripe stripe_with_id(bit [5:0] id);
      foreach (live[i]) begin
        if (live[i].id == id && (live[i].closed || live[i].closing)) begin
          return live[i];
        end
      end
      return null;
    endfunction

    function void drain_beat(bit [511:0] data, bit [5:0] id, bit [7:0] offset, bit [31:0] flash_page, bit [31:0] crc, bit crc_valid, bit last);
      esu_stripe stripe;
      esu_copy copy;
      esu_deferred check;
      int position = offset[7:6];
      int beat = offset[5:0];
      drain_beats++;
      update_closes();
      stripe = stripe_with_id(id);
      if (stripe == null) begin
        check_fail($sformatf("drain beat of stripe %0d, which is not closed and resident", id));
        return;
      end

      // A closing stripe that drains has closed. A beat in the floating page's place shows that the
      // page joined it, and so does the beat count reaching the stripe's pages without dr_last.
      if (stripe == closing) begin
        if (floating != null) begin
          if (position == stripe.count) settle(1'b1);
        end
        if (floating == null) close_open();
      end
      if (stripe.sent) begin
        check_fail($sformatf("drain beat of stripe %0d after its last beat", id));
        return;
      end
      if (!stripe.sending) begin
        if (tracing) $display("TRACE clk edge %0d stripe %0d: attempt %0d on flash page %0h", cycle, id, stripe.attempts + 1, flash_page);
        stripe.sending = 1'b1;
        stripe.attempts++;
        stripe.status = STATUS_SENT;
        stripe.beats_sent = 0;
        for (int p = 0; p < 4; p++) begin
          stripe.next_beat[p] = 0;
        end
        if (stripe.attempts == 1) begin
          if (stripe.seq != first_unsent) begin
            check_fail($sformatf("stripe %0d (number %0d) sent before stripe number %0d, which closed first", id, stripe.seq, first_unsent));
          end
          first_unsent = stripe.seq + 1;
          if (retry_due_edge.size() > 0 && failed_waiting.size() > 0 && flash_written.exists(flash_page)) begin
            if (flash_written[flash_page] > retry_due_edge[0]) begin
              check_fail($sformatf("stripe %0d started ahead of the retry of stripe %0d, on flash page %0h given after CTRL.RETRY",
                                   id, failed_waiting[0].id, flash_page));
            end
          end
        end else begin
          retry_start(stripe);
        end
        if (!flash_written.exists(flash_page)) begin
          check_fail($sformatf("stripe %0d sent to flash page %0h, never given to the free-page FIFO", id, flash_page));
        end else if (flash_used.exists(flash_page)) begin
          check_fail($sformatf("stripe %0d sent to flash page %0h, which was already used", id, flash_page));
        end
        flash_used[flash_page] = 1'b1;
        stripe.flash_page = flash_page;
        for (int p = 0; p < stripe.count; p++) begin
          if (stripe.copies[p].closed_seq > write_count) stripe.copies[p].closed_seq = write_count;
        end
        in_flight.push_back(stripe);
        if (in_flight.size() > 2) begin
          check_fail($sformatf("beats of %0d stripes interleaved", in_flight.size()));
        end
      end else if (flash_page != stripe.flash_page) begin
        check_fail($sformatf("stripe %0d: dr_flash_page changed within the stripe", id));
      end
      if (position >= stripe.count) begin
        check_fail($sformatf("stripe %0d: beat sent for empty position %0d", id, position));
        return;
      end
      copy = stripe.copies[position];
      if (beat != stripe.next_beat[position]) begin
        check_fail($sformatf("stripe %0d position %0d: beat %0d sent, expected %0d", id, position, beat, stripe.next_beat[position]));
      end
      stripe.next_beat[position] = beat + 1;
      if (copy.closed_seq > write_count) begin
        copy.closed_seq = write_count;
      end
      if (copy.undecided != null) begin
        decide(copy, copy.undecided.accepted[beat] && data == copy.undecided.raw[beat]);
      end
      stripe.running_crc[position] = crc_update((beat == 0) ? 32'hFFFFFFFF : stripe.running_crc[position], data);
      if (crc_valid != (beat == 63)) begin
        check_fail($sformatf("stripe %0d position %0d beat %0d: dr_crc_valid is %0b", id, position, beat, crc_valid));
      end
      if (crc_valid && crc != ~stripe.running_crc[position]) begin
        check_fail($sformatf("stripe %0d position %0d: dr_crc %08h, CRC of the beats sent %08h", id, position, crc, ~stripe.running_crc[position]));
      end
      stripe.beats_sent++;
      if (stripe == closing) begin
        if (floating != null) begin
          if (stripe.beats_sent == PAGE_BEATS * stripe.count) begin
            settle(!last);
            if (open == stripe) close_open();
          end
        end
      end
      if (last != (stripe.beats_sent == PAGE_BEATS * stripe.count)) begin
        check_fail($sformatf("stripe %0d: dr_last is %0b after %0d of %0d beats", id, last, stripe.beats_sent, PAGE_BEATS * stripe.count));
      end
      if (stripe.beats_sent == PAGE_BEATS * stripe.count) begin
        stripe.sending = 1'b0;
        stripe.sent = 1'b1;
        if (in_flight.size() > 0) begin
          if (in_flight[0] != stripe) begin
            check_fail($sformatf("stripe %0d finished before stripe %0d, which started first", id, in_flight[0].id));
          end
        end
        foreach (in_flight[i]) begin
          if (in_flight[i] == stripe) begin
            in_flight.delete(i);
            break;
          end
        end
      end
      check = new();
      check.drain = 1'b1;
      check.copy = copy;
      check.stripe = stripe;
      check.position = position;
      check.line = beat;
      check.data = data;
      check.crc = crc;
      check.crc_valid = crc_valid && beat == 63;
      check.need_seq = write_count;
      deferred.push_back(check);
    endfunction

    function void program_done(bit [5:0] id, bit failed);
      esu_stripe stripe = null;
      if (tracing) $display("TRACE clk edge %0d stripe %0d: %s", cycle, id, failed ? "failed" : "programmed");
      foreach (live[i]) begin
        if (live[i].id == id && live[i].sent) begin
          stripe = live[i];
        end
      end
      // a result for a stripe with no attempt outstanding is ignored
      if (stripe == null) begin
        ignored_results++;
        return;
      end
      stripe.sent = 1'b0;
      if (failed) begin
        stripe.status = STATUS_FAILED;
        failed_waiting.push_back(stripe);
        failures_reported++;
        return;
      end
      stripe.status = STATUS_PROGRAMMED;
      stripe.programmed = 1'b1;
      programmed_seq[stripe.seq] = 1'b1;
      for (int p = 0; p < stripe.count; p++) begin
        esu_copy copy = stripe.copies[p];
        copy.released_edge = cycle;
        trace(copy.page, $sformatf("copy %0d released with stripe %0d", copy.number, id));
        foreach (resident[i]) begin
          if (resident[i] == copy) begin
            resident.delete(i);
            break;
          end
        end
        if (newest.exists(copy.page) && newest[copy.page] == copy) begin
          newest.delete(copy.page);
          recent[copy.page] = copy;
        end
      end
      foreach (live[i]) begin
        if (live[i] == stripe) begin
          live.delete(i);
          break;
        end
      end
    endfunction

    // RETRIES
    // A RETRY write lands at an edge inside it, so a retry that starts during the write is its own,
    // and one that finds a failed stripe waiting when it begins is due once it ends.
    function void retry_begin();
      retry_open = 1'b1;
      retry_open_used = 1'b0;
      retry_open_waiting = failed_waiting.size() - retry_due_edge.size() - retries_free;
    endfunction

    function void retry_end();
      retry_open = 1'b0;
      if (retry_open_used) return;
      if (retry_open_waiting > 0) begin
        retry_due_edge.push_back(cycle);
      end else if (failed_waiting.size() > retry_due_edge.size() + retries_free) begin
        retries_free++;
      end
    endfunction

    function void retry_start(esu_stripe stripe);
      int place = -1;
      retries_sent++;
      foreach (failed_waiting[i]) begin
        if (failed_waiting[i] == stripe && place < 0) place = i;
      end
      if (place < 0) begin
        check_fail($sformatf("stripe %0d sent again, but it is not waiting for a retry", stripe.id));
        return;
      end
      if (place > 0) begin
        check_fail($sformatf("stripe %0d sent again ahead of stripe %0d, whose failure was reported first",
                             stripe.id, failed_waiting[0].id));
      end
      failed_waiting.delete(place);
      if (retry_due_edge.size() > 0) begin
        void'(retry_due_edge.pop_front());
      end else if (retry_open && !retry_open_used) begin
        retry_open_used = 1'b1;
      end else if (retries_free > 0) begin
        retries_free--;
      end else begin
        check_fail($sformatf("stripe %0d sent again with no CTRL.RETRY left for it", stripe.id));
      end
    endfunction

    function bit retry_waiting(esu_stripe stripe);
      foreach (failed_waiting[i]) begin
        if (failed_waiting[i] == stripe) return 1'b1;
      end
      return 1'b0;
    endfunction

    // DEFERRED DATA CHECKS
    function void process_deferred();
      while (deferred.size() > 0) begin
        esu_deferred check;
        if (deferred[0].need_seq > resolved_count) break;
        check = deferred.pop_front();
        if (check.drain) begin
          bit [511:0] expected = check.copy.version.data[check.line];
          if (check.data != expected) begin
            check_fail($sformatf("stripe %0d position %0d beat %0d (page %0h): drained data differs from the staged copy", check.stripe.id, check.position, check.line, check.copy.page));
          end
          if (check.crc_valid) begin
            bit [31:0] crc = check.copy.version.crc();
            check.stripe.page_crc[check.position] = crc;
            check.stripe.crc_known[check.position] = 1'b1;
            if (check.crc != crc) begin
              check_fail($sformatf("stripe %0d position %0d: dr_crc %08h, CRC of the staged copy %08h", check.stripe.id, check.position, check.crc, crc));
            end
          end
        end else begin
          bit [511:0] other;
          bit [511:0] expected = expected_read(check, other);
          if (check.data != expected && check.data != other) begin
            check_fail($sformatf("read %0h of page %0h line %0d: data differs from the newest copy", check.lookup.id, check.lookup.page, check.line));
          end
        end
      end
    endfunction

    // DIRECTORY RECORDS
    // The superseded flag and the CRCs are judged once the stripe has been sent.
    function void check_record_word(bit [5:0] id, int word, bit [63:0] value);
      esu_stripe stripe = by_id[id];
      if (stripe == null) begin
        return;
      end
      if (word < 4) begin
        if (word < stripe.count) begin
          esu_copy copy = stripe.copies[word];
          bit judged = 1'b1;
          if (value[27:0] != copy.page || value[28] != 1'b1 || value[29] != 1'b0 || value[63:31] != '0) begin
            check_fail($sformatf("directory %0d word %0d is %016h, expected page %0h valid", id, word, value, copy.page));
          end
          // the flag is written before the stripe holding the newer copy closes
          if (copy.superseded_free || !stripe.programmed) judged = 1'b0;
          if (copy.superseded && copy.superseded_by != null) begin
            if (copy.superseded_by.stripe == null) judged = 1'b0;
            else if (!copy.superseded_by.stripe.closed) judged = 1'b0;
          end
          if (judged && value[30] != copy.superseded) begin
            check_fail($sformatf("directory %0d word %0d: superseded flag %0b, expected %0b", id, word, value[30], copy.superseded));
          end
        end else if (stripe.closed && value != 64'h2000_0000) begin
          check_fail($sformatf("directory %0d word %0d is %016h, expected an empty position", id, word, value));
        end
      end else if (word < 6) begin
        for (int half = 0; half < 2; half++) begin
          int position = 2 * (word - 4) + half;
          if (position >= stripe.count && stripe.closed && stripe.attempts > 0 && value[32*half +: 32] != '0) begin
            check_fail($sformatf("directory %0d word %0d: CRC of empty position %0d is %08h", id, word, position, value[32*half +: 32]));
          end
          if (position < stripe.count && stripe.crc_known[position] && value[32*half +: 32] != stripe.page_crc[position]) begin
            check_fail($sformatf("directory %0d word %0d: CRC of position %0d is %08h, expected %08h", id, word, position, value[32*half +: 32], stripe.page_crc[position]));
          end
        end
      end else if (word == 6) begin
        if (stripe.programmed || stripe.status == STATUS_FAILED) begin
          if (value[31:0] != stripe.flash_page || value[33:32] != stripe.status[1:0] || value[39:34] != stripe.attempts[5:0] || value[63:40] != '0) begin
            check_fail($sformatf("directory %0d word 6 is %016h, expected flash page %0h status %0d attempts %0d", id, value, stripe.flash_page, stripe.status, stripe.attempts));
          end
        end
      end else begin
        if (value != {58'd0, id}) begin
          check_fail($sformatf("directory %0d word 7 is %016h", id, value));
        end
      end
    endfunction

    // STIMULUS HELPERS
    // A page that a new eviction would overwrite or supersede with a known outcome
    function bit evictable(bit [27:0] page);
      esu_copy current;
      if (fill != null) begin
        if (fill.page == page) return 1'b0;
      end
      if (!newest.exists(page)) return 1'b1;
      current = newest[page];
      if (current.undecided != null || current.stripe == null) return 1'b0;
      if (current.stripe.closing) return 1'b0;
      return !current.stripe.closed || current.closed_seq != NO_SEQ;
    endfunction

    function bit staged_page(bit [27:0] page);
      if (!newest.exists(page)) return 1'b0;
      return newest[page].staged && newest[page].undecided == null;
    endfunction

    function bit random_staged(output bit [27:0] page);
      esu_copy pick [$];
      foreach (newest[key]) begin
        if (newest[key].staged && newest[key].undecided == null && newest[key].version.filling_reads == 0) begin
          pick.push_back(newest[key]);
        end
      end
      if (pick.size() == 0) return 1'b0;
      page = pick[random_below(pick.size())].page;
      return 1'b1;
    endfunction

  endclass

  esu_ref model;

endpackage
