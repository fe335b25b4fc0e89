// Read queue and read stream of the slice, with the read data output register.
module esu_slice_read_queue
  import esu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ENQUEUE
  input  logic                          push,
  input  logic [SLOT_BITS-1:0]          push_slot,
  input  logic [BEAT_BITS-1:0]          push_line,
  input  logic                          push_refill,
  input  logic                          push_gen,
  input  logic [4:0]                    push_merge_mark,

  // SLOT STATE
  input  logic [SLOTS-1:0][4:0]         merges_retired,
  input  logic [SLOTS-1:0]              written_gen,
  input  logic [SLOTS-1:0][5:0]         written_even,
  input  logic [SLOTS-1:0][5:0]         written_odd,
  input  logic [SLOTS-1:0]              fill_complete,

  // STREAM
  input  logic                          go,
  output logic                          head_ready,
  output logic [1:0]                    read_claim,
  output logic [7:0]                    read_row,
  output logic                          read_done,
  output logic [SLOT_BITS-1:0]          read_done_slot,
  input  logic [1:0][DATA_BITS-1:0]     bank_rdata,

  // READ DATA
  output logic [DATA_BITS-1:0]          rd_data,
  output logic                          rd_data_valid,
  output logic                          rd_data_last
);

  localparam int DEPTH = MAX_LOOKUPS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef logic [INDEX_BITS-1:0] index_t;

  // QUEUE
  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0][SLOT_BITS-1:0]  entry_slot;
  logic [DEPTH-1:0][BEAT_BITS-1:0]  entry_line;
  logic [DEPTH-1:0]                 entry_refill;
  logic [DEPTH-1:0]                 entry_gen;
  logic [DEPTH-1:0][4:0]            entry_merge_mark;
  index_t                           head;
  index_t                           tail;
  logic                             start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (start) begin
        entry_valid[head] <= 1'b0;
        head <= head + index_t'(1);
      end
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + index_t'(1);
      end
    end
  end

  // A read keeps the slot's merge count at its acceptance and waits until that many have been written.
  // Later merges of the slot wait for the read, so the written count never passes the mark first.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && tail == index_t'(e)) begin
        entry_slot[e] <= push_slot;
        entry_line[e] <= push_line;
        entry_refill[e] <= push_refill;
        entry_gen[e] <= push_gen;
        entry_merge_mark[e] <= push_merge_mark;
      end
    end
  end

  // HEAD READINESS
  // A read of a filling slot waits for its beats of the fill that was current when it was queued.
  // In the cycle of a go the entry behind the head is judged, so the flag describes the next read
  // from the second cycle after the go at the pin. Readiness never falls before the read's go,
  // because later overwrites and merges of the slot wait for it.
  logic                  head_valid;
  logic                  head_refill;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [BEAT_BITS-1:0]  head_line;
  index_t                candidate [2];
  logic [1:0]            candidate_ready;

  assign head_valid = entry_valid[head];
  assign head_refill = entry_refill[head];
  assign head_slot = entry_slot[head];
  assign head_line = entry_line[head];
  assign candidate[0] = head;
  assign candidate[1] = head + index_t'(1);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [SLOT_BITS-1:0] slot;
      logic [BEAT_BITS-1:0] line;
      logic                 written;
      slot = entry_slot[candidate[k]];
      line = entry_line[candidate[k]];
      written = (written_gen[slot] == entry_gen[candidate[k]]);
      if (entry_refill[candidate[k]]) begin
        written = written && fill_complete[slot];
      end else begin
        written = written && ((line[0] ? written_odd[slot] : written_even[slot]) > {1'b0, line[5:1]});
      end
      candidate_ready[k] = entry_valid[candidate[k]] && written
                           && (merges_retired[slot] == entry_merge_mark[candidate[k]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= go ? candidate_ready[1] : candidate_ready[0];
    end
  end

  // STREAM
  logic                  stream_active;
  logic                  stream_refill;
  logic [SLOT_BITS-1:0]  stream_slot;
  logic [BEAT_BITS-1:0]  stream_beat;
  logic                  stream_last;

  // A go arrives while idle or in the last cycle of the running stream, so the next stream
  // starts without a gap.
  assign start = go && head_valid;
  assign stream_last = !stream_refill || (stream_beat == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_refill <= 1'b0;
      stream_slot <= '0;
      stream_beat <= '0;
    end else if (start) begin
      stream_active <= 1'b1;
      stream_refill <= head_refill;
      stream_slot <= head_slot;
      stream_beat <= head_refill ? 6'd0 : head_line;
    end else if (stream_active) begin
      stream_beat <= stream_beat + 6'd1;
      if (stream_last) begin
        stream_active <= 1'b0;
      end
    end
  end

  assign read_claim[0] = stream_active && !stream_beat[0];
  assign read_claim[1] = stream_active && stream_beat[0];
  assign read_row = {stream_slot, stream_beat[5:1]};
  assign read_done = stream_active && stream_last;
  assign read_done_slot = stream_slot;

  // READ DATA
  logic data_valid;
  logic data_group;
  logic data_last;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_group <= 1'b0;
      data_last <= 1'b0;
      rd_data_valid <= 1'b0;
      rd_data_last <= 1'b0;
    end else begin
      data_valid <= stream_active;
      data_group <= stream_beat[0];
      data_last <= stream_active && stream_last;
      rd_data_valid <= data_valid;
      rd_data_last <= data_last;
    end
  end

  // The output drives an OR bus, so it returns to zero after the last beat and in reset
  esu_clock_gate u_output_gate (
    .clk(clk),
    .enable(data_valid || rd_data_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= (data_valid && rst_n) ? bank_rdata[data_group] : '0;
  end

endmodule
