// Lookup and read port registers with the reset-gated ready output.
module esu_lookup_port
  import esu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_pin,
  input  logic                  scan_en,

  // PINS
  input  logic                  lk_valid,
  input  logic [PAGE_BITS-1:0]  lk_page,
  input  logic [BEAT_BITS-1:0]  lk_line,
  input  logic                  lk_refill,
  input  logic [ID_BITS-1:0]    lk_id,
  output logic                  lk_ready,
  output logic                  lk_rsp_valid,
  output logic                  lk_rsp_hit,
  output logic [ID_BITS-1:0]    lk_rsp_id,
  output logic                  lk_rd_valid,
  output logic [DATA_BITS-1:0]  lk_rd_data,
  output logic [ID_BITS-1:0]    lk_rd_id,
  output logic                  lk_rd_last,

  // HUB SIDE
  input  logic                  ready_next,
  output logic                  ready_q,
  output logic                  port_valid,
  output logic [PAGE_BITS-1:0]  port_page,
  output logic [BEAT_BITS-1:0]  port_line,
  output logic                  port_refill,
  output logic [ID_BITS-1:0]    port_id,
  input  logic                  rsp_valid_next,
  input  logic                  rsp_hit_next,
  input  logic [ID_BITS-1:0]    rsp_id_next,
  input  logic                  rd_valid_next,
  input  logic [DATA_BITS-1:0]  rd_data_next,
  input  logic [ID_BITS-1:0]    rd_id_next,
  input  logic                  rd_last_next
);

  logic accept;
  logic capture_clk;
  logic data_clk;

  assign accept = lk_valid && ready_q;

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign lk_ready = ready_q && rst_n_pin;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  esu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    port_page <= lk_page;
    port_line <= lk_line;
    port_refill <= lk_refill;
    port_id <= lk_id;
  end

  // RESPONSE AND READ DATA REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_rsp_valid <= 1'b0;
      lk_rsp_hit <= 1'b0;
      lk_rsp_id <= '0;
      lk_rd_valid <= 1'b0;
      lk_rd_last <= 1'b0;
      lk_rd_id <= '0;
    end else begin
      lk_rsp_valid <= rsp_valid_next;
      lk_rsp_hit <= rsp_hit_next;
      lk_rsp_id <= rsp_id_next;
      lk_rd_valid <= rd_valid_next;
      lk_rd_last <= rd_last_next;
      lk_rd_id <= rd_id_next;
    end
  end

  esu_clock_gate u_data_gate (
    .clk(clk),
    .enable(rd_valid_next),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    lk_rd_data <= rd_data_next;
  end

endmodule
