module kill_record
  import esu_pkg::*;
(
  input logic rst_n,
  input logic port_valid,
  input logic port_wt,
  input logic [BEAT_BITS-1:0] port_beat,
  input logic [PAGE_BITS-1:0] port_page,
  input logic [PAGE_BITS-1:0] port_check_page,
  input logic [ID_BITS-1:0] port_id,
  input logic [3:0] alloc_index,
  input logic [SLICES-1:0][SLOTS-1:0] chk_match,
  input logic [SLICES-1:0] free_valid,
  input logic [SLICES-1:0][2:0] free_slot,
  input logic [SLICES-1:0] seal_done_valid,
  input logic [SLICES-1:0][2:0] seal_done_slot,
  input logic [SLICES-1:0] init_done,
  input logic ctl_alloc_valid,
  input logic [1:0] ctl_alloc_op,
  input logic [4:0] ctl_alloc_slot,
  input logic deliver_supersede,
  input logic deliver_start,
  input logic queue_room,
  input logic join_valid,
  input logic [4:0] join_slot,
  input logic [STRIPE_ID_BITS-1:0] join_stripe,
  input logic [1:0] join_pos,
  input logic join_blocked,
  input logic join_waits_next,
  input logic bist_hold,
  input logic [31:0] completed_mask
);

  // CLOCK
  // clk toggles at every step of the solver's own clock
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // DECISION
  // Every input is free. The mutant's supersede record starts as delivered
  // (top mutant 91), which this check must catch.
  logic [31:0] dead_lookup;

  logic chk_valid;
  logic [PAGE_BITS-1:0] chk_page;
  logic dec_valid;
  logic [3:0] dec_index;
  logic dec_wr_valid;
  logic [1:0] dec_wr_op;
  logic [4:0] dec_wr_slot;
  logic dec_ctl_valid;
  logic [4:0] dec_ctl_slot;
  logic target_valid;
  logic [4:0] target_slot;
  logic rsp_valid_next;
  logic rsp_absorbed_next;
  logic [ID_BITS-1:0] rsp_id_next;
  logic page_done_valid;
  logic [4:0] page_done_slot;
  logic [PAGE_BITS-1:0] page_done_page;
  logic supersede_valid;
  logic [STRIPE_ID_BITS-1:0] supersede_stripe;
  logic [1:0] supersede_pos;
  logic ready_next;
  logic core_ready;
  logic all_free;
  logic [31:0] closed_mask;
  logic [31:0] sealed_mask;
  logic [31:0] member_mask;
  logic [31:0][STRIPE_ID_BITS-1:0] slot_stripe;
  logic [31:0][1:0] slot_pos;
  logic start_apply;
  logic [PAGE_BITS-1:0] start_page;
  logic [4:0] start_slot;

`ifdef CHECK_MUTANT
  esu_decision_mutant u_decision (.*);
`else
  esu_decision u_decision (.*);
`endif

  // UNDELIVERED SUPERSEDE
  // The hub corrects lookups for a slot whose supersede is still in the queue (specification, Top
  // level, Lookup), so the superseded slot stays dead to lookups from the decision until the queue
  // delivers it.
  logic       pending;
  logic [4:0] pending_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (u_decision.supersede) begin
      pending <= 1'b1;
      pending_slot <= u_decision.resolve_slot;
    end else if (deliver_supersede) begin
      pending <= 1'b0;
    end
  end

  always_comb begin
    if (pending) begin
      assert (dead_lookup[pending_slot]);
    end
  end

endmodule
