// Pending map of the slice: lookup pipeline, in-flight allocation table and map updates.
module esu_slice_map
  import esu_pkg::*;
#(
  parameter int ALLOC_ENTRIES = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // LOOKUP
  input  logic                            lku_valid,
  input  logic [PAGE_BITS-1:0]            lku_page,
  output logic [SLOTS-1:0]                lku_match,

  // ORDERED COMMANDS
  input  logic                            ctl_valid,
  input  logic [1:0]                      ctl_op,
  input  logic [SLOT_BITS-1:0]            ctl_slot,
  input  logic                            wr_valid,
  input  logic [1:0]                      wr_op,
  input  logic [SLOT_BITS-1:0]            wr_slot,
  input  logic [PAGE_BITS-1:0]            wr_page,

  // SLOT STATE
  input  logic [SLOTS-1:0][PAGE_BITS-1:0] slot_page,
  input  logic [SLOTS-1:0]                slot_live,
  input  logic [SLOTS-1:0]                slot_superseded,
  input  logic [SLOTS-1:0]                slot_overflow,
  output logic                            overflow_set,
  output logic [SLOT_BITS-1:0]            overflow_slot,
  output logic [SLOTS-1:0]                map_busy,

  // STATUS
  output logic                            hold,
  output logic                            map_starved,
  output logic                            init_done,

  // MAP SRAM
  output logic                            map_ce,
  output logic                            map_we,
  output logic [7:0]                      map_addr,
  output logic [63:0]                     map_wdata,
  input  logic [63:0]                     map_rdata
);

  localparam int INDEX_BITS = $clog2(ALLOC_ENTRIES);
  localparam int COUNT_BITS = $clog2(ALLOC_ENTRIES + 1);
  localparam int HOLD_FREE = 4;
  localparam int STARVE_CYCLES = 16;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // Way layout: valid, 20-bit tag, 3-bit slot, spare bits zero
  typedef struct packed {
    logic                    valid;
    logic [MAP_TAG_BITS-1:0] tag;
    logic [SLOT_BITS-1:0]    slot;
    logic [7:0]              spare;
  } way_t;

  typedef enum logic [1:0] {
    OP_LOAD,
    OP_READ,
    OP_CAPTURE,
    OP_WRITE
  } op_state_t;

  // Set from page[9:2] ^ page[17:10], tag from page[27:10] and page[1:0]
  function automatic logic [7:0] set_of(input logic [17:2] value);
    return value[9:2] ^ value[17:10];
  endfunction

  function automatic logic [MAP_TAG_BITS-1:0] tag_of(input logic [PAGE_BITS-1:10] high, input logic [1:0] low);
    return {high, low};
  endfunction

  function automatic index_t next_index(input index_t value);
    return (value == index_t'(ALLOC_ENTRIES - 1)) ? '0 : value + index_t'(1);
  endfunction

  // SWEEP AFTER RESET
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hFF) begin
        sweeping <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // IN-FLIGHT ALLOCATION TABLE
  logic [ALLOC_ENTRIES-1:0]                 entry_valid;
  logic [ALLOC_ENTRIES-1:0]                 entry_alloc;
  logic [ALLOC_ENTRIES-1:0][PAGE_BITS-1:0]  entry_page;
  logic [ALLOC_ENTRIES-1:0][SLOT_BITS-1:0]  entry_slot;
  index_t                                   head;
  index_t                                   tail;
  count_t                                   used;

  logic                                     push_remove;
  logic                                     push_alloc;
  index_t                                   alloc_index;
  logic                                     op_retire;
  count_t                                   used_next;

  assign push_remove = ctl_valid && (ctl_op == CTL_SUPERSEDE || (ctl_op == CTL_RELEASE && !slot_superseded[ctl_slot]));
  assign push_alloc = wr_valid && (wr_op == WR_NEW);
  assign alloc_index = push_remove ? next_index(tail) : tail;
  assign used_next = used + count_t'(push_remove) + count_t'(push_alloc) - count_t'(op_retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      used <= '0;
      hold <= 1'b0;
    end else begin
      if (op_retire) begin
        entry_valid[head] <= 1'b0;
        head <= next_index(head);
      end
      if (push_remove) begin
        entry_valid[tail] <= 1'b1;
      end
      if (push_alloc) begin
        entry_valid[alloc_index] <= 1'b1;
      end
      if (push_remove && push_alloc) begin
        tail <= next_index(next_index(tail));
      end else if (push_remove || push_alloc) begin
        tail <= next_index(tail);
      end
      used <= used_next;
      hold <= (count_t'(ALLOC_ENTRIES) - used_next) <= count_t'(HOLD_FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (push_remove) begin
      entry_alloc[tail] <= 1'b0;
      entry_page[tail] <= slot_page[ctl_slot];
      entry_slot[tail] <= ctl_slot;
    end
    if (push_alloc) begin
      entry_alloc[alloc_index] <= 1'b1;
      entry_page[alloc_index] <= wr_page;
      entry_slot[alloc_index] <= wr_slot;
    end
  end

  always_comb begin
    map_busy = '0;
    for (int e = 0; e < ALLOC_ENTRIES; e++) begin
      if (entry_valid[e]) begin
        map_busy[entry_slot[e]] = 1'b1;
      end
    end
  end

  // MAP PORT
  // Lookups own the port and updates take the cycles that lookups leave free
  logic                  lookup_read;
  logic                  port_free;
  op_state_t             op_state;
  logic                  op_read;
  logic                  op_write;
  logic                  op_wants_port;
  logic                  op_needs_write;
  way_t [1:0]            op_row;
  way_t [1:0]            op_new_row;
  logic                  op_no_way;
  logic                  op_alloc;
  logic [PAGE_BITS-1:0]  op_page;
  logic [SLOT_BITS-1:0]  op_slot;

  assign lookup_read = lku_valid && !sweeping;
  assign port_free = !lookup_read && !sweeping;
  assign op_read = (op_state == OP_READ) && port_free;
  assign op_write = (op_state == OP_WRITE) && op_needs_write && port_free;
  assign op_retire = (op_state == OP_WRITE) && (op_write || !op_needs_write);

  always_comb begin
    map_ce = 1'b0;
    map_we = 1'b0;
    map_addr = set_of(lku_page[17:2]);
    map_wdata = op_new_row;
    if (sweeping) begin
      map_ce = 1'b1;
      map_we = 1'b1;
      map_addr = sweep_row;
      map_wdata = '0;
    end else if (lookup_read) begin
      map_ce = 1'b1;
    end else if (op_read || op_write) begin
      map_ce = 1'b1;
      map_we = op_write;
      map_addr = set_of(op_page[17:2]);
    end
  end

  // ROW UPDATE
  // An allocation takes the first free way, or marks its slot overflowed when both ways are valid.
  // A removal clears the way that names its slot and tag, if there is one.
  logic [MAP_TAG_BITS-1:0] op_tag;
  logic [1:0]              own_way;
  way_t                    fresh_way;

  assign op_tag = tag_of(op_page[27:10], op_page[1:0]);
  assign fresh_way = {1'b1, op_tag, op_slot, 8'd0};

  always_comb begin
    op_new_row = op_row;
    op_needs_write = 1'b0;
    op_no_way = 1'b0;
    for (int w = 0; w < 2; w++) begin
      own_way[w] = op_row[w].valid && (op_row[w].tag == op_tag) && (op_row[w].slot == op_slot);
    end
    if (op_alloc) begin
      if (!op_row[0].valid) begin
        op_new_row[0] = fresh_way;
        op_needs_write = 1'b1;
      end else if (!op_row[1].valid) begin
        op_new_row[1] = fresh_way;
        op_needs_write = 1'b1;
      end else begin
        op_no_way = 1'b1;
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (own_way[w]) begin
          op_new_row[w] = '0;
          op_needs_write = 1'b1;
        end
      end
    end
  end

  // The overflow flag is set at the edge the entry leaves the table, so lookups see one or the other
  assign overflow_set = op_retire && op_alloc && op_no_way;
  assign overflow_slot = op_slot;

  // UPDATE SEQUENCE
  logic [$clog2(STARVE_CYCLES)-1:0] starve_count;

  assign op_wants_port = (op_state == OP_READ) || ((op_state == OP_WRITE) && op_needs_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_LOAD;
      starve_count <= '0;
      map_starved <= 1'b0;
    end else begin
      case (op_state)
        OP_LOAD: begin
          if (entry_valid[head]) begin
            op_state <= OP_READ;
          end
        end
        OP_READ: begin
          if (op_read) begin
            op_state <= OP_CAPTURE;
          end
        end
        OP_CAPTURE: begin
          op_state <= OP_WRITE;
        end
        default: begin
          if (op_retire) begin
            op_state <= OP_LOAD;
          end
        end
      endcase

      map_starved <= 1'b0;
      if (op_wants_port && !port_free && !sweeping) begin
        starve_count <= starve_count + 1'b1;
        if (starve_count == '1) begin
          map_starved <= 1'b1;
        end
      end else begin
        starve_count <= '0;
      end
    end
  end

  // The head entry is copied out before its read, so the map address comes from flops
  always_ff @(posedge clk) begin
    if (op_state == OP_LOAD) begin
      op_alloc <= entry_alloc[head];
      op_page <= entry_page[head];
      op_slot <= entry_slot[head];
    end
    if (op_state == OP_CAPTURE) begin
      op_row <= map_rdata;
    end
  end

  // LOOKUP PIPELINE
  // Stage 1 reads the map, stage 2 registers the row and compares the in-flight and overflowed
  // entries, stage 3 compares the tags and keeps only live slots.
  logic                    stage2_valid;
  logic [PAGE_BITS-1:0]    stage2_page;
  logic                    stage3_valid;
  logic [MAP_TAG_BITS-1:0] stage3_tag;
  logic [SLOTS-1:0]        stage3_candidates;
  way_t [1:0]              lookup_row;
  logic [SLOTS-1:0]        table_candidates;
  logic [SLOTS-1:0]        row_candidates;
  logic [SLOTS-1:0]        hits;

  always_comb begin
    table_candidates = '0;
    for (int e = 0; e < ALLOC_ENTRIES; e++) begin
      if (entry_valid[e] && entry_alloc[e] && entry_page[e] == stage2_page) begin
        table_candidates[entry_slot[e]] = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_overflow[s] && slot_page[s] == stage2_page) begin
        table_candidates[s] = 1'b1;
      end
    end
  end

  always_comb begin
    row_candidates = '0;
    for (int w = 0; w < 2; w++) begin
      if (lookup_row[w].valid && lookup_row[w].tag == stage3_tag) begin
        row_candidates[lookup_row[w].slot] = 1'b1;
      end
    end
    hits = stage3_valid ? (row_candidates | stage3_candidates) & slot_live : '0;
  end

  // Every live match is reported, because an older copy stays live here until its release arrives
  // and only the hub knows that it is dead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      lku_match <= '0;
    end else begin
      stage2_valid <= lookup_read;
      stage3_valid <= stage2_valid;
      lku_match <= hits;
    end
  end

  always_ff @(posedge clk) begin
    stage2_page <= lku_page;
    stage3_tag <= tag_of(stage2_page[27:10], stage2_page[1:0]);
    stage3_candidates <= table_candidates;
    if (stage2_valid) begin
      lookup_row <= map_rdata;
    end
  end

endmodule
