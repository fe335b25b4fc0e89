// Lookup broadcast, answer merge with the hub's overrides, read order and the read return join.
module esu_lookup
  import esu_pkg::*;
#(
  parameter int QUEUE_INDEX_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // LOOKUP PORT REGISTER
  input  logic                         port_valid,
  input  logic [PAGE_BITS-1:0]         port_page,
  input  logic [BEAT_BITS-1:0]         port_line,
  input  logic                         port_refill,
  input  logic [ID_BITS-1:0]           port_id,
  input  logic [QUEUE_INDEX_BITS-1:0]  alloc_index,
  input  logic                         ready_q,
  output logic                         ready_next,

  // BROADCAST AND ANSWERS
  output logic                         lku_valid,
  output logic [PAGE_BITS-1:0]         lku_page,
  input  logic [SLICES-1:0][SLOTS-1:0] lku_match,
  input  logic [SLICES-1:0]            map_starved,

  // OVERRIDES FROM THE SLOT TABLE
  input  logic [31:0]                  dead_lookup,
  input  logic                         start_apply,
  input  logic [PAGE_BITS-1:0]         start_page,
  input  logic [4:0]                   start_slot,

  // READ COMMAND TO THE QUEUE
  output logic                         rd_set_valid,
  output logic [QUEUE_INDEX_BITS-1:0]  rd_set_index,
  output logic                         rd_set_hit,
  output logic [4:0]                   rd_set_slot,
  output logic [BEAT_BITS-1:0]         rd_set_line,
  output logic                         rd_set_refill,

  // RESPONSE TO THE PORT REGISTERS
  output logic                         rsp_valid_next,
  output logic                         rsp_hit_next,
  output logic [ID_BITS-1:0]           rsp_id_next,

  // READ RETURN
  input  logic [SLICES-1:0]            rd_head_ready,
  output logic [SLICES-1:0]            rd_go,
  input  logic [SLICES-1:0][DATA_BITS-1:0] rd_data,
  input  logic [SLICES-1:0]            rd_data_valid,
  input  logic [SLICES-1:0]            rd_data_last,
  output logic                         join_valid,
  output logic [DATA_BITS-1:0]         join_data,
  output logic                         join_last,
  output logic [ID_BITS-1:0]           join_id,

  // STATE
  input  logic                         core_ready,
  input  logic                         bist_hold,
  input  logic                         queue_room,
  output logic                         idle
);

  localparam int STAGES = 5;

  assign lku_valid = port_valid;
  assign lku_page = port_page;

  // LOOKUP PIPELINE
  logic [STAGES:1]             stage_valid;
  logic [PAGE_BITS-1:0]        stage_page [STAGES:1];
  logic [BEAT_BITS-1:0]        stage_line [STAGES:1];
  logic [STAGES:1]             stage_refill;
  logic [ID_BITS-1:0]          stage_id [STAGES:1];
  logic [QUEUE_INDEX_BITS-1:0] stage_index [STAGES:1];
  logic                        start_match;

  // The start record of a page start accepted at the lookup's own edge appears in the merge cycle
  assign start_match = start_page == stage_page[STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], port_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_page[1] <= port_page;
    stage_line[1] <= port_line;
    stage_refill[1] <= port_refill;
    stage_id[1] <= port_id;
    stage_index[1] <= alloc_index;
    for (int k = 2; k <= STAGES; k++) begin
      stage_page[k] <= stage_page[k-1];
      stage_line[k] <= stage_line[k-1];
      stage_refill[k] <= stage_refill[k-1];
      stage_id[k] <= stage_id[k-1];
      stage_index[k] <= stage_index[k-1];
    end
  end

  // HUB BOUNDARY REGISTERS
  logic [31:0]            lku_match_q;
  logic [SLICES-1:0]      starved_q;
  logic [SLICES-1:0]      starved_prev;
  logic [SLICES-1:0]      head_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lku_match_q <= '0;
      starved_q <= '0;
      starved_prev <= '0;
      head_ready_q <= '0;
    end else begin
      lku_match_q <= lku_match;
      starved_q <= map_starved;
      starved_prev <= starved_q;
      head_ready_q <= rd_head_ready;
    end
  end

  // MERGE
  // Dead slots are masked before the pick, so a newer copy in the same slice as a completed one is found
  logic [31:0] candidate;
  logic [4:0]  candidate_slot;
  logic        merge_hit;
  logic [4:0]  merge_slot;

  always_comb begin
    candidate = lku_match_q & ~dead_lookup;
    candidate_slot = '0;
    for (int k = 31; k >= 0; k--) begin
      if (candidate[k]) begin
        candidate_slot = 5'(k);
      end
    end
    if (start_apply && start_match) begin
      merge_hit = 1'b1;
      merge_slot = start_slot;
    end else begin
      merge_hit = |candidate;
      merge_slot = candidate_slot;
    end
  end

  assign rsp_valid_next = stage_valid[STAGES];
  assign rsp_hit_next = merge_hit;
  assign rsp_id_next = stage_id[STAGES];

  assign rd_set_valid = stage_valid[STAGES];
  assign rd_set_index = stage_index[STAGES];
  assign rd_set_hit = merge_hit;
  assign rd_set_slot = merge_slot;
  assign rd_set_line = stage_line[STAGES];
  assign rd_set_refill = stage_refill[STAGES];

  // READ ORDER FIFO
  localparam int ORDER_DEPTH = MAX_LOOKUPS;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

  logic [1:0]           order_slice [ORDER_DEPTH];
  logic                 order_refill [ORDER_DEPTH];
  logic [ID_BITS-1:0]   order_id [ORDER_DEPTH];
  logic [ORDER_BITS:0]  order_write;
  logic [ORDER_BITS:0]  order_go;
  logic [ORDER_BITS:0]  order_return;
  logic                 order_push;

  assign order_push = stage_valid[STAGES] && merge_hit;

  // Every lookup in the merge stage writes the entry at the write pointer, and only a hit moves
  // the pointer, so the late hit decision enables no register. That entry is free: a lookup in the
  // merge stage is itself counted against MAX_LOOKUPS, so at most 15 entries are in use.
  always_ff @(posedge clk) begin
    if (stage_valid[STAGES]) begin
      order_slice[order_write[ORDER_BITS-1:0]] <= merge_slot[4:3];
      order_refill[order_write[ORDER_BITS-1:0]] <= stage_refill[STAGES];
      order_id[order_write[ORDER_BITS-1:0]] <= stage_id[STAGES];
    end
  end

  // GO GRANT
  // Beats of the next request follow the previous ones back to back, also from one slice, whose
  // next go comes in the last cycle of its running stream. A slice's ready flag is ignored for
  // 3 cycles after its go because it may still describe the read that got the go.
  logic [5:0]              bus_wait;
  logic [SLICES-1:0][1:0]  slice_wait;
  logic                    head_present;
  logic [1:0]              head_slice;
  logic                    head_refill;
  logic                    go;

  assign head_present = order_go != order_write;
  assign head_slice = order_slice[order_go[ORDER_BITS-1:0]];
  assign head_refill = order_refill[order_go[ORDER_BITS-1:0]];
  assign go = head_present && bus_wait == '0 && slice_wait[head_slice] == '0 && head_ready_q[head_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_go <= '0;
      bus_wait <= '0;
      slice_wait <= '0;
      rd_go <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      if (go) begin
        order_go <= order_go + 1'b1;
      end
      if (go) begin
        bus_wait <= head_refill ? 6'd63 : 6'd0;
      end else if (bus_wait != '0) begin
        bus_wait <= bus_wait - 6'd1;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (go && head_slice == s[1:0]) begin
          slice_wait[s] <= 2'd3;
        end else if (slice_wait[s] != '0) begin
          slice_wait[s] <= slice_wait[s] - 2'd1;
        end
        rd_go[s] <= go && head_slice == s[1:0];
      end
    end
  end

  // RETURN JOIN
  logic [DATA_BITS-1:0] return_data;
  logic                 return_valid;
  logic                 return_last;
  logic                 join_clk;

  always_comb begin
    return_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      return_data = return_data | rd_data[s];
    end
  end

  assign return_valid = |rd_data_valid;
  assign return_last = |(rd_data_valid & rd_data_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_last <= 1'b0;
      order_return <= '0;
    end else begin
      join_valid <= return_valid;
      join_last <= return_last;
      if (join_valid && join_last) begin
        order_return <= order_return + 1'b1;
      end
    end
  end

  esu_clock_gate u_join_gate (
    .clk(clk),
    .enable(return_valid),
    .test_enable(scan_en),
    .gated_clk(join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_data <= return_data;
  end

  assign join_id = order_id[order_return[ORDER_BITS-1:0]];

  // OUTSTANDING LOOKUPS
  logic [4:0] outstanding;
  logic       miss_done;
  logic       read_done;

  assign miss_done = stage_valid[STAGES] && !merge_hit;
  assign read_done = join_valid && join_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(port_valid) - 5'(miss_done) - 5'(read_done);
    end
  end

  // A map-starved slice gets one cycle without a lookup
  assign ready_next = core_ready && !bist_hold && queue_room
                      && (outstanding + 5'(port_valid) + 5'(ready_q)) <= 5'(MAX_LOOKUPS - 1)
                      && !(|(starved_q & ~starved_prev));

  assign idle = outstanding == '0 && stage_valid == '0;

endmodule
