// Write side of one bank group: reorder buffer of appends and merges, and the merge write register.
module esu_slice_write_group
  import esu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // ENQUEUE
  input  logic                                push,
  input  logic [1:0]                          push_op,
  input  logic [SLOT_BITS-1:0]                push_slot,
  input  logic [4:0]                          push_row_beat,    // beat[5:1], beat[0] is the group
  input  logic                                push_gen,
  input  logic [4:0]                          push_read_mark,
  input  logic [DATA_BITS-1:0]                push_data,
  input  logic [MASK_BITS-1:0]                push_mask,

  // SLOT STATE
  input  logic [SLOTS-1:0]                    written_gen,
  input  logic [SLOTS-1:0][5:0]               written_count,
  input  logic [SLOTS-1:0]                    fill_complete,
  input  logic [SLOTS-1:0][4:0]               reads_retired,
  input  logic [SLOTS-1:0]                    merges_idle,

  // BANK ACCESS
  input  logic                                read_claim,
  output logic                                access,
  output logic                                access_write,
  output logic [7:0]                          access_row,
  output logic [DATA_BITS-1:0]                access_data,
  input  logic [DATA_BITS-1:0]                bank_rdata,

  // COMPLETIONS
  output logic                                append_done,
  output logic [SLOT_BITS-1:0]                append_slot,
  output logic                                append_first,
  output logic                                append_gen,
  output logic                                merge_done,
  output logic [SLOT_BITS-1:0]                merge_slot,
  output logic [2:0]                          merge_count,
  output logic                                credit
);

  localparam int DEPTH = WRITE_CREDITS;

  // REORDER BUFFER
  logic [DEPTH-1:0]                      entry_valid;
  logic [DEPTH-1:0][1:0]                 entry_op;
  logic [DEPTH-1:0][SLOT_BITS-1:0]       entry_slot;
  logic [DEPTH-1:0][4:0]                 entry_beat;
  logic [DEPTH-1:0]                      entry_gen;
  logic [DEPTH-1:0][4:0]                 entry_read_mark;
  logic [DEPTH-1:0][DATA_BITS-1:0]       entry_data;
  logic [DEPTH-1:0][MASK_BITS-1:0]       entry_mask;
  logic [1:0]                            head;
  logic [1:0]                            tail;
  logic                                  pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
    end
  end

  // Merges and overwrites keep the slot's read count at their acceptance and wait until that many
  // reads have retired. Later reads of the slot wait for them, so the retired count never passes the mark.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && tail == 2'(e)) begin
        entry_op[e] <= push_op;
        entry_slot[e] <= push_slot;
        entry_beat[e] <= push_row_beat;
        entry_gen[e] <= push_gen;
        entry_read_mark[e] <= push_read_mark;
      end
    end
  end

  // ENTRY DATA
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [DATA_BITS-1:0]  data_q;
    logic [MASK_BITS-1:0]  mask_q;

    esu_clock_gate u_gate (
      .clk(clk),
      .enable(push && tail == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      mask_q <= push_mask;
    end

    assign entry_data[e] = data_q;
    assign entry_mask[e] = mask_q;
  end

  // ENTRY READINESS
  // Beats after the first wait for the first beat of their own fill. An overwrite also waits for
  // the reads queued before it, for earlier merges and for the rest of the previous fill. A merge
  // waits for its beat of the current fill and for the reads queued before it.
  // Each condition stays true once it holds, so readiness is registered to keep it off the bank
  // address path, and a new entry is judged from the command fields as it is written.
  function automatic logic entry_eligible(
    input logic [1:0]           op,
    input logic [SLOT_BITS-1:0] slot,
    input logic [4:0]           row_beat,
    input logic                 gen,
    input logic [4:0]           read_mark
  );
    logic reads_clear;
    logic fill_started;
    reads_clear = (reads_retired[slot] == read_mark);
    fill_started = (written_gen[slot] == gen);
    case (op)
      WR_NEW: return 1'b1;
      WR_BEAT: return fill_started;
      WR_OVERWRITE: return reads_clear && merges_idle[slot] && fill_complete[slot];
      default: return reads_clear && fill_started && (written_count[slot] > {1'b0, row_beat});
    endcase
  endfunction

  logic [DEPTH-1:0] entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && tail == 2'(e)) begin
          entry_ready[e] <= entry_eligible(push_op, push_slot, push_row_beat, push_gen, push_read_mark);
        end else begin
          entry_ready[e] <= entry_eligible(entry_op[e], entry_slot[e], entry_beat[e], entry_gen[e],
                                           entry_read_mark[e]);
        end
      end
    end
  end

  // HEAD DECODE
  logic                  head_valid;
  logic [1:0]            head_op;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [4:0]            head_beat;
  logic                  head_gen;
  logic                  head_ready;
  logic [DATA_BITS-1:0]  head_data;
  logic [MASK_BITS-1:0]  head_mask;
  logic [7:0]            head_row;
  logic                  head_merge;
  logic                  merge_ready;

  assign head_valid = entry_valid[head];
  assign head_op = entry_op[head];
  assign head_slot = entry_slot[head];
  assign head_beat = entry_beat[head];
  assign head_gen = entry_gen[head];
  assign head_ready = entry_ready[head];
  assign head_data = entry_data[head];
  assign head_mask = entry_mask[head];
  assign head_row = {head_slot, head_beat};
  assign head_merge = (head_op == WR_MERGE);

  // MERGE WRITE REGISTER
  logic                  merge_issued;
  logic                  write_valid;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [4:0]            write_beat;
  logic [2:0]            write_count;
  logic [DATA_BITS-1:0]  write_data;
  logic                  write_go;
  logic                  write_same;
  logic                  merge_combine;
  logic                  merge_read;
  logic                  merge_complete;
  logic                  append_write;
  logic [DATA_BITS-1:0]  merge_base;
  logic [DATA_BITS-1:0]  merged;
  logic                  write_clk;

  assign merge_ready = head_valid && head_merge && !merge_issued && head_ready;
  assign write_same = write_valid && (write_slot == head_slot) && (write_beat == head_beat);

  // Bank order: reads, the merge write register, then the head of the buffer
  assign write_go = write_valid && !read_claim;
  assign merge_combine = merge_ready && write_same && (write_count != 3'd7);
  assign merge_read = merge_ready && !write_valid && !read_claim;
  assign merge_complete = merge_issued;
  assign append_write = head_valid && !head_merge && head_ready && !write_valid && !read_claim;
  assign pop = append_write || merge_combine || merge_complete;

  // A merge to a beat still held in the write register takes its bytes from there, never from the bank
  assign merge_base = merge_issued ? bank_rdata : write_data;

  always_comb begin
    for (int b = 0; b < MASK_BITS; b++) begin
      merged[8*b +: 8] = head_mask[b] ? head_data[8*b +: 8] : merge_base[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_issued <= 1'b0;
      write_valid <= 1'b0;
      write_slot <= '0;
      write_beat <= '0;
      write_count <= '0;
    end else begin
      merge_issued <= merge_read;
      if (merge_complete) begin
        write_valid <= 1'b1;
        write_slot <= head_slot;
        write_beat <= head_beat;
        write_count <= 3'd1;
      end else if (merge_combine) begin
        write_valid <= 1'b1;
        write_count <= write_go ? 3'd1 : write_count + 3'd1;
      end else if (write_go) begin
        write_valid <= 1'b0;
      end
    end
  end

  esu_clock_gate u_write_gate (
    .clk(clk),
    .enable(merge_complete || merge_combine),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= merged;
  end

  // BANK ACCESS
  assign access = write_go || append_write || merge_read;
  assign access_write = write_go || append_write;
  assign access_row = write_go ? {write_slot, write_beat} : head_row;
  assign access_data = write_go ? write_data : head_data;

  // COMPLETIONS
  assign append_done = append_write;
  assign append_slot = head_slot;
  assign append_first = (head_op != WR_BEAT);
  assign append_gen = head_gen;
  assign merge_done = write_go;
  assign merge_slot = write_slot;
  assign merge_count = write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
