module drain_valid_reset
  import esu_pkg::*;
(
  input logic                          rst_n,
  input logic                          scan_en,
  input logic                          start,
  input logic [SLOT_BITS-1:0]          start_slot,
  input logic [1:0]                    group_free,
  input logic [1:0][DATA_BITS-1:0]     bank_rdata,
  input logic                          drn_pop
);

  // CLOCK
  // clk toggles at every step of the solver's own clock
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // SLICE INPUT REGISTERS
  // As in esu_slice: the reset and drn_pop are registered on entry, drn_pop under the registered reset
  logic slice_rst_n;
  logic pop;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= drn_pop;
    end
  end

  // BOTH COPIES
  logic                  access [2];
  logic                  access_group [2];
  logic [7:0]            access_row [2];
  logic [2:0]            drn_count [2];
  logic [DATA_BITS-1:0]  drn_data [2];
  logic                  drn_valid [2];
  logic [BEAT_BITS-1:0]  drn_beat [2];
  logic                  drn_last [2];
  logic [31:0]           drn_crc [2];

  esu_slice_drain u_design (
    .clk(clk), .rst_n(slice_rst_n), .scan_en(scan_en), .start(start), .start_slot(start_slot),
    .group_free(group_free), .access(access[0]), .access_group(access_group[0]), .access_row(access_row[0]),
    .bank_rdata(bank_rdata), .pop(pop), .drn_count(drn_count[0]), .drn_data(drn_data[0]),
    .drn_valid(drn_valid[0]), .drn_beat(drn_beat[0]), .drn_last(drn_last[0]), .drn_crc(drn_crc[0])
  );

  esu_slice_drain_mutant u_mutant (
    .clk(clk), .rst_n(slice_rst_n), .scan_en(scan_en), .start(start), .start_slot(start_slot),
    .group_free(group_free), .access(access[1]), .access_group(access_group[1]), .access_row(access_row[1]),
    .bank_rdata(bank_rdata), .pop(pop), .drn_count(drn_count[1]), .drn_data(drn_data[1]),
    .drn_valid(drn_valid[1]), .drn_beat(drn_beat[1]), .drn_last(drn_last[1]), .drn_crc(drn_crc[1])
  );

  // COMPARISON
  // drn_valid keeps no reset in the mutant (top mutant 102). The outputs may differ only in the cycle
  // after the first edge of a reset, when a pop registered before the reset still reaches the drain.
  logic [1:0] reset_history = '0;     // drain rst_n at the last two edges, newest in bit 0
  logic       first_reset_cycle;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], slice_rst_n};
  end

  assign first_reset_cycle = reset_history == 2'b10;

  always_comb begin
    assert (access[0] == access[1]);
    assert (access_group[0] == access_group[1]);
    assert (access_row[0] == access_row[1]);
    assert (drn_count[0] == drn_count[1]);
    assert (first_reset_cycle || drn_valid[0] == drn_valid[1]);
    assert (drn_data[0] == drn_data[1]);
    assert (drn_beat[0] == drn_beat[1]);
    assert (drn_last[0] == drn_last[1]);
    assert (drn_crc[0] == drn_crc[1]);
  end

  // INTERNAL STATE
  // The copies' state is compared too, so that the comparison is inductive
  always_comb begin
    assert (reset_history[0] || !pop);
    assert (u_design.output_rst_n == reset_history[0]);
    assert (u_design.job_head == u_mutant.job_head);
    assert (u_design.job_tail == u_mutant.job_tail);
    assert (u_design.job_count == u_mutant.job_count);
    assert (u_design.job_beat == u_mutant.job_beat);
    assert (u_design.job_slot == u_mutant.job_slot);
    assert (u_design.stage1_valid == u_mutant.stage1_valid);
    assert (u_design.stage2_valid == u_mutant.stage2_valid);
    assert (u_design.stage3_valid == u_mutant.stage3_valid);
    assert (u_design.stage1_group == u_mutant.stage1_group);
    assert (u_design.stage1_slot == u_mutant.stage1_slot);
    assert (u_design.stage1_beat == u_mutant.stage1_beat);
    assert (u_design.stage2_slot == u_mutant.stage2_slot);
    assert (u_design.stage2_beat == u_mutant.stage2_beat);
    assert (u_design.stage3_slot == u_mutant.stage3_slot);
    assert (u_design.stage3_first == u_mutant.stage3_first);
    assert (u_design.term == u_mutant.term);
    assert (u_design.capture_data == u_mutant.capture_data);
    assert (u_design.crc_state == u_mutant.crc_state);
    assert (u_design.reserved == u_mutant.reserved);
    assert (u_design.fifo_write == u_mutant.fifo_write);
    assert (u_design.fifo_read == u_mutant.fifo_read);
    assert (u_design.output_rst_n == u_mutant.output_rst_n);
    for (int e = 0; e < 4; e++) begin
      assert (u_design.fifo_data[e] == u_mutant.fifo_data[e]);
      assert (u_design.fifo_slot[e] == u_mutant.fifo_slot[e]);
      assert (u_design.fifo_beat[e] == u_mutant.fifo_beat[e]);
    end
  end

endmodule
