`timescale 1ns/1ps

module esu_tb;
  import esu_ref_pkg::*;
  import esu_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_IDLE_TIME = 16'h00C;
  localparam logic [15:0] REG_FREE_PAGE = 16'h010;
  localparam logic [15:0] REG_FREE_LEVEL = 16'h014;
  localparam logic [15:0] REG_RELEASE = 16'h018;
  localparam logic [15:0] REG_ALLOC_COUNT = 16'h01C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h020;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] REG_FAIL_STRIPE = 16'h028;
  localparam logic [15:0] REG_BIST_CTRL = 16'h02C;
  localparam logic [15:0] REG_BIST_STATUS = 16'h030;
  localparam logic [15:0] REG_BIST_FAIL0 = 16'h034;
  localparam logic [15:0] REG_BIST_FAIL1 = 16'h038;
  localparam logic [15:0] REG_DIR = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h45535501;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;

  // CLOCKS
  // The core period comes from +period_ns; hclk runs at 2.5 ns with an offset, so edges drift.
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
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

  // A delay set in hclk_delay_ps lengthens one low phase of hclk, which moves every later hclk edge
  // against clk. clock_edge_now follows the move through hclk_origin_ps.
  longint hclk_origin_ps = 370;
  int     hclk_delay_ps = 0;

  initial begin
    #(hclk_origin_ps * 1ps);
    forever begin
      #1.25ns;
      if (!hclk && hclk_delay_ps > 0) begin
        hclk_origin_ps += hclk_delay_ps;
        #(hclk_delay_ps * 1ps);
        hclk_delay_ps = 0;
      end
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // First clk edge with rst_n high after each core reset, numbered as edge_count counts it
  logic   rst_n_seen = 1'b0;
  longint release_edge = 0;

  always @(posedge clk) begin
    if (rst_n && !rst_n_seen) release_edge <= edge_count + 1;
    rst_n_seen <= rst_n;
  end

  // RESETS AND TEST PINS
  // Both resets start high and fall just after time zero, so the reset synchronizers see the falling
  // edge that clears them. A pin held low from time zero gives no edge in simulation, although in
  // silicon the clear acts on the low level.
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  // PORTS
  logic         ev_valid;
  logic [511:0] ev_data;
  logic [63:0]  ev_mask;
  logic [27:0]  ev_page;
  logic [5:0]   ev_beat;
  logic         ev_wt;
  logic [7:0]   ev_id;
  logic         ev_ready;
  logic         ev_rsp_valid;
  logic         ev_rsp_absorbed;
  logic [7:0]   ev_rsp_id;
  logic         lk_valid;
  logic [27:0]  lk_page;
  logic [5:0]   lk_line;
  logic         lk_refill;
  logic [7:0]   lk_id;
  logic         lk_ready;
  logic         lk_rsp_valid;
  logic         lk_rsp_hit;
  logic [7:0]   lk_rsp_id;
  logic         lk_rd_valid;
  logic [511:0] lk_rd_data;
  logic [7:0]   lk_rd_id;
  logic         lk_rd_last;
  logic         dr_valid;
  logic [511:0] dr_data;
  logic [5:0]   dr_stripe;
  logic [7:0]   dr_beat;
  logic [31:0]  dr_flash_page;
  logic [31:0]  dr_crc;
  logic         dr_crc_valid;
  logic         dr_last;
  logic         dr_credit;
  logic         dr_done_valid;
  logic [5:0]   dr_done_stripe;
  logic         dr_done_fail;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [63:0]  fail_request;
  logic         fail_taken_valid;
  logic [5:0]   fail_taken_stripe;

  // DESIGN
  esu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_mask(ev_mask),
    .ev_page(ev_page),
    .ev_beat(ev_beat),
    .ev_wt(ev_wt),
    .ev_id(ev_id),
    .ev_ready(ev_ready),
    .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_absorbed(ev_rsp_absorbed),
    .ev_rsp_id(ev_rsp_id),
    .lk_valid(lk_valid),
    .lk_page(lk_page),
    .lk_line(lk_line),
    .lk_refill(lk_refill),
    .lk_id(lk_id),
    .lk_ready(lk_ready),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_hit(lk_rsp_hit),
    .lk_rsp_id(lk_rsp_id),
    .lk_rd_valid(lk_rd_valid),
    .lk_rd_data(lk_rd_data),
    .lk_rd_id(lk_rd_id),
    .lk_rd_last(lk_rd_last),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_stripe(dr_stripe),
    .dr_beat(dr_beat),
    .dr_flash_page(dr_flash_page),
    .dr_crc(dr_crc),
    .dr_crc_valid(dr_crc_valid),
    .dr_last(dr_last),
    .dr_credit(dr_credit),
    .dr_done_valid(dr_done_valid),
    .dr_done_stripe(dr_done_stripe),
    .dr_done_fail(dr_done_fail),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  // TESTBENCH UNITS
  esu_ev_driver u_ev (
    .clk(clk),
    .rst_n(rst_n),
    .edge_count(edge_count),
    .ev_ready(ev_ready),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_mask(ev_mask),
    .ev_page(ev_page),
    .ev_beat(ev_beat),
    .ev_wt(ev_wt),
    .ev_id(ev_id)
  );

  esu_lk_driver u_lk (
    .clk(clk),
    .rst_n(rst_n),
    .edge_count(edge_count),
    .lk_ready(lk_ready),
    .lk_valid(lk_valid),
    .lk_page(lk_page),
    .lk_line(lk_line),
    .lk_refill(lk_refill),
    .lk_id(lk_id)
  );

  esu_flash_model u_flash (
    .clk(clk),
    .rst_n(rst_n),
    .edge_count(edge_count),
    .dr_valid(dr_valid),
    .dr_stripe(dr_stripe),
    .dr_last(dr_last),
    .dr_credit(dr_credit),
    .dr_done_valid(dr_done_valid),
    .dr_done_stripe(dr_done_stripe),
    .dr_done_fail(dr_done_fail),
    .fail_request(fail_request),
    .fail_taken_valid(fail_taken_valid),
    .fail_taken_stripe(fail_taken_stripe)
  );

  esu_fail_injector u_fail (
    .clk(clk),
    .rst_n(rst_n),
    .taken_valid(fail_taken_valid),
    .taken_stripe(fail_taken_stripe),
    .fail_request(fail_request)
  );

  esu_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  esu_scoreboard u_sb (
    .clk(clk),
    .rst_n(rst_n),
    .edge_count(edge_count),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .ev_mask(ev_mask),
    .ev_page(ev_page),
    .ev_beat(ev_beat),
    .ev_wt(ev_wt),
    .ev_id(ev_id),
    .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_absorbed(ev_rsp_absorbed),
    .ev_rsp_id(ev_rsp_id),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_page(lk_page),
    .lk_line(lk_line),
    .lk_refill(lk_refill),
    .lk_id(lk_id),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_hit(lk_rsp_hit),
    .lk_rsp_id(lk_rsp_id),
    .lk_rd_valid(lk_rd_valid),
    .lk_rd_data(lk_rd_data),
    .lk_rd_id(lk_rd_id),
    .lk_rd_last(lk_rd_last),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_stripe(dr_stripe),
    .dr_beat(dr_beat),
    .dr_flash_page(dr_flash_page),
    .dr_crc(dr_crc),
    .dr_crc_valid(dr_crc_valid),
    .dr_last(dr_last),
    .dr_done_valid(dr_done_valid),
    .dr_done_stripe(dr_done_stripe),
    .dr_done_fail(dr_done_fail)
  );

  esu_port_checker u_ports (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ev_ready(ev_ready),
    .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_absorbed(ev_rsp_absorbed),
    .ev_rsp_id(ev_rsp_id),
    .lk_ready(lk_ready),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_hit(lk_rsp_hit),
    .lk_rsp_id(lk_rsp_id),
    .lk_rd_valid(lk_rd_valid),
    .lk_rd_id(lk_rd_id),
    .lk_rd_last(lk_rd_last),
    .dr_valid(dr_valid),
    .dr_stripe(dr_stripe),
    .dr_beat(dr_beat),
    .dr_crc_valid(dr_crc_valid),
    .dr_last(dr_last),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq)
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  longint watchdog_cycles = 40000;
  int     error_limit = 20;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    if ($value$plusargs("trace_page=%h", traced_page)) tracing = 1'b1;
    set_seed(seed);
    model = new();
    $display("esu_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "lookup_latency": watchdog_cycles = 8000;
      "ordering": watchdog_cycles = 125000;
      "collisions": watchdog_cycles = 80000;
      "reset": watchdog_cycles = 50000;
      "drain_faults": watchdog_cycles = 120000;
      "partial": watchdog_cycles = 50000;
      "ahb": watchdog_cycles = 15000;
      "bist": watchdog_cycles = 140000;
      "bist_stuck": watchdog_cycles = 10000;
      "release_race": watchdog_cycles = 65000;
      "close_traffic": watchdog_cycles = 60000;
      default: watchdog_cycles = 1000;
    endcase
    fork
      firmware();
    join_none
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "lookup_latency": test_lookup_latency();
      "ordering": test_ordering();
      "collisions": test_collisions();
      "reset": test_reset();
      "drain_faults": test_drain_faults();
      "partial": test_partial();
      "ahb": test_ahb();
      "bist": test_bist();
      "bist_stuck": test_bist_stuck();
      "release_race": test_release_race();
      "close_traffic": test_close_traffic();
      default: check_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (edge_count > watchdog_cycles) begin
      check_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      stop_run();
    end
    if (errors >= error_limit) begin
      stop_run();
    end
  end

  function automatic void stop_run();
    $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endfunction

  task automatic finish_run();
    wait_quiet(4000);
    repeat (20) @(negedge clk);
    $display("esu_tb: %0d cycles, %0d eviction-stream beats, %0d lookups (%0d hits), %0d read beats, %0d drain beats",
             edge_count, model.evict_beats, model.lookups_done, model.hits, model.read_beats, model.drain_beats);
    $display("esu_tb: write-throughs %0d absorbed, %0d refused; %0d overwrites, %0d supersedes, %0d undecided overwrites",
             model.absorbed_count, model.refused_count, model.overwrites, model.supersedes, model.undecided_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  endtask

  // COMMON STEPS
  // Tasks wait on the falling edge. Outputs read there are stable and are what the design presents at
  // the next rising edge, and the model has taken the last rising edge into account.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // READY AFTER A CORE RESET
  // ev_ready and lk_ready rise together at an edge 258 to 270 cycles after the first clk edge at which
  // rst_n is high (interface, Resets). Both are watched from the release, so either one rising early
  // or alone is seen.
  localparam int READY_RISE_MIN = 258;
  localparam int READY_RISE_MAX = 270;

  task automatic wait_ready(int limit = 3000);
    int waited = 0;
    longint rise;
    do begin
      @(negedge clk);
      waited++;
    end while (!(rst_n && (ev_ready || lk_ready)) && waited < limit);
    rise = edge_count - release_edge;
    if (waited >= limit) begin
      check_fail("ev_ready and lk_ready did not rise after reset");
    end else if (!(ev_ready && lk_ready)) begin
      check_fail($sformatf("%s rose alone %0d cycles after the core reset ended", ev_ready ? "ev_ready" : "lk_ready", rise));
    end else if (rise < READY_RISE_MIN || rise > READY_RISE_MAX) begin
      check_fail($sformatf("ev_ready and lk_ready rose %0d cycles after the core reset ended, expected %0d to %0d",
                           rise, READY_RISE_MIN, READY_RISE_MAX));
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (!(u_ev.idle() && u_lk.idle() && model.quiet()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      check_fail($sformatf("traffic not finished after %0d cycles (%0d lookups, %0d reads, %0d write-throughs, %0d checks waiting)",
                           limit, model.lookups.size(), model.reads.size(), model.writes.size(), model.deferred.size()));
    end
  endtask

  task automatic wait_item(esu_ev_item item, int limit = 4000);
    int waited = 0;
    while (!item.done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!item.done) check_fail($sformatf("eviction-stream item for page %0h not accepted after %0d cycles", item.page, limit));
  endtask

  task automatic wait_lookup(esu_lk_item item, int limit = 4000);
    int waited = 0;
    while (!item.done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!item.done) check_fail($sformatf("lookup of page %0h not accepted after %0d cycles", item.page, limit));
  endtask

  // Waits until every stripe has programmed, after a flush of the open one
  task automatic drain_everything(int limit = 8000);
    int waited = 0;
    wait_quiet(4000);
    flush();
    while (!model.all_programmed() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      check_fail($sformatf("%0d stripes still resident after %0d cycles", model.live.size(), limit));
    end
    wait_quiet(1000);
  endtask

  // Slots are freed a while after their stripe's program completion, so a case that relies on the
  // placement from an idle unit first waits for STATUS.CORE_IDLE
  task automatic wait_core_idle(int limit = 200);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, data);
      if (data[1]) return;
    end
    check_fail("testbench: STATUS.CORE_IDLE not seen after the drain");
  endtask

  function automatic bit [27:0] random_page();
    return random32();
  endfunction

  task automatic evict_pages(int count, output bit [27:0] pages [$]);
    esu_ev_item item;
    for (int i = 0; i < count; i++) begin
      item = u_ev.page_item(random_page());
      pages.push_back(item.page);
    end
    wait_item(item);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(logic [15:0] address, logic [31:0] data, bit must_pass = 1'b1, output int outcome);
    u_ahb.write(address, data, outcome);
    if (must_pass && outcome != OKAY) begin
      check_fail($sformatf("AHB write %08h to %04h: outcome %0d, expected OKAY", data, address, outcome));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input bit must_pass = 1'b1);
    int outcome;
    u_ahb.read(address, data, outcome);
    if (must_pass && outcome != OKAY) begin
      check_fail($sformatf("AHB read of %04h: outcome %0d, expected OKAY", address, outcome));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      check_fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic wr(logic [15:0] address, logic [31:0] data);
    int outcome;
    reg_write(address, data, 1'b1, outcome);
  endtask

  // The flush lands at an edge inside the write, which the model learns only from later events
  task automatic flush();
    model.flush_begin();
    wr(REG_CTRL, 32'h1);
    model.flush_end();
  endtask

  // The retry lands at an edge inside the CTRL write, as the flush does
  task automatic retry();
    model.retry_begin();
    wr(REG_CTRL, 32'h2);
    model.retry_end();
  endtask

  task automatic set_idle_time(int value);
    wr(REG_IDLE_TIME, value);
    model.idle_time = value;
  endtask

  task automatic read_record_word(int id, int word, output logic [63:0] value, output bit ok);
    logic [31:0] low;
    logic [31:0] high;
    int outcome_low;
    int outcome_high;
    u_ahb.read(REG_DIR | (id << 6) | (word << 3), low, outcome_low);
    u_ahb.read(REG_DIR | (id << 6) | (word << 3) | 4, high, outcome_high);
    value = {high, low};
    ok = (outcome_low == OKAY) && (outcome_high == OKAY);
  endtask

  // Firmware reads a record once its status word shows the result
  task automatic wait_record_status(int id, int status, int limit = 16);
    logic [63:0] value;
    bit ok;
    for (int i = 0; i < limit; i++) begin
      read_record_word(id, 6, value, ok);
      if (ok && value[33:32] == status) return;
    end
  endtask

  // Core resets seen, so that a record read cut by one is not counted as a fault: the interface
  // answers ERROR to a core-side access while the core is in reset.
  int      core_resets = 0;
  realtime core_reset_end = 0.0;

  always @(negedge rst_n) begin
    core_resets++;
  end

  always @(posedge rst_n) begin
    core_reset_end = $realtime;
  end

  // The AHB side sees a core reset until the fifth hclk edge after rst_n rises, so an access that
  // starts before then may be refused.
  function automatic bit core_reset_near(int resets_before, realtime start);
    return core_resets != resets_before || !rst_n || start < core_reset_end + 12.5ns;
  endfunction

  task automatic check_record(int id, int words = 8'hFF);
    logic [63:0] value;
    bit ok;
    int resets_before = core_resets;
    realtime start;
    for (int word = 0; word < 8; word++) begin
      if (words[word]) begin
        start = $realtime;
        read_record_word(id, word, value, ok);
        if (!ok && core_reset_near(resets_before, start)) begin
          return;
        end else if (!ok) begin
          check_fail($sformatf("directory read of stripe %0d word %0d refused", id, word));
        end else begin
          model.check_record_word(id, word, value);
        end
      end
    end
  endtask

  // FIRMWARE
  // Keeps the free-page FIFO filled and releases programmed stripes in order, checking their records first.
  bit          fw_fifo_on = 1'b0;
  bit          fw_release_on = 1'b0;
  int          fw_record_words = 8'h41;
  int          fw_released = 0;
  logic [31:0] fw_release_value = '0;
  int          fw_period = 24;
  bit [31:0]   fw_next_flash = 32'h0;
  bit          fw_busy = 1'b0;
  bit          fw_retry_on = 1'b0;
  int          fw_retries = 0;

  task automatic firmware();
    fw_next_flash = {4'h5, random32()};
    forever begin
      repeat (fw_period) @(negedge hclk);
      if (hresetn && rst_n && (fw_fifo_on || fw_release_on || fw_retry_on)) begin
        fw_busy = 1'b1;
        if (fw_retry_on) fw_retry();
        if (fw_fifo_on) fw_fill_fifo();
        if (fw_release_on) fw_release();
        fw_busy = 1'b0;
      end
    end
  endtask

  // One RETRY for each failure reported
  task automatic fw_retry();
    while (fw_retry_on && fw_retries < model.failures_reported) begin
      retry();
      fw_retries++;
    end
  endtask

  task automatic fw_fill_fifo();
    logic [31:0] level;
    int outcome;
    u_ahb.read(REG_FREE_LEVEL, level, outcome);
    if (outcome != OKAY) return;
    if (level > 8) check_fail($sformatf("FREE_LEVEL reads %0d", level));
    for (int i = level; i < 8; i++) begin
      add_flash_page(outcome);
      if (outcome != OKAY) break;
    end
  endtask

  function automatic bit [31:0] take_flash_page();
    fw_next_flash++;
    model.flash_written[fw_next_flash] = edge_count;
    return fw_next_flash;
  endfunction

  task automatic add_flash_page(output int outcome);
    bit [31:0] page = take_flash_page();
    u_ahb.write(REG_FREE_PAGE, page, outcome);
    if (outcome == ERROR) begin
      model.flash_written.delete(page);
    end
  endtask

  // A record is checked once its status word reads programmed. Until then the release waits for the
  // next period, so the FIFO keeps being served.
  int          fw_status_polls = 0;

  task automatic fw_release();
    int outcome;
    int start = fw_released;
    int resets_before = core_resets;
    logic [63:0] value;
    bit ok;
    while (model.programmed_seq.exists(fw_released) && fw_release_on) begin
      int id = fw_released % STRIPE_IDS;
      if (model.by_id[id] != null && fw_record_words != 0) begin
        if (model.by_id[id].seq == fw_released) begin
          read_record_word(id, 6, value, ok);
          if (!ok || value[33:32] != STATUS_PROGRAMMED) begin
            fw_status_polls++;
            if (fw_status_polls == 40) begin
              check_fail($sformatf("directory %0d word 6 is %016h, still not programmed 40 firmware periods after the completion", id, value));
            end
            break;
          end
          fw_status_polls = 0;
          check_record(id, fw_record_words);

          // A whole record takes about 0.5 us to read, longer than one stripe takes at the full rate.
          // The FIFO is topped up after each, because eight flash pages cover only about 1.9 us.
          if (fw_fifo_on && core_resets == resets_before) fw_fill_fifo();
        end
      end

      // A core reset restarts the count from 0, so nothing read across it is released
      if (core_resets != resets_before) return;
      fw_released++;
    end
    if (fw_released != start && core_resets == resets_before) begin
      u_ahb.write(REG_RELEASE, fw_released % 128, outcome);
      if (outcome == OKAY) fw_release_value = fw_released % 128;
    end
  endtask

  task automatic firmware_core_reset();
    fw_released = 0;
    fw_retries = 0;
    fw_status_polls = 0;
    fw_release_value = '0;
  endtask

  // Stops the firmware between accesses
  task automatic firmware_pause();
    fw_fifo_on = 1'b0;
    fw_release_on = 1'b0;
    while (fw_busy) @(posedge hclk);
  endtask

  task automatic firmware_start(int record_words = 8'h41);
    fw_record_words = record_words;
    fw_fifo_on = 1'b1;
    fw_release_on = 1'b1;
  endtask

  // RESETS
  // Reset pins never change in the time step of a clock edge, so the result does not hang on event order.
  // $realtime is copied before the product because Verilator truncates it to whole ns inside an
  // expression, which hides every edge that is not on a whole ns.
  function automatic bit clock_edge_now();
    realtime now = $realtime;
    longint t = longint'(now * 1000.0);
    longint period = clk_high_ps + clk_low_ps;
    return (t % period == clk_low_ps) || (t % period == 0) || (t >= hclk_origin_ps && (t - hclk_origin_ps) % 1250 == 0);
  endfunction

  task automatic off_edge();
    while (clock_edge_now()) #1ps;
  endtask

  // Time zero counts as a clk edge, so both pins fall at 1 ps, ahead of the first edge of either clock
  task automatic power_on_reset();
    off_edge();
    rst_n = 1'b0;
    off_edge();
    hresetn = 1'b0;
    #30ns;
    #((1 + random_below(2499)) * 1ps);
    off_edge();
    hresetn = 1'b1;
    #((1 + random_below(2499)) * 1ps);
    off_edge();
    rst_n = 1'b1;
    wait_ready();
    firmware_core_reset();
    set_idle_time(0);
  endtask

  task automatic core_reset(real length_ns);
    off_edge();
    rst_n = 1'b0;
    firmware_core_reset();
    #(length_ns * 1ns);
    off_edge();
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(real length_ns);
    off_edge();
    hresetn = 1'b0;
    #(length_ns * 1ns);
    off_edge();
    hresetn = 1'b1;
  endtask

  // WORKLOAD
  // Full-rate eviction stream with write-throughs between pages, refills one beat per cycle and the drain.
  task automatic test_workload();
    longint evict_rate;
    longint read_rate;
    longint drain_rate;
    firmware_start(8'h41);
    u_ev.writes_max = 2;
    u_ev.write_staged_pct = 60;
    u_ev.random_on = 1'b1;
    u_lk.refill_pct = 100;
    u_lk.line_pct = 0;
    u_lk.random_on = 1'b1;
    cycles(3000);

    u_sb.measuring = 1'b1;
    cycles(20000);
    u_sb.measuring = 1'b0;
    evict_rate = u_sb.window_evict * 1000 / u_sb.window_cycles;
    read_rate = u_sb.window_read * 1000 / u_sb.window_cycles;
    drain_rate = u_sb.window_drain * 1000 / u_sb.window_cycles;
    $display("esu_tb: window of %0d cycles: %0d eviction-stream beats, %0d read beats, %0d drain beats",
             u_sb.window_cycles, u_sb.window_evict, u_sb.window_read, u_sb.window_drain);
    $display("FIGURE evict_beats_per_kcycle %0d", evict_rate);
    $display("FIGURE read_beats_per_kcycle %0d", read_rate);
    $display("FIGURE drain_beats_per_kcycle %0d", drain_rate);
    $display("FIGURE max_lookups_outstanding %0d", u_sb.window_max_lookups);
    $display("FIGURE max_staged_pages %0d", u_sb.window_max_resident);
    $display("FIGURE max_resident_stripes %0d", u_sb.window_max_stripes);
    $display("FIGURE max_write_throughs_outstanding %0d", u_sb.window_max_writes);

    u_ev.random_on = 1'b0;
    u_lk.random_on = 1'b0;
    drain_everything(12000);
  endtask

  // LOOKUP LATENCY
  // Lookups one at a time, with no other traffic: hits, misses, line reads and refills.
  task automatic test_lookup_latency();
    bit [27:0] pages [$];
    esu_lk_item item;
    firmware_start(8'h41);
    evict_pages(3, pages);
    cycles(40);
    for (int i = 0; i < 24; i++) begin
      int kind = i % 4;
      bit [27:0] page = (kind == 3) ? random_page() : pages[i % 3];
      item = u_lk.lookup_item(page, random32(), kind == 1, edge_count + 2);
      wait_lookup(item);
      cycles((kind == 1) ? 90 : 30);
    end
    wait_quiet(500);
    $display("FIGURE lookup_cycles %0d", model.max_latency);
    drain_everything();
  endtask

  // ORDERING
  task automatic note_order(string what, longint got, longint expected);
    if (got != expected) begin
      $display("esu_tb: note: %s accepted at edge %0d, intended %0d", what, got, expected);
    end
  endtask

  task automatic test_ordering();
    bit [27:0] a;
    bit [27:0] pages [$];
    bit [27:0] pool [$];
    esu_ev_item page_beat0;
    esu_ev_item write;
    esu_lk_item earlier;
    esu_lk_item same;
    esu_lk_item after;
    longint t;
    firmware_start(8'hFF);
    released_pages_missed();
    lookup_flood();
    release_behind_placement();

    // lookups one edge before, at and after beat 0 of a page
    a = random_page();
    wait_quiet(100);
    t = edge_count + 20;
    earlier = u_lk.lookup_item(a, 3, 1'b0, t - 1);
    page_beat0 = u_ev.page_item(a, t);
    same = u_lk.lookup_item(a, 3, 1'b0, t);
    after = u_lk.lookup_item(a, 0, 1'b1, t + 1);
    wait_item(page_beat0);
    wait_quiet(600);
    note_order("lookup before beat 0", earlier.accept_edge, page_beat0.first_edge - 1);
    note_order("lookup with beat 0", same.accept_edge, page_beat0.first_edge);

    // lookups one edge before, at and after a write-through
    t = edge_count + 20;
    earlier = u_lk.lookup_item(a, 9, 1'b0, t - 1);
    write = u_ev.write_item(a, 9, {random32(), random32()}, t);
    same = u_lk.lookup_item(a, 9, 1'b0, t);
    after = u_lk.lookup_item(a, 9, 1'b0, t + 1);
    void'(u_lk.lookup_item(a, 0, 1'b1, t + 2));
    wait_quiet(600);
    note_order("lookup with write-through", same.accept_edge, write.first_edge);

    // a refill in flight is not changed by later write-throughs
    t = edge_count + 20;
    void'(u_lk.lookup_item(a, 0, 1'b1, t));
    void'(u_ev.write_item(a, 60, '1, t + 1));
    void'(u_ev.write_item(a, 61, 64'h00FF_00FF_00FF_00FF, t + 2));
    void'(u_ev.write_item(a, 0, '1, t + 3));
    void'(u_lk.lookup_item(a, 0, 1'b1, t + 4));
    wait_quiet(600);

    // responses in acceptance order: write-throughs to staged and unstaged pages back to back
    evict_pages(3, pages);
    for (int i = 0; i < 16; i++) begin
      write = u_ev.write_item((i % 3 == 2) ? random_page() : pages[i % 3], random32(), {random32(), random32()});
    end
    wait_item(write);
    wait_quiet(600);

    // reads of several pages, lines and refills mixed, all in acceptance order
    for (int i = 0; i < 24; i++) begin
      void'(u_lk.lookup_item((i % 5 == 4) ? random_page() : pages[i % 3], random32(), (i % 3) == 0));
    end
    wait_quiet(3000);

    // random traffic over a small pool of pages: overwrites, supersedes and reads of filling pages
    for (int i = 0; i < 24; i++) pool.push_back(random_page());
    u_ev.pool = pool;
    u_ev.pool_pct = 70;
    u_ev.page_gap_max = 8;
    u_lk.pool = pool;
    u_lk.filling_pct = 15;
    u_lk.refill_pct = 40;
    u_lk.line_pct = 35;
    u_lk.idle_pct = 20;
    u_ev.random_on = 1'b1;
    u_lk.random_on = 1'b1;
    cycles(5000);
    u_ev.random_on = 1'b0;
    u_lk.random_on = 1'b0;
    drain_everything(10000);

    merge_seal_traffic(16);
    ready_while_id_waits();
  endtask

  // READY WHILE A PAGE WAITS FOR A STRIPE ID
  // Releases are withheld until ALLOC_COUNT - RELEASE is 64. The page completed then waits for an
  // ID, and nothing offered behind it may be accepted after its beat 63 until one is released.
  localparam int ID_WAIT_CYCLES = 200;
  localparam int ID_CLOSE_ROUNDS = 12;
  // A page that joined the closing stripe does not wait, so the page behind it starts at once. It
  // pauses after its beat 0 until the closing stripe's drain has shown the model where the first went.
  localparam int ID_SETTLE_PAUSE = 1000;

  task automatic release_ids(int count);
    fw_released += count;
    fw_release_value = fw_released % 128;
    wr(REG_RELEASE, fw_release_value);
  endtask

  task automatic expect_held(esu_ev_item waiting, esu_ev_item behind, string what);
    if (behind.first_edge >= 0) begin
      check_fail($sformatf("%s accepted at edge %0d, after beat 63 of page %0h at edge %0d, while that page waits for a stripe ID",
                           what, behind.first_edge, waiting.page, waiting.last_edge));
    end
  endtask

  task automatic ready_while_id_waits();
    logic [31:0] alloc;
    esu_ev_item waiting;
    esu_ev_item write;
    esu_ev_item behind;
    esu_ev_item item;
    esu_stripe closing_stripe;
    int free_ids;
    int waited_rounds = 0;
    int limit;
    drain_everything();
    fw_release_on = 1'b0;
    while (fw_busy) @(posedge hclk);
    reg_read(REG_ALLOC_COUNT, alloc);
    free_ids = 64 - ((alloc - fw_release_value) & 32'h7F);

    // one-page stripes closed by the idle timer until every ID is taken
    set_idle_time(4);
    for (int i = 0; i < free_ids; i++) begin
      item = u_ev.page_item(random_page());
      wait_item(item);
      cycles(20);
    end
    set_idle_time(0);

    // a page offered right behind the waiting one
    waiting = u_ev.page_item(random_page());
    behind = u_ev.page_item(random_page());
    wait_item(waiting);
    cycles(ID_WAIT_CYCLES);
    reg_expect(REG_STATUS, 32'h10, 32'h10, "STATUS.ID_STALL while a page waits for a stripe ID");
    expect_held(waiting, behind, "beat 0 of the next page");
    release_ids(1);
    wait_item(behind);

    // a write-through right behind the waiting one
    flush();
    cycles(100);
    waiting = u_ev.page_item(random_page());
    write = u_ev.write_item(random_page(), 5, '1);
    wait_item(waiting);
    cycles(ID_WAIT_CYCLES);
    expect_held(waiting, write, "a write-through");
    release_ids(1);
    wait_item(write);
    cycles(100);

    // the open stripe's flush lands near beat 63 of the next page
    // Where the page went is learned from the drain of the closing stripe. Only a page that missed
    // it has to wait, and only then is the stream behind it judged.
    for (int round = 0; round < ID_CLOSE_ROUNDS; round++) begin
      closing_stripe = model.open;
      waiting = u_ev.page_item(random_page());
      write = u_ev.write_item(random_page(), 9, '1);
      behind = u_ev.page_item(random_page());
      behind.pause_beat = 1;
      behind.pause_cycles = ID_SETTLE_PAUSE;
      while (waiting.first_edge < 0) @(negedge clk);
      cycles(44 + round);
      flush();
      wait_item(waiting);
      cycles(ID_WAIT_CYCLES);
      limit = 0;
      while (model.floating != null && limit < 2000) begin
        @(negedge clk);
        limit++;
      end
      if (model.floating != null) check_fail("testbench: the closing stripe never showed where the completed page went");
      if (closing_stripe != null && model.newest.exists(waiting.page) && model.newest[waiting.page].stripe != closing_stripe) begin
        waited_rounds++;
        expect_held(waiting, write, $sformatf("a write-through (flush %0d cycles after beat 0)", 44 + round));
        expect_held(waiting, behind, $sformatf("beat 0 of the next page (flush %0d cycles after beat 0)", 44 + round));
      end
      release_ids(1);
      wait_item(behind);
      cycles(20);
    end
    $display("esu_tb: %0d of %0d pages completed while the open stripe closed had to wait for a stripe ID",
             waited_rounds, ID_CLOSE_ROUNDS);
    if (waited_rounds == 0) check_fail("testbench: no flush landed ahead of beat 63");

    flush();
    fw_release_on = 1'b1;
    drain_everything(12000);
  endtask

  // RELEASED PAGES
  // Each round stages new pages in the slots that the previous round's pages left, and looks those
  // pages up. Every insertion and removal of a map way passes through the in-flight table of eight
  // entries, and from a reset this mix of one and two pages per slice makes every entry a removal.
  task automatic released_pages_missed();
    int        sizes [9] = '{4, 4, 4, 8, 8, 4, 8, 8, 4};
    bit [27:0] pages [$];
    bit [27:0] released [$];
    foreach (sizes[round]) begin
      pages.delete();
      evict_pages(sizes[round], pages);
      wait_quiet(300);
      foreach (released[i]) begin
        void'(u_lk.lookup_item(released[i], random32(), i % 2));
      end
      foreach (pages[i]) begin
        void'(u_lk.lookup_item(pages[i], random32(), 1'b0));
      end
      wait_quiet(600);
      drain_everything();
      wait_core_idle();
      released = pages;
    end
  endtask

  // LOOKUP FLOOD
  // Lookups of unstaged pages in nearly every cycle leave few free map cycles, so map updates queue
  // in the in-flight tables while pages are placed and released.
  task automatic lookup_flood();
    u_ev.writes_max = 1;
    u_ev.write_staged_pct = 80;
    u_lk.refill_pct = 0;
    u_lk.line_pct = 15;
    traffic(1'b1);
    cycles(5000);
    stop_traffic();
    drain_everything(8000);
    u_ev.writes_max = 2;
    u_ev.write_staged_pct = 60;
    u_lk.refill_pct = 85;
    u_lk.line_pct = 10;
  endtask

  // RELEASE BEHIND A PLACEMENT
  // One-page stripes in slices 1 to 3 fail and stay, so each new page goes to slice 0 next to the
  // previous one. The new page's beat 0 is timed just after the previous page's completion, so its map
  // insertion and the previous page's removal meet in the in-flight table. Lookups in every cycle hold
  // the insertion there, and every third one asks for the new page.
  task automatic release_behind_placement();
    esu_ev_item item;
    int first_id;
    longint failures;
    longint start;
    int waited = 0;

    // filler stripes
    drain_everything();
    wait_core_idle();
    first_id = model.stripe_count % STRIPE_IDS;
    failures = u_flash.failures;
    for (int i = 1; i < SLICE_COUNT; i++) u_fail.arm((first_id + i) % STRIPE_IDS);
    for (int i = 0; i < SLICE_COUNT; i++) begin
      item = u_ev.page_item(random_page());
      wait_item(item);
      flush();
    end
    wait_programmed(model.by_id[first_id], 3000);
    while (u_flash.failures < failures + SLICE_COUNT - 1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) check_fail("testbench: the filler stripes did not fail");
    cycles(100);

    // new page, then the release of the one before it
    u_lk.refill_pct = 0;
    u_lk.line_pct = 0;
    u_lk.random_on = 1'b1;
    start = edge_count + 20;
    for (int k = 0; k < 6; k++) begin
      item = u_ev.page_item(random_page(), start);
      while (edge_count < start) @(negedge clk);
      for (int j = 8; j < 48; j++) begin
        void'(u_lk.lookup_item((j % 3 == 0) ? item.page : random_page(), 0, 1'b0, start + j));
      end
      wait_item(item);
      check_timing("beat 0 behind a completion", item.first_edge, start);
      void'(u_lk.lookup_item(item.page, 0, 1'b1));
      flush();
      while (u_flash.due.size() == 0) @(negedge clk);
      start = u_flash.due[0] + 4;
    end
    u_lk.random_on = 1'b0;
    wait_quiet(2000);

    // failed fillers retried
    for (int i = 1; i < SLICE_COUNT; i++) retry();
    wr(REG_IRQ_STATUS, 32'h1);
    drain_everything(8000);
    u_lk.refill_pct = 85;
    u_lk.line_pct = 10;
  endtask

  // MERGES AROUND SEALS
  // Write-throughs crowd a few lines of the staged pages while refills hold the banks, so merges
  // queue deep and meet in the write register. Stalled credits keep closed stripes unsealed, and
  // seals then arrive with merges still pending. Pool pages come back as lookups and
  // write-throughs after their release, while their old slots hold other pages.
  task automatic merge_seal_traffic(int rounds);
    bit [27:0] pool [$];
    bit [5:0]  lines [3] = '{6'h09, 6'h0B, 6'h3F};
    for (int i = 0; i < 40; i++) pool.push_back(random_page());
    u_ev.pool = pool;
    u_ev.pool_pct = 30;
    u_ev.page_gap_max = 12;
    u_ev.writes_max = 6;
    u_ev.write_staged_pct = 85;
    u_ev.write_pool_pct = 15;
    u_lk.pool = pool;
    u_lk.filling_pct = 5;
    u_lk.refill_pct = 55;
    u_lk.line_pct = 20;
    u_lk.idle_pct = 10;
    u_ev.random_on = 1'b1;
    u_lk.random_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      u_ev.write_lines = lines[random_below(3)];
      u_ev.beat_gap_pct = (random_below(2) == 0) ? 0 : 25;
      // an overwrite of a closed page stays undecided until its seal, so none while credits are held
      u_flash.credit_hold = (random_below(3) != 0);
      if (u_flash.credit_hold) u_ev.pool_pct = 0;
      cycles(200 + random_below(600));

      // credits back, seals follow
      u_flash.credit_hold = 1'b0;
      u_ev.pool_pct = 30;
      cycles(random_below(300));
    end
    u_ev.random_on = 1'b0;
    u_lk.random_on = 1'b0;
    drain_everything(12000);
    u_ev.pool_pct = 0;
    u_ev.page_gap_max = 0;
    u_ev.write_pool_pct = 0;
    u_ev.write_lines = 6'h3F;
    u_ev.beat_gap_pct = 0;
    u_lk.filling_pct = 0;
    u_lk.idle_pct = 0;
  endtask

  // COLLISIONS
  task automatic wait_fill_beats(int beats, int limit = 2000);
    int waited = 0;
    while (!(model.fill != null && model.fill_next >= beats) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) check_fail($sformatf("eviction did not reach beat %0d", beats));
  endtask

  task automatic wait_decided(int limit = 4000);
    int waited = 0;
    while (model.join_waiting != null && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) check_fail("overwrite racing a seal still undecided: its stripe was never drained");
  endtask

  task automatic test_collisions();
    bit [27:0] pages [$];
    bit [27:0] more [$];
    bit [27:0] target;
    bit [27:0] base;
    bit [27:0] other;
    esu_ev_item item;
    esu_ev_item overwrite;
    esu_lk_item lookup;
    esu_stripe stripe;
    longint t;
    longint stall_before;
    longint beats_before;
    int refused_before;
    firmware_start(8'hFF);

    // eviction of a staged page of the open stripe: in place, position kept
    evict_pages(2, pages);
    void'(u_ev.page_item(pages[0]));
    evict_pages(2, more);
    wait_quiet(600);
    if (model.overwrites == 0) check_fail("testbench: the in-place overwrite was not exercised");

    // reads ahead of the write pointer of a page being evicted
    target = random_page();
    item = u_ev.page_item(target);
    item.pause_beat = 11;
    item.pause_cycles = 60;
    wait_fill_beats(11);
    void'(u_lk.lookup_item(target, 40, 1'b0));
    void'(u_lk.lookup_item(target, 5, 1'b0));
    void'(u_lk.lookup_item(target, 0, 1'b1));
    void'(u_lk.lookup_item(target, 63, 1'b0));
    wait_item(item);
    wait_quiet(800);

    // a read in the cycle after a write-through to its line
    t = edge_count + 20;
    void'(u_ev.write_item(target, 7, {random32(), random32()}, t));
    void'(u_lk.lookup_item(target, 7, 1'b0, t + 1));
    void'(u_ev.write_item(target, 7, {random32(), random32()}, t + 2));
    void'(u_lk.lookup_item(target, 7, 1'b0, t + 3));
    void'(u_lk.lookup_item(target, 0, 1'b1, t + 4));
    wait_quiet(600);

    // overwrite while a refill is in flight, lookups before, with and after its beat 0
    other = random_page();
    item = u_ev.page_item(other);
    wait_item(item);
    wait_quiet(300);
    t = edge_count + 20;
    void'(u_lk.lookup_item(other, 0, 1'b1, t - 2));
    void'(u_lk.lookup_item(other, 33, 1'b0, t - 1));
    overwrite = u_ev.page_item(other, t);
    void'(u_lk.lookup_item(other, 33, 1'b0, t));
    void'(u_lk.lookup_item(other, 0, 1'b1, t + 1));
    void'(u_lk.lookup_item(other, 2, 1'b0, t + 2));
    wait_item(overwrite);
    wait_quiet(800);

    // Three pages of one map set go four places apart into an idle unit, so all three land in slice 0
    // and the third is staged with the overflow flag. Three pages of one DRAM-cache set in different
    // map sets and three other pages fill the places between.
    drain_everything();
    wait_core_idle();
    base = random_page();
    pages.delete();
    for (int i = 0; i < 9; i++) begin
      if (i % 4 == 0) begin
        pages.push_back({base[27:18] + 10'(i / 4), base[17:0]});
      end else if (i < 4) begin
        pages.push_back({base[27:18], base[17:10] + 8'(i), base[9:0]});
      end else begin
        pages.push_back(random_page());
      end
    end
    foreach (pages[i]) item = u_ev.page_item(pages[i]);
    wait_item(item);
    foreach (pages[i]) begin
      void'(u_lk.lookup_item(pages[i], random32(), 1'b0));
      void'(u_lk.lookup_item(pages[i], 0, 1'b1));
    end
    void'(u_ev.write_item(pages[8], 12, '1));
    void'(u_lk.lookup_item(pages[8], 12, 1'b0));
    void'(u_lk.lookup_item({base[27:18] + 10'd3, base[17:0]}, 0, 1'b0));
    wait_quiet(3000);

    // back-to-back line reads during an eviction: no eviction stall
    target = pages[0];
    stall_before = u_sb.evict_stall_cycles;
    t = edge_count + 20;
    item = u_ev.page_item(random_page(), t);
    for (int i = 0; i < 64; i++) begin
      void'(u_lk.lookup_item(target, i, 1'b0, t + i));
    end
    wait_item(item);
    if (u_sb.evict_stall_cycles != stall_before) begin
      check_fail($sformatf("eviction stalled %0d cycles during back-to-back line reads", u_sb.evict_stall_cycles - stall_before));
    end
    wait_quiet(2000);
    drain_everything();
    wait_core_idle();

    // eviction of a sealed page: new slot, old copy superseded and still drained
    u_flash.credit_hold = 1'b1;
    beats_before = u_flash.beats;
    pages.delete();
    evict_pages(4, pages);
    t = 0;
    while (u_flash.beats < beats_before + DRAIN_CREDITS && t < 2000) begin
      @(negedge clk);
      t++;
    end
    // The first page sits in slot 0 of slice 0, and its new copy takes slot 1 of the same slice, so
    // the slot check and the lookup must pass over the superseded copy in the lower slot.
    target = '0;
    foreach (pages[i]) begin
      if (model.newest.exists(pages[i]) && target == '0) begin
        if (model.newest[pages[i]].closed_seq != NO_SEQ) target = pages[i];
      end
    end
    if (target == '0) begin
      check_fail("no page of the stalled stripe was drained");
    end else begin
      lookup = u_lk.lookup_item(target, 3, 1'b0);
      item = u_ev.page_item(target);
      void'(u_lk.lookup_item(target, 0, 1'b1));
      wait_item(item);
      void'(u_ev.write_item(target, 3, '1));
      void'(u_lk.lookup_item(target, 3, 1'b0));
      wait_quiet(600);
      if (model.supersedes == 0) check_fail("testbench: the supersede was not exercised");
    end
    u_flash.credit_hold = 1'b0;
    evict_pages(3, more);
    drain_everything();

    // write-throughs at full rate to a page whose stripe is about to be sealed
    pages.delete();
    evict_pages(4, pages);
    stripe = model.live[model.live.size() - 1];
    refused_before = model.refused_count;
    for (int i = 0; i < 200; i++) begin
      item = u_ev.write_item(pages[1], random32(), {random32(), random32()});
    end
    wait_item(item);
    if (stripe.attempts == 0) begin
      check_fail("the seal waited for write-throughs: no drain while they kept arriving");
    end
    wait_quiet(600);
    if (model.refused_count == refused_before) begin
      check_fail("no write-through refused after its stripe was sealed");
    end
    drain_everything();

    // eviction racing the seal of its stripe: either in place or superseded, never mixed
    pages.delete();
    for (int i = 0; i < 4; i++) pages.push_back(random_page());
    foreach (pages[i]) void'(u_ev.page_item(pages[i]));
    overwrite = u_ev.page_item(pages[0]);
    wait_item(overwrite);
    wait_decided();
    evict_pages(3, more);
    drain_everything();

    // two write-throughs back to back to lines of one bank group, while a refill holds the slice
    for (int group = 0; group < 2; group++) begin
      merge_pair_behind_refill(group, 1'b1);
      merge_pair_behind_refill(group, 1'b0);
    end

    test_model_findings();
    test_merge_forwarding();
  endtask

  // CLOSES UNDER TRAFFIC
  // Pages stream with write-throughs between them while lookups and refills arrive in most cycles and
  // the drain runs. Each flush is written while a page's last beats arrive, and each idle gap ends
  // around IDLE_TIME, so the page often completes while its stripe closes. ALLOC_COUNT is read once
  // the page has joined and before another can complete, and tells the model where the page went.
  localparam int CLOSE_ROUNDS = 40;
  localparam int CLOSE_IDLE_TIME = 24;

  task automatic writes_to_staged(int count);
    bit [27:0] page;
    for (int i = 0; i < count; i++) begin
      if (model.random_staged(page)) void'(u_ev.write_item(page, random32(), {random32(), random32()}));
    end
  endtask

  task automatic read_alloc_count(esu_ev_item item);
    logic [31:0] value;
    wait_item(item);
    cycles(30);
    reg_read(REG_ALLOC_COUNT, value);
    model.alloc_count_read(value[6:0]);
  endtask

  task automatic test_close_traffic();
    esu_ev_item leader;
    esu_ev_item item;
    int gap;
    firmware_start(8'h41);
    u_lk.refill_pct = 50;
    u_lk.line_pct = 40;
    u_lk.idle_pct = 20;
    u_lk.random_on = 1'b1;

    // a flush starting 0 to 69 cycles after the beat 0 of a page that follows another
    for (int round = 0; round < CLOSE_ROUNDS; round++) begin
      leader = u_ev.page_item(random_page());
      writes_to_staged(random_below(3));
      item = u_ev.page_item(random_page());
      while (item.first_edge < 0) @(negedge clk);
      cycles(random_below(70));
      flush();
      read_alloc_count(item);
      writes_to_staged(random_below(3));
    end
    u_lk.random_on = 1'b0;
    wait_quiet(2000);
    flush();
    cycles(100);

    // the next page's beat 0 from 4 cycles before IDLE_TIME to 12 after, write-throughs in the gap
    set_idle_time(CLOSE_IDLE_TIME);
    u_lk.random_on = 1'b1;
    for (int round = 0; round < CLOSE_ROUNDS; round++) begin
      leader = u_ev.page_item(random_page());
      wait_item(leader);
      writes_to_staged(random_below(3));
      gap = CLOSE_IDLE_TIME - 4 + random_below(IDLE_SPAN + 9);
      item = u_ev.page_item(random_page(), leader.last_edge + gap);
      read_alloc_count(item);
    end
    cycles(CLOSE_IDLE_TIME + 40);
    set_idle_time(0);
    u_lk.random_on = 1'b0;
    drain_everything(12000);
    $display("esu_tb: %0d pages completed while their stripe closed: %0d joined it, %0d opened the next",
             model.joined_closing + model.after_closing, model.joined_closing, model.after_closing);
  endtask

  // EVICTION AFTER A COMPLETION
  // From an idle unit a full stripe takes slot 0 of each slice, and the drain engine releases the
  // slots of a programmed stripe one at a time, lowest first. Its last page is evicted again 9 to 22
  // cycles after the completion edge, where the old record word must not be flagged superseded.
  task automatic test_release_race();
    bit [27:0] pages [$];
    int old_ids [$];
    esu_ev_item item;
    longint completion;
    firmware_start(8'hFF);
    for (int delay = 9; delay <= 22; delay++) begin
      drain_everything();
      wait_core_idle();
      pages.delete();
      evict_pages(4, pages);
      old_ids.push_back(model.newest[pages[3]].stripe.id);
      while (u_flash.due.size() == 0) @(negedge clk);

      // dr_done_valid is presented in the cycle after the due edge
      completion = u_flash.due[0] + 1;
      item = u_ev.page_item(pages[3], completion + delay);
      wait_item(item);
      check_timing($sformatf("beat 0 %0d cycles after a completion", delay), item.first_edge, completion + delay);
      $display("esu_tb: page %0h of stripe %0d evicted again at edge %0d, %0d cycles after its completion",
               pages[3], old_ids[old_ids.size() - 1], item.first_edge, delay);
    end
    drain_everything();

    evicted_again_after_success();

    // Records are read again at the end, so a flag written after the firmware's own check is seen
    firmware_pause();
    foreach (old_ids[i]) check_record(old_ids[i], 8'h0F);
  endtask

  // EVICTED AGAIN JUST AFTER ITS SUCCESS
  // Page P alone in stripe S takes slot 0 of slice 0, and three pages take slot 0 of slices 1 to 3,
  // so P evicted again 2 to 4 cycles after S's success takes slot 1 of slice 0 while the old copy in
  // slot 0 is still being released. Lookups of P are offered in every cycle around the new beat 0.
  task automatic evicted_again_after_success();
    bit [27:0] page;
    bit [27:0] others [$];
    esu_ev_item item;
    esu_ev_item write;
    longint completion;
    for (int delay = 2; delay <= 4; delay++) begin
      drain_everything();
      wait_core_idle();
      page = random_page();
      item = u_ev.page_item(page);
      wait_item(item);
      flush();
      others.delete();
      evict_pages(3, others);
      while (u_flash.due.size() == 0) @(negedge clk);
      completion = u_flash.due[0] + 1;
      item = u_ev.page_item(page, completion + delay);
      for (int k = -2; k <= 16; k++) begin
        void'(u_lk.lookup_item(page, 0, 1'b0, completion + delay + k));
      end
      wait_item(item);
      check_timing($sformatf("beat 0 %0d cycles after the success", delay), item.first_edge, completion + delay);
      wait_quiet(600);
    end

    // Refills of the old copy hold its slot past the new copy's beat 63, and a write-through then
    // goes to the new copy, alone in the open stripe.
    drain_everything();
    wait_core_idle();
    page = random_page();
    item = u_ev.page_item(page);
    wait_item(item);
    flush();
    others.delete();
    evict_pages(3, others);
    flush();
    while (u_flash.due.size() == 0) @(negedge clk);
    completion = u_flash.due[0] + 1;
    for (int k = 0; k < 4; k++) void'(u_lk.lookup_item(page, 0, 1'b1, completion - 10 + k));
    item = u_ev.page_item(page, completion + 2);
    write = u_ev.write_item(page, 5, '1);
    void'(u_lk.lookup_item(page, 5, 1'b0, completion + 2 + PAGE_BEATS + 1));
    wait_item(write);
    check_timing("write-through after the new copy", write.first_edge, item.last_edge + 1);
    wait_quiet(1000);
    drain_everything();
  endtask

  // MERGE FORWARDING
  // Placement follows the specification's rule, so from an idle unit the bench knows the slice and
  // slot of each page. With the free-page FIFO empty only the two oldest closed stripes are sealed, and
  // the pages of the later closed stripes stay open to write-throughs.
  localparam int SLICE_COUNT = 4;
  localparam int SLICE_SLOTS = 8;

  bit [27:0] placed_page [SLICE_COUNT][SLICE_SLOTS];
  bit        placed [SLICE_COUNT][SLICE_SLOTS];

  function automatic void place_page(bit [27:0] page);
    int best = 0;
    int free_count [SLICE_COUNT];
    for (int s = 0; s < SLICE_COUNT; s++) begin
      free_count[s] = 0;
      for (int k = 0; k < SLICE_SLOTS; k++) free_count[s] += !placed[s][k];
      if (free_count[s] > free_count[best]) best = s;
    end
    for (int k = 0; k < SLICE_SLOTS; k++) begin
      if (!placed[best][k]) begin
        placed[best][k] = 1'b1;
        placed_page[best][k] = page;
        return;
      end
    end
  endfunction

  // Write-throughs at consecutive edges: two, or three with the first repeated
  task automatic merge_burst(int count, bit [27:0] first_page, bit [27:0] last_page,
                             bit [5:0] first_line, bit [5:0] last_line, longint at_edge = 0);
    esu_ev_item first;
    esu_ev_item write;
    int absorbed_before = model.absorbed_count;
    if (at_edge == 0) at_edge = edge_count + 20;
    for (int i = 0; i < count; i++) begin
      if (i == count - 1) begin
        write = u_ev.write_item(last_page, last_line, {random32(), random32()}, at_edge + i);
      end else begin
        write = u_ev.write_item(first_page, first_line, {random32(), random32()}, at_edge + i);
      end
      if (i == 0) first = write;
    end
    wait_item(write);
    wait_quiet(600);
    check_timing("last write-through of a burst", write.first_edge, first.first_edge + count - 1);
    if (model.absorbed_count != absorbed_before + count) check_fail("testbench: a write-through of a burst was refused");
  endtask

  task automatic test_merge_forwarding();
    logic [31:0] level;
    esu_ev_item item;
    bit [27:0] page;
    bit [27:0] partner;
    bit [5:0] line;
    bit [5:0] other;
    bit [63:0] mask;
    int slice;
    int cases = 0;
    int absorbed_before;
    longint t;
    int slot_pairs [3][2] = '{'{2, 3}, '{1, 3}, '{1, 5}};

    // idle unit, free-page FIFO used up
    drain_everything();
    firmware_pause();
    reg_read(REG_FREE_LEVEL, level);
    for (int i = 0; i < level[3:0]; i++) one_page_stripe();
    drain_everything();
    reg_expect(REG_FREE_LEVEL, 32'hF, 32'h0, "testbench: FREE_LEVEL before the forwarding cases");
    wait_core_idle();

    // one-page stripes in slot 0 of slices 0 and 1, then slots 0 to 5 filled over the four slices
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < SLICE_SLOTS; k++) placed[s][k] = 1'b0;
    end
    for (int i = 0; i < 24; i++) begin
      item = u_ev.page_item(random_page());
      place_page(item.page);
      if (i < 2) begin
        wait_item(item);
        flush();
      end
    end
    wait_item(item);
    wait_quiet(600);

    for (int group = 0; group < 2; group++) begin
      // lines of one page that differ in one row bit
      for (int row_bit = 0; row_bit < 5; row_bit++) begin
        for (int order = 0; order < 2; order++) begin
          slice = cases % SLICE_COUNT;
          cases++;
          page = placed_page[slice][2];
          line = 6'(2 * random_below(32) + group) & ~(6'd2 << row_bit);
          other = line | (6'd2 << row_bit);
          if (order == 1) {line, other} = {other, line};
          merge_burst(2, page, page, line, other);
          merge_burst(3, page, page, line, other);
        end
      end

      // one line of two pages whose slots differ in one bit
      foreach (slot_pairs[pair]) begin
        for (int order = 0; order < 2; order++) begin
          slice = cases % SLICE_COUNT;
          cases++;
          page = placed_page[slice][slot_pairs[pair][order]];
          partner = placed_page[slice][slot_pairs[pair][1 - order]];
          line = 6'(2 * random_below(32) + group);
          merge_burst(2, page, partner, line, line);
          merge_burst(3, page, partner, line, line);
        end
      end

      // three write-throughs to one line while a refill of the same slice holds the banks
      for (int offset = 0; offset < 8; offset++) begin
        slice = cases % SLICE_COUNT;
        cases++;
        page = placed_page[slice][3];
        line = 6'(2 * random_below(32) + group);
        t = edge_count + 20;
        busy_refill(placed_page[slice][1], t);
        merge_burst(3, page, page, line, line, t + 2 + offset);
      end
    end

    // Write-throughs to four lines of one group wait for a refill of their page and fill the group's
    // write buffer. A write-through to the page in slot 5, in the other group, passes them, and two
    // more wait for credits.
    for (int group = 0; group < 2; group++) begin
      slice = 2 + group;
      page = placed_page[slice][4];
      partner = placed_page[slice][5];
      for (int round = 0; round < 2; round++) begin
        t = edge_count + 20;
        absorbed_before = model.absorbed_count;
        void'(u_lk.lookup_item(page, 0, 1'b1, t));
        for (int i = 0; i < 7; i++) begin
          mask = ((i + round) % 2 == 0) ? '1 : {random32(), random32()};
          if (i == 4) begin
            item = u_ev.write_item(partner, 6'(2 * random_below(32) + 1 - group), mask, t + 1 + i);
          end else begin
            item = u_ev.write_item(page, 6'(2 * ((7 * i + 3 * round) % 32) + group), mask, t + 1 + i);
          end
        end
        void'(u_lk.lookup_item(page, 0, 1'b1, t + 9));
        wait_quiet(1000);
        if (model.absorbed_count != absorbed_before + 7) check_fail("testbench: a write-through queued behind a refill was refused");
      end
    end

    // every page read back
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < SLICE_SLOTS; k++) begin
        if (placed[s][k]) void'(u_lk.lookup_item(placed_page[s][k], 0, 1'b1));
      end
    end
    wait_quiet(4000);

    // The page in slot 4 of slice 0 is evicted again once its stripe drains. Slow completions keep
    // every slot taken, so the new copy goes to slot 6 of the same slice, above the superseded one.
    u_flash.completion_delay = 4000;
    firmware_start(8'hFF);
    page = placed_page[0][4];
    t = 0;
    while (model.newest[page].closed_seq == NO_SEQ && t < 4000) begin
      @(negedge clk);
      t++;
    end
    if (t >= 4000) check_fail("testbench: the stripe of the page in slot 4 was never drained");
    absorbed_before = model.absorbed_count;
    item = u_ev.page_item(page);
    wait_item(item);
    void'(u_ev.write_item(page, 5, {random32(), random32()}));
    void'(u_lk.lookup_item(page, 5, 1'b0));
    void'(u_ev.write_item(page, 6, '1));
    void'(u_lk.lookup_item(page, 0, 1'b1));
    wait_quiet(600);
    if (model.absorbed_count != absorbed_before + 2) check_fail("testbench: a write-through to the new copy was refused");
    u_flash.completion_delay = 512;
    drain_everything(16000);
  endtask

  // In an idle unit four pages take the four slices in turn, so the fifth shares a slice with the first
  task automatic merge_pair_behind_refill(int group, bit with_refill);
    bit [27:0] pages [$];
    bit [5:0] first_line;
    bit [5:0] second_line;
    esu_ev_item write;
    esu_ev_item second;
    longint t;
    int absorbed_before;
    drain_everything();
    evict_pages(5, pages);
    wait_quiet(300);
    first_line = 6'(2 * random_below(32) + group);
    second_line = first_line + 6'(2 * (random_below(31) + 1));
    t = edge_count + 20;
    if (with_refill) busy_refill(pages[0], t);
    write = u_ev.write_item(pages[4], first_line, {random32(), random32()}, t + 2);
    second = u_ev.write_item(pages[4], second_line, {random32(), random32()}, t + 3);
    void'(u_lk.lookup_item(pages[4], first_line, 1'b0, t + 4));
    void'(u_lk.lookup_item(pages[4], second_line, 1'b0, t + 5));
    absorbed_before = model.absorbed_count;
    wait_quiet(600);
    check_timing("second write-through of a group pair", second.first_edge, write.first_edge + 1);
    if (model.absorbed_count != absorbed_before + 2) check_fail("write-throughs to one bank group were not both absorbed");
    void'(u_lk.lookup_item(pages[4], 0, 1'b1));
    wait_quiet(600);
    drain_everything();
  endtask

  // PROTOCOL MODEL FINDINGS
  // Directed cases from the counterexamples of the protocol models, numbered as the findings.
  // The model judges data, answers and CRCs; these steps set up the timing.
  task automatic check_timing(string what, longint got, longint expected);
    if (got != expected) begin
      check_fail($sformatf("testbench: %s accepted at edge %0d, intended %0d, so the case was not exercised", what, got, expected));
    end
  endtask

  // A page in another slice whose refill keeps the read return busy
  task automatic busy_refill(bit [27:0] other, longint at_edge);
    void'(u_lk.lookup_item(other, 0, 1'b1, at_edge));
  endtask

  task automatic test_model_findings();
    bit [27:0] page;
    bit [27:0] other;
    bit [5:0] line;
    esu_ev_item item;
    esu_ev_item write;
    esu_ev_item second;
    esu_lk_item lookup;
    esu_lk_item next;
    longint t;
    int absorbed_before;

    // 1: write-through in the cycle after a lookup whose read waits behind a refill
    drain_everything();
    other = random_page();
    page = random_page();
    line = random32();
    item = u_ev.page_item(other);
    item = u_ev.page_item(page);
    wait_item(item);
    wait_quiet(300);
    t = edge_count + 20;
    busy_refill(other, t);
    lookup = u_lk.lookup_item(page, line, 1'b0, t + 1);
    write = u_ev.write_item(page, line, {random32(), random32()}, t + 2);
    next = u_lk.lookup_item(page, line, 1'b0, t + 3);
    absorbed_before = model.absorbed_count;
    wait_quiet(600);
    check_timing("finding 1 write-through", write.first_edge, lookup.accept_edge + 1);
    if (model.absorbed_count != absorbed_before + 1) check_fail("finding 1: the write-through was not absorbed");

    // 2: write-through still merging when its page is overwritten, then drained
    page = random_page();
    item = u_ev.page_item(page);
    write = u_ev.write_item(page, 0, {random32(), random32()});
    second = u_ev.page_item(page);
    wait_item(second);
    check_timing("finding 2 overwrite", second.first_edge, write.first_edge + 1);
    void'(u_lk.lookup_item(page, 0, 1'b0));
    wait_quiet(600);
    drain_everything();

    // 3: read of a filling page waiting behind a refill, then the page is overwritten
    other = random_page();
    item = u_ev.page_item(other);
    wait_item(item);
    wait_quiet(300);
    page = random_page();
    t = edge_count + 20;
    busy_refill(other, t - 1);
    item = u_ev.page_item(page, t);
    lookup = u_lk.lookup_item(page, 0, 1'b0, t + 1);
    second = u_ev.page_item(page);
    wait_item(second, 2000);
    wait_quiet(600);
    check_timing("finding 3 lookup", lookup.accept_edge, item.first_edge + 1);
    drain_everything();

    // 4: lookup in each of the 12 cycles after beat 0, one eviction each into an idle unit
    for (int k = 1; k <= 12; k++) begin
      page = random_page();
      t = edge_count + 20;
      item = u_ev.page_item(page, t);
      lookup = u_lk.lookup_item(page, random32(), 1'b0, t + k);
      wait_item(item);
      wait_quiet(600);
      check_timing($sformatf("finding 4 lookup %0d", k), lookup.accept_edge, item.first_edge + k);
      drain_everything();
    end

    // 5: two write-throughs to one line back to back, then a lookup of it
    page = random_page();
    line = random32();
    item = u_ev.page_item(page);
    wait_item(item);
    wait_quiet(300);
    t = edge_count + 20;
    write = u_ev.write_item(page, line, {random32(), random32()}, t);
    second = u_ev.write_item(page, line, {random32(), random32()}, t + 1);
    lookup = u_lk.lookup_item(page, line, 1'b0, t + 2);
    absorbed_before = model.absorbed_count;
    wait_quiet(600);
    check_timing("finding 5 second write-through", second.first_edge, write.first_edge + 1);
    check_timing("finding 5 lookup", lookup.accept_edge, second.first_edge + 1);
    if (model.absorbed_count != absorbed_before + 2) check_fail("finding 5: the two write-throughs were not both absorbed");

    // 6: write-through, overwrite at once, and a write-through after its last beat
    write = u_ev.write_item(page, 0, {random32(), random32()});
    item = u_ev.page_item(page);
    second = u_ev.write_item(page, 0, {random32(), random32()});
    lookup = u_lk.lookup_item(page, 0, 1'b0);
    wait_item(second);
    wait_quiet(600);
    check_timing("finding 6 overwrite", item.first_edge, write.first_edge + 1);
    check_timing("finding 6 last write-through", second.first_edge, item.last_edge + 1);
    drain_everything();

    // 7: lookups with beat 0 and in the cycle after, then an overwrite right after the last beat
    page = random_page();
    t = edge_count + 20;
    item = u_ev.page_item(page, t);
    lookup = u_lk.lookup_item(page, 0, 1'b0, t);
    next = u_lk.lookup_item(page, 0, 1'b0, t + 1);
    second = u_ev.page_item(page);
    wait_item(second, 2000);
    wait_quiet(600);
    check_timing("finding 7 first lookup", lookup.accept_edge, item.first_edge);
    check_timing("finding 7 second lookup", next.accept_edge, item.first_edge + 1);
    check_timing("finding 7 overwrite", second.first_edge, item.last_edge + 1);
    drain_everything();
  endtask

  // RESETS
  task automatic traffic(bit on);
    u_ev.random_on = on;
    u_lk.random_on = on;
  endtask

  task automatic stop_traffic();
    traffic(1'b0);
    wait_quiet(3000);
  endtask

  task automatic staged_pages(output bit [27:0] pages [$]);
    foreach (model.newest[page]) begin
      if (pages.size() < 16) pages.push_back(page);
    end
  endtask

  // After a core reset the sweep may still be running: poll until core-side registers answer
  task automatic wait_core_registers();
    logic [31:0] data;
    int outcome;
    for (int i = 0; i < 200; i++) begin
      u_ahb.read(REG_STATUS, data, outcome);
      if (outcome == OKAY && data[0] == 1'b0) return;
    end
    check_fail("STATUS.CORE_RESET did not clear after a core reset");
  endtask

  task automatic check_flushed_flag(string what);
    reg_expect(REG_STATUS, 32'h4, 32'h4, {"FIFO_FLUSHED after ", what});
    wr(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS, 32'h4, 32'h0, "FIFO_FLUSHED cleared by writing 1");
  endtask

  task automatic test_reset();
    bit [27:0] earlier [$];
    logic [15:0] address;
    logic [31:0] expected;
    int served;
    int dropped;
    logic [31:0] data;
    logic [31:0] released;
    int outcome;
    int t;
    longint beats_before;
    esu_ev_item item;
    firmware_start(8'h41);
    wr(REG_IRQ_ENABLE, 32'h3);

    // core reset alone in mid-traffic, valid held through it, then no stale hit
    traffic(1'b1);
    cycles(1500);
    staged_pages(earlier);
    @(posedge clk);
    #((1 + random_below(899)) * 1ps);
    core_reset(10.0 + random_below(20));
    wait_ready();
    traffic(1'b0);
    wait_quiet(3000);
    foreach (earlier[i]) void'(u_lk.lookup_item(earlier[i], random32(), 1'b0));
    wait_quiet(600);
    wait_core_registers();
    check_flushed_flag("a core reset");
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h3, "IRQ_ENABLE kept through a core reset");
    reg_expect(REG_IDLE_TIME, 32'hFFFF, 32'h0, "IDLE_TIME cleared by a core reset");
    reg_expect(REG_FAIL_STRIPE, 32'h100, 32'h0, "FAIL_STRIPE.valid after a core reset");

    // AHB reset alone in mid-traffic: staged pages stay, hclk registers clear, core registers stay
    traffic(1'b1);
    cycles(1000);
    @(posedge hclk);
    #((1 + random_below(2399)) * 1ps);
    ahb_reset(10.0 + random_below(10));
    cycles(600);
    firmware_pause();
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h0, "IRQ_ENABLE cleared by hresetn");
    check_flushed_flag("hresetn");
    reg_expect(REG_RELEASE, 32'h7F, fw_release_value, "RELEASE kept through hresetn");
    firmware_start(8'h41);
    stop_traffic();
    drain_everything();

    // both resets together at minimum length from a random start
    traffic(1'b1);
    cycles(500 + random_below(300));
    #((1 + random_below(2499)) * 1ps);
    fork
      core_reset(10.0);
      begin
        #((1 + random_below(2999)) * 1ps);
        ahb_reset(10.0);
      end
    join
    wait_ready();
    cycles(600);
    stop_traffic();
    wait_core_registers();
    drain_everything();

    // each reset alone at minimum length
    traffic(1'b1);
    cycles(300);
    #((1 + random_below(899)) * 1ps);
    core_reset(10.0);
    wait_ready();
    cycles(300);
    #((1 + random_below(2499)) * 1ps);
    ahb_reset(10.0);
    cycles(400);
    stop_traffic();
    wait_core_registers();
    drain_everything();

    // core reset while drain beats leave the port
    // The reset comes 0 to 3 cycles after dr_valid rises. Credits are then withheld until the unit
    // has sent the 16 it holds after the reset, and every later beat goes through the scoreboard.
    traffic(1'b1);
    for (int round = 0; round < 4; round++) begin
      t = 0;
      while (!dr_valid && t < 3000) begin
        @(negedge clk);
        t++;
      end
      if (!dr_valid) check_fail("testbench: no drain beat within 3000 cycles");
      cycles(random_below(4));
      #((1 + random_below(899)) * 1ps);
      core_reset(10.0 + random_below(10));
      u_flash.credit_hold = 1'b1;
      beats_before = u_flash.beats;
      wait_ready();
      t = 0;
      while (u_flash.beats < beats_before + DRAIN_CREDITS && t < 3000) begin
        @(negedge clk);
        t++;
      end
      cycles(40);
      if (u_flash.beats != beats_before + DRAIN_CREDITS) begin
        check_fail($sformatf("%0d drain beats sent after a core reset with credits withheld, expected %0d",
                             u_flash.beats - beats_before, DRAIN_CREDITS));
      end
      u_flash.credit_hold = 1'b0;
    end
    cycles(600);
    stop_traffic();
    wait_core_registers();
    drain_everything();

    // core reset in each cycle of a core-side register read, and of a directory read
    firmware_pause();
    for (int k = 0; k < 14; k++) begin
      wr(REG_IDLE_TIME, 32'hF000 + k);
      model.idle_time = 0;
      fork
        u_ahb.read((k < 10) ? REG_IDLE_TIME : (REG_DIR | 16'h8), data, outcome);
        begin
          @(posedge hclk);
          #(k * 1.6ns);
          core_reset(10.0);
        end
      join
      if (outcome == CUT) check_fail("core-side read cut although hresetn stayed high");
      if (k < 10 && outcome == OKAY && data != 32'hF000 + k) begin
        check_fail($sformatf("IDLE_TIME read across a core reset returned %08h with OKAY", data));
      end
      wait_ready();
      wait_core_registers();
      reg_expect(REG_IDLE_TIME, 32'hFFFF, 32'h0, "IDLE_TIME after a core reset");
    end

    // AHB reset in each cycle of a core-side write, then the core side still answers
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          u_ahb.write(REG_IDLE_TIME, 32'h100 + k, outcome);
        end
        begin
          @(posedge hclk);
          #(k * 1.25ns + 0.1ns);
          ahb_reset(10.0);
        end
      join
      @(posedge hclk);
      reg_read(REG_IDLE_TIME, data);
      if (data[15:0] != 16'h100 + k && data[15:0] != 16'h0) begin
        check_fail($sformatf("IDLE_TIME reads %04h after a write cut by hresetn", data[15:0]));
      end
      wr(REG_IDLE_TIME, 32'h0);
      reg_expect(REG_IDLE_TIME, 32'hFFFF, 32'h0, "IDLE_TIME written after hresetn");
    end

    // AHB reset in each cycle of a directory read, then the directory still answers
    for (int k = 0; k < 10; k++) begin
      fork
        u_ahb.read(REG_DIR | 16'h8, data, outcome);
        begin
          @(posedge hclk);
          #(k * 1.25ns + 0.1ns);
          ahb_reset(10.0);
        end
      join
      @(posedge hclk);
      reg_read(REG_DIR | 16'h8, data);
    end
    check_flushed_flag("hresetn during directory reads");

    // AHB reset just after an address phase, with hready from another slave inserting wait states
    u_ahb.other_busy_pct = 50;
    for (int k = 0; k < 4; k++) begin
      fork
        begin
          do @(posedge hclk); while (!(hsel && htrans[1] && hready));
          #0.05ns;
          ahb_reset(10.0);
        end
        u_ahb.read((k % 2 == 0) ? REG_ID : REG_IDLE_TIME, data, outcome);
      join
      repeat (8) @(posedge hclk);
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after hresetn cut a transfer");
    end

    // transfers taken while hresetn is low, on a bus whose hready comes from another slave
    // The master stays out of the reset and waits for the slave to end each data phase. The address
    // phase is offered from each hclk edge of a minimum-length reset and of its release, and hclk is
    // moved by an eighth of the core period between passes to sweep the phase of the crossing.
    set_idle_time(16'h5A5A);
    u_ahb.shares_reset = 1'b0;
    served = 0;
    dropped = 0;
    for (int pass = 0; pass < 8; pass++) begin
      for (int offered = 1; offered <= 6; offered++) begin
        for (int core_side = 0; core_side < 2; core_side++) begin
          address = core_side ? REG_IDLE_TIME : REG_ID;
          expected = core_side ? 32'h5A5A : ID_VALUE;
          @(posedge hclk);
          #((100 + random_below(1000)) * 1ps);
          fork
            ahb_reset(10.0);
            begin
              repeat (offered - 1) @(posedge hclk);
              u_ahb.read(address, data, outcome);
            end
          join

          // A read taken while hresetn is low may be dropped, and its data is then undefined.
          if (outcome != OKAY) begin
            check_fail($sformatf("read of %04h offered at hclk edge %0d of hresetn: outcome %0d, expected OKAY", address, offered, outcome));
          end else if (data == expected) begin
            served++;
          end else if (!u_ahb.last_taken_in_reset) begin
            check_fail($sformatf("read of %04h taken just after hresetn rose returned %08h, expected %08h", address, data, expected));
          end else begin
            dropped++;
          end
          reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a transfer taken in hresetn");
        end
      end
      hclk_delay_ps = (clk_high_ps + clk_low_ps) / 8;
      repeat (2) @(posedge hclk);
    end
    $display("esu_tb: reads offered around hresetn: %0d served, %0d dropped by the reset", served, dropped);
    u_ahb.shares_reset = 1'b1;
    set_idle_time(0);
    u_ahb.other_busy_pct = 0;
    check_flushed_flag("hresetn with wait states from another slave");

    // With test_mode high the reset synchronizers pass both resets straight through, and the unit
    // still clears and comes back.
    test_mode = 1'b1;
    fork
      core_reset(10.0);
      ahb_reset(10.0);
    join
    t = 0;
    while (!(ev_ready && lk_ready) && t < 3000) begin
      @(negedge clk);
      t++;
    end
    if (t >= 3000) check_fail("ev_ready and lk_ready did not rise after resets in test_mode");
    test_mode = 1'b0;
    wait_core_registers();
    check_flushed_flag("resets in test_mode");
    firmware_start(8'h41);
    traffic(1'b1);
    cycles(600);
    stop_traffic();
    drain_everything();

    // resets asserted just after an edge with valid high
    firmware_pause();
    item = u_ev.page_item(random_page());
    void'(u_lk.lookup_item(random_page(), 0, 1'b0));
    void'(u_lk.lookup_item(random_page(), 0, 1'b0));
    do @(negedge clk); while (!(ev_valid && ev_ready && lk_valid));
    @(posedge clk);
    #0.05ns;
    off_edge();
    rst_n = 1'b0;
    firmware_core_reset();
    #12ns;

    // first AHB write after hresetn, with hready from another slave high
    fork
      begin
        do @(posedge hclk); while (!(hsel && htrans[1] && hready));
        #0.05ns;
        off_edge();
        hresetn = 1'b0;
        #10ns;
        off_edge();
        hresetn = 1'b1;
      end
      u_ahb.read(REG_ID, data, outcome);
    join
    u_ahb.transfer(1'b1, REG_IRQ_ENABLE, 32'h5, 3'd2, data, outcome, 1'b1);
    if (outcome != OKAY) check_fail($sformatf("AHB write in the first cycle after hresetn: outcome %0d", outcome));

    // core valid inputs held high as rst_n rises; a core-side write in the same cycle
    off_edge();
    rst_n = 1'b1;
    u_ahb.write(REG_IDLE_TIME, 32'h0, outcome);
    wait_ready();
    wait_item(item);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h5, "AHB write in the first cycle after hresetn");
    wait_core_registers();
    reg_expect(REG_IDLE_TIME, 32'hFFFF, 32'h0, "IDLE_TIME");

    // first FIFO write after hresetn is kept
    @(posedge hclk);
    #0.05ns;
    off_edge();
    hresetn = 1'b0;
    #10ns;
    off_edge();
    hresetn = 1'b1;
    u_ahb.transfer(1'b1, REG_FREE_PAGE, take_flash_page(), 3'd2, data, outcome, 1'b1);
    if (outcome != OKAY) check_fail($sformatf("FIFO write in the first cycle after hresetn: outcome %0d", outcome));
    cycles(20);
    reg_expect(REG_FREE_LEVEL, 32'hF, 32'h1, "FREE_LEVEL after a FIFO write in the first cycle after hresetn");
    firmware_start(8'h41);
    drain_everything();
    fail_stripe_over_reset();
  endtask

  // FAIL_STRIPE OVER A CORE RESET
  // A one-page stripe fails, then a core reset of at least 10 ns falls at a new phase of hclk in each
  // round. The core period does not divide the hclk period, so the clk phase moves as well.
  localparam int FAIL_RESET_ROUNDS = 6;

  task automatic fail_stripe_over_reset();
    logic [31:0] data;
    int id;
    int polls;
    firmware_start(8'h41);
    for (int round = 0; round < FAIL_RESET_ROUNDS; round++) begin
      drain_everything();
      id = model.stripe_count % STRIPE_IDS;
      u_fail.arm(id);
      one_page_stripe();
      polls = 0;
      do begin
        reg_read(REG_FAIL_STRIPE, data);
        polls++;
      end while (!data[8] && polls < 1000);
      if (data[8:0] != (9'h100 | id)) check_fail($sformatf("FAIL_STRIPE reads %08h after stripe %0d failed", data, id));
      wr(REG_IRQ_STATUS, 32'h1);
      @(posedge hclk);
      #((1 + round * 2499 / FAIL_RESET_ROUNDS) * 1ps);
      core_reset(10.0 + round * 0.9);
      wait_ready();
      wait_core_registers();
      reg_expect(REG_FAIL_STRIPE, 32'h100, 32'h0, $sformatf("FAIL_STRIPE.valid after a core reset of %0.1f ns", 10.0 + round * 0.9));
    end
    drain_everything();
  endtask

  // DRAIN FAULTS
  task automatic wait_irq(string what, int limit);
    int waited = 0;
    while (!irq && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!irq) check_fail($sformatf("irq not raised %s within %0d cycles", what, limit));
  endtask

  task automatic wait_programmed(esu_stripe stripe, int limit);
    int waited = 0;
    if (stripe == null) begin
      check_fail("testbench: no stripe to wait for");
      return;
    end
    while (!stripe.programmed && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!stripe.programmed) check_fail($sformatf("stripe %0d not programmed within %0d cycles", stripe.id, limit));
  endtask

  // BACKGROUND REGISTER READS
  // Reads one register over and over, leaving the bus to the firmware, which keeps the free-page FIFO
  // filled. STATUS is read only where every page gets a free ID, so ID_STALL must never read 1.
  bit watch_on = 1'b0;
  bit watch_busy = 1'b0;
  int watch_reads = 0;

  task automatic watch_register(logic [15:0] address);
    logic [31:0] data;
    int outcome;
    watch_busy = 1'b1;
    watch_reads = 0;
    while (watch_on) begin
      while (fw_busy) @(negedge hclk);
      u_ahb.read(address, data, outcome);
      watch_reads++;
      if (address == REG_STATUS && outcome == OKAY && data[4]) begin
        check_fail($sformatf("STATUS.ID_STALL reads 1 with %0d stripe IDs in use", model.stripe_count - fw_released));
      end
    end
    watch_busy = 1'b0;
  endtask

  task automatic start_watch(logic [15:0] address);
    watch_on = 1'b1;
    fork
      watch_register(address);
    join_none
  endtask

  task automatic stop_watch(int min_reads, string what);
    watch_on = 1'b0;
    while (watch_busy) @(posedge hclk);
    if (watch_reads < min_reads) check_fail($sformatf("testbench: %s read only %0d times", what, watch_reads));
  endtask

  task automatic one_page_stripe();
    esu_ev_item item = u_ev.page_item(random_page());
    wait_item(item);
    flush();
  endtask

  task automatic test_drain_faults();
    bit [27:0] pages [$];
    bit [27:0] more [$];
    logic [31:0] data;
    logic [31:0] alloc;
    logic [63:0] value;
    bit ok;
    esu_stripe failed;
    esu_stripe oldest;
    esu_ev_item item;
    longint stall_before;
    longint beats_before;
    int free_ids;
    int first_seq;
    firmware_start(8'hFF);
    wr(REG_IRQ_ENABLE, 32'h1);

    // program failure: stripe stays resident, firmware retries to a new flash page
    u_fail.arm(1);
    evict_pages(12, pages);
    failed = model.by_id[1];
    wait_irq("on a program failure", 4000);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.PROGRAM_FAIL");
    reg_expect(REG_FAIL_STRIPE, 32'h13F, 32'h101, "FAIL_STRIPE");
    wait_record_status(1, STATUS_FAILED);
    check_record(1, 8'hFF);
    void'(u_lk.lookup_item(pages[4], 17, 1'b0));
    void'(u_lk.lookup_item(pages[5], 0, 1'b1));
    void'(u_ev.write_item(pages[5], 2, '1));
    item = u_ev.page_item(pages[6]);
    wait_item(item);
    void'(u_lk.lookup_item(pages[6], 0, 1'b1));
    wait_quiet(600);
    wr(REG_IRQ_STATUS, 32'h1);
    cycles(10);
    if (irq) check_fail("irq still high after IRQ_STATUS.PROGRAM_FAIL was cleared");
    retry();
    wait_programmed(failed, 3000);
    wait_record_status(1, STATUS_PROGRAMMED);
    check_record(1, 8'hFF);
    evict_pages(3, more);
    drain_everything();

    // free-page FIFO empty: the drain waits and raises FIFO_EMPTY_STALL
    firmware_pause();
    wr(REG_IRQ_ENABLE, 32'h4);
    reg_read(REG_FREE_LEVEL, data);
    for (int i = 0; i <= data[3:0]; i++) one_page_stripe();
    wait_irq("on an empty free-page FIFO", 3000);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS.FIFO_EMPTY_STALL");
    wr(REG_IRQ_STATUS, 32'h4);
    firmware_start(8'hFF);
    drain_everything();

    // slow program completion: ev_ready falls, nothing is lost
    u_flash.completion_delay = 2500;
    stall_before = u_sb.evict_stall_cycles;
    u_ev.writes_max = 1;
    traffic(1'b1);
    cycles(5000);
    traffic(1'b0);
    if (u_sb.evict_stall_cycles - stall_before < 100) begin
      check_fail($sformatf("ev_ready fell for only %0d cycles with slow program completion", u_sb.evict_stall_cycles - stall_before));
    end
    u_flash.completion_delay = 512;
    drain_everything(16000);

    // firmware withholds releases: the allocator stalls and no record is overwritten
    wait_quiet(100);
    fw_release_on = 1'b0;
    while (fw_busy) @(posedge hclk);
    reg_read(REG_ALLOC_COUNT, alloc);
    free_ids = 64 - ((alloc - fw_release_value) & 32'h7F);
    set_idle_time(4);
    first_seq = model.stripe_count;
    start_watch(REG_STATUS);
    for (int i = 0; i < free_ids; i++) begin
      item = u_ev.page_item(random_page());
      wait_item(item);
      cycles(20);
    end
    stop_watch(100, "STATUS");
    oldest = model.by_id[first_seq % STRIPE_IDS];
    wait_programmed(oldest, 3000);
    wait_programmed(model.by_id[(model.stripe_count - 1) % STRIPE_IDS], 12000);
    cycles(600);
    beats_before = u_flash.beats;
    item = u_ev.page_item(random_page());
    wait_item(item);
    cycles(600);
    if (u_flash.beats != beats_before) check_fail("a stripe was sent while every stripe ID was unreleased");
    reg_expect(REG_STATUS, 32'h10, 32'h10, "STATUS.ID_STALL");
    reg_expect(REG_ALLOC_COUNT, 32'h7F, (fw_release_value + 64) & 32'h7F, "ALLOC_COUNT while stalled");
    if (oldest != null) begin
      read_record_word(oldest.id, 0, value, ok);
      if (!ok || value[27:0] != oldest.copies[0].page || !value[28]) begin
        check_fail($sformatf("directory record %0d overwritten while its ID was unreleased: word 0 is %016h", oldest.id, value));
      end
      read_record_word(oldest.id, 6, value, ok);
      if (!ok || value[31:0] != oldest.flash_page || value[33:32] != 2'd2) begin
        check_fail($sformatf("directory record %0d overwritten while its ID was unreleased: word 6 is %016h", oldest.id, value));
      end
    end
    fw_record_words = 0;
    fw_release_on = 1'b1;
    drain_everything(8000);
    set_idle_time(0);
    fw_record_words = 8'hFF;
    drain_protocol_cases();
  endtask

  // RESULTS, CREDITS AND RETRIES
  // From a core reset, so stripe ID 63 has not been taken and the unit holds its 16 credits
  task automatic drain_protocol_cases();
    core_reset(10.0);
    wait_ready();
    wait_core_registers();
    results_without_attempt();
    credits_beyond_limit();
    retry_queue();
    retry_order();
    retry_after_failure();
    retry_traffic();
  endtask

  // A result that must be ignored changes nothing at the ports or in the registers
  task automatic expect_result_ignored(string what, logic [31:0] fail_stripe);
    cycles(60);
    if (irq) check_fail($sformatf("irq raised by a result for %s", what));
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h0, $sformatf("IRQ_STATUS.PROGRAM_FAIL after a result for %s", what));
    reg_expect(REG_FAIL_STRIPE, 32'h13F, fail_stripe, $sformatf("FAIL_STRIPE after a result for %s", what));
    wr(REG_IRQ_STATUS, 32'h1);
  endtask

  // Line reads of the stripe's pages in the cycles after such a result
  task automatic lookups_after_result(bit [27:0] pages [$]);
    longint t = edge_count + 2;
    for (int k = 0; k < 16; k++) begin
      void'(u_lk.lookup_item(pages[k % pages.size()], random32(), 1'b0, t + k));
    end
  endtask

  task automatic results_without_attempt();
    bit [27:0] pages [$];
    logic [31:0] fail_stripe;
    esu_stripe stripe;
    longint beats_before;
    int waited = 0;
    wr(REG_IRQ_STATUS, 32'h7);
    wr(REG_IRQ_ENABLE, 32'h1);
    reg_read(REG_FAIL_STRIPE, fail_stripe);

    // failure for an ID not taken
    u_flash.inject_result(63, 1'b1);
    expect_result_ignored("stripe 63, not taken", fail_stripe);

    // success for a failed stripe that waits for its retry
    u_fail.arm(0);
    evict_pages(4, pages);
    stripe = model.by_id[0];
    while (!model.retry_waiting(stripe) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) check_fail("testbench: stripe 0 did not fail");
    wait_record_status(0, STATUS_FAILED);
    wr(REG_IRQ_STATUS, 32'h1);
    fail_stripe = 32'h100;
    reg_expect(REG_FAIL_STRIPE, 32'h13F, fail_stripe, "FAIL_STRIPE after the failure of stripe 0");
    u_flash.inject_result(0, 1'b0);
    lookups_after_result(pages);
    expect_result_ignored("stripe 0, which waits for its retry", fail_stripe);
    wait_quiet(600);
    check_record(0, 8'h40);
    retry();
    wait_programmed(stripe, 3000);

    // failure and success for a stripe still sending, its credits held
    u_flash.credit_hold = 1'b1;
    beats_before = u_flash.beats;
    pages.delete();
    evict_pages(4, pages);
    stripe = model.by_id[1];
    waited = 0;
    while (u_flash.beats < beats_before + DRAIN_CREDITS && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) check_fail("testbench: stripe 1 did not start");
    u_flash.inject_result(1, 1'b1);
    expect_result_ignored("stripe 1, still sending", fail_stripe);
    u_flash.inject_result(1, 1'b0);
    lookups_after_result(pages);
    expect_result_ignored("stripe 1, still sending", fail_stripe);
    wait_quiet(600);
    u_flash.credit_hold = 1'b0;
    wait_programmed(stripe, 3000);
    wait_record_status(1, STATUS_PROGRAMMED);
    check_record(1, 8'hFF);
    drain_everything();
  endtask

  // CREDITS BEYOND 16
  // dr_credit high with no beat sent, then a stripe of four pages with no credit returned
  task automatic credits_beyond_limit();
    int extra [3] = '{1, 3, 16};
    bit [27:0] pages [$];
    longint beats_before;
    foreach (extra[i]) begin
      drain_everything();
      u_flash.extra_credits = extra[i];
      cycles(extra[i] + 4);
      u_flash.credit_hold = 1'b1;
      beats_before = u_flash.beats;
      pages.delete();
      evict_pages(4, pages);
      cycles(200);
      if (u_flash.beats - beats_before != DRAIN_CREDITS) begin
        check_fail($sformatf("%0d drain beats on the credits held after %0d returned beyond 16, expected %0d",
                             u_flash.beats - beats_before, extra[i], DRAIN_CREDITS));
      end
      u_flash.credit_hold = 1'b0;
    end
    drain_everything();
  endtask

  task automatic wait_attempts(esu_stripe stripe, int attempts, int limit);
    int waited = 0;
    while (stripe.attempts < attempts && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // RETRY QUEUE
  // Sixteen one-page stripes fail one after another and all wait. Each RETRY must send the oldest
  // of them and nothing else. The RETRYs are spread over a few cycles, so each lands at a different
  // phase of the drain engine.
  task automatic retry_queue();
    esu_stripe failed [$];
    int first_id;
    int waited = 0;
    drain_everything();
    first_id = model.stripe_count % STRIPE_IDS;
    for (int i = 0; i < 16; i++) begin
      u_fail.arm((first_id + i) % STRIPE_IDS);
    end
    for (int i = 0; i < 16; i++) begin
      one_page_stripe();
      failed.push_back(model.by_id[(first_id + i) % STRIPE_IDS]);
    end
    while (!model.retry_waiting(failed[15]) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) check_fail("testbench: the sixteenth stripe did not fail");

    foreach (failed[i]) begin
      cycles(random_below(4));
      retry();
      wait_attempts(failed[i], 2, 600);
      if (failed[i].attempts != 2) begin
        check_fail($sformatf("stripe %0d, the oldest of %0d failed stripes waiting, not sent on a RETRY", failed[i].id, 16 - i));
      end
      for (int k = i + 1; k < 16; k++) begin
        if (failed[k].attempts != 1) check_fail($sformatf("stripe %0d sent on the RETRY for stripe %0d", failed[k].id, failed[i].id));
      end
    end
    drain_everything();
  endtask

  // RETRY ORDER
  // Stripe A takes slot 0 of each slice and B slot 1. A programs, so C takes slot 0 again. B then C
  // fail. The first RETRY waits with a fresh stripe for a flash page, and must take it for B alone.
  task automatic retry_order();
    bit [27:0] pages [$];
    logic [31:0] level;
    esu_stripe older;
    esu_stripe newer;
    esu_stripe fresh;
    int first_id;
    int outcome;
    int waited = 0;
    drain_everything();
    wait_core_idle();

    // nothing waits: ignored, and not kept for the failures below
    retry();
    first_id = model.stripe_count % STRIPE_IDS;
    u_fail.arm((first_id + 1) % STRIPE_IDS);
    u_fail.arm((first_id + 2) % STRIPE_IDS);
    evict_pages(8, pages);
    wait_programmed(model.by_id[first_id], 3000);
    cycles(100);
    evict_pages(4, pages);
    older = model.by_id[(first_id + 1) % STRIPE_IDS];
    newer = model.by_id[(first_id + 2) % STRIPE_IDS];
    while (!model.retry_waiting(newer) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) check_fail("testbench: the second stripe did not fail");

    // fresh stripes until one waits for a flash page
    firmware_pause();
    reg_read(REG_FREE_LEVEL, level);
    for (int i = 0; i <= level[3:0]; i++) one_page_stripe();
    fresh = model.by_id[(model.stripe_count - 1) % STRIPE_IDS];
    cycles(400);
    if (fresh.attempts != 0) check_fail("testbench: the last fresh stripe found a flash page");
    if (older.attempts != 1 || newer.attempts != 1) check_fail("a failed stripe was sent again with no RETRY for it");

    retry();
    cycles(20);
    add_flash_page(outcome);
    wait_attempts(older, 2, 600);
    if (older.attempts != 2) check_fail($sformatf("stripe %0d, the oldest failure, not sent on the first RETRY", older.id));
    if (fresh.attempts != 0) check_fail($sformatf("stripe %0d started ahead of the retry", fresh.id));
    if (newer.attempts != 1) check_fail($sformatf("stripe %0d sent on a RETRY for stripe %0d", newer.id, older.id));

    // the fresh stripe, then the second RETRY
    add_flash_page(outcome);
    wait_attempts(fresh, 1, 600);
    if (newer.attempts != 1) check_fail($sformatf("stripe %0d sent again with one RETRY written", newer.id));
    firmware_start(8'hFF);
    retry();
    wait_attempts(newer, 2, 1000);
    if (newer.attempts != 2) check_fail($sformatf("stripe %0d not sent on the second RETRY", newer.id));
    drain_everything();
  endtask

  // RETRY SOON AFTER A FAILURE
  // Two stripes succeed and a third fails in consecutive cycles, and the RETRY is written 0 to 30
  // cycles later, while the unit may still be handling the three results. A second RETRY, with
  // nothing waiting, must send nothing.
  task automatic retry_after_failure();
    bit [27:0] pages [$];
    esu_stripe failed;
    longint beats_before;
    longint failures_before;
    int first_id;
    int waited;
    for (int delay = 0; delay <= 30; delay += 6) begin
      drain_everything();
      first_id = model.stripe_count % STRIPE_IDS;
      u_fail.arm((first_id + 2) % STRIPE_IDS);
      u_flash.completion_hold = 1'b1;
      pages.delete();
      evict_pages(12, pages);
      failed = model.by_id[(first_id + 2) % STRIPE_IDS];
      waited = 0;
      while (u_flash.due.size() < 3 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (u_flash.due.size() < 3) check_fail($sformatf("%0d of three stripes sent", u_flash.due.size()));
      firmware_pause();
      failures_before = u_flash.failures;
      u_flash.release_completions();
      waited = 0;
      while (u_flash.failures == failures_before && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      cycles(1 + delay);
      retry();
      firmware_start(8'hFF);
      wait_attempts(failed, 2, 1000);
      if (failed.attempts != 2) begin
        check_fail($sformatf("stripe %0d not sent again on a RETRY written %0d cycles after its failure", failed.id, delay));
      end
      wait_programmed(failed, 3000);
      beats_before = u_flash.beats;
      retry();
      cycles(400);
      if (u_flash.beats != beats_before) begin
        check_fail($sformatf("%0d drain beats after a RETRY with no failed stripe waiting", u_flash.beats - beats_before));
      end
    end
  endtask

  // RETRIES IN TRAFFIC
  // About a third of the attempts fail, results come 30 to 1,500 cycles after dr_last in any order,
  // and the firmware writes one RETRY for each failure as soon as it sees it.
  task automatic retry_traffic();
    drain_everything();
    u_flash.completion_delay = 30;
    u_flash.completion_spread = 1470;
    u_flash.fail_pct = 33;
    fw_retries = model.failures_reported;
    fw_retry_on = 1'b1;
    fw_period = 4;
    u_ev.writes_max = 1;
    traffic(1'b1);
    cycles(6000);
    traffic(1'b0);
    wait_quiet(3000);
    u_flash.fail_pct = 0;
    drain_everything(16000);
    $display("esu_tb: %0d failures reported and %0d stripes sent again in traffic", model.failures_reported, model.retries_sent);
    if (model.retries_sent == 0) check_fail("testbench: no stripe was sent again in traffic");
    fw_retry_on = 1'b0;
    fw_period = 24;
    u_flash.completion_delay = 512;
    u_flash.completion_spread = 0;
  endtask

  // PARTIAL STRIPES
  task automatic test_partial();
    bit [27:0] pages [$];
    esu_ev_item item;
    longint beats_before;
    longint at;
    firmware_start(8'hFF);

    // the idle timer closes stripes of one and two pages
    set_idle_time(60);
    evict_pages(1, pages);
    cycles(150);
    void'(u_ev.write_item(pages[0], 4, '1));
    evict_pages(2, pages);
    cycles(150);
    drain_everything();

    // flush closes a stripe of three pages, and does nothing with no page open
    set_idle_time(0);
    evict_pages(3, pages);
    flush();
    drain_everything();
    beats_before = u_flash.beats;
    flush();
    cycles(200);
    if (u_flash.beats != beats_before) check_fail("a flush with no page open sent a stripe");

    // more than eight partial stripes resident at once
    u_flash.completion_delay = 3000;
    set_idle_time(6);
    pages.delete();
    for (int i = 0; i < 12; i++) begin
      item = u_ev.page_item(random_page());
      pages.push_back(item.page);
      wait_item(item);
      cycles(20);
    end
    foreach (pages[i]) void'(u_lk.lookup_item(pages[i], random32(), i % 2));
    wait_quiet(2000);
    u_flash.completion_delay = 512;
    if (model.max_live_stripes <= 8) check_fail($sformatf("only %0d partial stripes were resident at once", model.max_live_stripes));
    $display("esu_tb: %0d stripes resident at once", model.max_live_stripes);
    drain_everything(12000);

    // sparse evictions: gaps either well inside or well past the idle time
    set_idle_time(40);
    for (int i = 0; i < 16; i++) begin
      at = edge_count + ((random_below(2) == 0) ? random_below(8) : 80 + random_below(60));
      item = u_ev.page_item(random_page(), at);
      wait_item(item);
      if (random_below(2) == 0) void'(u_ev.write_item(item.page, random32(), {random32(), random32()}));
      void'(u_lk.lookup_item(item.page, 0, 1'b1));
    end
    wait_quiet(1000);
    cycles(100);
    set_idle_time(0);
    drain_everything();

    // directory reads over and over while pages drain, so they meet the CRC writes
    start_watch(REG_DIR | 16'h20);
    merge_seal_traffic(16);
    stop_watch(40, "the directory");
  endtask

  // AHB-LITE
  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    int outcome;
    u_ahb.transfer(write, address, 32'hFFFF_FFFF, size, data, outcome);
    if (outcome != ERROR) check_fail($sformatf("%s: outcome %0d, expected ERROR", what, outcome));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] stored;
    logic [31:0] pair_data;
    int pair_outcome;
    logic [15:0] first_address;
    logic [15:0] second_address;
    logic [15:0] unmapped [$] = '{16'h03C, 16'h040, 16'h0FC, 16'h100, 16'h800, 16'h0FFC, 16'h2000, 16'hFFFC};
    logic [15:0] hclk_side [$] = '{REG_ID, REG_STATUS, REG_FREE_LEVEL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_FAIL_STRIPE, REG_BIST_STATUS};
    logic [15:0] core_side [$] = '{REG_CTRL, REG_IDLE_TIME, REG_RELEASE, REG_ALLOC_COUNT, REG_DIR};
    int outcome;
    bit [27:0] pages [$];

    // identification, read-only and write-only registers
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    wr(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads 0");
    reg_expect(REG_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL reads 0");
    reg_expect(REG_STATUS, 32'h1B, 32'h02, "STATUS when idle");
    reg_expect(REG_FREE_LEVEL, 32'hF, 32'h0, "FREE_LEVEL after reset");
    reg_expect(REG_ALLOC_COUNT, 32'h7F, 32'h0, "ALLOC_COUNT after reset");
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after reset");
    reg_expect(REG_FAIL_STRIPE, 32'h100, 32'h0, "FAIL_STRIPE after reset");
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h0, "BIST_STATUS after reset");
    reg_expect(REG_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL0 after reset");
    reg_expect(REG_BIST_FAIL1, 32'h3F, 32'h0, "BIST_FAIL1 after reset");
    wr(REG_FREE_LEVEL, 32'h5);
    reg_expect(REG_FREE_LEVEL, 32'hF, 32'h0, "FREE_LEVEL after a write");

    // wait states: exactly one on the hclk side for the registered address, 1 to 16 through the core crossing
    foreach (hclk_side[i]) begin
      reg_read(hclk_side[i], data);
      if (u_ahb.last_waits != 1) check_fail($sformatf("read of %04h took %0d wait states, expected 1", hclk_side[i], u_ahb.last_waits));
    end
    foreach (core_side[i]) begin
      reg_read(core_side[i], data);
      if (u_ahb.last_waits < 1 || u_ahb.last_waits > 16) check_fail($sformatf("read of %04h took %0d wait states", core_side[i], u_ahb.last_waits));
    end
    wr(REG_IRQ_ENABLE, 32'h0);
    if (u_ahb.last_waits != 1) check_fail($sformatf("write of IRQ_ENABLE took %0d wait states, expected 1", u_ahb.last_waits));
    wr(REG_IDLE_TIME, 32'h0);
    if (u_ahb.last_waits < 1 || u_ahb.last_waits > 16) check_fail($sformatf("write of IDLE_TIME took %0d wait states", u_ahb.last_waits));

    // read-write registers
    wr(REG_IDLE_TIME, 32'hFFFF_ABCD);
    reg_expect(REG_IDLE_TIME, 32'hFFFF, 32'hABCD, "IDLE_TIME");
    wr(REG_IDLE_TIME, 32'h0);
    reg_expect(REG_IDLE_TIME, 32'hFFFF, 32'h0, "IDLE_TIME");
    wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE");
    wr(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h0, "IRQ_ENABLE");
    wr(REG_RELEASE, 32'h3F);
    reg_expect(REG_RELEASE, 32'h7F, 32'h3F, "RELEASE");
    wr(REG_RELEASE, 32'h0);
    reg_expect(REG_RELEASE, 32'h7F, 32'h0, "RELEASE");
    check_flushed_flag("power-on reset");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      wr(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped %04h", unmapped[i]));
    end

    // ERROR for anything but aligned word accesses
    expect_error(1'b0, REG_ID, 3'd0, "byte read");
    expect_error(1'b1, REG_IRQ_ENABLE, 3'd1, "halfword write");
    expect_error(1'b0, REG_IDLE_TIME, 3'd3, "doubleword read");
    expect_error(1'b0, 16'h0002, 3'd2, "unaligned read");
    expect_error(1'b1, 16'h0025, 3'd2, "unaligned write");
    expect_error(1'b1, 16'h1001, 3'd2, "unaligned directory read");
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h0, "IRQ_ENABLE after refused writes");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after ERROR responses");

    // wait states from another slave while the address phase waits
    u_ahb.other_busy_pct = 50;
    for (int i = 0; i < 8; i++) begin
      wr(REG_IRQ_ENABLE, i);
      reg_expect(REG_IRQ_ENABLE, 32'h7, i, "IRQ_ENABLE with wait states");
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID with wait states");
    end
    u_ahb.other_busy_pct = 0;

    // pipelined pairs: each second address phase is taken at the edge that ends the first transfer
    for (int i = 0; i < 4; i++) begin
      first_address = (i < 2) ? REG_IDLE_TIME : REG_IRQ_ENABLE;
      second_address = (i % 2 == 0) ? REG_IDLE_TIME : REG_ID;
      u_ahb.transfer_pair(1'b1, first_address, 32'h40 + i, 1'b0, second_address, 32'h0, data, outcome, pair_data, pair_outcome);
      if (outcome != OKAY || pair_outcome != OKAY) begin
        check_fail($sformatf("pipelined pair %0d: outcomes %0d and %0d", i, outcome, pair_outcome));
      end else if (second_address == REG_ID && pair_data != ID_VALUE) begin
        check_fail($sformatf("pipelined pair %0d: ID reads %08h", i, pair_data));
      end else if (second_address == first_address && pair_data[15:0] != 16'h40 + i) begin
        check_fail($sformatf("pipelined pair %0d: IDLE_TIME reads %04h after the write before it", i, pair_data[15:0]));
      end
      u_ahb.transfer_pair(1'b0, REG_IDLE_TIME, 32'h0, 1'b0, REG_RELEASE, 32'h0, data, outcome, pair_data, pair_outcome);
      if (outcome != OKAY || pair_outcome != OKAY || data[15:0] != ((i < 2) ? 16'h40 + i : 16'h41) || pair_data[6:0] != 7'h0) begin
        check_fail($sformatf("pipelined core-side reads %0d: outcomes %0d and %0d, IDLE_TIME %04h, RELEASE %02h",
                             i, outcome, pair_outcome, data[15:0], pair_data[6:0]));
      end
    end
    wr(REG_IDLE_TIME, 32'h0);
    wr(REG_IRQ_ENABLE, 32'h0);

    // writes to read-only core-side registers are ignored
    reg_read(REG_DIR | 16'h8, stored);
    wr(REG_ALLOC_COUNT, 32'h55);
    wr(REG_DIR | 16'h8, ~stored);
    reg_expect(REG_ALLOC_COUNT, 32'h7F, 32'h0, "ALLOC_COUNT after a write");
    reg_expect(REG_DIR | 16'h8, 32'hFFFF_FFFF, stored, "directory word after a write");

    // irq from FIFO_EMPTY_STALL with the FIFO empty
    wr(REG_IRQ_ENABLE, 32'h4);
    evict_pages(4, pages);
    wait_irq("on an empty free-page FIFO", 2000);

    // IRQ_STATUS is cleared only by a write of 1 to IRQ_STATUS (Interface, "Registers"). None of the
    // accesses below may clear FIFO_EMPTY_STALL. The slave registers hwdata at every hclk edge, and the
    // master leaves the last write's data on hwdata until its next data phase, so reads are checked both
    // right after a write of all 1s and after a write of 0 to an unmapped offset, which leaves hwdata at 0
    // and tests the access before it alone.
    wr(16'h03C, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS read after a write of all 1s to an unmapped offset");
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS read again");
    wr(16'h03C, 32'hFFFF_FFFF);
    reg_read(REG_DIR | 16'h20, data);
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS after a directory read at offset 0x20 of its stripe");
    wr(REG_IRQ_ENABLE, 32'h7);
    cycles(10);
    if (!irq) check_fail("irq dropped by a write of 7 to IRQ_ENABLE");
    wr(16'h03C, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS after a write of 7 to IRQ_ENABLE");
    wr(REG_STATUS, 32'h7);
    wr(16'h03C, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS after a write of 7 to STATUS");
    reg_expect(REG_STATUS, 32'h4, 32'h0, "FIFO_FLUSHED after a write of 1 with the flag clear");
    cycles(10);
    if (!irq) check_fail("irq dropped by accesses that do not write IRQ_STATUS");

    wr(REG_IRQ_ENABLE, 32'h0);
    cycles(10);
    if (irq) check_fail("irq high with IRQ_ENABLE clear");
    wr(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS cleared");

    // FIFO full: eight entries, then ERROR
    for (int i = 0; i < 8; i++) begin
      wr(REG_FREE_PAGE, take_flash_page());
    end
    cycles(40);
    reg_read(REG_FREE_LEVEL, data);
    if (data[3:0] != 8 && data[3:0] != 7) check_fail($sformatf("FREE_LEVEL reads %0d after eight writes", data[3:0]));
    if (data[3:0] == 7) wr(REG_FREE_PAGE, take_flash_page());
    add_flash_page(outcome);
    if (outcome != ERROR) check_fail($sformatf("write to a full free-page FIFO: outcome %0d, expected ERROR", outcome));

    // directory window, read by the firmware before each release
    firmware_start(8'hFF);
    evict_pages(4, pages);
    drain_everything();
    cycles(200);
    check_record(0, 8'hFF);
    check_record(1, 8'hFF);
    reg_expect(REG_STATUS, 32'h1B, 32'h02, "STATUS idle after the drain");
  endtask

  // MEMORY BIST
  bit bist_hold_check = 1'b0;

  always @(posedge clk) begin
    if (bist_hold_check && rst_n && (ev_ready || lk_ready || dr_valid || lk_rsp_valid || lk_rd_valid || ev_rsp_valid)) begin
      check_fail("a functional port is active while BIST holds the core");
    end
  end

  // March C- makes 10 accesses at each of the 256 addresses, and nothing else reaches a macro while
  // BIST holds the core, so every one of the 38 macros counts exactly this many enabled cycles.
  localparam int MACRO_COUNT = 38;
  localparam int BIST_ACCESSES = 2560;

  task automatic run_bist(output logic [31:0] status);
    logic [31:0] data;
    bit busy_seen = 1'b0;
    firmware_pause();
    fakeram_access_pkg::start();
    wr(REG_BIST_CTRL, 32'h1);
    cycles(2);
    bist_hold_check = 1'b1;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_BIST_STATUS, status);
      if (status[0]) busy_seen = 1'b1;
      if (status[1]) break;
      cycles(20);
    end
    if (!status[1]) check_fail("BIST did not finish");
    if (!busy_seen) check_fail("BIST_STATUS.BUSY never seen while BIST ran");
    fakeram_access_pkg::stop();
    cycles(2);
    if (fakeram_access_pkg::reported != MACRO_COUNT || fakeram_access_pkg::fewest != BIST_ACCESSES
        || fakeram_access_pkg::most != BIST_ACCESSES) begin
      check_fail($sformatf("%0d macros counted %0d to %0d accesses over the BIST run, expected %0d each for %0d macros",
                           fakeram_access_pkg::reported, fakeram_access_pkg::fewest, fakeram_access_pkg::most,
                           BIST_ACCESSES, MACRO_COUNT));
    end
    reg_read(REG_STATUS, data);
    if (data[3]) check_fail("STATUS.BIST_BUSY still set after BIST finished");
  endtask

  task automatic end_bist();
    logic [31:0] status;
    cycles(50);
    reg_read(REG_BIST_STATUS, status);
    bist_hold_check = 1'b0;
    core_reset(10.0);
    wait_ready();
    wait_core_registers();
    reg_expect(REG_BIST_STATUS, 32'hF, status, "BIST results kept through the core reset");
    set_idle_time(0);
  endtask

  task automatic test_bist();
    bit [27:0] pages [$];
    logic [31:0] status;
    firmware_start(8'hFF);
    wr(REG_IRQ_ENABLE, 32'h2);

    // refused while pages are staged, and traffic goes on
    evict_pages(2, pages);
    wr(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'h9, 32'h8, "BIST refused while pages are staged");
    foreach (pages[i]) void'(u_lk.lookup_item(pages[i], 0, 1'b1));
    wait_quiet(600);
    drain_everything();
    cycles(100);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.CORE_IDLE");

    // accepted from idle: ports held off until the next core reset, a lookup offered meanwhile waits
    run_bist(status);
    void'(u_lk.lookup_item(random_page(), 0, 1'b0));
    if (status[3:2] != 2'b01) check_fail($sformatf("BIST_STATUS %08h, expected PASS", status));
    reg_expect(REG_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL0");
    reg_expect(REG_BIST_FAIL1, 32'h3F, 32'h0, "BIST_FAIL1");
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.BIST_DONE");
    if (!irq) check_fail("irq low with BIST_DONE enabled");
    wr(REG_IRQ_STATUS, 32'h2);
    end_bist();

    // functional again after the reset
    firmware_start(8'h41);
    traffic(1'b1);
    cycles(1500);
    stop_traffic();
    drain_everything();
    bist_status_runs();
    bist_ahb_resets();
    bist_starts_over_run_end();
  endtask

  // BIST STATUS OVER RUNS AND CORE RESETS
  // Each run is started after a finished one, the first, fourth and fifth also after a core reset. The
  // status is polled back to back over the run's end. The polls start one hclk cycle later in each
  // run, so the end meets them at every phase, and the first read with BUSY 0 must hold the result.
  localparam int BIST_POLL_LIMIT = 2000;

  task automatic bist_checked_run(string what, int poll_delay);
    logic [31:0] data;
    int outcome;
    int polls = 0;
    wr(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h1, {"BIST_STATUS after a start ", what});
    bist_hold_check = 1'b1;
    cycles(100);
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h1, {"BIST_STATUS 100 cycles after a start ", what});
    u_ahb.read(REG_DIR | 16'h48, data, outcome);
    if (outcome != ERROR) check_fail($sformatf("directory read while BIST runs %s: outcome %0d, expected ERROR", what, outcome));
    cycles(200);
    reg_expect(REG_STATUS, 32'hA, 32'h8, {"STATUS.BIST_BUSY and CORE_IDLE while BIST runs ", what});

    repeat (poll_delay) @(posedge hclk);
    do begin
      reg_read(REG_BIST_STATUS, data);
      polls++;
    end while (data[0] && polls < BIST_POLL_LIMIT);
    if (data[0]) begin
      check_fail($sformatf("BIST did not finish %s", what));
    end else if (data[3:0] != 4'h6) begin
      check_fail($sformatf("BIST_STATUS reads %08h at the first read with BUSY 0 %s, expected 00000006", data, what));
    end
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h6, {"BIST_STATUS after a run ", what});
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, {"IRQ_STATUS.BIST_DONE after a run ", what});
    wr(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'hA, 32'h0, {"STATUS.BIST_BUSY and CORE_IDLE after a run ", what});
  endtask

  task automatic bist_status_runs();
    firmware_pause();
    wait_core_idle();
    for (int run = 0; run < 3; run++) begin
      bist_checked_run((run == 0) ? "(after a core reset)" : $sformatf("(run %0d back to back)", run + 1), run);
    end

    // a core reset of 10 to 15 ns straight after a finished run
    cycles(50);
    reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS.CORE_IDLE after BIST, before the core reset");
    bist_hold_check = 1'b0;
    core_reset(10.0 + random_below(5001) * 0.001);
    wait_ready();
    wait_core_registers();
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h6, "BIST results kept through a core reset");
    bist_checked_run("(straight after a core reset)", 0);

    // a run started after a core reset and stopped by the next one leaves DONE at 0
    bist_hold_check = 1'b0;
    core_reset(10.0 + random_below(5001) * 0.001);
    wait_ready();
    wait_core_registers();
    wr(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h1, "BIST_STATUS after a start that a core reset will stop");
    bist_hold_check = 1'b1;
    cycles(500);
    bist_hold_check = 1'b0;
    core_reset(10.0 + random_below(5001) * 0.001);
    wait_ready();
    wait_core_registers();
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h0, "BIST_STATUS after a core reset stopped a run");
    wait_core_idle();
    firmware_start(8'h41);
  endtask

  // BIST THROUGH AN AHB RESET
  // hresetn alone falls 50 to 2,000 cycles into a run, and its release is placed at a set phase of hclk.
  // The first read after it is offered so that its address phase is taken at the first edge with
  // hreadyout high, and reads follow back to back until the results are posted.
  localparam int HCLK_PERIOD_PS = 2500;

  longint hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  task automatic bist_over_ahb_reset(int phase_ps, bit status_first);
    logic [15:0] address = status_first ? REG_STATUS : REG_BIST_STATUS;
    string name = status_first ? "STATUS" : "BIST_STATUS";
    int delay = 50 + random_below(1951);
    int length_ps = 10000 + random_below(20001);
    int lead_ps;
    realtime edge_time;
    realtime release_time;
    longint release_edges;
    longint first_edge;
    int waited = 0;
    logic [31:0] data;
    logic [31:0] results = '0;
    int outcome;
    int reads = 0;
    int wrong = 0;
    int wrong_read = 0;
    logic [31:0] wrong_data = '0;
    logic [31:0] wrong_results = '0;
    bit wrong_now;
    bit finished = 1'b0;
    string what;

    wr(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h1, "BIST_STATUS after a start ahead of hresetn");
    bist_hold_check = 1'b1;
    cycles(delay);

    // reset released at the chosen phase
    @(posedge hclk);
    edge_time = $realtime;
    lead_ps = phase_ps - length_ps;
    while (lead_ps < 1) lead_ps += HCLK_PERIOD_PS;
    #(lead_ps * 1ps);
    ahb_reset(length_ps * 0.001);
    release_time = $realtime;
    release_edges = hclk_edges;
    what = $sformatf("(hresetn low %0.3f ns, released %0d ps after an hclk edge, %0d cycles after the start)",
                     length_ps * 0.001, longint'((release_time - edge_time) * 1000.0) % HCLK_PERIOD_PS, delay);

    // first read at the first edge with hreadyout high
    do begin
      @(negedge hclk);
      waited++;
    end while (!hreadyout && waited < 20);
    if (!hreadyout) begin
      check_fail($sformatf("hreadyout still low 20 hclk cycles after hresetn rose %s", what));
      return;
    end
    first_edge = hclk_edges + 1 - release_edges;
    u_ahb.transfer(1'b0, address, 32'h0, 3'd2, data, outcome, 1'b1);
    if (outcome != OKAY) begin
      check_fail($sformatf("%s read at hclk edge %0d after hresetn rose: outcome %0d, expected OKAY %s", name, first_edge, outcome, what));
    end

    // A STATUS read with BIST_BUSY 0 is judged by a BIST_STATUS read straight after it. DONE still 0
    // there means that the run had not ended when STATUS was read.
    forever begin
      reads++;
      if (status_first) begin
        if (!data[3]) begin
          reg_read(REG_BIST_STATUS, results);
          finished = results[1];
        end
        wrong_now = !data[3] && !finished;
      end else begin
        results = data;
        finished = data[1];
        wrong_now = data[3:0] != 4'h1 && data[3:0] != 4'h6;
      end
      if (wrong_now && wrong == 0) begin
        wrong_read = reads;
        wrong_data = data;
        wrong_results = results;
      end
      if (wrong_now) wrong++;
      if (finished || reads >= BIST_POLL_LIMIT) break;
      reg_read(address, data);
    end

    // BUSY throughout, then the results
    if (wrong > 0 && status_first) begin
      check_fail($sformatf("STATUS reads %08h at read %0d after hresetn rose, BIST_STATUS %08h after it: BIST_BUSY clear while BIST runs %s; first read at hclk edge %0d after the release, %0d of %0d reads wrong",
                           wrong_data, wrong_read, wrong_results, what, first_edge, wrong, reads));
    end else if (wrong > 0) begin
      check_fail($sformatf("BIST_STATUS reads %08h at read %0d after hresetn rose, expected BUSY while BIST runs %s; first read at hclk edge %0d after the release, %0d of %0d reads wrong",
                           wrong_data, wrong_read, what, first_edge, wrong, reads));
    end
    if (!finished) begin
      check_fail($sformatf("BIST did not finish after hresetn %s", what));
    end else if (results[3:0] != 4'h6) begin
      check_fail($sformatf("BIST_STATUS reads %08h at the end of a run through hresetn %s, expected 00000006", results, what));
    end
    reg_expect(REG_STATUS, 32'h8, 32'h0, {"STATUS.BIST_BUSY after a run through hresetn ", what});
  endtask

  task automatic bist_ahb_resets();
    int phases [6] = '{2, 2498, 2498, 2, 830, 1670};
    firmware_pause();
    wait_core_idle();
    for (int trial = 0; trial < 6; trial++) begin
      bist_over_ahb_reset(phases[trial], trial % 2 == 1);
    end
    bist_hold_check = 1'b0;
    core_reset(10.0);
    wait_ready();
    wait_core_registers();
    firmware_start(8'h41);
  endtask

  // START OVER THE END OF A RUN
  // A START that reaches the core before a run has ended is refused, and one that reaches it after the
  // end starts a new run. The sweep moves a START over the end of a run in steps shorter than a clk
  // period. Its address phase is placed at a chosen hclk edge by stretching the hclk low phase before
  // it, so every offset is hit whatever the ratio of the two clocks.
  // Offset 0 would end the START's response at the hclk edge that raises the run's irq. Each of those
  // edges follows its clk event by a set number of hclk edges, so offset 0 falls within a few clk
  // cycles of the run's end.
  localparam int START_PHASE_PS = 300;      // address phase of a run's START after a clk rising edge
  localparam int START_OFFSETS = 24;
  localparam int START_FIRST_PS = -3000;
  localparam int START_STEP_PS = 250;
  localparam int BIST_POLL_HCLK = 100;
  localparam longint NO_STOP = 64'h7FFF_FFFF_FFFF_FFFF;

  longint irq_rise_ps = 0;

  always @(posedge irq) begin
    irq_rise_ps = now_ps();
  end

  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // First hclk edge that can be placed at START_PHASE_PS after a clk rising edge
  function automatic longint aligned_edge_ps();
    longint period = clk_high_ps + clk_low_ps;
    longint earliest = now_ps() + 2 * HCLK_PERIOD_PS;
    longint count = (earliest - clk_low_ps - START_PHASE_PS + period - 1) / period;
    return clk_low_ps + START_PHASE_PS + count * period;
  endfunction

  // BIST_CTRL.START with its address phase taken at the hclk edge at edge_ps. Gives the time of the
  // hclk edge that ends the write.
  task automatic bist_start_at(longint edge_ps, output int outcome, output longint end_ps);
    logic [31:0] unused;
    @(negedge hclk);
    while (now_ps() + HCLK_PERIOD_PS / 2 + HCLK_PERIOD_PS <= edge_ps) @(negedge hclk);
    if (now_ps() + HCLK_PERIOD_PS / 2 > edge_ps) begin
      check_fail($sformatf("testbench: START for %0d ps placed %0d ps late", edge_ps, now_ps() + HCLK_PERIOD_PS / 2 - edge_ps));
    end
    hclk_delay_ps = edge_ps - (now_ps() + HCLK_PERIOD_PS / 2);
    u_ahb.transfer(1'b1, REG_BIST_CTRL, 32'h1, 3'd2, unused, outcome, 1'b1);
    end_ps = now_ps() - HCLK_PERIOD_PS / 2;
  endtask

  // Reads BIST_STATUS and STATUS in turn, BIST_POLL_HCLK hclk cycles apart, until the results post or
  // the next read could end after stop_ps. Until the results, BIST_STATUS must read running and
  // STATUS.BIST_BUSY 1. A STATUS read with BIST_BUSY 0 is judged by a BIST_STATUS read straight after
  // it, because the run may have ended in between. A START written at refuse_ps must be refused.
  task automatic bist_watch(string what, longint stop_ps, longint refuse_ps, inout logic [31:0] running,
                            output logic [31:0] results, output longint posted_ps);
    logic [31:0] data;
    int reads = 0;
    int wrong = 0;
    int wrong_read = 0;
    string wrong_text = "";
    logic [31:0] wrong_expected = '0;
    bit status_next = 1'b0;
    bit refuse_due = refuse_ps != 0;
    bit finished = 1'b0;
    string read_text;

    results = '0;
    posted_ps = 0;
    while (!finished && reads < BIST_POLL_LIMIT) begin
      reads++;
      if (refuse_due && now_ps() >= refuse_ps) begin
        wr(REG_BIST_CTRL, 32'h1);
        refuse_due = 1'b0;
        running |= 32'h8;
        reg_read(REG_BIST_STATUS, results);
        read_text = $sformatf("BIST_STATUS reads %08h after a START in mid-run", results);
      end else if (status_next) begin
        reg_read(REG_STATUS, data);
        results = running;
        read_text = $sformatf("STATUS reads %08h", data);
        if (!data[3]) begin
          reg_read(REG_BIST_STATUS, results);
          read_text = $sformatf("STATUS reads %08h, BIST_STATUS %08h after it", data, results);
        end
      end else begin
        reg_read(REG_BIST_STATUS, results);
        read_text = $sformatf("BIST_STATUS reads %08h", results);
      end
      status_next = !status_next;

      finished = results[1];
      if (finished) begin
        posted_ps = now_ps();
      end else if (results[3:0] != running[3:0]) begin
        if (wrong == 0) begin
          wrong_read = reads;
          wrong_text = read_text;
          wrong_expected = running;
        end
        wrong++;
      end

      if (!finished) begin
        if (now_ps() + (BIST_POLL_HCLK + 8) * HCLK_PERIOD_PS > stop_ps) break;
        repeat (BIST_POLL_HCLK) @(posedge hclk);
      end
    end

    if (wrong > 0) begin
      check_fail($sformatf("%s at read %0d of a run %s, expected BIST_STATUS %08h and BIST_BUSY 1 until the results post; %0d of %0d reads wrong",
                           wrong_text, wrong_read, what, wrong_expected, wrong, reads));
    end
    if (!finished && stop_ps == NO_STOP) begin
      check_fail($sformatf("BIST did not finish %s", what));
    end
  endtask

  // One trial: a run, and a START whose address phase is offset_ps after the edge at which its
  // response would end together with the run's irq
  task automatic bist_start_over_end(int trial, int offset_ps, longint run_ps, output bit accepted, output bit failed);
    string what = $sformatf("(trial %0d, offset %0d ps)", trial, offset_ps);
    int errors_before = errors;
    logic [31:0] data;
    logic [31:0] running = 32'h1;
    logic [31:0] results;
    longint start_ps;
    longint end_ps;
    longint target_ps;
    longint posted_ps;
    int outcome;

    accepted = 1'b0;

    // a run from a finished one
    start_ps = aligned_edge_ps();
    bist_start_at(start_ps, outcome, end_ps);
    reg_read(REG_BIST_STATUS, data);
    if (outcome != OKAY || data[3:0] != 4'h1) begin
      check_fail($sformatf("START after a finished run %s: outcome %0d, BIST_STATUS %08h, expected OKAY and 00000001", what, outcome, data));
      failed = 1'b1;
      return;
    end
    target_ps = start_ps + run_ps + offset_ps;
    bist_watch({"before the START over its end ", what}, target_ps - 4 * HCLK_PERIOD_PS, 0, running, results, posted_ps);
    if (posted_ps != 0) begin
      if (results[3:0] != 4'h6) check_fail($sformatf("BIST_STATUS reads %08h at the end of a run %s, expected 00000006", results, what));
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, {"IRQ_STATUS.BIST_DONE at the end of a run ", what});
      wr(REG_IRQ_STATUS, 32'h2);
    end

    // START over the end
    bist_start_at(target_ps, outcome, end_ps);
    reg_read(REG_BIST_STATUS, data);
    if (outcome != OKAY) begin
      check_fail($sformatf("START over the end of a run %s: outcome %0d, expected OKAY", what, outcome));
    end
    accepted = !data[3];
    if (accepted) begin
      if (data[3:0] != 4'h1) begin
        check_fail($sformatf("BIST_STATUS reads %08h right after an accepted START %s, expected 00000001", data, what));
      end
      if (posted_ps == 0) begin
        reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, {"IRQ_STATUS.BIST_DONE from the run before an accepted START ", what});
        wr(REG_IRQ_STATUS, 32'h2);
      end
      bist_watch({"started over the end of a run ", what}, NO_STOP, end_ps + run_ps / 2, running, results, posted_ps);
      if (posted_ps != 0 && posted_ps < end_ps + run_ps - 50_000) begin
        check_fail($sformatf("results posted %0d ps after an accepted START %s, a whole run takes %0d ps", posted_ps - end_ps, what, run_ps));
      end
    end else begin
      if (data[3:0] != 4'h9 && data[3:0] != 4'hE) begin
        check_fail($sformatf("BIST_STATUS reads %08h right after a refused START %s, expected 00000009 or 0000000E", data, what));
      end
      running = 32'h9;
      results = data;
      if (!data[1]) bist_watch({"after a refused START ", what}, NO_STOP, 0, running, results, posted_ps);
    end

    // results, then the state every trial starts from
    if (results[1] && results[3:0] != 4'hE) begin
      check_fail($sformatf("BIST_STATUS reads %08h at the end of a run %s, expected 0000000E", results, what));
    end
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, {"IRQ_STATUS.BIST_DONE at the end of a run ", what});
    wr(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h8, 32'h0, {"STATUS.BIST_BUSY at the end of a run ", what});
    failed = errors != errors_before;
  endtask

  task automatic bist_starts_over_run_end();
    logic [31:0] running = 32'h1;
    logic [31:0] results;
    longint start_ps;
    longint end_ps;
    longint posted_ps;
    longint run_ps;
    int outcome;
    int offset_ps;
    bit accepted;
    bit failed;
    int accepted_count = 0;
    int failed_count = 0;

    firmware_pause();
    wait_core_idle();
    wr(REG_IRQ_ENABLE, 32'h2);
    wr(REG_IRQ_STATUS, 32'h2);

    // first run, which gives the span from a START's response to the run's irq
    start_ps = aligned_edge_ps();
    bist_start_at(start_ps, outcome, end_ps);
    reg_expect(REG_BIST_STATUS, 32'hF, 32'h1, "BIST_STATUS after the first START of the sweep");
    bist_hold_check = 1'b1;
    bist_watch("(first of the sweep)", NO_STOP, 0, running, results, posted_ps);
    if (results[3:0] != 4'h6) check_fail($sformatf("BIST_STATUS reads %08h at the end of the first run of the sweep, expected 00000006", results));
    if (!irq || irq_rise_ps <= end_ps) check_fail("irq not raised at the end of the first run of the sweep");
    run_ps = irq_rise_ps - end_ps;
    wr(REG_IRQ_STATUS, 32'h2);

    for (int trial = 0; trial < START_OFFSETS; trial++) begin
      offset_ps = START_FIRST_PS + trial * START_STEP_PS;
      bist_start_over_end(trial, offset_ps, run_ps, accepted, failed);
      accepted_count += accepted;
      failed_count += failed;
    end
    $display("esu_tb: START over the end of a run: %0d trials, %0d accepted, %0d refused, %0d failed; %0d ps from response to irq",
             START_OFFSETS, accepted_count, START_OFFSETS - accepted_count, failed_count, run_ps);

    bist_hold_check = 1'b0;
    core_reset(10.0);
    wait_ready();
    wait_core_registers();
    firmware_start(8'h41);
  endtask

  // Macro index of the instance named by +sram_stuck
  function automatic int macro_index(string path);
    int slice = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice") slice = path.getc(i + 7) - "0";
    end
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && i + 6 < path.len()) return 9 * slice + (path.getc(i + 6) - "0");
      if (path.substr(i, i + 4) == "u_map") return 9 * slice + 8;
      if (path.substr(i, i + 5) == "u_dir0") return 36;
      if (path.substr(i, i + 5) == "u_dir1") return 37;
    end
    return -1;
  endfunction

  task automatic test_bist_stuck();
    string suffix;
    int index;
    logic [31:0] status;
    logic [63:0] fails;
    string failing = "";
    if (!$value$plusargs("sram_stuck=%s", suffix)) begin
      check_fail("the bist_stuck run needs +sram_stuck=PATH");
      return;
    end
    index = macro_index(suffix);
    if (index < 0) begin
      check_fail($sformatf("no macro index for %s", suffix));
      return;
    end
    run_bist(status);
    if (status[3:2] != 2'b00) check_fail($sformatf("BIST_STATUS %08h, expected a fail", status));
    reg_read(REG_BIST_FAIL0, fails[31:0]);
    reg_read(REG_BIST_FAIL1, fails[63:32]);
    fails &= 64'h3F_FFFF_FFFF;
    if (fails != (64'd1 << index)) begin
      check_fail($sformatf("BIST fails %010h, expected macro %0d only", fails, index));
    end
    for (int m = 0; m < 38; m++) begin
      if (fails[m]) failing = {failing, $sformatf(" %0d", m)};
    end
    if (failing == "") failing = " none";
    $display("esu_tb: BIST reported failing macros:%s (stuck bit in macro %0d, %s)", failing, index, suffix);
    end_bist();
  endtask

endmodule
