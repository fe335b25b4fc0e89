module esu_port_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ev_ready,
  input  logic        ev_rsp_valid,
  input  logic        ev_rsp_absorbed,
  input  logic [7:0]  ev_rsp_id,
  input  logic        lk_ready,
  input  logic        lk_rsp_valid,
  input  logic        lk_rsp_hit,
  input  logic [7:0]  lk_rsp_id,
  input  logic        lk_rd_valid,
  input  logic [7:0]  lk_rd_id,
  input  logic        lk_rd_last,
  input  logic        dr_valid,
  input  logic [5:0]  dr_stripe,
  input  logic [7:0]  dr_beat,
  input  logic        dr_crc_valid,
  input  logic        dr_last,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq
);
  import esu_ref_pkg::*;

  int core_edges_in_reset = 0;
  int core_edges_out_of_reset = 0;
  int ahb_edges_out_of_reset = 0;
  int ahb_edges_in_reset = 0;

  // CORE SIDE
  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset++;
      core_edges_out_of_reset = 0;
      if (ev_ready || lk_ready) begin
        check_fail("ev_ready or lk_ready high while rst_n is low");
      end
      if (core_edges_in_reset > 1 && (ev_rsp_valid || lk_rsp_valid || lk_rd_valid || dr_valid)) begin
        check_fail("a valid output is high after the first clk edge of a core reset");
      end
    end else begin
      core_edges_in_reset = 0;
      core_edges_out_of_reset++;
      if (core_edges_out_of_reset > 2) begin
        if ($isunknown({ev_ready, ev_rsp_valid, lk_ready, lk_rsp_valid, lk_rd_valid, dr_valid})) begin
          check_fail("a core-side control output is unknown after reset");
        end
        if (ev_rsp_valid && $isunknown({ev_rsp_absorbed, ev_rsp_id})) check_fail("ev_rsp fields unknown");
        if (lk_rsp_valid && $isunknown({lk_rsp_hit, lk_rsp_id})) check_fail("lk_rsp fields unknown");
        if (lk_rd_valid && $isunknown({lk_rd_id, lk_rd_last})) check_fail("lk_rd fields unknown");
        if (dr_valid && $isunknown({dr_stripe, dr_beat, dr_crc_valid, dr_last})) check_fail("dr fields unknown");
      end
    end
  end

  // AHB SIDE
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_edges_out_of_reset = 0;
      ahb_edges_in_reset++;
      if (hreadyout) begin
        check_fail("hreadyout high while hresetn is low");
      end
      if (ahb_edges_in_reset > 1 && irq) begin
        check_fail("irq high while hresetn is low");
      end
    end else begin
      ahb_edges_in_reset = 0;
      ahb_edges_out_of_reset++;
      if (ahb_edges_out_of_reset > 2 && $isunknown({hreadyout, hresp, irq})) begin
        check_fail("an AHB control output is unknown after reset");
      end
    end
  end

endmodule
