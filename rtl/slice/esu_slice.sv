// Slice of the eviction staging unit: eight page slots with their map, merge, read and drain paths.
module esu_slice
  import esu_pkg::*;
#(
  parameter int ALLOC_ENTRIES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // TEST
  input  logic                          scan_en,
  // Reached only through the scan chains stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,

  output logic                          init_done,

  // SLOT CHECK
  input  logic                          chk_valid,
  input  logic [PAGE_BITS-1:0]          chk_page,
  output logic [SLOTS-1:0]              chk_match,

  // LOOKUP
  input  logic                          lku_valid,
  input  logic [PAGE_BITS-1:0]          lku_page,
  output logic [SLOTS-1:0]              lku_match,

  // ORDERED COMMANDS
  input  logic                          ctl_valid,
  input  logic [1:0]                    ctl_op,
  input  logic [SLOT_BITS-1:0]          ctl_slot,
  input  logic                          wr_valid,
  input  logic [1:0]                    wr_op,
  input  logic [SLOT_BITS-1:0]          wr_slot,
  input  logic [BEAT_BITS-1:0]          wr_beat,
  input  logic [PAGE_BITS-1:0]          wr_page,
  input  logic [DATA_BITS-1:0]          wr_data,
  input  logic [MASK_BITS-1:0]          wr_mask,
  input  logic                          rd_valid,
  input  logic [SLOT_BITS-1:0]          rd_slot,
  input  logic [BEAT_BITS-1:0]          rd_line,
  input  logic                          rd_refill,

  // FLOW CONTROL AND NOTICES
  output logic [1:0]                    wr_credit,
  output logic                          hold,
  output logic                          map_starved,
  output logic                          seal_done_valid,
  output logic [SLOT_BITS-1:0]          seal_done_slot,
  output logic                          free_valid,
  output logic [SLOT_BITS-1:0]          free_slot,

  // READ RETURN
  output logic                          rd_head_ready,
  input  logic                          rd_go,
  output logic [DATA_BITS-1:0]          rd_data,
  output logic                          rd_data_valid,
  output logic                          rd_data_last,

  // DRAIN
  input  logic                          drn_start,
  input  logic [SLOT_BITS-1:0]          drn_slot,
  output logic [2:0]                    drn_count,
  input  logic                          drn_pop,
  output logic [DATA_BITS-1:0]          drn_data,
  output logic                          drn_valid,
  output logic [BEAT_BITS-1:0]          drn_beat,
  output logic                          drn_last,
  output logic [31:0]                   drn_crc,

  // BIST
  input  logic                          bist_mode,
  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [8:0]                    bist_fail
);

  localparam int BANKS = 8;
  localparam int RAMS = BANKS + 1;
  localparam int BANK_BITS = DATA_BITS / 4;

  // SCAN
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                  chk_valid_r;
  logic [PAGE_BITS-1:0]  chk_page_r;
  logic                  lku_valid_r;
  logic [PAGE_BITS-1:0]  lku_page_r;
  logic                  ctl_valid_r;
  logic [1:0]            ctl_op_r;
  logic [SLOT_BITS-1:0]  ctl_slot_r;
  logic                  wr_valid_r;
  logic [1:0]            wr_op_r;
  logic [SLOT_BITS-1:0]  wr_slot_r;
  logic [BEAT_BITS-1:0]  wr_beat_r;
  logic [PAGE_BITS-1:0]  wr_page_r;
  logic [DATA_BITS-1:0]  wr_data_r;
  logic [MASK_BITS-1:0]  wr_mask_r;
  logic                  rd_valid_r;
  logic [SLOT_BITS-1:0]  rd_slot_r;
  logic [BEAT_BITS-1:0]  rd_line_r;
  logic                  rd_refill_r;
  logic                  rd_go_r;
  logic                  drn_start_r;
  logic [SLOT_BITS-1:0]  drn_slot_r;
  logic                  drn_pop_r;
  logic                  bist_mode_r;
  logic                  bist_start_r;
  logic                  slice_rst_n;

  // RESET INPUT REGISTER
  // The reset is registered on entry like every other input, so its fan-out tree has a cycle.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end


  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      chk_valid_r <= 1'b0;
      lku_valid_r <= 1'b0;
      ctl_valid_r <= 1'b0;
      wr_valid_r <= 1'b0;
      rd_valid_r <= 1'b0;
      rd_go_r <= 1'b0;
      drn_start_r <= 1'b0;
      drn_pop_r <= 1'b0;
      bist_mode_r <= 1'b0;
      bist_start_r <= 1'b0;
    end else begin
      chk_valid_r <= chk_valid;
      lku_valid_r <= lku_valid;
      ctl_valid_r <= ctl_valid;
      wr_valid_r <= wr_valid;
      rd_valid_r <= rd_valid;
      rd_go_r <= rd_go;
      drn_start_r <= drn_start;
      drn_pop_r <= drn_pop;
      bist_mode_r <= bist_mode;
      bist_start_r <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    chk_page_r <= chk_page;
    lku_page_r <= lku_page;
    ctl_op_r <= ctl_op;
    ctl_slot_r <= ctl_slot;
    wr_op_r <= wr_op;
    wr_slot_r <= wr_slot;
    wr_beat_r <= wr_beat;
    wr_page_r <= wr_page;
    rd_slot_r <= rd_slot;
    rd_line_r <= rd_line;
    rd_refill_r <= rd_refill;
    drn_slot_r <= drn_slot;
  end

  // Not clock gated, because an enable from the wr_valid pin cannot meet the gate's setup after the spine
  always_ff @(posedge clk) begin
    wr_data_r <= wr_data;
    wr_mask_r <= wr_mask;
  end

  // SLOT TABLE
  logic [SLOTS-1:0][PAGE_BITS-1:0]  slot_page;
  logic [SLOTS-1:0]                 slot_live;
  logic [SLOTS-1:0]                 slot_superseded;
  logic [SLOTS-1:0]                 slot_overflow;
  logic [SLOTS-1:0]                 fill_gen;
  logic [SLOTS-1:0]                 written_gen;
  logic [SLOTS-1:0][5:0]            written_even;
  logic [SLOTS-1:0][5:0]            written_odd;
  logic [SLOTS-1:0]                 fill_complete;
  logic [SLOTS-1:0][4:0]            reads_accepted;
  logic [SLOTS-1:0][4:0]            reads_retired;
  logic [SLOTS-1:0][4:0]            merges_accepted;
  logic [SLOTS-1:0][4:0]            merges_retired;
  logic [SLOTS-1:0]                 merges_idle;
  logic [SLOTS-1:0]                 map_busy;
  logic                             overflow_set;
  logic [SLOT_BITS-1:0]             overflow_slot;

  wire  [1:0]                       append_done;
  wire  [1:0][SLOT_BITS-1:0]        append_slot;
  wire  [1:0]                       append_first;
  wire  [1:0]                       append_gen;
  wire  [1:0]                       merge_done;
  wire  [1:0][SLOT_BITS-1:0]        merge_slot;
  wire  [1:0][2:0]                  merge_count;
  logic                             read_done;
  logic [SLOT_BITS-1:0]             read_done_slot;

  esu_slice_slot_table u_slots (
    .clk(clk),
    .rst_n(slice_rst_n),
    .ctl_valid(ctl_valid_r),
    .ctl_op(ctl_op_r),
    .ctl_slot(ctl_slot_r),
    .wr_valid(wr_valid_r),
    .wr_op(wr_op_r),
    .wr_slot(wr_slot_r),
    .wr_page(wr_page_r),
    .rd_valid(rd_valid_r),
    .rd_slot(rd_slot_r),
    .chk_valid(chk_valid_r),
    .chk_page(chk_page_r),
    .chk_match(chk_match),
    .append_done(append_done),
    .append_slot(append_slot),
    .append_first(append_first),
    .append_gen(append_gen),
    .merge_done(merge_done),
    .merge_slot(merge_slot),
    .merge_count(merge_count),
    .read_done(read_done),
    .read_done_slot(read_done_slot),
    .overflow_set(overflow_set),
    .overflow_slot(overflow_slot),
    .map_busy(map_busy),
    .page(slot_page),
    .live(slot_live),
    .superseded(slot_superseded),
    .overflow(slot_overflow),
    .fill_gen(fill_gen),
    .written_gen(written_gen),
    .written_even(written_even),
    .written_odd(written_odd),
    .fill_complete(fill_complete),
    .reads_accepted(reads_accepted),
    .reads_retired(reads_retired),
    .merges_accepted(merges_accepted),
    .merges_retired(merges_retired),
    .merges_idle(merges_idle),
    .seal_done_valid(seal_done_valid),
    .seal_done_slot(seal_done_slot),
    .free_valid(free_valid),
    .free_slot(free_slot)
  );

  // PENDING MAP
  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [63:0] map_wdata;
  logic [63:0] map_rdata;

  esu_slice_map #(
    .ALLOC_ENTRIES(ALLOC_ENTRIES)
  ) u_pending (
    .clk(clk),
    .rst_n(slice_rst_n),
    .lku_valid(lku_valid_r),
    .lku_page(lku_page_r),
    .lku_match(lku_match),
    .ctl_valid(ctl_valid_r),
    .ctl_op(ctl_op_r),
    .ctl_slot(ctl_slot_r),
    .wr_valid(wr_valid_r),
    .wr_op(wr_op_r),
    .wr_slot(wr_slot_r),
    .wr_page(wr_page_r),
    .slot_page(slot_page),
    .slot_live(slot_live),
    .slot_superseded(slot_superseded),
    .slot_overflow(slot_overflow),
    .overflow_set(overflow_set),
    .overflow_slot(overflow_slot),
    .map_busy(map_busy),
    .hold(hold),
    .map_starved(map_starved),
    .init_done(init_done),
    .map_ce(map_ce),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_rdata(map_rdata)
  );

  // ENQUEUE BOOKKEEPING
  // Same-edge commands apply in the order control, write, read, so a read queued with a write of
  // its own slot already counts that write.
  logic                  wr_starts_fill;
  logic                  wr_gen;
  logic [4:0]            wr_read_mark;
  logic                  rd_gen;
  logic [4:0]            rd_merge_mark;

  assign wr_starts_fill = (wr_op_r == WR_NEW) || (wr_op_r == WR_OVERWRITE);
  assign wr_gen = wr_starts_fill ? !fill_gen[wr_slot_r] : fill_gen[wr_slot_r];
  assign wr_read_mark = reads_accepted[wr_slot_r];

  always_comb begin
    rd_gen = fill_gen[rd_slot_r];
    if (wr_valid_r && wr_starts_fill && wr_slot_r == rd_slot_r) begin
      rd_gen = !fill_gen[rd_slot_r];
    end
    rd_merge_mark = merges_accepted[rd_slot_r] + 5'(wr_valid_r && wr_op_r == WR_MERGE && wr_slot_r == rd_slot_r);
  end

  // READ QUEUE
  logic [1:0]                    read_claim;
  logic [7:0]                    read_row;
  logic [1:0][DATA_BITS-1:0]     bank_rdata;

  esu_slice_read_queue u_reads (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .push(rd_valid_r),
    .push_slot(rd_slot_r),
    .push_line(rd_line_r),
    .push_refill(rd_refill_r),
    .push_gen(rd_gen),
    .push_merge_mark(rd_merge_mark),
    .merges_retired(merges_retired),
    .written_gen(written_gen),
    .written_even(written_even),
    .written_odd(written_odd),
    .fill_complete(fill_complete),
    .go(rd_go_r),
    .head_ready(rd_head_ready),
    .read_claim(read_claim),
    .read_row(read_row),
    .read_done(read_done),
    .read_done_slot(read_done_slot),
    .bank_rdata(bank_rdata),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .rd_data_last(rd_data_last)
  );

  // WRITE GROUPS
  wire  [1:0]                  group_access;
  wire  [1:0]                  group_write;
  wire  [1:0][7:0]             group_row;
  wire  [1:0][DATA_BITS-1:0]   group_data;
  wire  [1:0]                  group_credit;
  wire  [1:0][SLOTS-1:0][5:0]  group_written;

  assign group_written = {written_odd, written_even};

  for (genvar g = 0; g < 2; g++) begin : g_group
    esu_slice_write_group u_writes (
      .clk(clk),
      .rst_n(slice_rst_n),
      .scan_en(scan_en),
      .push(wr_valid_r && wr_beat_r[0] == 1'(g)),
      .push_op(wr_op_r),
      .push_slot(wr_slot_r),
      .push_row_beat(wr_beat_r[5:1]),
      .push_gen(wr_gen),
      .push_read_mark(wr_read_mark),
      .push_data(wr_data_r),
      .push_mask(wr_mask_r),
      .written_gen(written_gen),
      .written_count(group_written[g]),
      .fill_complete(fill_complete),
      .reads_retired(reads_retired),
      .merges_idle(merges_idle),
      .read_claim(read_claim[g]),
      .access(group_access[g]),
      .access_write(group_write[g]),
      .access_row(group_row[g]),
      .access_data(group_data[g]),
      .bank_rdata(bank_rdata[g]),
      .append_done(append_done[g]),
      .append_slot(append_slot[g]),
      .append_first(append_first[g]),
      .append_gen(append_gen[g]),
      .merge_done(merge_done[g]),
      .merge_slot(merge_slot[g]),
      .merge_count(merge_count[g]),
      .credit(group_credit[g])
    );
  end

  assign wr_credit = group_credit;

  // DRAIN
  logic [1:0]  group_free;
  logic        drain_access;
  logic        drain_group;
  logic [7:0]  drain_row;

  assign group_free = ~read_claim & ~group_access;

  esu_slice_drain u_drain (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .start(drn_start_r),
    .start_slot(drn_slot_r),
    .group_free(group_free),
    .access(drain_access),
    .access_group(drain_group),
    .access_row(drain_row),
    .bank_rdata(bank_rdata),
    .pop(drn_pop_r),
    .drn_count(drn_count),
    .drn_data(drn_data),
    .drn_valid(drn_valid),
    .drn_beat(drn_beat),
    .drn_last(drn_last),
    .drn_crc(drn_crc)
  );

  // BANK SCHEDULE
  // Each group takes one access per cycle: the read stream, then the write group, then the drain.
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      bank_ce[g] = read_claim[g] || group_access[g] || (drain_access && drain_group == 1'(g));
      bank_we[g] = !read_claim[g] && group_access[g] && group_write[g];
      if (read_claim[g]) begin
        bank_addr[g] = read_row;
      end else if (group_access[g]) begin
        bank_addr[g] = group_row[g];
      end else begin
        bank_addr[g] = drain_row;
      end
    end
  end

  // BIST
  logic            bist_ce;
  logic            bist_we;
  logic [7:0]      bist_addr;
  logic            bist_wdata_bit;
  logic            bist_expect_bit;
  logic            bist_check;
  logic [RAMS-1:0] bist_error;
  logic            bist_engine_done;
  logic [RAMS-1:0] bist_engine_fail;

  esu_bist_march #(
    .RAMS(RAMS)
  ) u_bist (
    .clk(clk),
    .rst_n(slice_rst_n),
    .start(bist_start_r),
    .ram_ce(bist_ce),
    .ram_we(bist_we),
    .ram_addr(bist_addr),
    .ram_wdata_bit(bist_wdata_bit),
    .ram_expect_bit(bist_expect_bit),
    .ram_check(bist_check),
    .ram_error(bist_error),
    .done(bist_engine_done),
    .fail(bist_engine_fail)
  );

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_engine_done;
      bist_fail <= bist_engine_fail;
    end
  end

  // STRIPE BUFFER
  // Bank 4g+k holds bits 128k+127:128k of group g.
  esu_sram_256x128 u_bank0 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]),
    .wdata(group_data[0][0*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[0][0*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[0])
  );

  esu_sram_256x128 u_bank1 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]),
    .wdata(group_data[0][1*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[0][1*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[1])
  );

  esu_sram_256x128 u_bank2 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]),
    .wdata(group_data[0][2*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[0][2*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[2])
  );

  esu_sram_256x128 u_bank3 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]),
    .wdata(group_data[0][3*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[0][3*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[3])
  );

  esu_sram_256x128 u_bank4 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]),
    .wdata(group_data[1][0*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[1][0*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[4])
  );

  esu_sram_256x128 u_bank5 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]),
    .wdata(group_data[1][1*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[1][1*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[5])
  );

  esu_sram_256x128 u_bank6 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]),
    .wdata(group_data[1][2*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[1][2*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[6])
  );

  esu_sram_256x128 u_bank7 (
    .clk(clk), .rst_n(slice_rst_n), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]),
    .wdata(group_data[1][3*BANK_BITS +: BANK_BITS]), .rdata(bank_rdata[1][3*BANK_BITS +: BANK_BITS]),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[7])
  );

  // MAP SRAM
  esu_sram_256x64 u_map (
    .clk(clk), .rst_n(slice_rst_n), .ce(map_ce), .we(map_we), .addr(map_addr),
    .wdata(map_wdata), .rdata(map_rdata),
    .bist_mode(bist_mode_r), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit), .bist_expect_bit(bist_expect_bit), .bist_check(bist_check),
    .bist_error(bist_error[8])
  );

endmodule
