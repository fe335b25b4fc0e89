module lookup_hit_reset
  import esu_pkg::*;
(
  input logic                               rst_n,
  input logic                               scan_en,
  input logic                               port_valid,
  input logic [PAGE_BITS-1:0]               port_page,
  input logic [BEAT_BITS-1:0]               port_line,
  input logic                               port_refill,
  input logic [ID_BITS-1:0]                 port_id,
  input logic [3:0]                         alloc_index,
  input logic                               ready_q,
  input logic [SLICES-1:0][SLOTS-1:0]       lku_match,
  input logic [SLICES-1:0]                  map_starved,
  input logic [31:0]                        dead_lookup,
  input logic                               start_apply,
  input logic [PAGE_BITS-1:0]               start_page,
  input logic [4:0]                         start_slot,
  input logic [SLICES-1:0]                  rd_head_ready,
  input logic [SLICES-1:0][DATA_BITS-1:0]   rd_data,
  input logic [SLICES-1:0]                  rd_data_valid,
  input logic [SLICES-1:0]                  rd_data_last,
  input logic                               core_ready,
  input logic                               bist_hold,
  input logic                               queue_room
);

  // CLOCK
  // clk toggles at every step of the solver's own clock, so it rises every second step
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // OUTPUTS OF BOTH COPIES
  logic                  ready_next [2];
  logic                  lku_valid [2];
  logic [PAGE_BITS-1:0]  lku_page [2];
  logic                  rd_set_valid [2];
  logic [3:0]            rd_set_index [2];
  logic                  rd_set_hit [2];
  logic [4:0]            rd_set_slot [2];
  logic [BEAT_BITS-1:0]  rd_set_line [2];
  logic                  rd_set_refill [2];
  logic                  rsp_valid_next [2];
  logic                  rsp_hit_next [2];
  logic [ID_BITS-1:0]    rsp_id_next [2];
  logic [SLICES-1:0]     rd_go [2];
  logic                  join_valid [2];
  logic [DATA_BITS-1:0]  join_data [2];
  logic                  join_last [2];
  logic [ID_BITS-1:0]    join_id [2];
  logic                  idle [2];

  esu_lookup u_design (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .port_valid(port_valid), .port_page(port_page),
    .port_line(port_line), .port_refill(port_refill), .port_id(port_id), .alloc_index(alloc_index),
    .ready_q(ready_q), .ready_next(ready_next[0]), .lku_valid(lku_valid[0]), .lku_page(lku_page[0]),
    .lku_match(lku_match), .map_starved(map_starved), .dead_lookup(dead_lookup),
    .start_apply(start_apply), .start_page(start_page), .start_slot(start_slot),
    .rd_set_valid(rd_set_valid[0]), .rd_set_index(rd_set_index[0]), .rd_set_hit(rd_set_hit[0]),
    .rd_set_slot(rd_set_slot[0]), .rd_set_line(rd_set_line[0]), .rd_set_refill(rd_set_refill[0]),
    .rsp_valid_next(rsp_valid_next[0]), .rsp_hit_next(rsp_hit_next[0]), .rsp_id_next(rsp_id_next[0]),
    .rd_head_ready(rd_head_ready), .rd_go(rd_go[0]), .rd_data(rd_data), .rd_data_valid(rd_data_valid),
    .rd_data_last(rd_data_last), .join_valid(join_valid[0]), .join_data(join_data[0]),
    .join_last(join_last[0]), .join_id(join_id[0]), .core_ready(core_ready), .bist_hold(bist_hold),
    .queue_room(queue_room), .idle(idle[0])
  );

  esu_lookup_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .port_valid(port_valid), .port_page(port_page),
    .port_line(port_line), .port_refill(port_refill), .port_id(port_id), .alloc_index(alloc_index),
    .ready_q(ready_q), .ready_next(ready_next[1]), .lku_valid(lku_valid[1]), .lku_page(lku_page[1]),
    .lku_match(lku_match), .map_starved(map_starved), .dead_lookup(dead_lookup),
    .start_apply(start_apply), .start_page(start_page), .start_slot(start_slot),
    .rd_set_valid(rd_set_valid[1]), .rd_set_index(rd_set_index[1]), .rd_set_hit(rd_set_hit[1]),
    .rd_set_slot(rd_set_slot[1]), .rd_set_line(rd_set_line[1]), .rd_set_refill(rd_set_refill[1]),
    .rsp_valid_next(rsp_valid_next[1]), .rsp_hit_next(rsp_hit_next[1]), .rsp_id_next(rsp_id_next[1]),
    .rd_head_ready(rd_head_ready), .rd_go(rd_go[1]), .rd_data(rd_data), .rd_data_valid(rd_data_valid),
    .rd_data_last(rd_data_last), .join_valid(join_valid[1]), .join_data(join_data[1]),
    .join_last(join_last[1]), .join_id(join_id[1]), .core_ready(core_ready), .bist_hold(bist_hold),
    .queue_room(queue_room), .idle(idle[1])
  );

  // COMPARISON
  // The lookup port registers rsp_hit_next beside rsp_valid_next, and the command queue takes the read
  // fields only with rd_set_valid, so the hit and the slot are compared only with their valid.
  always_comb begin
    assert (ready_next[0] == ready_next[1]);
    assert (lku_valid[0] == lku_valid[1]);
    assert (lku_page[0] == lku_page[1]);
    assert (rd_set_valid[0] == rd_set_valid[1]);
    assert (rd_set_index[0] == rd_set_index[1]);
    assert (!rd_set_valid[0] || rd_set_hit[0] == rd_set_hit[1]);
    assert (!rd_set_valid[0] || rd_set_slot[0] == rd_set_slot[1]);
    assert (rd_set_line[0] == rd_set_line[1]);
    assert (rd_set_refill[0] == rd_set_refill[1]);
    assert (rsp_valid_next[0] == rsp_valid_next[1]);
    assert (!rsp_valid_next[0] || rsp_hit_next[0] == rsp_hit_next[1]);
    assert (rsp_id_next[0] == rsp_id_next[1]);
    assert (rd_go[0] == rd_go[1]);
    assert (join_valid[0] == join_valid[1]);
    assert (join_data[0] == join_data[1]);
    assert (join_last[0] == join_last[1]);
    assert (join_id[0] == join_id[1]);
    assert (idle[0] == idle[1]);
  end

  // INTERNAL STATE
  // The copies' state is compared too, so that the comparison is inductive. The match flags may differ
  // only after an edge at which rst_n was low.
  logic reset_edge = 1'b0;

  always @(posedge clk) begin
    reset_edge <= !rst_n;
  end

  always_comb begin
    assert (reset_edge || u_design.lku_match_q == u_mutant.lku_match_q);
    assert (!reset_edge || u_design.stage_valid == '0);
    assert (u_design.stage_valid == u_mutant.stage_valid);
    assert (u_design.order_write == u_mutant.order_write);
    assert (u_design.order_go == u_mutant.order_go);
    assert (u_design.order_return == u_mutant.order_return);
    assert (u_design.bus_wait == u_mutant.bus_wait);
    assert (u_design.slice_wait == u_mutant.slice_wait);
    assert (u_design.outstanding == u_mutant.outstanding);
    for (int i = 0; i < MAX_LOOKUPS; i++) begin
      assert (u_design.order_slice[i] == u_mutant.order_slice[i]);
      assert (u_design.order_refill[i] == u_mutant.order_refill[i]);
      assert (u_design.order_id[i] == u_mutant.order_id[i]);
    end
  end

endmodule
