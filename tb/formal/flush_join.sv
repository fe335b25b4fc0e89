module flush_join
  import esu_pkg::*;
(
  input logic                 rst_n,
  input logic                 page_done_valid,
  input logic [4:0]           page_done_slot,
  input logic [PAGE_BITS-1:0] page_done_page,
  input logic                 page_beat,
  input logic [6:0]           release_count,
  input logic [15:0]          idle_time,
  input logic                 flush_pulse,
  input logic                 write_ack
);

  // CLOCK
  // clk toggles at every step of the solver's own clock
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // ALLOCATOR
  // The mutant forgets a flush that arrives as a page takes a new stripe ID (top mutant 17), which
  // this check must catch.
  logic                      join_valid;
  logic [4:0]                join_slot;
  logic [STRIPE_ID_BITS-1:0] join_stripe;
  logic [1:0]                join_pos;
  logic [6:0]                alloc_count;
  logic                      id_stall;
  logic                      next_page_waits;
  logic                      write_req;
  logic [8:0]                write_addr;
  logic [63:0]               write_data;
  logic [6:0]                closed_count;
  logic                      idle;

`ifdef CHECK_MUTANT
  esu_stripe_alloc_mutant u_alloc (.*);
`else
  esu_stripe_alloc u_alloc (.*);
`endif

  // PAGE COUNTS
  // Pages are numbered mod 8 as they are queued, and they join in that order
  logic [2:0] queued_count;
  logic [2:0] joined_count;
  logic [2:0] waiting;
  logic       page_queued;  // a page queued since reset

  assign waiting = queued_count - joined_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      queued_count <= '0;
      joined_count <= '0;
      page_queued <= 1'b0;
    end else begin
      queued_count <= queued_count + 3'(page_done_valid);
      joined_count <= joined_count + 3'(join_valid);
      page_queued <= page_queued || page_done_valid;
    end
  end

  // LEGAL INPUTS
  // The port stops while a page waits for a stripe ID, so at most two pages are queued. The
  // directory grants only a request.
  always_comb begin
    if (page_done_valid) begin
      assume (waiting < 3'd2);
    end
    if (write_ack) begin
      assume (write_req);
    end
  end

  // FLUSH AFTER A QUEUED PAGE
  // A flush pulse marks the newest page queued before its edge. From the join of a marked page, or
  // from the pulse if that page has already joined, the stripe holding it is watched. A page queued
  // after the join of the page ahead of it must not join the watched stripe, so a close must have
  // ended (the name word written) by its join. A page queued no later than that join can still be
  // joined before the close is started, which only a slow directory allows, and is not checked.
  // A pulse at the edge of a page's own completion marks nothing, since the ports leave the order
  // of the two inside one edge open. A page that waits for a stripe ID joins when it takes one,
  // after the flush, so a wait drops its mark.
  logic [7:0] marked;
  logic [7:0] marked_next;
  logic [7:0] late;            // queued after the page ahead of it joined
  logic       close_done;
  logic       closed_since_join;
  logic       watching;
  logic       watch_closed;    // a close has ended since the watched stripe took its newest page
  logic       flush_counts;
  logic       joined_all;

  assign close_done = write_req && write_ack && write_addr[2:0] == 3'd7;
  assign flush_counts = flush_pulse && !page_done_valid && !id_stall && page_queued;
  assign joined_all = joined_count + 3'(join_valid) == queued_count;

  always_comb begin
    marked_next = marked;
    if (id_stall) begin
      for (int k = 0; k < 8; k++) begin
        if (3'(k) - joined_count < waiting) begin
          marked_next[k] = 1'b0;
        end
      end
    end
    if (page_done_valid) begin
      marked_next[queued_count] = 1'b0;
    end
    if (flush_counts && !joined_all) begin
      marked_next[queued_count - 3'd1] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
      closed_since_join <= 1'b0;
      watching <= 1'b0;
      watch_closed <= 1'b0;
    end else begin
      marked <= marked_next;
      if (page_done_valid) begin
        late[queued_count] <= waiting == '0;
      end
      closed_since_join <= join_valid ? 1'b0 : closed_since_join || close_done;
      if (join_valid && marked_next[joined_count]) begin
        watching <= 1'b1;
        watch_closed <= 1'b0;
      end else if (flush_counts && joined_all) begin
        watching <= 1'b1;
        watch_closed <= !join_valid && (closed_since_join || close_done);
      end else if (join_valid && late[joined_count]) begin
        watching <= 1'b0;
      end else if (close_done) begin
        watch_closed <= 1'b1;
      end
    end
  end

  always_comb begin
    if (rst_n && watching && join_valid && late[joined_count]) begin
      assert (watch_closed);
    end
  end

endmodule
