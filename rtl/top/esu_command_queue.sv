// Ordered command queue to the slices, indexed by acceptance cycle, with the slice boundary registers.
module esu_command_queue
  import esu_pkg::*;
#(
  parameter int DEPTH = 12,
  parameter int SKID_DEPTH = 2,
  parameter int INDEX_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // EVICTION PORT REGISTER
  input  logic                         ev_valid,
  input  logic                         ev_wt,
  input  logic [BEAT_BITS-1:0]         ev_beat,
  input  logic [PAGE_BITS-1:0]         ev_page,
  input  logic [DATA_BITS-1:0]         ev_data,
  input  logic [MASK_BITS-1:0]         ev_mask,

  // LOOKUP PORT REGISTER
  input  logic                         lk_valid,
  output logic [INDEX_BITS-1:0]        alloc_index,

  // DECISIONS
  input  logic                         dec_valid,
  input  logic [INDEX_BITS-1:0]        dec_index,
  input  logic                         dec_wr_valid,
  input  logic [1:0]                   dec_wr_op,
  input  logic [4:0]                   dec_wr_slot,
  input  logic                         dec_ctl_valid,
  input  logic [4:0]                   dec_ctl_slot,
  input  logic                         target_valid,
  input  logic [4:0]                   target_slot,
  input  logic                         rd_set_valid,
  input  logic [INDEX_BITS-1:0]        rd_set_index,
  input  logic                         rd_set_hit,
  input  logic [4:0]                   rd_set_slot,
  input  logic [BEAT_BITS-1:0]         rd_set_line,
  input  logic                         rd_set_refill,

  // INTERNAL CONTROLS
  input  logic                         seal_req,
  input  logic [4:0]                   seal_slot,
  output logic                         seal_ack,
  input  logic                         release_req,
  input  logic [4:0]                   release_slot,
  output logic                         release_ack,

  // NOTICES TO THE SLOT TABLE
  output logic                         ctl_alloc_valid,
  output logic [1:0]                   ctl_alloc_op,
  output logic [4:0]                   ctl_alloc_slot,
  output logic                         deliver_supersede,
  output logic                         deliver_start,

  // ROOM AND STATE
  output logic                         room,
  output logic                         data_room,
  output logic                         empty,

  // SLICE FLOW CONTROL
  input  logic [SLICES-1:0][1:0]       wr_credit,
  input  logic [SLICES-1:0]            hold,

  // SLICE COMMAND PORTS
  output logic [SLICES-1:0]            ctl_valid,
  output logic [1:0]                   ctl_op,
  output logic [2:0]                   ctl_slot,
  output logic [SLICES-1:0]            wr_valid,
  output logic [1:0]                   wr_op,
  output logic [2:0]                   wr_slot,
  output logic [BEAT_BITS-1:0]         wr_beat,
  output logic [PAGE_BITS-1:0]         wr_page,
  output logic [DATA_BITS-1:0]         wr_data,
  output logic [MASK_BITS-1:0]         wr_mask,
  output logic [SLICES-1:0]            rd_valid,
  output logic [2:0]                   rd_slot,
  output logic [BEAT_BITS-1:0]         rd_line,
  output logic                         rd_refill
);

  localparam int SKID_INDEX_BITS = $clog2(SKID_DEPTH);
  localparam int MIN_AGE = 5;
  localparam int LINE_STAGES = 6;
  localparam int WORD_BITS = DATA_BITS + MASK_BITS + PAGE_BITS;

  // ENTRY FIELDS
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0][2:0] entry_age;
  logic [DEPTH-1:0]      entry_has_data;
  logic [DEPTH-1:0]      entry_ctl_valid;
  logic [DEPTH-1:0][1:0] entry_ctl_op;
  logic [DEPTH-1:0][4:0] entry_ctl_slot;
  logic [DEPTH-1:0]      entry_wait_decision;
  logic [DEPTH-1:0]      entry_wait_target;
  logic [DEPTH-1:0]      entry_wr_valid;
  logic [DEPTH-1:0][1:0] entry_wr_op;
  logic [DEPTH-1:0][4:0] entry_wr_slot;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry_wr_beat;
  logic [DEPTH-1:0]      entry_wait_read;
  logic [DEPTH-1:0]      entry_rd_valid;
  logic [DEPTH-1:0][4:0] entry_rd_slot;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry_rd_line;
  logic [DEPTH-1:0]      entry_rd_refill;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;
  logic                  line_end_valid;

  // INTERNAL CONTROL GRANT
  // A page start may need the entry's control field for its supersede, so it shares it with nothing.
  logic port_event;
  logic page_start;
  logic ctl_free;
  logic internal_grant;
  logic seal_grant;
  logic release_grant;
  logic allocate;

  assign port_event = ev_valid || lk_valid;
  assign page_start = ev_valid && !ev_wt && ev_beat == '0;
  assign ctl_free = !page_start && (port_event || count <= (INDEX_BITS + 1)'(DEPTH - 4));
  assign seal_grant = ctl_free && seal_req;
  assign release_grant = ctl_free && !seal_req && release_req;
  assign internal_grant = seal_grant || release_grant;
  assign allocate = port_event || internal_grant;
  assign seal_ack = seal_grant;
  assign release_ack = release_grant;
  assign alloc_index = tail;

  assign ctl_alloc_valid = internal_grant;
  assign ctl_alloc_op = seal_grant ? CTL_SEAL : CTL_RELEASE;
  assign ctl_alloc_slot = seal_grant ? seal_slot : release_slot;

  // HEAD CONDITIONS
  logic [SLICES-1:0][1:0][2:0] credit;
  logic [SLICES-1:0]           hold_q;
  logic                        head_ready;
  logic                        head_credit_ok;
  logic                        head_hold_ok;
  logic                        pop;
  logic [1:0]                  head_wr_slice;
  logic [1:0]                  head_ctl_slice;
  logic                        head_wr_group;

  assign head_wr_slice = entry_wr_slot[head][4:3];
  assign head_ctl_slice = entry_ctl_slot[head][4:3];
  assign head_wr_group = entry_wr_beat[head][0];
  assign head_ready = entry_valid[head] && entry_age[head] >= 3'(MIN_AGE)
                      && !entry_wait_decision[head] && !entry_wait_target[head] && !entry_wait_read[head]
                      && (!entry_has_data[head] || line_end_valid);
  assign head_credit_ok = !entry_wr_valid[head] || credit[head_wr_slice][head_wr_group] != '0;
  assign head_hold_ok = !(entry_ctl_valid[head] && entry_ctl_op[head] != CTL_SEAL && hold_q[head_ctl_slice])
                        && !(entry_wr_valid[head] && entry_wr_op[head] == WR_NEW && hold_q[head_wr_slice]);
  assign pop = head_ready && head_credit_ok && head_hold_ok;

  assign deliver_supersede = pop && entry_ctl_valid[head] && entry_ctl_op[head] == CTL_SUPERSEDE;
  assign deliver_start = pop && entry_wr_valid[head]
                         && (entry_wr_op[head] == WR_NEW || entry_wr_op[head] == WR_OVERWRITE);

  // Ready is computed a cycle ahead and up to three entries can follow it
  assign room = count <= (INDEX_BITS + 1)'(DEPTH - 3);
  assign empty = count == '0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        tail <= (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(allocate) - (INDEX_BITS + 1)'(pop);
    end
  end

  // DATA LINE
  // Write data moves through a fixed line that stops as a whole while its last stage waits for the
  // queue head. Beats that arrive while it is stopped, or while older beats wait, go to a skid buffer
  // of two. Ready falls in the cycle the line stops, so at most the beat in the port register and
  // the one accepted at that edge reach the skid buffer.
  logic                                  data_pop;
  logic                                  advance;
  logic [LINE_STAGES:1]                  line_valid;
  logic [LINE_STAGES:1][WORD_BITS-1:0]   line_word;
  logic [WORD_BITS-1:0]                  port_word;
  logic [SKID_DEPTH-1:0][WORD_BITS-1:0]  skid_word;
  logic [SKID_INDEX_BITS-1:0]            skid_head;
  logic [SKID_INDEX_BITS-1:0]            skid_tail;
  logic [SKID_INDEX_BITS:0]              skid_count;
  logic                                  skid_present;
  logic                                  skid_push;
  logic                                  skid_pop;
  logic                                  line_load;

  assign data_pop = pop && entry_has_data[head];
  assign line_end_valid = line_valid[LINE_STAGES];
  assign advance = !line_end_valid || data_pop;
  assign port_word = {ev_page, ev_mask, ev_data};
  assign skid_present = skid_count != '0;
  assign skid_pop = advance && skid_present;
  assign skid_push = ev_valid && (!advance || skid_present);
  assign line_load = advance && (skid_present || ev_valid);
  assign data_room = skid_count == '0 && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (advance) begin
        line_valid <= {line_valid[LINE_STAGES-1:1], skid_present || ev_valid};
      end
      if (skid_push) begin
        skid_tail <= (skid_tail == SKID_INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : skid_tail + 1'b1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == SKID_INDEX_BITS'(SKID_DEPTH - 1)) ? '0 : skid_head + 1'b1;
      end
      skid_count <= skid_count + (SKID_INDEX_BITS + 1)'(skid_push) - (SKID_INDEX_BITS + 1)'(skid_pop);
    end
  end

  for (genvar k = 1; k <= LINE_STAGES; k++) begin : g_line
    logic                 stage_clk;
    logic                 stage_load;
    logic [WORD_BITS-1:0] stage_word;

    if (k == 1) begin : g_first
      assign stage_load = line_load;
    end else begin : g_next
      assign stage_load = advance && line_valid[k-1];
    end

    esu_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    if (k == 1) begin : g_first_word
      always_ff @(posedge stage_clk) begin
        stage_word <= skid_present ? skid_word[skid_head] : port_word;
      end
    end else begin : g_next_word
      always_ff @(posedge stage_clk) begin
        stage_word <= line_word[k-1];
      end
    end

    assign line_word[k] = stage_word;
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_word;

    esu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(skid_push && skid_tail == SKID_INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= port_word;
    end

    assign skid_word[i] = entry_word;
  end

  // ENTRY UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_age <= '0;
      entry_wait_decision <= '0;
      entry_wait_target <= '0;
      entry_wait_read <= '0;
      entry_ctl_valid <= '0;
      entry_wr_valid <= '0;
      entry_rd_valid <= '0;
      entry_has_data <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && entry_age[i] != 3'd7) begin
          entry_age[i] <= entry_age[i] + 3'd1;
        end
        if (entry_wait_target[i] && target_valid) begin
          entry_wait_target[i] <= 1'b0;
          entry_wr_valid[i] <= 1'b1;
          entry_wr_slot[i] <= target_slot;
        end
      end

      if (pop) begin
        entry_valid[head] <= 1'b0;
      end

      if (allocate) begin
        entry_valid[tail] <= 1'b1;
        entry_age[tail] <= '0;
        entry_has_data[tail] <= ev_valid;
        entry_ctl_valid[tail] <= internal_grant;
        entry_ctl_op[tail] <= ctl_alloc_op;
        entry_ctl_slot[tail] <= ctl_alloc_slot;
        entry_wait_decision[tail] <= ev_valid && (ev_wt || ev_beat == '0);
        entry_wait_target[tail] <= ev_valid && !ev_wt && ev_beat != '0 && !target_valid;
        entry_wr_valid[tail] <= ev_valid && !ev_wt && ev_beat != '0 && target_valid;
        entry_wr_op[tail] <= WR_BEAT;
        entry_wr_slot[tail] <= target_slot;
        entry_wr_beat[tail] <= ev_beat;
        entry_wait_read[tail] <= lk_valid;
        entry_rd_valid[tail] <= 1'b0;
      end

      if (dec_valid) begin
        entry_wait_decision[dec_index] <= 1'b0;
        entry_wr_valid[dec_index] <= dec_wr_valid;
        entry_wr_op[dec_index] <= dec_wr_op;
        entry_wr_slot[dec_index] <= dec_wr_slot;
        if (dec_ctl_valid) begin
          entry_ctl_valid[dec_index] <= 1'b1;
          entry_ctl_op[dec_index] <= CTL_SUPERSEDE;
          entry_ctl_slot[dec_index] <= dec_ctl_slot;
        end
      end

      if (rd_set_valid) begin
        entry_wait_read[rd_set_index] <= 1'b0;
        entry_rd_valid[rd_set_index] <= rd_set_hit;
        entry_rd_slot[rd_set_index] <= rd_set_slot;
        entry_rd_line[rd_set_index] <= rd_set_line;
        entry_rd_refill[rd_set_index] <= rd_set_refill;
      end
    end
  end

  // WRITE CREDITS
  // Credit pulses go straight into the counters, which are the boundary registers for them, to keep
  // the credit loop one cycle shorter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < 2; g++) begin
          credit[s][g] <= 3'(WRITE_CREDITS);
        end
      end
    end else begin
      hold_q <= hold;
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < 2; g++) begin
          credit[s][g] <= credit[s][g] + 3'(wr_credit[s][g])
                          - 3'(pop && entry_wr_valid[head] && head_wr_slice == s[1:0] && head_wr_group == g[0]);
        end
      end
    end
  end

  // SLICE BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= '0;
      wr_valid <= '0;
      rd_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        ctl_valid[s] <= pop && entry_ctl_valid[head] && head_ctl_slice == s[1:0];
        wr_valid[s] <= pop && entry_wr_valid[head] && head_wr_slice == s[1:0];
        rd_valid[s] <= pop && entry_rd_valid[head] && entry_rd_slot[head][4:3] == s[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ctl_op <= entry_ctl_op[head];
      ctl_slot <= entry_ctl_slot[head][2:0];
      wr_op <= entry_wr_op[head];
      wr_slot <= entry_wr_slot[head][2:0];
      wr_beat <= entry_wr_beat[head];
      rd_slot <= entry_rd_slot[head][2:0];
      rd_line <= entry_rd_line[head];
      rd_refill <= entry_rd_refill[head];
    end
  end

  // The write data to the slices is clocked without a gate. Its gate's enable comes from the pop
  // decision, late in the cycle, so the gate could not move ahead on the clock tree by its own latency;
  // the 604 registers behind it reached the slices about 150 ps after the other top registers, and 371
  // of the routed top's 620 setup misses ran from them into the slices (run record "Top clock tree and
  // global route", "Run T12", final timing).
  always_ff @(posedge clk) begin
    if (pop && entry_wr_valid[head]) begin
      {wr_page, wr_mask, wr_data} <= line_word[LINE_STAGES];
    end
  end

endmodule
