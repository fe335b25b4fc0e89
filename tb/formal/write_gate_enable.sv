module write_gate_enable
  import esu_pkg::*;
(
  input logic                          rst_n,
  input logic                          scan_en,
  input logic                          push,
  input logic [1:0]                    push_op,
  input logic [SLOT_BITS-1:0]          push_slot,
  input logic [4:0]                    push_row_beat,
  input logic                          push_gen,
  input logic [4:0]                    push_read_mark,
  input logic [DATA_BITS-1:0]          push_data,
  input logic [MASK_BITS-1:0]          push_mask,
  input logic [SLOTS-1:0]              written_gen,
  input logic [SLOTS-1:0][5:0]         written_count,
  input logic [SLOTS-1:0]              fill_complete,
  input logic [SLOTS-1:0][4:0]         reads_retired,
  input logic [SLOTS-1:0]              merges_idle,
  input logic                          read_claim,
  input logic [DATA_BITS-1:0]          bank_rdata
);

  // CLOCK
  // clk toggles at every step of the solver's own clock
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // READ CLAIMS
  // The read stream alternates bank groups and restarts at most once in four cycles
  // (read_claim_spacing), so one group is never claimed in three cycles in a row.
  logic [1:0] claim_history = '0;     // read_claim at the last two edges, newest in bit 0

  always @(posedge clk) begin
    claim_history <= {claim_history[0], read_claim};
  end

  always_comb begin
    assume (!(claim_history == 2'b11 && read_claim));
  end

  // BOTH COPIES
  // The mutant's merge write register is clocked in every cycle (slice mutant 10). A copy whose
  // register is never clocked must fail here.
  logic                  access [2];
  logic                  access_write [2];
  logic [7:0]            access_row [2];
  logic [DATA_BITS-1:0]  access_data [2];
  logic                  append_done [2];
  logic [SLOT_BITS-1:0]  append_slot [2];
  logic                  append_first [2];
  logic                  append_gen [2];
  logic                  merge_done [2];
  logic [SLOT_BITS-1:0]  merge_slot [2];
  logic [2:0]            merge_count [2];
  logic                  credit [2];

  esu_slice_write_group u_design (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .push(push), .push_op(push_op), .push_slot(push_slot),
    .push_row_beat(push_row_beat), .push_gen(push_gen), .push_read_mark(push_read_mark),
    .push_data(push_data), .push_mask(push_mask), .written_gen(written_gen), .written_count(written_count),
    .fill_complete(fill_complete), .reads_retired(reads_retired), .merges_idle(merges_idle),
    .read_claim(read_claim), .access(access[0]), .access_write(access_write[0]), .access_row(access_row[0]),
    .access_data(access_data[0]), .bank_rdata(bank_rdata), .append_done(append_done[0]),
    .append_slot(append_slot[0]), .append_first(append_first[0]), .append_gen(append_gen[0]),
    .merge_done(merge_done[0]), .merge_slot(merge_slot[0]), .merge_count(merge_count[0]), .credit(credit[0])
  );

  esu_slice_write_group_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .push(push), .push_op(push_op), .push_slot(push_slot),
    .push_row_beat(push_row_beat), .push_gen(push_gen), .push_read_mark(push_read_mark),
    .push_data(push_data), .push_mask(push_mask), .written_gen(written_gen), .written_count(written_count),
    .fill_complete(fill_complete), .reads_retired(reads_retired), .merges_idle(merges_idle),
    .read_claim(read_claim), .access(access[1]), .access_write(access_write[1]), .access_row(access_row[1]),
    .access_data(access_data[1]), .bank_rdata(bank_rdata), .append_done(append_done[1]),
    .append_slot(append_slot[1]), .append_first(append_first[1]), .append_gen(append_gen[1]),
    .merge_done(merge_done[1]), .merge_slot(merge_slot[1]), .merge_count(merge_count[1]), .credit(credit[1])
  );

  // COMPARISON
  // Both copies read the same bank data. That is sound because the first cycle in which their bank
  // writes differed would fail here.
  always_comb begin
    assert (access[0] == access[1]);
    assert (access_write[0] == access_write[1]);
    assert (access_row[0] == access_row[1]);
    assert (access_data[0] == access_data[1]);
    assert (append_done[0] == append_done[1]);
    assert (append_slot[0] == append_slot[1]);
    assert (append_first[0] == append_first[1]);
    assert (append_gen[0] == append_gen[1]);
    assert (merge_done[0] == merge_done[1]);
    assert (merge_slot[0] == merge_slot[1]);
    assert (merge_count[0] == merge_count[1]);
    assert (credit[0] == credit[1]);
  end

  // INTERNAL STATE
  // The merge write register is compared while it holds a write, and its count is bounded by the
  // claims that held it back, so that the comparison is inductive. The mutant's register differs only
  // when a candidate merge of the same beat waits on a count of 7.
  always_comb begin
    assert (u_design.entry_valid == u_mutant.entry_valid);
    assert (u_design.entry_older == u_mutant.entry_older);
    assert (u_design.entry_behind == u_mutant.entry_behind);
    assert (u_design.entry_op == u_mutant.entry_op);
    assert (u_design.entry_slot == u_mutant.entry_slot);
    assert (u_design.entry_beat == u_mutant.entry_beat);
    assert (u_design.entry_gen == u_mutant.entry_gen);
    assert (u_design.entry_read_mark == u_mutant.entry_read_mark);
    assert (u_design.entry_data == u_mutant.entry_data);
    assert (u_design.entry_mask == u_mutant.entry_mask);
    assert (u_design.entry_candidate == u_mutant.entry_candidate);
    assert (u_design.entry_forward == u_mutant.entry_forward);
    assert (u_design.merge_issued == u_mutant.merge_issued);
    assert (u_design.issue_sel == u_mutant.issue_sel);
    assert (u_design.write_slot == u_mutant.write_slot);
    assert (u_design.write_beat == u_mutant.write_beat);
    assert (u_design.write_valid == u_mutant.write_valid);
    assert (u_design.write_count == u_mutant.write_count);
    assert (!u_design.write_valid || u_design.write_data == u_mutant.write_data);
    assert (!u_design.write_valid
            || u_design.write_count <= 3'd1 + 3'(claim_history[0]) + 3'(claim_history == 2'b11));
  end

endmodule
