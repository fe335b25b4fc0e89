// Slot table of the eight page slots, with the slot check and the seal and free handshakes.
module esu_slice_slot_table
  import esu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // ORDERED COMMANDS
  input  logic                                ctl_valid,
  input  logic [1:0]                          ctl_op,
  input  logic [SLOT_BITS-1:0]                ctl_slot,
  input  logic                                wr_valid,
  input  logic [1:0]                          wr_op,
  input  logic [SLOT_BITS-1:0]                wr_slot,
  input  logic [PAGE_BITS-1:0]                wr_page,
  input  logic                                rd_valid,
  input  logic [SLOT_BITS-1:0]                rd_slot,

  // SLOT CHECK
  input  logic                                chk_valid,
  input  logic [PAGE_BITS-1:0]                chk_page,
  output logic [SLOTS-1:0]                    chk_match,

  // COMPLETIONS
  input  logic [1:0]                          append_done,
  input  logic [1:0][SLOT_BITS-1:0]           append_slot,
  input  logic [1:0]                          append_first,
  input  logic [1:0]                          append_gen,
  input  logic [1:0]                          merge_done,
  input  logic [1:0][SLOT_BITS-1:0]           merge_slot,
  input  logic [1:0][2:0]                     merge_count,
  input  logic                                read_done,
  input  logic [SLOT_BITS-1:0]                read_done_slot,
  input  logic                                overflow_set,
  input  logic [SLOT_BITS-1:0]                overflow_slot,
  input  logic [SLOTS-1:0]                    map_busy,

  // SLOT STATE
  output logic [SLOTS-1:0][PAGE_BITS-1:0]     page,
  output logic [SLOTS-1:0]                    live,
  output logic [SLOTS-1:0]                    superseded,
  output logic [SLOTS-1:0]                    overflow,
  output logic [SLOTS-1:0]                    fill_gen,
  output logic [SLOTS-1:0]                    written_gen,
  output logic [SLOTS-1:0][5:0]               written_even,
  output logic [SLOTS-1:0][5:0]               written_odd,
  output logic [SLOTS-1:0]                    fill_complete,
  output logic [SLOTS-1:0][4:0]               reads_accepted,
  output logic [SLOTS-1:0][4:0]               reads_retired,
  output logic [SLOTS-1:0][4:0]               merges_accepted,
  output logic [SLOTS-1:0][4:0]               merges_retired,
  output logic [SLOTS-1:0]                    merges_idle,

  // SEAL AND FREE
  output logic                                seal_done_valid,
  output logic [SLOT_BITS-1:0]                seal_done_slot,
  output logic                                free_valid,
  output logic [SLOT_BITS-1:0]                free_slot
);

  localparam logic [5:0] GROUP_BEATS = 6'd32;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] releasing;
  logic [SLOTS-1:0] seal_wait;

  logic [SLOTS-1:0] ctl_hit;
  logic [SLOTS-1:0] wr_hit;
  logic [SLOTS-1:0] rd_hit;
  logic [SLOTS-1:0] seal_ready;
  logic [SLOTS-1:0] free_ready;
  logic [SLOTS-1:0] seal_pick;
  logic [SLOTS-1:0] free_pick;

  logic [SLOTS-1:0] read_finished;
  logic [SLOTS-1:0][4:0] merges_written;
  logic             wr_start;

  assign wr_start = wr_valid && (wr_op == WR_NEW || wr_op == WR_OVERWRITE);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ctl_hit[s] = ctl_valid && (ctl_slot == SLOT_BITS'(s));
      wr_hit[s] = wr_valid && (wr_slot == SLOT_BITS'(s));
      rd_hit[s] = rd_valid && (rd_slot == SLOT_BITS'(s));
      live[s] = busy[s] && !superseded[s] && !releasing[s];
      fill_complete[s] = (written_even[s] == GROUP_BEATS) && (written_odd[s] == GROUP_BEATS);
      merges_idle[s] = (merges_accepted[s] == merges_retired[s]);
      seal_ready[s] = seal_wait[s] && (fill_gen[s] == written_gen[s]) && fill_complete[s] && merges_idle[s];
      free_ready[s] = releasing[s] && (reads_accepted[s] == reads_retired[s]) && !map_busy[s];
      read_finished[s] = read_done && (read_done_slot == SLOT_BITS'(s));
      merges_written[s] = '0;
      for (int g = 0; g < 2; g++) begin
        if (merge_done[g] && merge_slot[g] == SLOT_BITS'(s)) begin
          merges_written[s] = merges_written[s] + 5'(merge_count[g]);
        end
      end
    end
  end

  // Lowest ready slot wins
  always_comb begin
    seal_pick = '0;
    free_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (seal_ready[s]) begin
        seal_pick = SLOTS'(1) << s;
      end
      if (free_ready[s]) begin
        free_pick = SLOTS'(1) << s;
      end
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      superseded <= '0;
      releasing <= '0;
      seal_wait <= '0;
      overflow <= '0;
      fill_gen <= '0;
      written_gen <= '0;
      written_even <= '0;
      written_odd <= '0;
      reads_accepted <= '0;
      reads_retired <= '0;
      merges_accepted <= '0;
      merges_retired <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        // control
        if (ctl_hit[s]) begin
          case (ctl_op)
            CTL_SEAL: begin
              seal_wait[s] <= 1'b1;
            end
            CTL_SUPERSEDE: begin
              superseded[s] <= 1'b1;
            end
            CTL_RELEASE: begin
              releasing[s] <= 1'b1;
            end
            default: begin
            end
          endcase
        end

        // fills
        if (wr_hit[s] && wr_op == WR_NEW) begin
          busy[s] <= 1'b1;
          superseded[s] <= 1'b0;
          releasing[s] <= 1'b0;
          seal_wait[s] <= 1'b0;
          overflow[s] <= 1'b0;
        end
        if (wr_hit[s] && wr_start) begin
          fill_gen[s] <= !fill_gen[s];
        end

        // Read counts wrap, as at most 16 reads of one slot are outstanding
        reads_accepted[s] <= reads_accepted[s] + 5'(rd_hit[s]);
        reads_retired[s] <= reads_retired[s] + 5'(read_finished[s]);

        // Merge counts wrap, as fewer than 32 merges of one slot are outstanding
        merges_accepted[s] <= merges_accepted[s] + 5'(wr_hit[s] && wr_op == WR_MERGE);
        merges_retired[s] <= merges_retired[s] + merges_written[s];

        // written beats per group
        if (append_done[0] && append_slot[0] == SLOT_BITS'(s)) begin
          if (append_first[0]) begin
            written_gen[s] <= append_gen[0];
            written_even[s] <= 6'd1;
            written_odd[s] <= 6'd0;
          end else begin
            written_even[s] <= written_even[s] + 6'd1;
          end
        end
        if (append_done[1] && append_slot[1] == SLOT_BITS'(s)) begin
          if (append_first[1]) begin
            written_gen[s] <= append_gen[1];
            written_even[s] <= 6'd0;
            written_odd[s] <= 6'd1;
          end else begin
            written_odd[s] <= written_odd[s] + 6'd1;
          end
        end

        if (overflow_set && overflow_slot == SLOT_BITS'(s)) begin
          overflow[s] <= 1'b1;
        end

        if (seal_pick[s]) begin
          seal_wait[s] <= 1'b0;
        end
        if (free_pick[s]) begin
          busy[s] <= 1'b0;
          releasing[s] <= 1'b0;
          superseded[s] <= 1'b0;
          overflow[s] <= 1'b0;
        end
      end
    end
  end

  // PAGE NUMBERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (wr_hit[s] && wr_op == WR_NEW) begin
        page[s] <= wr_page;
      end
    end
  end

  // SEAL AND FREE NOTICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_done_valid <= 1'b0;
      seal_done_slot <= '0;
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      seal_done_valid <= |seal_pick;
      free_valid <= |free_pick;
      for (int s = 0; s < SLOTS; s++) begin
        if (seal_pick[s]) begin
          seal_done_slot <= SLOT_BITS'(s);
        end
        if (free_pick[s]) begin
          free_slot <= SLOT_BITS'(s);
        end
      end
    end
  end

  // SLOT CHECK
  // The commands registered in this cycle are folded in, so the answer covers every command
  // presented up to the cycle of the check. Every live match is reported, because an older copy
  // stays live here until its release or supersede arrives and only the hub knows that it is dead.
  logic [SLOTS-1:0] check_match;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic                 fresh;
      logic                 check_live;
      logic [PAGE_BITS-1:0] compare_page;
      fresh = wr_hit[s] && wr_op == WR_NEW;
      compare_page = fresh ? wr_page : page[s];
      check_live = fresh || (live[s] && !(ctl_hit[s] && (ctl_op == CTL_SUPERSEDE || ctl_op == CTL_RELEASE)));
      check_match[s] = chk_valid && check_live && (compare_page == chk_page);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_match <= '0;
    end else begin
      chk_match <= check_match;
    end
  end

endmodule
