// AHB-Lite register slave on hclk with its crossings to the core clock.
module esu_regs (
  // CLOCKS AND RESETS
  input  logic        hclk,
  input  logic        hresetn,          // raw pin, gates hreadyout
  input  logic        hrst_n,           // synchronized AHB reset
  input  logic        clk,
  input  logic        rst_n,            // raw pin, caught asynchronously on hclk
  input  logic        core_rst_n,       // synchronized core reset
  input  logic        test_mode,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // CORE REGISTERS
  output logic [15:0] idle_time,
  output logic [6:0]  release_count,
  input  logic [6:0]  alloc_count,
  output logic        flush_pulse,
  output logic        retry_pulse,

  // CORE STATUS
  input  logic        core_ready,
  input  logic        core_idle,
  input  logic        id_stall,
  input  logic        fifo_empty_stall,
  input  logic        fail_valid,
  input  logic [5:0]  fail_stripe,

  // FREE-PAGE FIFO READ SIDE
  output logic        fifo_valid,
  output logic [31:0] fifo_page,
  input  logic        fifo_pop,

  // DIRECTORY READ
  output logic        dir_req,
  output logic [8:0]  dir_addr,
  input  logic        dir_ack,
  input  logic [63:0] dir_data,

  // BIST CONTROLLER
  output logic        bist_request,
  input  logic        bist_accept,
  input  logic        bist_busy,
  input  logic        bist_end,
  input  logic [37:0] bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4553_5501;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_IDLE_TIME = 4'd3;
  localparam logic [3:0] INDEX_FREE_PAGE = 4'd4;
  localparam logic [3:0] INDEX_FREE_LEVEL = 4'd5;
  localparam logic [3:0] INDEX_RELEASE = 4'd6;
  localparam logic [3:0] INDEX_ALLOC_COUNT = 4'd7;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd8;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd9;
  localparam logic [3:0] INDEX_FAIL_STRIPE = 4'd10;
  localparam logic [3:0] INDEX_BIST_CTRL = 4'd11;
  localparam logic [3:0] INDEX_BIST_STATUS = 4'd12;
  localparam logic [3:0] INDEX_BIST_FAIL0 = 4'd13;
  localparam logic [3:0] INDEX_BIST_FAIL1 = 4'd14;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    LAUNCH,
    WAIT,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // Scan enable reaches the flops through insertion, and NONSEQ and SEQ are served alike.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        core_reset_caught_n;
  logic        core_running;
  logic        core_reset;          // hclk view
  logic        ahb_reset_caught_n;
  logic        ahb_running;
  logic        ahb_reset;           // clk view

  logic        accept;
  logic [2:0]  hready_history;
  logic        address_valid;
  logic [15:0] address;
  logic        address_write;
  logic [2:0]  address_size;
  logic [31:0] wdata;

  state_t      state;
  logic        hreadyout_reg;
  logic        word_access;
  logic        register_page;
  logic        directory;
  logic [3:0]  index;
  logic        core_side;
  logic        local_write;
  logic        needs_core;
  logic        free_page_write;
  logic [31:0] local_value;
  logic        write_now;

  logic        request;
  logic        request_write;
  logic [10:0] request_address;
  logic [15:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_answer;

  logic [3:0]  level_inputs;
  logic [3:0]  level_hclk;
  logic        core_ready_hclk;
  logic        core_idle_hclk;
  logic        id_stall_hclk;
  logic        bist_busy_hclk;

  logic        fifo_push;
  logic [3:0]  fifo_level;
  logic        fifo_full;
  logic        fifo_flushed;

  logic        fail_event;
  logic [5:0]  fail_event_stripe;
  logic        stall_event;
  logic        stall_event_data;
  logic        bist_run_tag;
  logic        bist_event;
  logic [38:0] bist_event_data;
  logic [37:0] bist_event_fail;
  logic        bist_event_tag;
  logic        bist_event_current;
  logic        bist_write;
  logic        bist_accepted;
  logic        bist_refused;
  logic        bist_busy_seen;
  logic        bist_running;
  logic        bist_tag_known;
  logic        bist_tag;             // run that BUSY shows
  logic        bist_busy_shown;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic        fail_stripe_valid;
  logic [5:0]  fail_stripe_reg;
  logic        bist_done_reg;
  logic        bist_pass_reg;
  logic        bist_refused_reg;
  logic [37:0] bist_fail_reg;

  assign unused_inputs = {scan_en, htrans[0]};

  // RESET CROSSINGS
  // The core reset is caught by asynchronously cleared flops and passes two more hclk
  // flops before use, so the AHB side sees it no later than any core flop it cleared.
  esu_reset_sync u_core_reset_catch (
    .clk(hclk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_caught_n)
  );

  // Not cleared by the AHB reset, which would show a running core as in reset for two cycles
  // after an AHB reset alone and turn core-side accesses into ERROR.
  esu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_reset_caught_n),
    .q(core_running)
  );

  assign core_reset = !core_running;

  esu_reset_sync u_ahb_reset_catch (
    .clk(clk),
    .async_rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n_out(ahb_reset_caught_n)
  );

  esu_sync #(.WIDTH(1)) u_ahb_reset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(ahb_reset_caught_n),
    .q(ahb_running)
  );

  assign ahb_reset = !ahb_running;

  // ADDRESS PHASE
  // Not reset, so a transfer seen with hready high while the slave is still in reset is
  // kept and served afterwards. A data phase with hready low for four edges in reset is
  // dropped: it was opened before the reset, and AHB masters drive IDLE during reset.
  assign accept = hready && hsel && htrans[1];

  always_ff @(posedge hclk) begin
    hready_history <= {hready_history[1:0], hready};
    wdata <= hwdata;
    if (hready) begin
      address_valid <= hsel && htrans[1];
      address <= haddr;
      address_write <= hwrite;
      address_size <= hsize;
    end else if (!hrst_n && hready_history == 3'b000) begin
      address_valid <= 1'b0;
    end
  end

  // DECODE
  assign word_access = (address_size == 3'd2) && (address[1:0] == 2'b00);
  assign register_page = address[15:6] == 10'd0;
  assign directory = address[15:12] == 4'h1;
  assign index = address[5:2];

  always_comb begin
    core_side = directory;
    needs_core = directory && !address_write;
    local_write = 1'b0;
    free_page_write = 1'b0;
    if (register_page) begin
      case (index)
        INDEX_CTRL: begin
          core_side = 1'b1;
          needs_core = address_write;
        end
        INDEX_IDLE_TIME, INDEX_RELEASE: begin
          core_side = 1'b1;
          needs_core = 1'b1;
        end
        INDEX_ALLOC_COUNT: begin
          core_side = 1'b1;
          needs_core = !address_write;
        end
        INDEX_BIST_CTRL: begin
          core_side = 1'b1;
          needs_core = address_write;
        end
        INDEX_FREE_PAGE: begin
          core_side = 1'b1;
          free_page_write = address_write;
        end
        INDEX_STATUS, INDEX_IRQ_STATUS, INDEX_IRQ_ENABLE: begin
          local_write = address_write;
        end
        default: ;
      endcase
    end
  end

  always_comb begin
    local_value = '0;
    if (register_page && !address_write) begin
      case (index)
        INDEX_ID: local_value = ID_VALUE;
        INDEX_STATUS: local_value = {27'd0, id_stall_hclk, bist_busy_shown, fifo_flushed, core_idle_hclk, core_reset || !core_ready_hclk};
        INDEX_FREE_LEVEL: local_value = {28'd0, fifo_level};
        INDEX_IRQ_STATUS: local_value = {29'd0, irq_status};
        INDEX_IRQ_ENABLE: local_value = {29'd0, irq_enable};
        INDEX_FAIL_STRIPE: local_value = {23'd0, fail_stripe_valid, 2'd0, fail_stripe_reg};
        INDEX_BIST_STATUS: local_value = {28'd0, bist_refused_reg, bist_pass_reg, bist_done_reg, bist_busy_shown};
        INDEX_BIST_FAIL0: local_value = bist_fail_reg[31:0];
        INDEX_BIST_FAIL1: local_value = {26'd0, bist_fail_reg[37:32]};
        default: local_value = '0;
      endcase
    end
  end

  // DATA PHASE
  // Every transfer has at least one wait state because the address is registered first.
  // Writes to hclk registers take effect on the edge that ends the data phase.
  assign write_now = hready && state == WRITE;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      hreadyout_reg <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!address_valid) begin
            hreadyout_reg <= !accept;
          end else if (!word_access || (core_side && core_reset) || (free_page_write && fifo_full)) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (needs_core) begin
            state <= LAUNCH;
          end else begin
            hrdata <= local_value;
            hreadyout_reg <= 1'b1;
            if (local_write || free_page_write) begin
              state <= WRITE;
            end else begin
              state <= RESPOND;
            end
          end
        end
        LAUNCH: begin
          if (core_reset) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          // A core reset cuts the handshake. It is checked before the acknowledge, which
          // takes one more flop, so a reset that cleared the core side is always seen.
          if (core_reset) begin
            request <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (acknowledge_seen && response_error) begin
            request <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            hrdata <= address_write ? 32'd0 : response_data;
            hreadyout_reg <= 1'b1;
            state <= RESPOND;
          end
        end
        ERROR_FIRST: begin
          hreadyout_reg <= 1'b1;
          state <= ERROR_SECOND;
        end
        default: begin
          if (hready) begin
            hreadyout_reg <= !accept;
            hresp <= 1'b0;
            hrdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = hreadyout_reg && hresetn;

  // CORE REQUEST
  // Fields are loaded once per request and held while it is open.
  always_ff @(posedge hclk) begin
    if (state == LAUNCH) begin
      request_write <= address_write;
      request_address <= address[12:2];
      request_wdata <= wdata[15:0];
    end
  end

  esu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  esu_regs_core u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_reset(ahb_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .idle_time(idle_time),
    .release_count(release_count),
    .alloc_count(alloc_count),
    .flush_pulse(flush_pulse),
    .retry_pulse(retry_pulse),
    .bist_request(bist_request),
    .bist_accept(bist_accept),
    .bist_busy(bist_busy),
    .bist_run_tag(bist_run_tag),
    .dir_req(dir_req),
    .dir_addr(dir_addr),
    .dir_ack(dir_ack),
    .dir_data(dir_data)
  );

  // STATUS LEVELS
  assign level_inputs = {bist_busy, id_stall, core_idle, core_ready};

  esu_sync #(.WIDTH(4)) u_level_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(level_inputs),
    .q(level_hclk)
  );

  assign core_ready_hclk = level_hclk[0];
  assign core_idle_hclk = level_hclk[1];
  assign id_stall_hclk = level_hclk[2];
  assign bist_busy_hclk = level_hclk[3];

  // FREE-PAGE FIFO
  assign fifo_push = write_now && free_page_write;

  esu_free_fifo u_free_fifo (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .core_reset(core_reset),
    .push(fifo_push),
    .push_page(wdata),
    .level(fifo_level),
    .full(fifo_full),
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_reset(ahb_reset),
    .fifo_valid(fifo_valid),
    .fifo_page(fifo_page),
    .fifo_pop(fifo_pop)
  );

  // CORE EVENTS
  esu_event_cross #(.WIDTH(6)) u_fail_cross (
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_reset(ahb_reset),
    .event_valid(fail_valid),
    .event_data(fail_stripe),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .core_reset(core_reset),
    .out_valid(fail_event),
    .out_data(fail_event_stripe)
  );

  esu_event_cross #(.WIDTH(1)) u_stall_cross (
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_reset(ahb_reset),
    .event_valid(fifo_empty_stall),
    .event_data(1'b1),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .core_reset(core_reset),
    .out_valid(stall_event),
    .out_data(stall_event_data)
  );

  esu_event_cross #(.WIDTH(39)) u_bist_cross (
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_reset(ahb_reset),
    .event_valid(bist_end),
    .event_data({bist_run_tag, bist_fail}),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .core_reset(core_reset),
    .out_valid(bist_event),
    .out_data(bist_event_data)
  );

  assign bist_event_fail = bist_event_data[37:0];
  assign bist_event_tag = bist_event_data[38];

  // BIST DECISION
  // The core answers a START write once esu_mbist has decided, so the decision lands with the
  // acknowledge and is read back as soon as the write ends.
  assign core_answer = state == WAIT && !core_reset && acknowledge_seen;
  assign bist_write = register_page && index == INDEX_BIST_CTRL && address_write;
  assign bist_accepted = core_answer && bist_write && response_data[0];
  assign bist_refused = core_answer && bist_write && response_data[1];

  // BIST BUSY
  // Held from the accepted start until the run's results arrive, because the level falls at hclk
  // before its event does. A rise of the level sets it again after an AHB reset in mid-run. The rise
  // is also read as BUSY in the cycle before the flag follows, since the first read that hreadyout
  // allows after the reset forms its data in that cycle.
  // A start accepted just after a run ends reaches hclk before, with or after that run's end event,
  // so each end carries the tag of its run. An end in the cycle of an accepted start, or with the tag
  // of an earlier run, sets IRQ_STATUS.BIST_DONE but leaves BUSY and the results of the new run.
  assign bist_busy_shown = bist_running || (bist_busy_hclk && !bist_busy_seen && !core_reset);
  assign bist_event_current = bist_event && !bist_accepted && (!bist_tag_known || bist_event_tag == bist_tag);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bist_busy_seen <= 1'b0;
      bist_running <= 1'b0;
      bist_tag_known <= 1'b0;
      bist_tag <= 1'b0;
    end else begin
      bist_busy_seen <= bist_busy_hclk;
      if (core_reset) begin
        bist_running <= 1'b0;
        bist_tag_known <= 1'b0;
      end else if (bist_accepted) begin
        bist_running <= 1'b1;
        bist_tag_known <= 1'b1;
        bist_tag <= response_data[2];
      end else if (bist_event_current) begin
        bist_running <= 1'b0;
      end else if (bist_busy_hclk && !bist_busy_seen && !bist_running) begin
        bist_running <= 1'b1;
        bist_tag_known <= 1'b0;
      end
    end
  end

  // HCLK REGISTERS
  assign irq_set[0] = fail_event;
  assign irq_set[1] = bist_event;
  assign irq_set[2] = stall_event && stall_event_data;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      fifo_flushed <= 1'b1;
      fail_stripe_valid <= 1'b0;
      fail_stripe_reg <= '0;
      bist_done_reg <= 1'b0;
      bist_pass_reg <= 1'b0;
      bist_refused_reg <= 1'b0;
      bist_fail_reg <= '0;
      irq <= 1'b0;
    end else begin
      if (write_now && local_write && index == INDEX_IRQ_STATUS) begin
        irq_status <= (irq_status & ~wdata[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end

      if (write_now && local_write && index == INDEX_IRQ_ENABLE) begin
        irq_enable <= wdata[2:0];
      end

      if (core_reset) begin
        fifo_flushed <= 1'b1;
      end else if (write_now && local_write && index == INDEX_STATUS && wdata[2]) begin
        fifo_flushed <= 1'b0;
      end

      if (core_reset) begin
        fail_stripe_valid <= 1'b0;
      end else if (fail_event) begin
        fail_stripe_valid <= 1'b1;
        fail_stripe_reg <= fail_event_stripe;
      end

      if (bist_accepted) begin
        bist_done_reg <= 1'b0;
        bist_pass_reg <= 1'b0;
        bist_fail_reg <= '0;
      end else if (bist_event_current) begin
        bist_done_reg <= 1'b1;
        bist_pass_reg <= ~|bist_event_fail;
        bist_fail_reg <= bist_event_fail;
      end

      if (bist_accepted) begin
        bist_refused_reg <= 1'b0;
      end else if (bist_refused) begin
        bist_refused_reg <= 1'b1;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
