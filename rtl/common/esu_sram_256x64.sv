// Wrapper of one 256x64 SRAM macro with its BIST input multiplexer and read check.
module esu_sram_256x64 (
  input  logic           clk,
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
  // The compare is split over two cycles, one byte a flag, because the macro output arrives
  // late in the cycle and a 64-bit compare after it does not fit.
  logic [7:0] byte_mismatch;
  logic       check_delayed;

  always_ff @(posedge clk) begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_mismatch[byte_index] <= rdata[8*byte_index +: 8] != {8{bist_expect_bit}};
    end
    check_delayed <= bist_check;
    bist_error <= check_delayed && (|byte_mismatch);
  end

endmodule
