// Wrapper of one 256x64 SRAM macro with its BIST input multiplexer and read check.
module esu_sram_256x64 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic           bist_mode,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]   bist_addr,
  input  logic           bist_wdata_bit,
  input  logic           bist_expect_bit,
  input  logic           bist_check,
  output logic           bist_error
);

  logic           macro_ce;
  logic           macro_we;
  logic [7:0]   macro_addr;
  logic [63:0] macro_wdata;

  // BIST MULTIPLEXER
  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {64{bist_wdata_bit}} : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // READ CHECK
  // The macro output arrives late in the cycle, so the first stage only reduces each byte to
  // all-ones and all-zeros flags. The expected bit is applied in the second stage from a local
  // copy, which keeps the engine's one flop from fanning out into every macro's first stage.
  logic [7:0] byte_ones;
  logic [7:0] byte_zeros;
  logic        check_delayed;
  logic        expect_delayed;

  always_ff @(posedge clk) begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_ones[byte_index] <= &rdata[8*byte_index +: 8];
      byte_zeros[byte_index] <= ~|rdata[8*byte_index +: 8];
    end
    check_delayed <= bist_check;
    expect_delayed <= bist_expect_bit;
    bist_error <= check_delayed && (expect_delayed ? !(&byte_ones) : !(&byte_zeros));
  end

  // BIST SELECT GAP
  // bist_mode reaches the macro inputs through paths that are timed only in shift, so every BIST
  // access must have the select set for 4 cycles before it and kept for 4 cycles after it. A core
  // reset stops a run at once and is left out.
  select_before_access: assert property (@(posedge clk) disable iff (!rst_n)
    !bist_ce || (bist_mode && $past(bist_mode, 1) && $past(bist_mode, 2) && $past(bist_mode, 3) && $past(bist_mode, 4)))
    else $error("BIST access with bist_mode set for fewer than 4 cycles before it");

  select_after_access: assert property (@(posedge clk) disable iff (!rst_n)
    bist_mode || !$past(bist_mode, 1) || !($past(bist_ce, 1) || $past(bist_ce, 2) || $past(bist_ce, 3) || $past(bist_ce, 4)))
    else $error("bist_mode cleared fewer than 4 cycles after a BIST access");

endmodule
