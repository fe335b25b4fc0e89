// Drain output stage at the west end of the spine: slice drain join and the drain port registers.
module esu_drain_port
  import esu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // SLICE DRAIN OUTPUTS
  input  logic [SLICES-1:0][DATA_BITS-1:0] drn_data,
  input  logic [SLICES-1:0]             drn_valid,
  input  logic [SLICES-1:0][BEAT_BITS-1:0] drn_beat,
  input  logic [SLICES-1:0]             drn_last,
  input  logic [SLICES-1:0][31:0]       drn_crc,

  // BEAT ATTRIBUTES FROM THE DRAIN ENGINE
  input  logic                          meta_valid,
  input  logic [STRIPE_ID_BITS-1:0]     meta_stripe,
  input  logic [1:0]                    meta_pos,
  input  logic [31:0]                   meta_flash_page,
  input  logic                          meta_stripe_last,

  // PINS
  output logic                          dr_valid,
  output logic [DATA_BITS-1:0]          dr_data,
  output logic [STRIPE_ID_BITS-1:0]     dr_stripe,
  output logic [7:0]                    dr_beat,
  output logic [31:0]                   dr_flash_page,
  output logic [31:0]                   dr_crc,
  output logic                          dr_crc_valid,
  output logic                          dr_last,
  input  logic                          dr_credit,
  input  logic                          dr_done_valid,
  input  logic [STRIPE_ID_BITS-1:0]     dr_done_stripe,
  input  logic                          dr_done_fail,

  // RETURNS TO THE DRAIN ENGINE
  output logic                          credit_return,
  output logic                          done_valid,
  output logic [STRIPE_ID_BITS-1:0]     done_stripe,
  output logic                          done_fail,
  output logic                          crc_valid,
  output logic [1:0]                    crc_pos,
  output logic [31:0]                   crc_value,
  output logic                          crc_stripe_last
);

  // ATTRIBUTE ALIGNMENT
  // The attributes arrive in the cycle after the pop and the slice's beat two cycles later, because
  // the slice registers the pop on entry. Two stages line them up.
  logic                      meta_valid_early;
  logic [STRIPE_ID_BITS-1:0] meta_stripe_early;
  logic [1:0]                meta_pos_early;
  logic [31:0]               meta_flash_page_early;
  logic                      meta_stripe_last_early;
  logic [STRIPE_ID_BITS-1:0] meta_stripe_q;
  logic [1:0]                meta_pos_q;
  logic [31:0]               meta_flash_page_q;
  logic                      meta_stripe_last_q;

  // meta_valid_q is high in the cycle that the popped beat arrives from its slice, so it equals the
  // OR of the slices' drn_valid outside reset: the engine sets meta_valid in the cycle that it sets
  // exactly one drn_pop bit (its round robin picks one of the wanted slices), the slice registers
  // the pop on entry and its drain sets drn_valid a cycle later, with no condition in between.
  logic                      meta_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid_early <= 1'b0;
      meta_valid_q <= 1'b0;
      meta_stripe_last_early <= 1'b0;
      meta_stripe_last_q <= 1'b0;
    end else begin
      meta_valid_early <= meta_valid;
      meta_valid_q <= meta_valid_early;
      meta_stripe_last_early <= meta_valid && meta_stripe_last;
      meta_stripe_last_q <= meta_stripe_last_early;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      meta_stripe_early <= meta_stripe;
      meta_pos_early <= meta_pos;
      meta_flash_page_early <= meta_flash_page;
    end
    if (meta_valid_early) begin
      meta_stripe_q <= meta_stripe_early;
      meta_pos_q <= meta_pos_early;
      meta_flash_page_q <= meta_flash_page_early;
    end
  end

  // JOIN AND OUTPUT REGISTERS
  // The drain data of the four slices is ORed straight into the port registers, which sit at the
  // west end of the spine where the branches meet.
  logic [DATA_BITS-1:0] merged_data;
  logic [BEAT_BITS-1:0] merged_beat;
  logic [31:0]          merged_crc;
  logic                 merged_valid;
  logic                 merged_last;
  logic                 port_clk;

  always_comb begin
    merged_data = '0;
    merged_beat = '0;
    merged_crc = '0;
    for (int s = 0; s < SLICES; s++) begin
      merged_data = merged_data | drn_data[s];
      merged_beat = merged_beat | drn_beat[s];
      merged_crc = merged_crc | drn_crc[s];
    end
  end

  assign merged_valid = |drn_valid;
  assign merged_last = |(drn_valid & drn_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_crc_valid <= 1'b0;
      dr_last <= 1'b0;
    end else begin
      dr_valid <= merged_valid;
      dr_crc_valid <= merged_last;
      // meta_stripe_last_q is set only with meta_valid_q, that is with a beat
      dr_last <= meta_stripe_last_q;
    end
  end

  // The gate opens on the local meta_valid_q and not on the slices' drn_valid: the gate's clock pin
  // is early in the tree, and slice T1's drn_valid missed its enable by 34.5 ps at global route
  // (run T15, worst setup path, slice T1 into u_drain_port.u_port_gate ENA).
  esu_clock_gate u_port_gate (
    .clk(clk),
    .enable(meta_valid_q),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    dr_data <= merged_data;
    dr_stripe <= meta_stripe_q;
    dr_beat <= {meta_pos_q, merged_beat};
    dr_flash_page <= meta_flash_page_q;
    dr_crc <= merged_crc;
  end

  // INPUT REGISTERS AND SPINE RETURN
  logic                      credit_q;
  logic                      done_valid_q;
  logic [STRIPE_ID_BITS-1:0] done_stripe_q;
  logic                      done_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      done_valid_q <= 1'b0;
      done_stripe_q <= '0;
      done_fail_q <= 1'b0;
      credit_return <= 1'b0;
      done_valid <= 1'b0;
      done_stripe <= '0;
      done_fail <= 1'b0;
      crc_valid <= 1'b0;
      crc_pos <= '0;
      crc_value <= '0;
      crc_stripe_last <= 1'b0;
    end else begin
      credit_q <= dr_credit;
      done_valid_q <= dr_done_valid;
      done_stripe_q <= dr_done_stripe;
      done_fail_q <= dr_done_fail;
      credit_return <= credit_q;
      done_valid <= done_valid_q;
      done_stripe <= done_stripe_q;
      done_fail <= done_fail_q;
      crc_valid <= dr_crc_valid;
      crc_pos <= dr_beat[7:6];
      crc_value <= dr_crc;
      crc_stripe_last <= dr_last;
    end
  end

endmodule
