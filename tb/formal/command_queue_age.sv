module command_queue_age
  import esu_pkg::*;
(
  input logic rst_n,
  input logic scan_en,
  input logic ev_valid,
  input logic ev_wt,
  input logic [BEAT_BITS-1:0] ev_beat,
  input logic [PAGE_BITS-1:0] ev_page,
  input logic [DATA_BITS-1:0] ev_data,
  input logic [MASK_BITS-1:0] ev_mask,
  input logic lk_valid,
  input logic dec_valid,
  input logic [3:0] dec_index,
  input logic dec_wr_valid,
  input logic [1:0] dec_wr_op,
  input logic [4:0] dec_wr_slot,
  input logic dec_ctl_valid,
  input logic [4:0] dec_ctl_slot,
  input logic target_valid,
  input logic [4:0] target_slot,
  input logic rd_set_valid,
  input logic [3:0] rd_set_index,
  input logic rd_set_hit,
  input logic [4:0] rd_set_slot,
  input logic [BEAT_BITS-1:0] rd_set_line,
  input logic rd_set_refill,
  input logic seal_req,
  input logic [4:0] seal_slot,
  input logic release_req,
  input logic [4:0] release_slot,
  input logic [SLICES-1:0][1:0] wr_credit,
  input logic [SLICES-1:0] hold
);

  // CLOCK
  // clk toggles at every step of the solver's own clock
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // QUEUE
  // Every input is free. The mutant's entry 10 reads bit 2 of its age as 1
  // (top mutant 90), which this check must catch.
  logic [3:0] alloc_index;
  logic seal_ack;
  logic release_ack;
  logic ctl_alloc_valid;
  logic [1:0] ctl_alloc_op;
  logic [4:0] ctl_alloc_slot;
  logic deliver_supersede;
  logic deliver_start;
  logic room;
  logic data_room;
  logic empty;
  logic [SLICES-1:0] ctl_valid;
  logic [1:0] ctl_op;
  logic [2:0] ctl_slot;
  logic [SLICES-1:0] wr_valid;
  logic [1:0] wr_op;
  logic [2:0] wr_slot;
  logic [BEAT_BITS-1:0] wr_beat;
  logic [PAGE_BITS-1:0] wr_page;
  logic [DATA_BITS-1:0] wr_data;
  logic [MASK_BITS-1:0] wr_mask;
  logic [SLICES-1:0] rd_valid;
  logic [2:0] rd_slot;
  logic [BEAT_BITS-1:0] rd_line;
  logic rd_refill;

`ifdef CHECK_MUTANT
  esu_command_queue_mutant u_queue (.*);
`else
  esu_command_queue u_queue (.*);
`endif

  // PRESENTATION DELAY
  // An entry leaves at least 5 cycles after the cycle in which it was allocated, so that with the
  // boundary register it is presented at the slice pins at least 7 cycles after its acceptance edge
  // (specification, Ordering rules). Control-only entries (seal, release) wait for nothing else.
  logic [11:0][2:0] since_allocation;

  always @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      if (u_queue.allocate && u_queue.tail == 4'(i)) begin
        since_allocation[i] <= '0;
      end else if (since_allocation[i] != 3'd7) begin
        since_allocation[i] <= since_allocation[i] + 3'd1;
      end
    end
  end

  always_comb begin
    if (rst_n && u_queue.pop) begin
      assert (since_allocation[u_queue.head] >= 3'd5);
    end
  end

endmodule
