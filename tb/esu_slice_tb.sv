`timescale 1ns/1ps

module esu_slice_tb;
  import esu_pkg::*;

  // CLOCK
  logic   clk = 1'b0;
  real    period_ns = 0.909;
  int     clk_high_ps = 454;
  int     clk_low_ps = 455;
  longint edge_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // PORTS
  // Inputs change on the falling edge only. The slice takes its reset synchronously, as from the top.
  logic                          rst_n = 1'b0;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0]  scan_out;
  logic                          init_done;
  logic                          chk_valid = 1'b0;
  logic [PAGE_BITS-1:0]          chk_page = '0;
  logic [SLOTS-1:0]              chk_match;
  logic                          lku_valid = 1'b0;
  logic [PAGE_BITS-1:0]          lku_page = '0;
  logic [SLOTS-1:0]              lku_match;
  logic                          ctl_valid = 1'b0;
  logic [1:0]                    ctl_op = '0;
  logic [SLOT_BITS-1:0]          ctl_slot = '0;
  logic                          wr_valid = 1'b0;
  logic [1:0]                    wr_op = '0;
  logic [SLOT_BITS-1:0]          wr_slot = '0;
  logic [BEAT_BITS-1:0]          wr_beat = '0;
  logic [PAGE_BITS-1:0]          wr_page = '0;
  logic [DATA_BITS-1:0]          wr_data = '0;
  logic [MASK_BITS-1:0]          wr_mask = '0;
  logic                          rd_valid = 1'b0;
  logic [SLOT_BITS-1:0]          rd_slot = '0;
  logic [BEAT_BITS-1:0]          rd_line = '0;
  logic                          rd_refill = 1'b0;
  logic [1:0]                    wr_credit;
  logic                          hold;
  logic                          map_starved;
  logic                          seal_done_valid;
  logic [SLOT_BITS-1:0]          seal_done_slot;
  logic                          free_valid;
  logic [SLOT_BITS-1:0]          free_slot;
  logic                          rd_head_ready;
  logic                          rd_go = 1'b0;
  logic [DATA_BITS-1:0]          rd_data;
  logic                          rd_data_valid;
  logic                          rd_data_last;
  logic                          drn_start = 1'b0;
  logic [SLOT_BITS-1:0]          drn_slot = '0;
  logic [2:0]                    drn_count;
  logic                          drn_pop = 1'b0;
  logic [DATA_BITS-1:0]          drn_data;
  logic                          drn_valid;
  logic [BEAT_BITS-1:0]          drn_beat;
  logic                          drn_last;
  logic [31:0]                   drn_crc;
  logic                          bist_mode = 1'b0;
  logic                          bist_start = 1'b0;
  logic                          bist_done;
  logic [8:0]                    bist_fail;

  esu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .init_done(init_done),
    .chk_valid(chk_valid),
    .chk_page(chk_page),
    .chk_match(chk_match),
    .lku_valid(lku_valid),
    .lku_page(lku_page),
    .lku_match(lku_match),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .wr_valid(wr_valid),
    .wr_op(wr_op),
    .wr_slot(wr_slot),
    .wr_beat(wr_beat),
    .wr_page(wr_page),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_line(rd_line),
    .rd_refill(rd_refill),
    .wr_credit(wr_credit),
    .hold(hold),
    .map_starved(map_starved),
    .seal_done_valid(seal_done_valid),
    .seal_done_slot(seal_done_slot),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .rd_head_ready(rd_head_ready),
    .rd_go(rd_go),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .rd_data_last(rd_data_last),
    .drn_start(drn_start),
    .drn_slot(drn_slot),
    .drn_count(drn_count),
    .drn_pop(drn_pop),
    .drn_data(drn_data),
    .drn_valid(drn_valid),
    .drn_beat(drn_beat),
    .drn_last(drn_last),
    .drn_crc(drn_crc),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // CHECK RESULTS
  int errors = 0;
  int error_limit = 20;

  function automatic void check_fail(string message);
    errors++;
    $display("CHECK FAILED at clk edge %0d (%0t): %s", edge_count, $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A private generator, so a run repeats exactly for one +seed
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic logic [DATA_BITS-1:0] random_beat();
    logic [DATA_BITS-1:0] value;
    for (int i = 0; i < DATA_BITS / 32; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // PAGE CONTENTS
  logic [DATA_BITS-1:0]  page_data [SLOTS][BEATS_PER_PAGE];
  logic [PAGE_BITS-1:0]  slot_page [SLOTS];
  bit   [SLOTS-1:0]      slot_busy = '0;

  // CRC-32 of IEEE 802.3, reflected, over the page's bytes in address order
  // One loop over all 4096 bytes, so that Verilator does not unroll it.
  function automatic logic [31:0] page_crc(int slot);
    logic [31:0] crc = '1;
    for (int index = 0; index < BEATS_PER_PAGE * DATA_BITS / 8; index++) begin
      crc ^= 32'(page_data[slot][index / MASK_BITS][8 * (index % MASK_BITS) +: 8]);
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // EXPECTED BEATS
  typedef struct {
    logic [DATA_BITS-1:0]  data;
    int                    slot;
    int                    beat;
    bit                    last;
    logic [31:0]           crc;
  } beat_t;

  beat_t drain_expect [$];
  beat_t read_expect [$];
  int    read_lengths [$];
  int    drained_beats = 0;
  int    read_beats = 0;

  // OUTPUT MONITOR
  // Outputs are sampled at the rising edge. From the third edge with rst_n high, every idle output of an
  // OR bus must be zero, and each beat must be the next one expected. The slice registers rst_n on entry,
  // so its outputs are cleared from the third edge with rst_n low, except drn_data, which takes its clear
  // from a register of its own and is zero from the fourth.
  int            live_edges = 0;
  int            reset_edges = 0;
  int            drained_since_reset = 0;
  int            credits [2] = '{WRITE_CREDITS, WRITE_CREDITS};
  bit [SLOTS-1:0] seal_seen = '0;
  bit [SLOTS-1:0] free_seen = '0;
  bit [SLOTS-1:0] seal_asked = '0;
  bit [SLOTS-1:0] release_asked = '0;

  always @(posedge clk) begin
    beat_t expected;
    if (!rst_n) begin
      if (reset_edges < 4) begin
        reset_edges++;
      end
      if (reset_edges >= 3 && (drn_valid || drn_beat != '0 || drn_last || drn_crc != '0 || rd_data_valid
                               || rd_data != '0 || rd_data_last || seal_done_valid || free_valid)) begin
        check_fail($sformatf("outputs not cleared in reset: drn_valid %0b beat %0d last %0b crc %08h, rd_data_valid %0b last %0b data %0s, seal %0b, free %0b",
                             drn_valid, drn_beat, drn_last, drn_crc, rd_data_valid, rd_data_last,
                             (rd_data != '0) ? "not zero" : "zero", seal_done_valid, free_valid));
      end
      if (reset_edges >= 4 && drn_data != '0) begin
        check_fail("drn_data not cleared in reset");
      end
      live_edges = 0;
      drained_since_reset = 0;
      credits = '{WRITE_CREDITS, WRITE_CREDITS};
      drain_expect.delete();
      read_expect.delete();
      seal_seen = '0;
      free_seen = '0;
      seal_asked = '0;
      release_asked = '0;
    end else begin
      reset_edges = 0;
      if (live_edges < 3) begin
        live_edges++;
      end
      if (live_edges >= 3) begin

        // idle outputs
        if (!drn_valid && (drn_data != '0 || drn_beat != '0 || drn_last || drn_crc != '0)) begin
          check_fail($sformatf("drain outputs not zero with drn_valid low: beat %0d, last %0b, crc %08h, data %0h",
                               drn_beat, drn_last, drn_crc, drn_data));
        end
        if (!rd_data_valid && (rd_data != '0 || rd_data_last)) begin
          check_fail($sformatf("read outputs not zero with rd_data_valid low: last %0b, data %0h", rd_data_last, rd_data));
        end

        // drained beats
        if (drn_valid) begin
          if (drain_expect.size() == 0) begin
            check_fail($sformatf("drain beat %0d with no beat expected", drn_beat));
          end else begin
            expected = drain_expect.pop_front();
            drained_beats++;
            drained_since_reset++;
            if (drn_beat != BEAT_BITS'(expected.beat) || drn_data != expected.data) begin
              check_fail($sformatf("slot %0d drained beat %0d, expected beat %0d%s", expected.slot, drn_beat,
                                   expected.beat, (drn_data != expected.data) ? " with other data" : ""));
            end
            if (drn_last != expected.last) begin
              check_fail($sformatf("slot %0d beat %0d: drn_last %0b", expected.slot, expected.beat, drn_last));
            end
            if (drn_last && drn_crc != expected.crc) begin
              check_fail($sformatf("slot %0d: drn_crc %08h, expected %08h", expected.slot, drn_crc, expected.crc));
            end
          end
        end

        // read beats
        if (rd_data_valid) begin
          if (read_expect.size() == 0) begin
            check_fail("read beat with no beat expected");
          end else begin
            expected = read_expect.pop_front();
            read_beats++;
            if (rd_data != expected.data) begin
              check_fail($sformatf("slot %0d line %0d read back other data", expected.slot, expected.beat));
            end
            if (rd_data_last != expected.last) begin
              check_fail($sformatf("slot %0d line %0d: rd_data_last %0b", expected.slot, expected.beat, rd_data_last));
            end
          end
        end

        // notices and credits
        if (seal_done_valid) begin
          if (!seal_asked[seal_done_slot]) check_fail($sformatf("seal done for slot %0d, not sealed", seal_done_slot));
          seal_seen[seal_done_slot] = 1'b1;
        end
        if (free_valid) begin
          if (!release_asked[free_slot]) check_fail($sformatf("free notice for slot %0d, not released", free_slot));
          free_seen[free_slot] = 1'b1;
        end
        if (drn_count > 3'd4) begin
          check_fail($sformatf("drn_count %0d", drn_count));
        end
      end
      for (int g = 0; g < 2; g++) begin
        credits[g] += int'(wr_credit[g]);
        if (credits[g] > WRITE_CREDITS) check_fail($sformatf("group %0d returned more than %0d write credits", g, WRITE_CREDITS));
      end
    end
  end

  // DRAIN POPS
  // As in the top's drain engine, a pop is decided from drn_count registered once, and the pops of the
  // last three cycles are taken off it, since drn_count counts a pop four cycles after it is made.
  // A reset can be armed to assert a set number of cycles after a chosen pop, or after the first pop of a
  // page's last beat. Pops take the expected beats in order, so the beat of a pop is the first one not
  // yet popped.
  logic [2:0] count_delayed [2];
  logic [2:0] pop_history = '0;
  bit         reset_armed = 1'b0;
  bit         reset_on_last = 1'b0;
  int         reset_after_pops = 0;
  int         reset_delay = 0;
  int         reset_wait = -1;
  int         pops_since_reset = 0;

  always @(negedge clk) begin
    logic [2:0] in_flight;
    int         popped;
    bit         popped_last;
    drn_pop = 1'b0;
    if (!rst_n) begin
      count_delayed = '{3'd0, 3'd0};
      pop_history = '0;
      pops_since_reset = 0;
    end else begin
      in_flight = 3'(pop_history[0]) + 3'(pop_history[1]) + 3'(pop_history[2]);
      if (count_delayed[1] > in_flight && random_below(4) != 0) begin
        drn_pop = 1'b1;
        popped = pops_since_reset - drained_since_reset;
        popped_last = popped < drain_expect.size() && drain_expect[popped].last;
        pops_since_reset++;
        if (reset_armed && (!reset_on_last || popped_last)) begin
          if (reset_after_pops == 0) begin
            reset_armed = 1'b0;
            reset_wait = reset_delay;
          end else begin
            reset_after_pops--;
          end
        end
      end
      pop_history = {pop_history[1:0], drn_pop};
      count_delayed[1] = count_delayed[0];
      count_delayed[0] = drn_count;
      if (reset_wait == 0) begin
        rst_n = 1'b0;
        reset_wait = -1;
      end else if (reset_wait > 0) begin
        reset_wait--;
      end
    end
  end

  // READ STARTS
  // rd_head_ready describes the next read from the second cycle after a go. A go comes no earlier than
  // the previous read's length after the previous go, so one given during a stream reaches the slice
  // in the stream's last cycle.
  longint last_go = -100;
  int     last_length = 0;
  bit     head_ready_seen = 1'b0;
  bit     go_held = 1'b0;

  always @(negedge clk) begin
    rd_go = 1'b0;
    if (!rst_n) begin
      read_lengths.delete();
      last_go = -100;
      head_ready_seen = 1'b0;
    end else begin
      if (read_lengths.size() > 0 && head_ready_seen && edge_count >= last_go + longint'(last_length)
          && !go_held && random_below(4) != 0) begin
        rd_go = 1'b1;
        last_go = edge_count;
        last_length = read_lengths.pop_front();
      end
      head_ready_seen = rd_head_ready && edge_count >= last_go + 2;
    end
  end

  // COMMANDS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The top leaves the fields of its last command on each bus, and a command for one slice reaches all
  // four, so between commands the fields take any value. The write fields can be held at chosen values.
  bit write_fields_held = 1'b0;

  task automatic clear_commands();
    wr_valid = 1'b0;
    ctl_valid = 1'b0;
    rd_valid = 1'b0;
    drn_start = 1'b0;
    chk_valid = 1'b0;
    lku_valid = 1'b0;
    if (!write_fields_held) begin
      wr_op = 2'(random32());
      wr_slot = SLOT_BITS'(random32());
      wr_beat = BEAT_BITS'(random32());
      wr_page = PAGE_BITS'(random32());
      wr_data = random_beat();
      wr_mask = {random32(), random32()};
    end
    ctl_op = 2'(random32());
    ctl_slot = SLOT_BITS'(random32());
    rd_slot = SLOT_BITS'(random32());
    rd_line = BEAT_BITS'(random32());
    rd_refill = random32() % 2;
    drn_slot = SLOT_BITS'(random32());
    chk_page = PAGE_BITS'(random32());
    lku_page = PAGE_BITS'(random32());
  endtask

  task automatic wait_hold_low();
    int waited = 0;
    while (hold && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (hold) check_fail("hold still high after 200 cycles");
  endtask

  task automatic send_write(logic [1:0] op, int slot, int beat, logic [DATA_BITS-1:0] data, logic [MASK_BITS-1:0] mask);
    int group = beat % 2;
    int waited = 0;
    while (credits[group] == 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (credits[group] == 0) check_fail($sformatf("no write credit of group %0d for 400 cycles", group));
    credits[group]--;
    wr_valid = 1'b1;
    wr_op = op;
    wr_slot = SLOT_BITS'(slot);
    wr_beat = BEAT_BITS'(beat);
    wr_page = slot_page[slot];
    wr_data = data;
    wr_mask = mask;
    @(negedge clk);
    clear_commands();
  endtask

  task automatic send_control(logic [1:0] op, int slot);
    ctl_valid = 1'b1;
    ctl_op = op;
    ctl_slot = SLOT_BITS'(slot);
    @(negedge clk);
    clear_commands();
  endtask

  // Expected beats are taken when the read is presented, since later merges wait for it
  task automatic send_read(int slot, int line, bit refill);
    beat_t expected;
    int    length = refill ? BEATS_PER_PAGE : 1;
    for (int i = 0; i < length; i++) begin
      expected.slot = slot;
      expected.beat = refill ? i : line;
      expected.data = page_data[slot][expected.beat];
      expected.last = (i == length - 1);
      expected.crc = '0;
      read_expect.push_back(expected);
    end
    read_lengths.push_back(length);
    rd_valid = 1'b1;
    rd_slot = SLOT_BITS'(slot);
    rd_line = BEAT_BITS'(line);
    rd_refill = refill;
    @(negedge clk);
    clear_commands();
  endtask

  task automatic start_drain(int slot);
    beat_t       expected;
    logic [31:0] crc = page_crc(slot);
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
      expected.slot = slot;
      expected.beat = beat;
      expected.data = page_data[slot][beat];
      expected.last = (beat == BEATS_PER_PAGE - 1);
      expected.crc = crc;
      drain_expect.push_back(expected);
    end
    drn_start = 1'b1;
    drn_slot = SLOT_BITS'(slot);
    @(negedge clk);
    clear_commands();
  endtask

  // Slot check answers in c+2 and lookup in c+4, both reflecting every command presented up to c
  task automatic expect_lookup(logic [PAGE_BITS-1:0] page, bit hit, int slot);
    logic [SLOTS-1:0] expected = hit ? SLOTS'(1) << slot : '0;
    chk_valid = 1'b1;
    chk_page = page;
    lku_valid = 1'b1;
    lku_page = page;
    @(negedge clk);
    clear_commands();
    @(negedge clk);
    if (chk_match != expected) begin
      check_fail($sformatf("slot check of page %07h: match %08b, expected %08b", page, chk_match, expected));
    end
    cycles(2);
    if (lku_match != expected) begin
      check_fail($sformatf("lookup of page %07h: match %08b, expected %08b", page, lku_match, expected));
    end
  endtask

  // STEPS
  task automatic core_reset(int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_init();
    int waited = 0;
    cycles(2);
    while (!init_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!init_done) check_fail("init_done not raised 400 cycles after reset");
    slot_busy = '0;
  endtask

  function automatic int free_slot_pick();
    int start = random_below(SLOTS);
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_busy[(start + i) % SLOTS]) return (start + i) % SLOTS;
    end
    return -1;
  endfunction

  // One page, with a read of a line ahead of the fill in some pages
  task automatic stage_page(int slot, bit read_ahead);
    int line = 16 + random_below(48);
    slot_page[slot] = PAGE_BITS'(random32());
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
      page_data[slot][beat] = random_beat();
    end
    slot_busy[slot] = 1'b1;
    wait_hold_low();
    for (int beat = 0; beat < BEATS_PER_PAGE; beat++) begin
      send_write((beat == 0) ? WR_NEW : WR_BEAT, slot, beat, page_data[slot][beat], '1);
      if (read_ahead && beat == 8) send_read(slot, line, 1'b0);
      if (random_below(8) == 0) cycles(1 + random_below(3));
    end
  endtask

  task automatic merge(int slot, int line);
    logic [DATA_BITS-1:0] data = random_beat();
    logic [MASK_BITS-1:0] mask = {random32(), random32()};
    for (int b = 0; b < MASK_BITS; b++) begin
      if (mask[b]) page_data[slot][line][8*b +: 8] = data[8*b +: 8];
    end
    send_write(WR_MERGE, slot, line, data, mask);
  endtask

  task automatic wait_seals(bit [SLOTS-1:0] slots);
    int waited = 0;
    while ((seal_seen & slots) != slots && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if ((seal_seen & slots) != slots) check_fail($sformatf("seal done for slots %08b, expected %08b", seal_seen & slots, slots));
  endtask

  task automatic wait_beats(int limit);
    int waited = 0;
    while ((drain_expect.size() > 0 || read_expect.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (drain_expect.size() > 0 || read_expect.size() > 0) begin
      check_fail($sformatf("%0d drain beats and %0d read beats still expected after %0d cycles",
                           drain_expect.size(), read_expect.size(), limit));
    end
  endtask

  // MERGES BEHIND A HELD REFILL
  // With its go held, a refill keeps the merges accepted after it waiting, so four merges to even lines
  // of its slot take every entry of group 0's write buffer. The idle write fields then name a new fill of
  // that slot, whose generation none of the waiting merges has, until the merged lines are read back.
  task automatic merges_behind_refill(int slot);
    int lines [4];
    int waited = 0;
    while ((read_expect.size() > 0 || credits[0] != WRITE_CREDITS) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) check_fail("reads or group 0 writes still outstanding before the held refill");
    go_held = 1'b1;
    send_read(slot, 0, 1'b1);
    foreach (lines[i]) begin
      lines[i] = 16 * i + 2 * random_below(8);
      merge(slot, lines[i]);
    end
    write_fields_held = 1'b1;
    wr_op = WR_NEW;
    wr_slot = SLOT_BITS'(slot);
    cycles(20);
    go_held = 1'b0;
    foreach (lines[i]) send_read(slot, lines[i], 1'b0);
    wait_beats(2000);
    write_fields_held = 1'b0;
  endtask

  // Stages pages, merges into them, reads them, seals them and starts their drain
  task automatic traffic(int pages, output int slots [$]);
    int slot;
    int line;
    bit [SLOTS-1:0] sealing = '0;
    slots.delete();

    // fill
    for (int i = 0; i < pages; i++) begin
      slot = free_slot_pick();
      stage_page(slot, i == 1);
      slots.push_back(slot);
    end

    // lookups
    foreach (slots[i]) expect_lookup(slot_page[slots[i]], 1'b1, slots[i]);
    expect_lookup(slot_page[slots[0]] ^ PAGE_BITS'(1 << 20), 1'b0, 0);

    // merges and reads
    for (int i = 0; i < 3; i++) begin
      slot = slots[random_below(slots.size())];
      line = random_below(BEATS_PER_PAGE);
      merge(slot, line);
      if (i == 0) send_read(slot, line, 1'b0);
    end
    send_read(slots[random_below(slots.size())], 0, 1'b1);
    send_read(slots[random_below(slots.size())], random_below(BEATS_PER_PAGE), 1'b0);

    merges_behind_refill(slots[random_below(slots.size())]);

    // Each seal follows a merge into its slot, so it must wait for that merge
    foreach (slots[i]) begin
      merge(slots[i], random_below(BEATS_PER_PAGE));
      seal_asked[slots[i]] = 1'b1;
      seal_seen[slots[i]] = 1'b0;
      sealing[slots[i]] = 1'b1;
      send_control(CTL_SEAL, slots[i]);
    end
    wait_seals(sealing);
    expect_lookup(slot_page[slots[0]], 1'b1, slots[0]);
    foreach (slots[i]) start_drain(slots[i]);
  endtask

  task automatic release_all(int slots [$]);
    bit [SLOTS-1:0] releasing = '0;
    int waited = 0;
    foreach (slots[i]) begin
      wait_hold_low();
      release_asked[slots[i]] = 1'b1;
      free_seen[slots[i]] = 1'b0;
      releasing[slots[i]] = 1'b1;
      send_control(CTL_RELEASE, slots[i]);
    end
    while ((free_seen & releasing) != releasing && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if ((free_seen & releasing) != releasing) check_fail($sformatf("slots %08b not freed", releasing & ~free_seen));
    foreach (slots[i]) begin
      slot_busy[slots[i]] = 1'b0;
      expect_lookup(slot_page[slots[i]], 1'b0, 0);
    end
  endtask

  // RUN
  int     seed = 1;
  longint watchdog_cycles = 30000;

  initial begin
    int slots [$];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state ^= {seed, ~seed};
    $display("esu_slice_tb: seed %0d, clk period %0.3f ns", seed, period_ns);
    cycles(16);
    rst_n = 1'b1;
    wait_init();

    // a few pages through to their release
    traffic(4, slots);
    wait_beats(2000);
    release_all(slots);

    // core reset 0 to 2 cycles after a pop, in the middle of a drain, and last in the cycle of a pop of a
    // page's last beat
    for (int round = 0; round < 4; round++) begin
      traffic(2 + random_below(3), slots);
      reset_on_last = (round == 3);
      reset_after_pops = reset_on_last ? 0 : random_below(100);
      reset_delay = reset_on_last ? 0 : (round + seed) % 3;
      reset_armed = 1'b1;
      while (rst_n && edge_count < watchdog_cycles) @(negedge clk);
      reset_on_last = 1'b0;
      $display("esu_slice_tb: core reset %0d cycles after a pop%s, %0d drain beats checked", reset_delay,
               (round == 3) ? " of a last beat" : "", drained_beats);
      cycles(11 + random_below(8));
      rst_n = 1'b1;
      wait_init();
    end

    // more traffic after the last reset
    traffic(4, slots);
    wait_beats(2000);
    release_all(slots);
    traffic(3, slots);
    wait_beats(2000);
    release_all(slots);

    // every slot staged, sealed, drained and released at once
    traffic(SLOTS, slots);
    wait_beats(4000);
    release_all(slots);
    cycles(20);

    $display("esu_slice_tb: %0d cycles, %0d drain beats and %0d read beats checked", edge_count, drained_beats, read_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (edge_count > watchdog_cycles || errors >= error_limit) begin
      if (edge_count > watchdog_cycles) check_fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: %0d checks failed", errors);
      $finish;
    end
  end

endmodule
