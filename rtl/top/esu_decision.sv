// Slot table of the hub and the in-order slot decision for page starts and write-throughs.
module esu_decision
  import esu_pkg::*;
#(
  parameter int QUEUE_INDEX_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // EVICTION PORT REGISTER
  input  logic                         port_valid,
  input  logic                         port_wt,
  input  logic [BEAT_BITS-1:0]         port_beat,
  input  logic [PAGE_BITS-1:0]         port_page,
  input  logic [PAGE_BITS-1:0]         port_check_page,
  input  logic [ID_BITS-1:0]           port_id,
  input  logic [QUEUE_INDEX_BITS-1:0]  alloc_index,

  // SLOT CHECK
  output logic                         chk_valid,
  output logic [PAGE_BITS-1:0]         chk_page,
  input  logic [SLICES-1:0][SLOTS-1:0] chk_match,

  // SLICE NOTICES
  input  logic [SLICES-1:0]            free_valid,
  input  logic [SLICES-1:0][2:0]       free_slot,
  input  logic [SLICES-1:0]            seal_done_valid,
  input  logic [SLICES-1:0][2:0]       seal_done_slot,
  input  logic [SLICES-1:0]            init_done,

  // COMMAND QUEUE NOTICES
  input  logic                         ctl_alloc_valid,
  input  logic [1:0]                   ctl_alloc_op,
  input  logic [4:0]                   ctl_alloc_slot,
  input  logic                         deliver_supersede,
  input  logic                         deliver_start,
  input  logic                         queue_room,

  // DECISION TO THE COMMAND QUEUE
  output logic                         dec_valid,
  output logic [QUEUE_INDEX_BITS-1:0]  dec_index,
  output logic                         dec_wr_valid,
  output logic [1:0]                   dec_wr_op,
  output logic [4:0]                   dec_wr_slot,
  output logic                         dec_ctl_valid,
  output logic [4:0]                   dec_ctl_slot,
  output logic                         target_valid,
  output logic [4:0]                   target_slot,

  // WRITE-THROUGH RESPONSE
  output logic                         rsp_valid_next,
  output logic                         rsp_absorbed_next,
  output logic [ID_BITS-1:0]           rsp_id_next,

  // STRIPE ALLOCATOR
  output logic                         page_done_valid,
  output logic [4:0]                   page_done_slot,
  output logic [PAGE_BITS-1:0]         page_done_page,
  input  logic                         join_valid,
  input  logic [4:0]                   join_slot,
  input  logic [STRIPE_ID_BITS-1:0]    join_stripe,
  input  logic [1:0]                   join_pos,
  input  logic                         join_blocked,
  input  logic                         join_waits_next,

  // DIRECTORY UPDATE OF A SUPERSEDED COPY
  output logic                         supersede_valid,
  output logic [STRIPE_ID_BITS-1:0]    supersede_stripe,
  output logic [1:0]                   supersede_pos,

  // READY AND STATE
  input  logic                         bist_hold,
  output logic                         ready_next,
  output logic                         core_ready,
  output logic                         all_free,
  output logic [31:0]                  closed_mask,
  output logic [31:0]                  sealed_mask,
  output logic [31:0]                  member_mask,
  output logic [31:0][STRIPE_ID_BITS-1:0] slot_stripe,
  output logic [31:0][1:0]             slot_pos,

  // LOOKUP OVERRIDES
  input  logic [31:0]                  completed_mask,
  output logic [31:0]                  dead_lookup,
  output logic                         start_apply,
  output logic [PAGE_BITS-1:0]         start_page,
  output logic [4:0]                   start_slot
);

  localparam int SLOT_COUNT = SLICES * SLOTS;

  // SLICE INPUT REGISTERS
  logic [SLOT_COUNT-1:0]  chk_match_q;
  logic [SLICES-1:0]      free_valid_q;
  logic [SLICES-1:0][2:0] free_slot_q;
  logic [2:1][SLICES-1:0]      free_valid_delay;
  logic [2:1][SLICES-1:0][2:0] free_slot_delay;
  logic [SLICES-1:0]      seal_done_valid_q;
  logic [SLICES-1:0][2:0] seal_done_slot_q;
  logic [SLICES-1:0]      init_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_match_q <= '0;
      free_valid_q <= '0;
      free_slot_q <= '0;
      free_valid_delay <= '0;
      free_slot_delay <= '0;
      seal_done_valid_q <= '0;
      seal_done_slot_q <= '0;
      init_done_q <= '0;
    end else begin
      chk_match_q <= chk_match;
      free_valid_q <= free_valid;
      free_slot_q <= free_slot;
      free_valid_delay <= {free_valid_delay[1], free_valid_q};
      free_slot_delay <= {free_slot_delay[1], free_slot_q};
      seal_done_valid_q <= seal_done_valid;
      seal_done_slot_q <= seal_done_slot;
      init_done_q <= init_done;
    end
  end

  assign core_ready = &init_done_q;

  // CHECK PIPELINE
  logic                        check_event;
  logic                        page_beat;
  logic [3:2]                  stage_valid;
  logic [3:2]                  stage_wt;
  logic [PAGE_BITS-1:0]        stage_page [3:2];
  logic [ID_BITS-1:0]          stage_id [3:2];
  logic [QUEUE_INDEX_BITS-1:0] stage_index [3:2];
  logic                        decide_valid;
  logic                        decide_wt;
  logic [PAGE_BITS-1:0]        decide_page;
  logic [ID_BITS-1:0]          decide_id;
  logic [QUEUE_INDEX_BITS-1:0] decide_index;
  logic                        decide_start_match;

  assign page_beat = port_valid && !port_wt;
  assign check_event = port_valid && (port_wt || port_beat == '0);
  assign chk_valid = check_event;
  assign chk_page = port_check_page;

  // Start record of the page start before this one
  logic                        start_alive;
  logic [PAGE_BITS-1:0]        start_page_q;
  logic [4:0]                  start_slot_q;
  logic [2:0]                  start_accept_age;
  logic                        start_delivered;
  logic [2:0]                  start_deliver_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      decide_valid <= 1'b0;
    end else begin
      stage_valid[2] <= check_event;
      stage_valid[3] <= stage_valid[2];
      decide_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_wt[2] <= port_wt;
    stage_page[2] <= port_page;
    stage_id[2] <= port_id;
    stage_index[2] <= alloc_index;
    stage_wt[3] <= stage_wt[2];
    stage_page[3] <= stage_page[2];
    stage_id[3] <= stage_id[2];
    stage_index[3] <= stage_index[2];
    decide_wt <= stage_wt[3];
    decide_page <= stage_page[3];
    decide_id <= stage_id[3];
    decide_index <= stage_index[3];
    decide_start_match <= start_alive && (start_page_q == stage_page[3]);
  end

  // SLOT TABLE
  logic [SLOT_COUNT-1:0]      free_q;
  logic [SLOT_COUNT-1:0]      closed_q;
  logic [SLOT_COUNT-1:0]      closed_delay1;
  logic [SLOT_COUNT-1:0]      closed_delay2;
  logic [SLOT_COUNT-1:0]      sealed_q;
  logic [SLOT_COUNT-1:0]      member_q;
  logic [SLOT_COUNT-1:0]      releasing_q;
  logic [SLOT_COUNT-1:0][STRIPE_ID_BITS-1:0] stripe_q;
  logic [SLOT_COUNT-1:0][1:0] pos_q;

  // Supersede record, one at a time like the start record
  logic                       kill_alive;
  logic [4:0]                 kill_slot;
  logic [2:0]                 kill_accept_age;
  logic                       kill_delivered;
  logic [2:0]                 kill_deliver_age;

  // MOST FREE SLICE
  // Counted and compared over two cycles. Slots are only taken by a decision, and decisions on page
  // starts are at least a page apart, so the choice is never stale.
  logic [SLICES-1:0][3:0] free_count;
  logic [1:0]             best_slice;
  logic [2:0]             best_slot;
  logic                   best_valid;
  logic [1:0]             best_slice_d;
  logic [2:0]             best_slot_d;
  logic [3:0]             best_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        free_count[s] <= 4'($countones(free_q[s*SLOTS +: SLOTS]));
      end
    end
  end

  always_comb begin
    best_slice_d = '0;
    best_count = free_count[0];
    for (int s = 1; s < SLICES; s++) begin
      if (free_count[s] > best_count) begin
        best_count = free_count[s];
        best_slice_d = s[1:0];
      end
    end
    best_slot_d = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (free_q[{best_slice_d, k[2:0]}]) begin
        best_slot_d = k[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_slice <= '0;
      best_slot <= '0;
    end else begin
      best_valid <= |free_q;
      best_slice <= best_slice_d;
      best_slot <= best_slot_d;
    end
  end

  // DECISION
  // Slots that are releasing, completed or being superseded are masked before the pick, so a newer
  // copy in the same slice as one of them is found. Whether the copy is open comes from the hub's own
  // closed flags, which are set when the seal is queued, before any slice can see it.
  logic [SLOT_COUNT-1:0] candidate;
  logic [4:0]            candidate_slot;
  logic [4:0]            newest_slot;
  logic                  have_newest;
  logic                  newest_open;
  logic                  overwrite;
  logic                  absorb;
  logic                  supersede;

  always_comb begin
    candidate = chk_match_q & ~releasing_q & ~completed_mask;
    if (kill_alive) begin
      candidate[kill_slot] = 1'b0;
    end
    candidate_slot = '0;
    for (int k = SLOT_COUNT - 1; k >= 0; k--) begin
      if (candidate[k]) begin
        candidate_slot = 5'(k);
      end
    end
    if (decide_start_match) begin
      have_newest = 1'b1;
      newest_slot = start_slot_q;
    end else begin
      have_newest = |candidate;
      newest_slot = candidate_slot;
    end
    newest_open = !closed_delay2[newest_slot];
  end

  // The newest copy is settled in one cycle and the outcome in the next
  logic                        resolve_valid;
  logic                        resolve_wt;
  logic [PAGE_BITS-1:0]        resolve_page;
  logic [ID_BITS-1:0]          resolve_id;
  logic [QUEUE_INDEX_BITS-1:0] resolve_index;
  logic                        resolve_have;
  logic [4:0]                  resolve_slot;
  logic                        resolve_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolve_wt <= decide_wt;
    resolve_page <= decide_page;
    resolve_id <= decide_id;
    resolve_index <= decide_index;
    resolve_have <= have_newest;
    resolve_slot <= newest_slot;
    resolve_open <= newest_open;
  end

  logic new_page;
  logic [4:0] new_slot;

  assign absorb = resolve_valid && resolve_wt && resolve_have && resolve_open;
  assign overwrite = resolve_valid && !resolve_wt && resolve_have && resolve_open;
  assign supersede = resolve_valid && !resolve_wt && resolve_have && !resolve_open;
  assign new_page = resolve_valid && !resolve_wt && !overwrite;
  assign new_slot = {best_slice, best_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      rsp_valid_next <= 1'b0;
      supersede_valid <= 1'b0;
    end else begin
      dec_valid <= resolve_valid;
      rsp_valid_next <= resolve_valid && resolve_wt;
      supersede_valid <= supersede;
    end
  end

  always_ff @(posedge clk) begin
    dec_index <= resolve_index;
    dec_wr_valid <= absorb || (resolve_valid && !resolve_wt);
    if (resolve_wt) begin
      dec_wr_op <= WR_MERGE;
    end else if (overwrite) begin
      dec_wr_op <= WR_OVERWRITE;
    end else begin
      dec_wr_op <= WR_NEW;
    end
    dec_wr_slot <= (resolve_wt || overwrite) ? resolve_slot : new_slot;
    dec_ctl_valid <= supersede;
    dec_ctl_slot <= resolve_slot;
    rsp_absorbed_next <= absorb;
    rsp_id_next <= resolve_id;
    supersede_stripe <= stripe_q[resolve_slot];
    supersede_pos <= pos_q[resolve_slot];
  end

  // CURRENT PAGE TARGET
  logic target_overwrite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_slot <= '0;
      target_overwrite <= 1'b0;
    end else if (resolve_valid && !resolve_wt) begin
      target_valid <= 1'b1;
      target_slot <= overwrite ? resolve_slot : new_slot;
      target_overwrite <= overwrite;
    end else if (page_beat && port_beat == '0) begin
      target_valid <= 1'b0;
    end
  end

  // A page that overwrote its slot in place keeps its stripe position
  assign page_done_valid = page_beat && port_beat == 6'd63 && !target_overwrite;
  assign page_done_slot = target_slot;
  assign page_done_page = port_page;

  // START RECORD
  // The record's next state is formed first, so that whether it applies to lookups is registered
  // with it and reaches the lookup merge from a flop. The delivery comes late from the command
  // queue, so the state is formed without it and the delivery is applied last: it restarts the
  // delivered age, which only keeps the record applying.
  logic       start_alive_next;
  logic [2:0] start_accept_age_next;
  logic       start_delivered_next;
  logic [2:0] start_deliver_age_next;
  logic       start_new;
  logic       start_keep;
  logic       start_delivery;

  assign start_new = resolve_valid && !resolve_wt;
  assign start_delivery = deliver_start && !start_new;

  always_comb begin
    start_alive_next = start_alive;
    start_accept_age_next = start_accept_age;
    start_delivered_next = start_delivered;
    start_deliver_age_next = start_deliver_age;
    if (start_new) begin
      start_alive_next = 1'b1;
      start_accept_age_next = 3'd6;
      start_delivered_next = 1'b0;
      start_deliver_age_next = '0;
    end else begin
      if (start_accept_age != 3'd7) begin
        start_accept_age_next = start_accept_age + 3'd1;
      end
      if (start_delivered && start_deliver_age != 3'd7) begin
        start_deliver_age_next = start_deliver_age + 3'd1;
      end
      if (start_delivered && start_deliver_age >= 3'd5) begin
        start_alive_next = 1'b0;
      end
    end
    start_keep = start_alive_next && start_accept_age_next >= 3'd6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_alive <= 1'b0;
      start_accept_age <= '0;
      start_delivered <= 1'b0;
      start_deliver_age <= '0;
      start_apply <= 1'b0;
    end else begin
      start_alive <= start_alive_next;
      start_accept_age <= start_accept_age_next;
      start_delivered <= start_delivered_next || start_delivery;
      start_deliver_age <= start_delivery ? 3'd0 : start_deliver_age_next;
      start_apply <= start_keep && (start_delivery || !(start_delivered_next && start_deliver_age_next >= 3'd5));
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid && !resolve_wt) begin
      start_page_q <= resolve_page;
      start_slot_q <= overwrite ? resolve_slot : new_slot;
    end
  end

  assign start_page = start_page_q;
  assign start_slot = start_slot_q;

  // SUPERSEDE RECORD
  // Formed the same way as the start record
  logic       kill_alive_next;
  logic [4:0] kill_slot_next;
  logic [2:0] kill_accept_age_next;
  logic       kill_delivered_next;
  logic [2:0] kill_deliver_age_next;
  logic       kill_keep;
  logic       kill_delivery;
  logic       kill_apply;

  assign kill_delivery = deliver_supersede && !supersede;

  always_comb begin
    kill_alive_next = kill_alive;
    kill_slot_next = kill_slot;
    kill_accept_age_next = kill_accept_age;
    kill_delivered_next = kill_delivered;
    kill_deliver_age_next = kill_deliver_age;
    if (supersede) begin
      kill_alive_next = 1'b1;
      kill_slot_next = resolve_slot;
      kill_accept_age_next = 3'd6;
      kill_delivered_next = 1'b0;
      kill_deliver_age_next = '0;
    end else begin
      if (kill_accept_age != 3'd7) begin
        kill_accept_age_next = kill_accept_age + 3'd1;
      end
      if (kill_delivered && kill_deliver_age != 3'd7) begin
        kill_deliver_age_next = kill_deliver_age + 3'd1;
      end
      if (kill_delivered && kill_deliver_age >= 3'd5) begin
        kill_alive_next = 1'b0;
      end
    end
    kill_keep = kill_alive_next && kill_accept_age_next >= 3'd6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_alive <= 1'b0;
      kill_slot <= '0;
      kill_accept_age <= '0;
      kill_delivered <= 1'b0;
      kill_deliver_age <= '0;
      kill_apply <= 1'b0;
    end else begin
      kill_alive <= kill_alive_next;
      kill_slot <= kill_slot_next;
      kill_accept_age <= kill_accept_age_next;
      kill_delivered <= kill_delivered_next || kill_delivery;
      kill_deliver_age <= kill_delivery ? 3'd0 : kill_deliver_age_next;
      kill_apply <= kill_keep && (kill_delivery || !(kill_delivered_next && kill_deliver_age_next >= 3'd5));
    end
  end

  // SLOT STATE UPDATES
  // A released slot counts as free two cycles after the slice says so, so that every lookup that
  // entered a slice before the release has been merged before the slot can be taken again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      closed_q <= '0;
      closed_delay1 <= '0;
      closed_delay2 <= '0;
      sealed_q <= '0;
      member_q <= '0;
      releasing_q <= '0;
      stripe_q <= '0;
      pos_q <= '0;
    end else begin
      closed_delay1 <= closed_q;
      closed_delay2 <= closed_delay1;

      if (new_page) begin
        free_q[new_slot] <= 1'b0;
        releasing_q[new_slot] <= 1'b0;
      end

      if (ctl_alloc_valid && ctl_alloc_op == CTL_SEAL) begin
        closed_q[ctl_alloc_slot] <= 1'b1;
      end

      if (ctl_alloc_valid && ctl_alloc_op == CTL_RELEASE) begin
        releasing_q[ctl_alloc_slot] <= 1'b1;
      end

      if (join_valid) begin
        member_q[join_slot] <= 1'b1;
        stripe_q[join_slot] <= join_stripe;
        pos_q[join_slot] <= join_pos;
      end

      for (int s = 0; s < SLICES; s++) begin
        if (seal_done_valid_q[s]) begin
          sealed_q[{s[1:0], seal_done_slot_q[s]}] <= 1'b1;
        end
        if (free_valid_q[s]) begin
          closed_q[{s[1:0], free_slot_q[s]}] <= 1'b0;
          sealed_q[{s[1:0], free_slot_q[s]}] <= 1'b0;
          member_q[{s[1:0], free_slot_q[s]}] <= 1'b0;
        end
        if (free_valid_delay[2][s]) begin
          free_q[{s[1:0], free_slot_delay[2][s]}] <= 1'b1;
        end
      end
    end
  end

  // LOOKUP VIEW OF KILLED SLOTS
  // A lookup accepted at edge L is merged in cycle L+6 and has seen every command presented up to L+1.
  // Releases need no age check because a lookup racing a release may miss.
  always_comb begin
    dead_lookup = releasing_q | completed_mask;
    if (kill_apply) begin
      dead_lookup[kill_slot] = 1'b1;
    end
  end

  assign all_free = &free_q;
  assign closed_mask = closed_q;
  assign sealed_mask = sealed_q;
  assign member_mask = member_q;
  assign slot_stripe = stripe_q;
  assign slot_pos = pos_q;

  // EVICTION READY
  // Between pages a free slot must be held for the next page start, and a page start is taken only
  // after the previous one has been delivered to its slice and retired from the lookup overrides.
  logic in_page_q;
  logic [BEAT_BITS-1:0] last_beat_q;
  logic in_page_now;
  logic [BEAT_BITS-1:0] beat_now;
  logic mid_page;
  logic start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_page_q <= 1'b0;
      last_beat_q <= '0;
    end else if (page_beat) begin
      in_page_q <= port_beat != 6'd63;
      last_beat_q <= port_beat;
    end
  end

  assign in_page_now = page_beat ? (port_beat != 6'd63) : in_page_q;
  assign beat_now = page_beat ? port_beat : last_beat_q;
  assign mid_page = in_page_now && beat_now < 6'd62;
  assign start_pending = (page_beat && port_beat == '0)
                         || (stage_valid[2] && !stage_wt[2]) || (stage_valid[3] && !stage_wt[3])
                         || (decide_valid && !decide_wt) || (resolve_valid && !resolve_wt) || start_alive;

  // The page under way joins at its beat 63, and if it must then wait for a stripe ID nothing may
  // follow it, so the stall is taken from its last two beats on.
  logic page_arriving;
  logic join_stop;

  assign page_arriving = !target_overwrite && (in_page_now || (page_beat && port_beat == 6'd63));
  assign join_stop = join_blocked || (page_arriving && join_waits_next);

  assign ready_next = core_ready && !bist_hold && queue_room
                      && (mid_page || (best_valid && !start_pending && !join_stop));

endmodule
