module read_claim_spacing
  import esu_pkg::*;
(
  input logic                               rst_n,
  input logic                               scan_en,

  // LOOKUP HUB INPUTS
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
  input logic                               core_ready,
  input logic                               bist_hold,
  input logic                               queue_room,

  // SLICE READ QUEUE INPUTS
  input logic                               push,
  input logic [SLOT_BITS-1:0]               push_slot,
  input logic [BEAT_BITS-1:0]               push_line,
  input logic                               push_refill,
  input logic                               push_gen,
  input logic [4:0]                         push_merge_mark,
  input logic [SLOTS-1:0][4:0]              merges_retired,
  input logic [SLOTS-1:0]                   written_gen,
  input logic [SLOTS-1:0][5:0]              written_even,
  input logic [SLOTS-1:0][5:0]              written_odd,
  input logic [SLOTS-1:0]                   fill_complete,
  input logic                               free_go
);

  // CLOCK
  // clk toggles at every step of the solver's own clock
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // HUB
  // Every input of the hub is free, so its go spacing is all that reaches the slice
  logic [SLICES-1:0] rd_go;

  esu_lookup #(.QUEUE_INDEX_BITS(4)) u_lookup (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .port_valid(port_valid), .port_page(port_page),
    .port_line(port_line), .port_refill(port_refill), .port_id(port_id), .alloc_index(alloc_index),
    .ready_q(ready_q), .ready_next(), .lku_valid(), .lku_page(), .lku_match(lku_match),
    .map_starved(map_starved), .dead_lookup(dead_lookup), .start_apply(start_apply), .start_page(start_page),
    .start_slot(start_slot), .rd_set_valid(), .rd_set_index(), .rd_set_hit(), .rd_set_slot(), .rd_set_line(),
    .rd_set_refill(), .rsp_valid_next(), .rsp_hit_next(), .rsp_id_next(), .rd_head_ready(rd_head_ready),
    .rd_go(rd_go), .rd_data('0), .rd_data_valid('0), .rd_data_last('0), .join_valid(), .join_data(),
    .join_last(), .join_id(), .core_ready(core_ready), .bist_hold(bist_hold), .queue_room(queue_room),
    .idle()
  );

  // SLICE INPUT REGISTERS
  // As in esu_slice: the reset is registered on entry and rd_go under the registered reset
  logic slice_rst_n;
  logic go;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      go <= 1'b0;
    end else begin
`ifdef FREE_GO
      go <= free_go;
`else
      go <= rd_go[0];
`endif
    end
  end

  // SLICE READ QUEUE
  logic [1:0] read_claim;

  esu_slice_read_queue u_reads (
    .clk(clk), .rst_n(slice_rst_n), .scan_en(scan_en), .push(push), .push_slot(push_slot),
    .push_line(push_line), .push_refill(push_refill), .push_gen(push_gen), .push_merge_mark(push_merge_mark),
    .merges_retired(merges_retired), .written_gen(written_gen), .written_even(written_even),
    .written_odd(written_odd), .fill_complete(fill_complete), .go(go), .head_ready(), .read_claim(read_claim),
    .read_row(), .read_done(), .read_done_slot(), .bank_rdata('0), .rd_data(), .rd_data_valid(),
    .rd_data_last()
  );

  // SPACING
  // Neither bank group is claimed by the read stream in three cycles in a row
  logic [1:0][1:0] claim_history = '0;     // read_claim at the last two edges, newest in bit 0

  always @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      claim_history[g] <= {claim_history[g][0], read_claim[g]};
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      assert (!(claim_history[g] == 2'b11 && read_claim[g]));
    end
  end

endmodule
