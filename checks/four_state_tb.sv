`timescale 1ps/1ps

module four_state_tb;

  localparam int CLK_HALF = 454;
  localparam int HCLK_HALF = 1250;
  localparam int RESET_PS = 30000;         // three times the specification's minimum reset length
  localparam int REPORT_LIMIT = 20;
  localparam logic [27:0] PAGE = 28'h0123457;
  localparam logic [27:0] OTHER_PAGE = 28'h0ABCDE8;

  // CLOCKS AND RESETS
  // The resets rise at times unrelated to either clock, hresetn well after rst_n.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;
  initial begin
    #(RESET_PS + 337) rst_n = 1'b1;
    #(4211) hresetn = 1'b1;
  end

  // DUT
  logic         ev_valid = 1'b0;
  logic [511:0] ev_data = '0;
  logic [63:0]  ev_mask = '0;
  logic [27:0]  ev_page = '0;
  logic [5:0]   ev_beat = '0;
  logic         ev_wt = 1'b0;
  logic [7:0]   ev_id = '0;
  logic         lk_valid = 1'b0;
  logic [27:0]  lk_page = '0;
  logic [5:0]   lk_line = '0;
  logic         lk_refill = 1'b0;
  logic [7:0]   lk_id = '0;
  logic         dr_credit = 1'b0;
  logic         dr_done_valid = 1'b0;
  logic [5:0]   dr_done_stripe = '0;
  logic         dr_done_fail = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;

  wire          ev_ready;
  wire          ev_rsp_valid;
  wire          ev_rsp_absorbed;
  wire [7:0]    ev_rsp_id;
  wire          lk_ready;
  wire          lk_rsp_valid;
  wire          lk_rsp_hit;
  wire [7:0]    lk_rsp_id;
  wire          lk_rd_valid;
  wire [511:0]  lk_rd_data;
  wire [7:0]    lk_rd_id;
  wire          lk_rd_last;
  wire          dr_valid;
  wire [511:0]  dr_data;
  wire [5:0]    dr_stripe;
  wire [7:0]    dr_beat;
  wire [31:0]   dr_flash_page;
  wire [31:0]   dr_crc;
  wire          dr_crc_valid;
  wire          dr_last;
  wire [31:0]   hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  wire [40:0]   scan_out;

  // A single slave on the bus, so the bus ready is its own
  wire hready = hreadyout;

  esu dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(41'd0), .scan_out(scan_out),
    .ev_valid(ev_valid), .ev_data(ev_data), .ev_mask(ev_mask), .ev_page(ev_page), .ev_beat(ev_beat),
    .ev_wt(ev_wt), .ev_id(ev_id), .ev_ready(ev_ready), .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_absorbed(ev_rsp_absorbed), .ev_rsp_id(ev_rsp_id),
    .lk_valid(lk_valid), .lk_page(lk_page), .lk_line(lk_line), .lk_refill(lk_refill), .lk_id(lk_id),
    .lk_ready(lk_ready), .lk_rsp_valid(lk_rsp_valid), .lk_rsp_hit(lk_rsp_hit), .lk_rsp_id(lk_rsp_id),
    .lk_rd_valid(lk_rd_valid), .lk_rd_data(lk_rd_data), .lk_rd_id(lk_rd_id), .lk_rd_last(lk_rd_last),
    .dr_valid(dr_valid), .dr_data(dr_data), .dr_stripe(dr_stripe), .dr_beat(dr_beat),
    .dr_flash_page(dr_flash_page), .dr_crc(dr_crc), .dr_crc_valid(dr_crc_valid), .dr_last(dr_last),
    .dr_credit(dr_credit), .dr_done_valid(dr_done_valid), .dr_done_stripe(dr_done_stripe),
    .dr_done_fail(dr_done_fail),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp), .irq(irq)
  );

  // UNKNOWN OUTPUTS
  // Sampled on the falling edge of each output's own clock, once both reset pins are high. Control
  // outputs are judged in every cycle, the fields that a valid qualifies only with it.
  int core_cycles = 0;
  int ahb_cycles = 0;
  int unknowns = 0;

  task automatic judge(input string name, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("UNKNOWN %s at %0t ps", name, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && hresetn) begin
      core_cycles++;
      judge("ev_ready", $isunknown(ev_ready));
      judge("ev_rsp_valid", $isunknown(ev_rsp_valid));
      judge("lk_ready", $isunknown(lk_ready));
      judge("lk_rsp_valid", $isunknown(lk_rsp_valid));
      judge("lk_rd_valid", $isunknown(lk_rd_valid));
      judge("lk_rd_last", $isunknown(lk_rd_last));
      judge("dr_valid", $isunknown(dr_valid));
      judge("dr_crc_valid", $isunknown(dr_crc_valid));
      judge("dr_last", $isunknown(dr_last));
      judge("ev_rsp_absorbed, ev_rsp_id", ev_rsp_valid === 1'b1 && $isunknown({ev_rsp_absorbed, ev_rsp_id}));
      judge("lk_rsp_hit, lk_rsp_id", lk_rsp_valid === 1'b1 && $isunknown({lk_rsp_hit, lk_rsp_id}));
      judge("lk_rd_id", lk_rd_valid === 1'b1 && $isunknown(lk_rd_id));
      judge("dr_stripe, dr_beat, dr_flash_page", dr_valid === 1'b1 && $isunknown({dr_stripe, dr_beat, dr_flash_page}));
      judge("dr_crc", dr_crc_valid === 1'b1 && $isunknown(dr_crc));
    end
  end

  always @(negedge hclk) begin
    if (rst_n && hresetn) begin
      ahb_cycles++;
      judge("hreadyout", $isunknown(hreadyout));
      judge("hresp", $isunknown(hresp));
      judge("irq", $isunknown(irq));
    end
  end

  // FLASH CONTROLLER
  // Each drained beat returns its credit three cycles later, and a stripe's program completes
  // 40 cycles after its last beat.
  logic [2:0] credit_pipe = '0;
  int drained = 0;
  int crcs = 0;
  int programs_done = 0;
  always @(posedge clk) begin
    credit_pipe <= {credit_pipe[1:0], dr_valid === 1'b1};
    if (dr_valid === 1'b1) drained <= drained + 1;
    if (dr_crc_valid === 1'b1) crcs <= crcs + 1;
  end
  always @(negedge clk) dr_credit = credit_pipe[2];

  initial begin : program_completion
    forever begin
      @(posedge clk);
      if (dr_valid === 1'b1 && dr_last === 1'b1) begin
        dr_done_stripe = dr_stripe;
        repeat (40) @(negedge clk);
        dr_done_valid = 1'b1;
        @(negedge clk);
        dr_done_valid = 1'b0;
        programs_done++;
      end
    end
  end

  // RESPONSE COUNTS
  int write_responses = 0;
  int absorbed = 0;
  int lookup_responses = 0;
  int hits = 0;
  int read_beats = 0;
  always @(posedge clk) begin
    if (ev_rsp_valid === 1'b1) begin
      write_responses <= write_responses + 1;
      absorbed <= absorbed + (ev_rsp_absorbed === 1'b1);
    end
    if (lk_rsp_valid === 1'b1) begin
      lookup_responses <= lookup_responses + 1;
      hits <= hits + (lk_rsp_hit === 1'b1);
    end
    if (lk_rd_valid === 1'b1) read_beats <= read_beats + 1;
  end

  // TRANSFERS
  task automatic ahb(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    do @(posedge hclk); while (hready !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    do @(posedge hclk); while (hready !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic evict(input logic [27:0] page, input logic [5:0] beat, input logic write_through,
                       input logic [7:0] id, input logic [63:0] mask);
    @(negedge clk);
    ev_valid = 1'b1;
    ev_page = page;
    ev_beat = beat;
    ev_wt = write_through;
    ev_id = id;
    ev_mask = mask;
    ev_data = {16{page[3:0], beat, 22'h1234AB}};
    do @(posedge clk); while (ev_ready !== 1'b1);
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  task automatic lookup(input logic [27:0] page, input logic [5:0] line, input logic refill, input logic [7:0] id);
    @(negedge clk);
    lk_valid = 1'b1;
    lk_page = page;
    lk_line = line;
    lk_refill = refill;
    lk_id = id;
    do @(posedge clk); while (lk_ready !== 1'b1);
    @(negedge clk);
    lk_valid = 1'b0;
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  logic        error;
  int          ahb_errors = 0;
  int          identity = 0;
  int          steps = 0;
  initial begin
    wait (rst_n && hresetn);

    // idle through the map sweep
    idle_core(400);
    steps++;

    // registers and free flash pages
    ahb(1'b0, 16'h000, 32'h0, read_data, error);
    identity = read_data;
    ahb_errors += error;
    ahb(1'b1, 16'h024, 32'h7, read_data, error);
    ahb_errors += error;
    for (int page = 0; page < 4; page++) begin
      ahb(1'b1, 16'h010, 32'h0000_1000 + page, read_data, error);
      ahb_errors += error;
    end
    ahb(1'b0, 16'h014, 32'h0, read_data, error);
    ahb_errors += error;
    steps++;

    // a page, a write-through into it and one to a page that is not staged
    for (int beat = 0; beat < 64; beat++) begin
      evict(PAGE, beat[5:0], 1'b0, 8'h00, 64'h0);
    end
    idle_core(8);
    evict(PAGE, 6'd5, 1'b1, 8'h21, 64'h0000_0000_0000_00FF);
    evict(OTHER_PAGE, 6'd1, 1'b1, 8'h22, 64'hFFFF_FFFF_FFFF_FFFF);
    idle_core(32);
    steps++;

    // a line read, a refill and a miss
    lookup(PAGE, 6'd5, 1'b0, 8'h31);
    lookup(PAGE, 6'd0, 1'b1, 8'h32);
    lookup(OTHER_PAGE, 6'd0, 1'b0, 8'h33);
    idle_core(120);
    steps++;

    // flush the partial stripe so that it drains and programs
    ahb(1'b1, 16'h004, 32'h1, read_data, error);
    ahb_errors += error;
    fork
      begin
        wait (programs_done > 0);
      end
      begin
        idle_core(3000);
      end
    join_any
    disable fork;
    idle_core(100);
    ahb(1'b0, 16'h020, 32'h0, read_data, error);
    ahb_errors += error;
    ahb(1'b0, 16'h008, 32'h0, read_data, error);
    ahb_errors += error;
    steps++;
    idle_core(50);

    $display("FOUR_STATE core_cycles=%0d ahb_cycles=%0d unknowns=%0d id=%08h ahb_errors=%0d write_responses=%0d absorbed=%0d lookup_responses=%0d hits=%0d read_beats=%0d drained=%0d crcs=%0d programs=%0d steps=%0d",
             core_cycles, ahb_cycles, unknowns, identity, ahb_errors, write_responses, absorbed,
             lookup_responses, hits, read_beats, drained, crcs, programs_done, steps);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20_000_000);
    $display("FOUR_STATE stopped by the watchdog at %0t ps", $time);
    $finish;
  end

endmodule
