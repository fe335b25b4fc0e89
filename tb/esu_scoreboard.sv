module esu_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       edge_count,
  input  logic         ev_valid,
  input  logic         ev_ready,
  input  logic [511:0] ev_data,
  input  logic [63:0]  ev_mask,
  input  logic [27:0]  ev_page,
  input  logic [5:0]   ev_beat,
  input  logic         ev_wt,
  input  logic [7:0]   ev_id,
  input  logic         ev_rsp_valid,
  input  logic         ev_rsp_absorbed,
  input  logic [7:0]   ev_rsp_id,
  input  logic         lk_valid,
  input  logic         lk_ready,
  input  logic [27:0]  lk_page,
  input  logic [5:0]   lk_line,
  input  logic         lk_refill,
  input  logic [7:0]   lk_id,
  input  logic         lk_rsp_valid,
  input  logic         lk_rsp_hit,
  input  logic [7:0]   lk_rsp_id,
  input  logic         lk_rd_valid,
  input  logic [511:0] lk_rd_data,
  input  logic [7:0]   lk_rd_id,
  input  logic         lk_rd_last,
  input  logic         dr_valid,
  input  logic [511:0] dr_data,
  input  logic [5:0]   dr_stripe,
  input  logic [7:0]   dr_beat,
  input  logic [31:0]  dr_flash_page,
  input  logic [31:0]  dr_crc,
  input  logic         dr_crc_valid,
  input  logic         dr_last,
  input  logic         dr_done_valid,
  input  logic [5:0]   dr_done_stripe,
  input  logic         dr_done_fail
);
  import esu_ref_pkg::*;

  // MEASUREMENT WINDOW
  bit     measuring = 1'b0;
  longint window_cycles = 0;
  longint window_evict = 0;
  longint window_read = 0;
  longint window_drain = 0;
  int     window_max_lookups = 0;
  int     window_max_resident = 0;
  int     window_max_writes = 0;
  int     window_max_stripes = 0;
  longint evict_stall_cycles = 0;   // ev_valid high and ev_ready low
  longint lookup_stall_cycles = 0;

  // RESET TRACKING
  bit     was_in_reset = 1'b1;
  int     reset_edges = 0;

  always @(posedge clk) begin
    cycle = edge_count;
    if (model != null) begin
      if (!rst_n) begin
        if (!was_in_reset) begin
          model.core_reset();
        end
        was_in_reset = 1'b1;
        reset_edges++;
        if (ev_valid && ev_ready) check_fail("eviction beat accepted while rst_n is low");
        if (lk_valid && lk_ready) check_fail("lookup accepted while rst_n is low");
      end else begin
        if (was_in_reset) begin
          model.core_reset();
          was_in_reset = 1'b0;
          reset_edges = 0;
        end
        observe();
      end
    end
  end

  task automatic observe();
    // outputs presented in the cycle that ends at this edge
    if (ev_rsp_valid) begin
      model.write_response(ev_rsp_absorbed, ev_rsp_id);
    end
    model.write_timeouts();
    if (lk_rsp_valid) begin
      model.lookup_response(lk_rsp_hit, lk_rsp_id);
    end
    model.lookup_timeouts();
    if (lk_rd_valid) begin
      model.read_beat(lk_rd_data, lk_rd_id, lk_rd_last);
    end else begin
      model.read_idle();
    end
    if (dr_valid) begin
      model.drain_beat(dr_data, dr_stripe, dr_beat, dr_flash_page, dr_crc, dr_crc_valid, dr_last);
    end

    // inputs: control first, then the eviction stream, then the lookup
    if (dr_done_valid) begin
      model.program_done(dr_done_stripe, dr_done_fail);
    end
    if (ev_valid && ev_ready) begin
      model.ev_accept(ev_wt, ev_page, ev_beat, ev_data, ev_mask, ev_id);
    end
    if (lk_valid && lk_ready) begin
      model.lookup_accept(lk_page, lk_line, lk_refill, lk_id);
    end
    if (model.outstanding_lookups() > MAX_LOOKUPS + 2) begin
      check_fail($sformatf("%0d lookups outstanding at the ports, limit %0d", model.outstanding_lookups(), MAX_LOOKUPS));
    end
    model.tick();

    // measurement
    if (ev_valid && !ev_ready) evict_stall_cycles++;
    if (lk_valid && !lk_ready) lookup_stall_cycles++;
    if (measuring) begin
      window_cycles++;
      if (ev_valid && ev_ready) window_evict++;
      if (lk_rd_valid) window_read++;
      if (dr_valid) window_drain++;
      if (model.outstanding_lookups() > window_max_lookups) window_max_lookups = model.outstanding_lookups();
      if (model.resident.size() > window_max_resident) window_max_resident = model.resident.size();
      if (model.writes.size() > window_max_writes) window_max_writes = model.writes.size();
      if (model.live.size() > window_max_stripes) window_max_stripes = model.live.size();
    end
  endtask

endmodule
