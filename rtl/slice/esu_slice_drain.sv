// Drain of sealed pages: job queue, bank reads, CRC-32 per slot and the drain output FIFO.
module esu_slice_drain
  import esu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // JOBS
  input  logic                          start,
  input  logic [SLOT_BITS-1:0]          start_slot,

  // BANK ACCESS
  input  logic [1:0]                    group_free,
  output logic                          access,
  output logic                          access_group,
  output logic [7:0]                    access_row,
  input  logic [1:0][DATA_BITS-1:0]     bank_rdata,

  // OUTPUT
  input  logic                          pop,
  output logic [2:0]                    drn_count,
  output logic [DATA_BITS-1:0]          drn_data,
  output logic                          drn_valid,
  output logic [BEAT_BITS-1:0]          drn_beat,
  output logic                          drn_last,
  output logic [31:0]                   drn_crc
);

  localparam int JOBS = SLOTS;
  localparam int FIFO_DEPTH = 4;

  // JOB QUEUE
  logic [JOBS-1:0][SLOT_BITS-1:0] job_slot;
  logic [2:0]                     job_head;
  logic [2:0]                     job_tail;
  logic [3:0]                     job_count;
  logic [BEAT_BITS-1:0]           job_beat;
  logic                           job_valid;
  logic                           job_pop;
  logic [2:0]                     reserved;
  logic                           issue;

  assign job_valid = (job_count != '0);
  assign issue = job_valid && (reserved < 3'(FIFO_DEPTH) || pop) && group_free[job_beat[0]];
  assign job_pop = issue && (job_beat == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      job_beat <= '0;
    end else begin
      if (start) begin
        job_tail <= job_tail + 3'd1;
      end
      if (job_pop) begin
        job_head <= job_head + 3'd1;
      end
      job_count <= job_count + 4'(start) - 4'(job_pop);
      if (issue) begin
        job_beat <= job_beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_slot[job_tail] <= start_slot;
    end
  end

  assign access = issue;
  assign access_group = job_beat[0];
  assign access_row = {job_slot[job_head], job_beat[5:1]};

  // READ PIPELINE
  // Stage 1 takes the bank output, stage 2 forms the CRC data term and fills the FIFO entry,
  // stage 3 folds the term into the slot's CRC state.
  logic                  stage1_valid;
  logic                  stage1_group;
  logic [SLOT_BITS-1:0]  stage1_slot;
  logic [BEAT_BITS-1:0]  stage1_beat;
  logic                  stage2_valid;
  logic [SLOT_BITS-1:0]  stage2_slot;
  logic [BEAT_BITS-1:0]  stage2_beat;
  logic                  stage3_valid;
  logic [SLOT_BITS-1:0]  stage3_slot;
  logic                  stage3_first;
  logic [DATA_BITS-1:0]  capture_data;
  logic [31:0]           data_term;
  logic [31:0]           term;
  logic                  capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_group <= job_beat[0];
    stage1_slot <= job_slot[job_head];
    stage1_beat <= job_beat;
    stage2_slot <= stage1_slot;
    stage2_beat <= stage1_beat;
    stage3_slot <= stage2_slot;
    stage3_first <= (stage2_beat == '0);
    term <= data_term;
  end

  esu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= bank_rdata[stage1_group];
  end

  // CRC
  logic [SLOTS-1:0][31:0] crc_state;
  logic [31:0]            fold_state;
  logic [31:0]            fold_step;
  logic [31:0]            fold_result;

  assign fold_state = stage3_first ? 32'hFFFF_FFFF : crc_state[stage3_slot];

  // The data term belongs to stage 2 and the state step to stage 3
  esu_slice_crc u_crc (
    .data(capture_data),
    .state(fold_state),
    .data_term(data_term),
    .state_step(fold_step)
  );

  assign fold_result = fold_step ^ term;

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      crc_state[stage3_slot] <= fold_result;
    end
  end

  // OUTPUT FIFO
  // The pop input comes from the slice's input register. A read reserves its entry at issue, and the
  // count sent to the top includes beats still in the read pipeline. A beat issued in c is counted in
  // c+1, popped by the top from its count register in c+2 and seen here in c+4, after its FIFO write
  // (c+2) and its CRC fold (c+3). A pop frees its entry for an issue in the same cycle, so the loop
  // from an issue to the next issue on that entry stays at 4 cycles and 4 entries give one beat per cycle.
  logic [FIFO_DEPTH-1:0][DATA_BITS-1:0]  fifo_data;
  logic [FIFO_DEPTH-1:0][SLOT_BITS-1:0]  fifo_slot;
  logic [FIFO_DEPTH-1:0][BEAT_BITS-1:0]  fifo_beat;
  logic [1:0]                            fifo_write;
  logic [1:0]                            fifo_read;
  logic [2:0]                            reserved_next;

  assign reserved_next = reserved + 3'(issue) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      drn_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      reserved <= reserved_next;
      drn_count <= reserved_next;
      if (stage2_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic                  fifo_clk;
    logic [DATA_BITS-1:0]  data_q;
    logic [SLOT_BITS-1:0]  slot_q;
    logic [BEAT_BITS-1:0]  beat_q;

    esu_clock_gate u_gate (
      .clk(clk),
      .enable(stage2_valid && fifo_write == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      data_q <= capture_data;
      slot_q <= stage2_slot;
      beat_q <= stage2_beat;
    end

    assign fifo_data[e] = data_q;
    assign fifo_slot[e] = slot_q;
    assign fifo_beat[e] = beat_q;
  end

  // OUTPUT REGISTER
  logic                  output_clk;
  logic                  pop_last;
  logic [31:0]           pop_crc;

  assign pop_last = pop && (fifo_beat[fifo_read] == 6'd63);
  assign pop_crc = crc_state[fifo_slot[fifo_read]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_beat <= '0;
      drn_last <= 1'b0;
      drn_crc <= '0;
    end else begin
      drn_valid <= pop;
      drn_beat <= pop ? fifo_beat[fifo_read] : '0;
      drn_last <= pop_last;
      drn_crc <= pop_last ? ~pop_crc : '0;
    end
  end

  // The output data are cleared in reset, since the top ORs the four slices' drn_data. The gate and
  // the clear take the reset from a register of their own beside the gate: through the slice's reset
  // tree the enable missed setup by 13.5 ps (run S6, slice_rst_n into u_output_gate ENA). The copy
  // follows the reset a cycle late, and no pop comes in the first cycles after the reset's release.
  logic                  output_rst_n;

  always_ff @(posedge clk) begin
    output_rst_n <= rst_n;
  end

  esu_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop || drn_valid || !output_rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    drn_data <= (pop && output_rst_n) ? fifo_data[fifo_read] : '0;
  end

endmodule
