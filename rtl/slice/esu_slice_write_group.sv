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
  // Entries leave in any order, but never ahead of an older entry of their own slot, so the beats
  // of a fill stay in beat order and merges and appends of a slot stay in acceptance order.
  logic [DEPTH-1:0]                      entry_valid;
  logic [DEPTH-1:0][1:0]                 entry_op;
  logic [DEPTH-1:0][SLOT_BITS-1:0]       entry_slot;
  logic [DEPTH-1:0][4:0]                 entry_beat;
  logic [DEPTH-1:0]                      entry_gen;
  logic [DEPTH-1:0][4:0]                 entry_read_mark;
  logic [DEPTH-1:0][DATA_BITS-1:0]       entry_data;
  logic [DEPTH-1:0][MASK_BITS-1:0]       entry_mask;
  logic [DEPTH-1:0]                      entry_merge;
  logic [DEPTH-1:0][DEPTH-1:0]           entry_older;      // valid entries taken before this one
  logic [DEPTH-1:0][DEPTH-1:0]           entry_behind;     // older entries of the same slot
  logic [DEPTH-1:0]                      push_sel;
  logic [DEPTH-1:0]                      push_behind;
  logic [DEPTH-1:0]                      pop_sel;
  logic                                  pop;

  // Lowest free entry, and the write credits keep one free for every push
  always_comb begin
    push_sel = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        push_sel = DEPTH'(1) << e;
      end
    end
    if (!push) begin
      push_sel = '0;
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_merge[e] = (entry_op[e] == WR_MERGE);
      push_behind[e] = entry_valid[e] && !pop_sel[e] && (entry_slot[e] == push_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_older <= '0;
      entry_behind <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push_sel[e]) begin
          entry_valid[e] <= 1'b1;
          entry_older[e] <= entry_valid & ~pop_sel;
          entry_behind[e] <= push_behind;
        end else begin
          if (pop_sel[e]) begin
            entry_valid[e] <= 1'b0;
          end
          entry_older[e] <= entry_older[e] & ~pop_sel;
          entry_behind[e] <= entry_behind[e] & ~pop_sel;
        end
      end
    end
  end

  // Merges and overwrites keep the slot's read count at their acceptance and wait until that many
  // reads have retired. Later reads of the slot wait for them, so the retired count never passes the mark.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_sel[e]) begin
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
      .enable(push_sel[e]),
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
  // address path, and a new entry is judged from the command fields as it is written. The
  // registered candidate flag also clears once no older entry of the slot remains, so at most one
  // entry per slot is a candidate.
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

  logic [DEPTH-1:0] entry_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_candidate <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push_sel[e]) begin
          entry_candidate[e] <= !(|push_behind)
                                && entry_eligible(push_op, push_slot, push_row_beat, push_gen, push_read_mark);
        end else begin
          entry_candidate[e] <= entry_valid[e] && !pop_sel[e] && !(|(entry_behind[e] & ~pop_sel))
                                && entry_eligible(entry_op[e], entry_slot[e], entry_beat[e], entry_gen[e],
                                                  entry_read_mark[e]);
        end
      end
    end
  end

  // OLDEST CANDIDATE
  // Every input is a flop, so the pick is two gate levels ahead of the data multiplexer.
  logic [DEPTH-1:0]      bank_pick;
  logic                  bank_any;
  logic                  bank_merge;
  logic [1:0]            bank_op;
  logic [SLOT_BITS-1:0]  bank_slot;
  logic [4:0]            bank_beat;
  logic                  bank_gen;

  always_comb begin
    bank_op = '0;
    bank_slot = '0;
    bank_beat = '0;
    bank_gen = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      bank_pick[e] = entry_candidate[e] && !(|(entry_candidate & entry_older[e]));
      bank_op |= bank_pick[e] ? entry_op[e] : '0;
      bank_slot |= bank_pick[e] ? entry_slot[e] : '0;
      bank_beat |= bank_pick[e] ? entry_beat[e] : '0;
      bank_gen |= bank_pick[e] && entry_gen[e];
    end
    bank_any = |entry_candidate;
    bank_merge = |(bank_pick & entry_merge);
  end

  // MERGE WRITE REGISTER
  logic                  merge_issued;
  logic [DEPTH-1:0]      issue_sel;
  logic                  write_valid;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [4:0]            write_beat;
  logic [2:0]            write_count;
  logic [DATA_BITS-1:0]  write_data;
  logic                  write_go;
  logic [DEPTH-1:0]      entry_forward;    // same beat as the write register holds next cycle
  logic [DEPTH-1:0]      combine_sel;
  logic                  merge_combine;
  logic                  merge_read;
  logic                  merge_complete;
  logic                  append_write;
  logic                  bank_go;
  logic [DEPTH-1:0]      operand_sel;
  logic [DATA_BITS-1:0]  operand_data;
  logic [MASK_BITS-1:0]  operand_mask;
  logic [SLOT_BITS-1:0]  operand_slot;
  logic [4:0]            operand_beat;
  logic [DATA_BITS-1:0]  merge_base;
  logic [DATA_BITS-1:0]  merged;
  logic                  write_clk;

  // Bank order: reads, the merge write register, then the oldest candidate of the buffer
  assign write_go = write_valid && !read_claim;
  assign bank_go = bank_any && !write_valid && !read_claim && !merge_issued;
  assign append_write = bank_go && !bank_merge;
  assign merge_read = bank_go && bank_merge;
  assign merge_complete = merge_issued;

  // A candidate merge to the beat in the write register joins it without a bank access. Only one
  // candidate per slot exists, so at most one matches.
  assign combine_sel = entry_candidate & entry_merge & entry_forward;
  assign merge_combine = write_valid && (|combine_sel) && (write_count != 3'd7);

  always_comb begin
    if (merge_issued) begin
      operand_sel = issue_sel;
    end else if (write_valid) begin
      operand_sel = combine_sel;
    end else begin
      operand_sel = bank_pick;
    end
  end

  always_comb begin
    operand_data = '0;
    operand_mask = '0;
    operand_slot = '0;
    operand_beat = '0;
    for (int e = 0; e < DEPTH; e++) begin
      operand_data |= operand_sel[e] ? entry_data[e] : '0;
      operand_mask |= operand_sel[e] ? entry_mask[e] : '0;
      operand_slot |= operand_sel[e] ? entry_slot[e] : '0;
      operand_beat |= operand_sel[e] ? entry_beat[e] : '0;
    end
  end

  always_comb begin
    if (merge_complete) begin
      pop_sel = issue_sel;
    end else if (merge_combine) begin
      pop_sel = combine_sel;
    end else if (append_write) begin
      pop_sel = bank_pick;
    end else begin
      pop_sel = '0;
    end
  end

  assign pop = merge_complete || merge_combine || append_write;

  // A merge to a beat still held in the write register takes its bytes from there, never from the bank
  assign merge_base = merge_issued ? bank_rdata : write_data;

  always_comb begin
    for (int b = 0; b < MASK_BITS; b++) begin
      merged[8*b +: 8] = operand_mask[b] ? operand_data[8*b +: 8] : merge_base[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_issued <= 1'b0;
      issue_sel <= '0;
      write_valid <= 1'b0;
      write_slot <= '0;
      write_beat <= '0;
      write_count <= '0;
    end else begin
      merge_issued <= merge_read;
      if (merge_read) begin
        issue_sel <= bank_pick;
      end
      if (merge_complete) begin
        write_valid <= 1'b1;
        write_slot <= operand_slot;
        write_beat <= operand_beat;
        write_count <= 3'd1;
      end else if (merge_combine) begin
        write_valid <= 1'b1;
        write_count <= write_go ? 3'd1 : write_count + 3'd1;
      end else if (write_go) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Forwarding match, compared against the row the write register holds in the next cycle
  logic [SLOT_BITS-1:0]  forward_slot;
  logic [4:0]            forward_beat;

  assign forward_slot = merge_complete ? operand_slot : write_slot;
  assign forward_beat = merge_complete ? operand_beat : write_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_forward <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push_sel[e]) begin
          entry_forward[e] <= (push_slot == forward_slot) && (push_row_beat == forward_beat);
        end else begin
          entry_forward[e] <= (entry_slot[e] == forward_slot) && (entry_beat[e] == forward_beat);
        end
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
  assign access = write_go || bank_go;
  assign access_write = write_go || append_write;
  assign access_row = write_go ? {write_slot, write_beat} : {bank_slot, bank_beat};
  assign access_data = write_go ? write_data : operand_data;

  // COMPLETIONS
  assign append_done = append_write;
  assign append_slot = bank_slot;
  assign append_first = (bank_op != WR_BEAT);
  assign append_gen = bank_gen;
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
