// Drain engine: seals closed stripes ahead of need, starts drain jobs and pops slice beats under credit.
module esu_drain_engine
  import esu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // STRIPES AND SLOTS
  input  logic [6:0]                    closed_count,
  input  logic [31:0]                   member_mask,
  input  logic [31:0][STRIPE_ID_BITS-1:0] slot_stripe,
  input  logic [31:0][1:0]              slot_pos,
  input  logic [31:0]                   sealed_mask,
  input  logic [31:0]                   closed_mask,

  // FREE-PAGE FIFO AND FIRMWARE CONTROLS
  input  logic                          fifo_valid,
  input  logic [31:0]                   fifo_page,
  output logic                          fifo_pop,
  output logic                          fifo_empty_stall,
  input  logic                          retry_pulse,
  output logic                          fail_valid,
  output logic [STRIPE_ID_BITS-1:0]     fail_stripe,
  input  logic                          bist_hold,

  // CONTROLS THROUGH THE COMMAND QUEUE
  output logic                          seal_req,
  output logic [4:0]                    seal_slot,
  input  logic                          seal_ack,
  output logic                          release_req,
  output logic [4:0]                    release_slot,
  input  logic                          release_ack,
  output logic [31:0]                   completed_mask,

  // SLICE DRAIN PORTS
  output logic [SLICES-1:0]             drn_start,
  output logic [2:0]                    drn_slot,
  input  logic [SLICES-1:0][2:0]        drn_count,
  output logic [SLICES-1:0]             drn_pop,

  // DRAIN OUTPUT STAGE
  output logic                          meta_valid,
  output logic [STRIPE_ID_BITS-1:0]     meta_stripe,
  output logic [1:0]                    meta_pos,
  output logic [31:0]                   meta_flash_page,
  output logic                          meta_stripe_last,
  input  logic                          credit_return,
  input  logic                          done_valid,
  input  logic [STRIPE_ID_BITS-1:0]     done_stripe,
  input  logic                          done_fail,
  input  logic                          crc_valid,
  input  logic [1:0]                    crc_pos,
  input  logic [31:0]                   crc_value,
  input  logic                          crc_stripe_last,

  // DIRECTORY
  output logic                          write_req,
  output logic [8:0]                    write_addr,
  output logic [63:0]                   write_data,
  input  logic                          write_ack,
  output logic                          sent_req,
  output logic [STRIPE_ID_BITS-1:0]     sent_stripe,
  output logic [31:0]                   sent_flash_page,
  input  logic                          sent_ack,
  output logic                          result_req,
  output logic [STRIPE_ID_BITS-1:0]     result_stripe,
  output logic                          result_fail,
  input  logic                          result_ack,

  output logic                          idle
);

  // Lowest set bit as a one-hot, found within each slice's eight slots and across the slices in
  // parallel, so the pick is two short trees and not a chain through 32 slots
  function automatic logic [31:0] lowest_one(input logic [31:0] mask);
    logic [SLICES-1:0] slice_any;
    for (int s = 0; s < SLICES; s++) begin
      slice_any[s] = mask[s*SLOTS +: SLOTS] != '0;
    end
    for (int k = 0; k < 32; k++) begin
      lowest_one[k] = mask[k]
                      && (mask[(k/SLOTS)*SLOTS +: SLOTS] & ((8'd1 << (k % SLOTS)) - 8'd1)) == '0
                      && (slice_any & ((4'd1 << (k / SLOTS)) - 4'd1)) == '0;
    end
  endfunction

  function automatic logic [4:0] slot_index(input logic [31:0] one_hot);
    slot_index = '0;
    for (int k = 0; k < 32; k++) begin
      slot_index = slot_index | (one_hot[k] ? k[4:0] : 5'd0);
    end
  endfunction

  function automatic logic [31:0] stripe_members(input logic [31:0] member,
                                                 input logic [31:0][STRIPE_ID_BITS-1:0] stripe,
                                                 input logic [STRIPE_ID_BITS-1:0] id);
    for (int k = 0; k < 32; k++) begin
      stripe_members[k] = member[k] && stripe[k] == id;
    end
  endfunction

  // SEAL AHEAD
  // The stripe being started and the one after it are sealed, so the next seal overlaps the drain.
  logic [6:0]  seal_pointer;
  logic [6:0]  send_pointer;
  logic        seal_busy;
  logic [31:0] seal_mask;
  logic [6:0]  seal_lead;
  logic [31:0] seal_load;
  logic [31:0] seal_rest;

  assign seal_lead = seal_pointer - send_pointer;
  assign seal_load = stripe_members(member_mask, slot_stripe, seal_pointer[5:0]) & ~closed_mask;
  assign seal_rest = seal_mask & ~(32'd1 << seal_slot);

  // The request and its slot are registered with the mask they come from, so that the command
  // queue, whose grant comes back as seal_ack in the same cycle, starts from flops. seal_slot is
  // always the lowest slot left in the mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_pointer <= '0;
      seal_busy <= 1'b0;
      seal_mask <= '0;
      seal_req <= 1'b0;
      seal_slot <= '0;
    end else if (!seal_busy) begin
      if (seal_pointer != closed_count && seal_lead < 7'd2) begin
        seal_busy <= 1'b1;
        seal_mask <= seal_load;
        seal_req <= seal_load != '0;
        seal_slot <= slot_index(lowest_one(seal_load));
      end
    end else if (!seal_req) begin
      seal_busy <= 1'b0;
      seal_pointer <= seal_pointer + 7'd1;
    end else if (seal_ack) begin
      seal_mask <= seal_rest;
      seal_req <= seal_rest != '0;
      seal_slot <= slot_index(lowest_one(seal_rest));
    end
  end

  // RETRY QUEUE
  // Failed stripes wait in the order their failures were reported. Each CTRL.RETRY grants the oldest
  // waiting stripe that has no grant yet, and a granted head is sent before any new stripe. A failed
  // stripe holds at most one entry and every resident stripe holds a slot, so 32 entries never overflow.
  logic [STRIPE_ID_BITS-1:0] retry_queue [32];
  logic [4:0]                retry_write;
  logic [4:0]                retry_read;
  logic [5:0]                retry_waiting;  // failed stripes in the queue
  logic [5:0]                retry_granted;  // waiting stripes asked for by a RETRY
  logic                      retry_grant;
  logic                      retry_pop;
  logic                      retry_present;
  logic [STRIPE_ID_BITS-1:0] retry_id;
  logic [31:0]               status_pending; // failed slots whose status is not yet written

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_present <= 1'b0;
      retry_id <= '0;
    end else begin
      retry_present <= retry_granted != '0;
      retry_id <= retry_queue[retry_read];
    end
  end

  // SEND FIFO
  // Two stripes are in flight: the head, whose beats go first, and the next one, whose beats fill the
  // cycles in which no slice holds a head beat.
  logic [1:0]                send_count;
  logic                      send_write;
  logic                      send_read;
  logic                      send_head;
  logic                      send_tail;
  logic [STRIPE_ID_BITS-1:0] send_id [2];
  logic [31:0]               send_flash [2];
  logic [8:0]                send_left [2];

  // JOB START
  logic [STRIPE_ID_BITS-1:0] candidate_id;
  logic                      candidate_retry;
  logic [31:0]               candidate_members;
  logic                      candidate_new;
  logic                      candidate_ready;
  logic                      start_busy;
  logic [31:0]               start_mask;
  logic                      start_entry;
  logic                      start_now;
  logic                      stall_seen;
  logic [31:0]               start_one;
  logic                      job_start;
  logic [4:0]                job_slot;
  logic [1:0]                job_slot_pos;
  logic [SLICES-1:0]         job_slice;
  logic [1:0]                start_pos;
  logic [31:0]               next_members;

  // The retried stripe is picked in one cycle and the slots of the next stripe are found in the
  // next, so the choice reflects the state of two cycles before. A start keeps start_busy high for
  // at least two cycles, long enough for the choice to catch up.
  assign next_members = stripe_members(member_mask, slot_stripe, retry_present ? retry_id : send_pointer[5:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_id <= '0;
      candidate_retry <= 1'b0;
      candidate_members <= '0;
    end else begin
      candidate_id <= retry_present ? retry_id : send_pointer[5:0];
      candidate_retry <= retry_present;
      candidate_members <= next_members;
    end
  end
  assign candidate_new = !candidate_retry && send_pointer != seal_pointer;

  // A failed stripe is sent again only once the failed status of each of its slots is written.
  // Otherwise a slow completion handler could meet the new attempt's result on a slot of the old one.
  assign candidate_ready = !start_busy && send_count != 2'd2 && !bist_hold
                           && (candidate_retry || candidate_new)
                           && (candidate_members & (~sealed_mask | status_pending)) == '0
                           && candidate_members != '0;
  assign start_now = candidate_ready && fifo_valid;
  assign fifo_pop = start_now;

  // One job a cycle, lowest slot first
  assign start_one = lowest_one(start_mask);
  assign job_start = start_busy && start_mask != '0;
  assign job_slot = slot_index(start_one);

  always_comb begin
    job_slot_pos = '0;
    for (int k = 0; k < 32; k++) begin
      job_slot_pos = job_slot_pos | (start_one[k] ? slot_pos[k] : 2'd0);
    end
    for (int s = 0; s < SLICES; s++) begin
      job_slice[s] = job_start && start_one[s*SLOTS +: SLOTS] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_busy <= 1'b0;
      start_mask <= '0;
      start_entry <= 1'b0;
      send_pointer <= '0;
      stall_seen <= 1'b0;
      fifo_empty_stall <= 1'b0;
      drn_start <= '0;
      drn_slot <= '0;
      start_pos <= '0;
    end else begin
      drn_start <= job_slice;
      start_pos <= job_slot_pos;
      fifo_empty_stall <= candidate_ready && !fifo_valid && !stall_seen;
      if (candidate_ready && !fifo_valid) begin
        stall_seen <= 1'b1;
      end
      if (start_now) begin
        stall_seen <= 1'b0;
        start_busy <= 1'b1;
        start_mask <= candidate_members;
        start_entry <= send_tail;
        if (!candidate_retry) begin
          send_pointer <= send_pointer + 7'd1;
        end
      end else if (start_busy) begin
        if (start_mask == '0) begin
          start_busy <= 1'b0;
        end else begin
          start_mask <= start_mask & ~start_one;
          drn_slot <= job_slot[2:0];
        end
      end
    end
  end

  // PER-SLICE JOB FIFOS
  // A slice drains its jobs in the order they were started, so the job at the read pointer is the
  // one whose beats the slice is sending. The head job's entry and position are kept in registers,
  // so that the pop choice starts from flops and not from a read of the FIFO. A job is written from
  // the drn_start register, in the cycle its slice is told, and no beat of it can be counted before.
  logic [SLICES-1:0][2:0] job_write;
  logic [SLICES-1:0][2:0] job_read;
  logic [1:0]             job_pos [SLICES][8];
  logic                   job_entry [SLICES][8];
  logic [SLICES-1:0][5:0] job_beat;
  logic [SLICES-1:0]      job_advance;
  logic [SLICES-1:0]      job_present;
  logic [SLICES-1:0][1:0] head_pos;
  logic [SLICES-1:0]      head_entry;
  logic [SLICES-1:0][2:0] read_after;
  logic [SLICES-1:0][2:0] write_after;
  logic [SLICES-1:0][1:0] next_pos;
  logic [SLICES-1:0]      next_entry;
  logic [SLICES-1:0]      head_current;
  logic [SLICES-1:0]      stay_current;
  logic [SLICES-1:0]      next_current;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (drn_start[s]) begin
        job_pos[s][job_write[s]] <= start_pos;
        job_entry[s][job_write[s]] <= start_entry;
      end
    end
  end

  // Both outcomes of the pop are prepared from flops, and the pop only picks one. A job written
  // where the read pointer lands becomes the head at once. head_current tells whether the head job
  // belongs to the head send entry.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_after[s] = job_read[s] + 3'd1;
      write_after[s] = job_write[s] + 3'(drn_start[s]);
      if (drn_start[s] && job_write[s] == read_after[s]) begin
        next_pos[s] = start_pos;
        next_entry[s] = start_entry;
      end else begin
        next_pos[s] = job_pos[s][read_after[s]];
        next_entry[s] = job_entry[s][read_after[s]];
      end
      next_current[s] = next_entry[s] == send_head;
      if (drn_start[s] && job_write[s] == job_read[s]) begin
        stay_current[s] = start_entry == send_head;
      end else begin
        stay_current[s] = head_entry[s] == send_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (job_advance[s]) begin
        head_pos[s] <= next_pos[s];
        head_entry[s] <= next_entry[s];
      end else if (drn_start[s] && job_write[s] == job_read[s]) begin
        head_pos[s] <= start_pos;
        head_entry[s] <= start_entry;
      end
      head_current[s] <= (job_advance[s] ? next_current[s] : stay_current[s]) ^ send_read;
    end
  end

  // BEAT POP
  // Each cycle one beat is taken from a slice with a beat ready, beats of the head stripe first. The
  // last beat of the next stripe waits until the head has gone, so dr_last keeps the stripe order.
  // A pop reaches count_q four cycles after it is made (drn_pop, the slice's input register, drn_count
  // and count_q), so the pops of the last three cycles are taken off the count.
  logic [SLICES-1:0][2:0] count_q;
  logic [SLICES-1:0]      pop_delay1;
  logic [SLICES-1:0]      pop_delay2;
  logic [SLICES-1:0]      pop_delay3;
  logic [SLICES-1:0][2:0] pops_in_flight;
  logic [SLICES-1:0]      beat_ready;
  logic [SLICES-1:0]      beat_final;
  logic [SLICES-1:0]      eligible;
  logic [SLICES-1:0]      preferred;
  logic [SLICES-1:0]      wanted;
  logic [1:0]             send_final;
  logic                   tail_final;
  logic [4:0]             credits;
  logic                   credit_ok;
  logic [2:0]             presented_delay;
  logic [4:0]             credits_port;
  logic                   credit_taken;
  logic [4:0]             credits_kept;
  logic [4:0]             credits_used;
  logic [SLICES-1:0]      last_one;
  logic [SLICES-1:0]      blocked;
  logic                   pop_any;
  logic [SLICES-1:0]      pop_one;
  logic                   pop_entry;
  logic                   pop_final;
  logic [1:0]             pop_pos;
  logic [1:0]             pop_entry_one;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pops_in_flight[s] = 3'(pop_delay1[s]) + 3'(pop_delay2[s]) + 3'(pop_delay3[s]);
      beat_ready[s] = job_present[s] && count_q[s] != pops_in_flight[s];
      beat_final[s] = job_beat[s] == 6'd63;
      eligible[s] = beat_ready[s] && credit_ok && !bist_hold && (head_current[s] || !tail_final);
      preferred[s] = eligible[s] && head_current[s];
    end
    wanted = (preferred != '0) ? preferred : eligible;
    pop_any = wanted != '0;
  end

  // Round robin from the slice after the last one popped, decided per slice as a one-hot
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pop_one[s] = 1'b0;
      for (int last = 0; last < SLICES; last++) begin
        blocked[s] = 1'b0;
        for (int step = 1; step <= (s - last + SLICES - 1) % SLICES; step++) begin
          blocked[s] = blocked[s] | wanted[(last + step) % SLICES];
        end
        pop_one[s] = pop_one[s] | (last_one[last] && wanted[s] && !blocked[s]);
      end
    end
    job_advance = pop_one & beat_final;
    pop_entry = (pop_one & head_entry) != '0;
    pop_final = (pop_one & beat_final) != '0;
    pop_pos = '0;
    for (int s = 0; s < SLICES; s++) begin
      pop_pos = pop_pos | (pop_one[s] ? head_pos[s] : 2'd0);
    end
  end

  assign pop_entry_one = pop_any ? (pop_entry ? 2'b10 : 2'b01) : 2'b00;
  assign tail_final = send_final[!send_head];
  assign send_read = (pop_one & head_current) != '0 && send_final[send_head];
  assign credit_taken = credit_return && credits_port != 5'(DRAIN_CREDITS);
  assign credits_kept = credits + 5'(credit_taken);
  assign credits_used = credits_kept - 5'd1;
  assign send_write = start_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      pop_delay1 <= '0;
      pop_delay2 <= '0;
      pop_delay3 <= '0;
      credits <= 5'(DRAIN_CREDITS);
      credit_ok <= 1'b1;
      last_one <= 4'b0001;
      drn_pop <= '0;
      job_write <= '0;
      job_read <= '0;
      job_present <= '0;
      job_beat <= '0;
      send_count <= '0;
      send_head <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      count_q <= drn_count;
      pop_delay1 <= pop_one;
      drn_pop <= pop_one;
      pop_delay2 <= pop_delay1;
      pop_delay3 <= pop_delay2;
      // Whether a credit is left next cycle is settled from both outcomes before the pop is known
      credits <= pop_any ? credits_used : credits_kept;
      credit_ok <= pop_any ? credits_used != '0 : credits_kept != '0;
      meta_valid <= pop_any;
      if (pop_any) begin
        last_one <= pop_one;
      end
      job_write <= write_after;
      for (int s = 0; s < SLICES; s++) begin
        if (pop_one[s]) begin
          job_beat[s] <= job_beat[s] + 6'd1;
        end
        if (job_advance[s]) begin
          job_read[s] <= read_after[s];
          job_present[s] <= write_after[s] != read_after[s];
        end else begin
          job_present[s] <= write_after[s] != job_read[s];
        end
      end
      send_count <= send_count + 2'(send_write) - 2'(send_read);
      if (send_read) begin
        send_head <= !send_head;
      end
    end
  end

  // CREDITS HELD AT THE PORT
  // A credit is dropped when 16 are already held as the flash controller counts them, where a beat
  // takes its credit when it is presented. A beat leaves four cycles after its pop and a credit arrives
  // here two cycles after the port, so credits_port takes each pop six cycles late. credits never
  // exceeds credits_port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented_delay <= '0;
      credits_port <= 5'(DRAIN_CREDITS);
    end else begin
      presented_delay <= {presented_delay[1:0], pop_delay3 != '0};
      credits_port <= credits_port + 5'(credit_taken) - 5'(presented_delay[2]);
    end
  end

  // Send entries are written at the tail slot, which is the head when empty
  assign send_tail = (send_count == '0) ? send_head : !send_head;

  // send_left counts an entry's beats still to pop. It gains 64 with each job started and takes
  // each pop a cycle late, so that only send_final, which marks the last beat, waits on the pop
  // choice. The jobs of a stripe start within about 32 cycles, long before 63 of its beats can leave,
  // so the count never shows the last beat early.
  logic [1:0] left_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_pop <= '0;
    end else begin
      left_pop <= pop_entry_one;
    end
  end

  always_ff @(posedge clk) begin
    if (send_write) begin
      send_id[send_tail] <= candidate_id;
      send_flash[send_tail] <= fifo_page;
    end
    for (int e = 0; e < 2; e++) begin
      if (send_write && send_tail == e[0]) begin
        send_left[e] <= '0;
        send_final[e] <= 1'b0;
      end else begin
        send_left[e] <= send_left[e] + ((drn_start != '0 && start_entry == e[0]) ? 9'd64 : 9'd0)
                        - 9'(left_pop[e]);
        if (pop_entry_one[e]) begin
          send_final[e] <= send_left[e] == (left_pop[e] ? 9'd3 : 9'd2);
        end
      end
    end
  end

  logic meta_clk;

  esu_clock_gate u_meta_gate (
    .clk(clk),
    .enable(pop_any),
    .test_enable(scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_stripe <= send_id[pop_entry];
    meta_pos <= pop_pos;
    meta_flash_page <= send_flash[pop_entry];
    meta_stripe_last <= send_final[pop_entry];
  end

  // CRC ENTRY ORDER
  // CRCs come back in the order their last beats were popped, so a small FIFO of send entries tells
  // which stripe each one belongs to. An entry is written in the cycle after its pop, and its CRC
  // returns five cycles after the pop.
  logic [7:0] crc_entry_fifo;
  logic [2:0] crc_entry_write;
  logic [2:0] crc_entry_read;
  logic       crc_entry;
  logic       crc_push;
  logic       crc_push_entry;

  assign crc_entry = crc_entry_fifo[crc_entry_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_push <= 1'b0;
      crc_entry_write <= '0;
      crc_entry_read <= '0;
    end else begin
      crc_push <= pop_any && pop_final;
      if (crc_push) begin
        crc_entry_write <= crc_entry_write + 3'd1;
      end
      if (crc_valid) begin
        crc_entry_read <= crc_entry_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    crc_push_entry <= pop_entry;
    if (crc_push) begin
      crc_entry_fifo[crc_entry_write] <= crc_push_entry;
    end
  end

  // CRC COLLECTION
  // Stripes finish in send order, which alternates between the two entries.
  typedef enum logic [1:0] {
    COLLECT_IDLE,
    COLLECT_LOW,
    COLLECT_HIGH,
    COLLECT_STATUS
  } collect_state_t;

  collect_state_t            collect_state;
  logic                      collect_entry;
  logic [1:0]                collect_pending;
  logic [1:0][3:0][31:0]     crc_store;
  logic [1:0][3:0]           crc_present;
  logic [STRIPE_ID_BITS-1:0] sent_id [2];
  logic [31:0]               sent_flash [2];
  logic                      sent_capture;
  logic                      sent_entry;
  logic                      collect_done;

  // A sent stripe's ID and flash page are kept in the cycle after its last pop. The entry can be
  // written again at that edge, which still reads the old values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_capture <= 1'b0;
    end else begin
      sent_capture <= send_read;
    end
  end

  always_ff @(posedge clk) begin
    sent_entry <= send_head;
    if (sent_capture) begin
      sent_id[sent_entry] <= send_id[sent_entry];
      sent_flash[sent_entry] <= send_flash[sent_entry];
    end
  end

  assign collect_done = collect_state == COLLECT_STATUS && sent_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_state <= COLLECT_IDLE;
      collect_entry <= 1'b0;
      collect_pending <= '0;
      crc_present <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (collect_done && collect_entry == e[0]) begin
          collect_pending[e] <= 1'b0;
          crc_present[e] <= '0;
        end
        if (crc_valid && crc_entry == e[0]) begin
          crc_present[e][crc_pos] <= 1'b1;
          if (crc_stripe_last) begin
            collect_pending[e] <= 1'b1;
          end
        end
      end
      case (collect_state)
        COLLECT_IDLE: begin
          if (collect_pending[collect_entry]) begin
            collect_state <= COLLECT_LOW;
          end
        end
        COLLECT_LOW: begin
          if (write_ack) begin
            collect_state <= COLLECT_HIGH;
          end
        end
        COLLECT_HIGH: begin
          if (write_ack) begin
            collect_state <= COLLECT_STATUS;
          end
        end
        default: begin
          if (sent_ack) begin
            collect_state <= COLLECT_IDLE;
            collect_entry <= !collect_entry;
          end
        end
      endcase
    end
  end

  assign write_req = collect_state == COLLECT_LOW || collect_state == COLLECT_HIGH;
  assign write_addr = {sent_id[collect_entry], collect_state == COLLECT_LOW ? 3'd4 : 3'd5};
  // Empty positions of a partial stripe record a zero CRC
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar p = 0; p < 4; p++) begin : g_crc
      logic crc_clk;

      esu_clock_gate u_crc_gate (
        .clk(clk),
        .enable(crc_valid && crc_entry == e[0] && crc_pos == p[1:0]),
        .test_enable(scan_en),
        .gated_clk(crc_clk)
      );

      logic [31:0] crc_word;

      always_ff @(posedge crc_clk) begin
        crc_word <= crc_value;
      end

      assign crc_store[e][p] = crc_present[e][p] ? crc_word : '0;
    end
  end

  assign write_data = collect_state == COLLECT_LOW ? {crc_store[collect_entry][1], crc_store[collect_entry][0]}
                                                   : {crc_store[collect_entry][3], crc_store[collect_entry][2]};

  // ATTEMPTS OUTSTANDING
  // The slots of a stripe are marked from the cycle after its dr_last is presented until its result
  // is accepted. dr_last comes back with the CRCs, and one more stage makes the mark start exactly
  // when a result for it can first be seen here (two cycles behind the port). A slot loses its mark
  // when it leaves its stripe.
  logic                      last_seen;
  logic [STRIPE_ID_BITS-1:0] last_stripe;
  logic [31:0]               attempt_set;
  logic [31:0]               attempt_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
    end else begin
      last_seen <= crc_valid && crc_stripe_last;
    end
  end

  always_ff @(posedge clk) begin
    last_stripe <= sent_id[crc_entry];
  end

  assign attempt_set = last_seen ? stripe_members(member_mask, slot_stripe, last_stripe) : '0;

  // PROGRAM COMPLETIONS
  // A result for a stripe with no attempt outstanding is a protocol error and is dropped here. An
  // accepted result marks every slot of its stripe. Slots are then handled one at a time: the
  // stripe's status word is rewritten for each (the same value), and a good slot is released.
  // The next slot is picked a cycle ahead, from the slots left waiting and those being marked, so
  // the pick is the lowest waiting slot in every cycle.
  typedef enum logic [1:0] {
    DONE_IDLE,
    DONE_STATUS,
    DONE_RELEASE
  } done_state_t;

  done_state_t               done_state;
  logic [31:0]               done_good;
  logic [31:0]               done_bad;
  logic [31:0]               done_members;
  logic [31:0]               done_accepted;
  logic [31:0]               done_passed;
  logic [31:0]               done_failed;
  logic [31:0]               done_waiting;
  logic [31:0]               done_pick;
  logic                      done_ready;
  logic                      done_take;
  logic [31:0]               done_clear;
  logic [4:0]                active_slot;
  logic                      active_fail;
  logic [31:0]               status_written;

  assign done_members = stripe_members(member_mask, slot_stripe, done_stripe);
  assign done_accepted = done_valid ? (done_members & attempt_mask) : '0;
  assign done_passed = done_fail ? '0 : done_accepted;
  assign done_failed = done_fail ? done_accepted : '0;
  assign done_ready = done_state == DONE_IDLE && collect_state == COLLECT_IDLE && collect_pending == '0;
  assign done_take = done_ready && done_pick != '0;
  assign done_clear = done_ready ? done_pick : '0;
  assign done_waiting = (done_good | done_bad) & ~done_clear;
  assign status_written = (done_state == DONE_STATUS && result_ack && active_fail) ? (32'd1 << active_slot) : '0;

  assign release_req = done_state == DONE_RELEASE;
  assign release_slot = active_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attempt_mask <= '0;
      done_good <= '0;
      done_bad <= '0;
      done_pick <= '0;
      status_pending <= '0;
      done_state <= DONE_IDLE;
      active_slot <= '0;
      active_fail <= 1'b0;
      fail_valid <= 1'b0;
      fail_stripe <= '0;
    end else begin
      attempt_mask <= (attempt_mask & member_mask & ~done_accepted) | attempt_set;
      fail_valid <= done_failed != '0;
      fail_stripe <= done_stripe;
      done_good <= (done_good & ~done_clear) | done_passed;
      done_bad <= (done_bad & ~done_clear) | done_failed;
      done_pick <= lowest_one(done_waiting | done_accepted);
      status_pending <= (status_pending & ~status_written) | done_failed;
      case (done_state)
        DONE_IDLE: begin
          if (done_take) begin
            active_slot <= slot_index(done_pick);
            active_fail <= (done_pick & done_bad) != '0;
            done_state <= DONE_STATUS;
          end
        end
        DONE_STATUS: begin
          if (result_ack) begin
            done_state <= active_fail ? DONE_IDLE : DONE_RELEASE;
          end
        end
        default: begin
          if (release_ack) begin
            done_state <= DONE_IDLE;
          end
        end
      endcase
    end
  end

  // COMPLETED SLOTS SEEN BY LOOKUPS
  // Slots of a programmed stripe are hidden from every lookup accepted at or after the completion
  // edge. Their releases are granted one at a time, and each takes over in the decision unit when
  // granted. Three stages bring the mask to the merge cycle of a lookup accepted at that edge.
  logic [31:0]      completed_pending;
  logic [2:0][31:0] completed_delay;
  logic [31:0]      completed_granted;

  assign completed_granted = release_ack ? (32'd1 << active_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_pending <= '0;
      completed_delay <= '0;
    end else begin
      completed_pending <= (completed_pending & ~completed_granted) | done_passed;
      completed_delay <= {completed_delay[1:0], completed_pending};
    end
  end

  assign completed_mask = completed_delay[2];

  // RETRY QUEUE UPDATES
  // A failure enters the queue as it is reported (fail_valid), so a RETRY that follows the report
  // always finds it. A RETRY with every waiting stripe already granted is ignored.
  assign retry_grant = retry_pulse && retry_granted != retry_waiting;
  assign retry_pop = start_now && candidate_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_write <= '0;
      retry_read <= '0;
      retry_waiting <= '0;
      retry_granted <= '0;
    end else begin
      if (fail_valid) begin
        retry_write <= retry_write + 5'd1;
      end
      if (retry_pop) begin
        retry_read <= retry_read + 5'd1;
      end
      retry_waiting <= retry_waiting + 6'(fail_valid) - 6'(retry_pop);
      retry_granted <= retry_granted + 6'(retry_grant) - 6'(retry_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fail_valid) begin
      retry_queue[retry_write] <= fail_stripe;
    end
  end

  // STATUS UPDATES
  assign sent_req = collect_state == COLLECT_STATUS;
  assign sent_stripe = sent_id[collect_entry];
  assign sent_flash_page = sent_flash[collect_entry];
  assign result_req = done_state == DONE_STATUS;
  assign result_stripe = slot_stripe[active_slot];
  assign result_fail = active_fail;

  assign idle = !seal_busy && !start_busy && send_count == '0 && done_state == DONE_IDLE
                && (done_good | done_bad) == '0 && collect_state == COLLECT_IDLE && collect_pending == '0
                && seal_pointer == closed_count && send_pointer == seal_pointer;

endmodule
