// Eviction stream port registers with the reset-gated ready output.
module esu_evict_port
  import esu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_pin,
  input  logic                  scan_en,

  // PINS
  input  logic                  ev_valid,
  input  logic [DATA_BITS-1:0]  ev_data,
  input  logic [MASK_BITS-1:0]  ev_mask,
  input  logic [PAGE_BITS-1:0]  ev_page,
  input  logic [BEAT_BITS-1:0]  ev_beat,
  input  logic                  ev_wt,
  input  logic [ID_BITS-1:0]    ev_id,
  output logic                  ev_ready,
  output logic                  ev_rsp_valid,
  output logic                  ev_rsp_absorbed,
  output logic [ID_BITS-1:0]    ev_rsp_id,

  // HUB SIDE
  input  logic                  ready_next,
  output logic                  port_valid,
  output logic [DATA_BITS-1:0]  port_data,
  output logic [MASK_BITS-1:0]  port_mask,
  output logic [PAGE_BITS-1:0]  port_page,
  output logic [PAGE_BITS-1:0]  port_check_page,
  output logic [BEAT_BITS-1:0]  port_beat,
  output logic                  port_wt,
  output logic [ID_BITS-1:0]    port_id,
  input  logic                  rsp_valid_next,
  input  logic                  rsp_absorbed_next,
  input  logic [ID_BITS-1:0]    rsp_id_next
);

  logic accept;
  logic ready_q;
  logic capture_clk;

  assign accept = ev_valid && ready_q;

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // The pin reset gates the flop so that nothing is taken from the first edge after reset asserts
  assign ev_ready = ready_q && rst_n_pin;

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
    port_data <= ev_data;
    port_mask <= ev_mask;
    port_page <= ev_page;
    port_beat <= ev_beat;
    port_wt <= ev_wt;
    port_id <= ev_id;
  end

  // The slices' page check reads a copy of the page register that is clocked without a gate. Behind the
  // capture gate, whose enable comes from the pin with the input budget and so cannot be moved ahead on
  // the clock tree, the page reached the slices about 170 ps after the other top registers and missed
  // setup into them by up to 140 ps (run record "Top clock tree and global route", "Run T12", final
  // timing).
  always_ff @(posedge clk) begin
    if (accept) begin
      port_check_page <= ev_page;
    end
  end

  // RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rsp_valid <= 1'b0;
      ev_rsp_absorbed <= 1'b0;
      ev_rsp_id <= '0;
    end else begin
      ev_rsp_valid <= rsp_valid_next;
      ev_rsp_absorbed <= rsp_absorbed_next;
      ev_rsp_id <= rsp_id_next;
    end
  end

endmodule
