module dir_engine_address (
  input logic       rst_n,
  input logic       start,
  input logic [1:0] ram_error
);

  // CLOCK
  // clk toggles at every step of the solver's own clock, so it rises every second step
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // BOTH COPIES
  // The mutant's address resets to 64 (top mutant 106)
  logic       ce [2];
  logic       we [2];
  logic [7:0] addr [2];
  logic       wdata_bit [2];
  logic       expect_bit [2];
  logic       check [2];
  logic       done [2];
  logic [1:0] fail [2];

  esu_bist_march #(.RAMS(2)) u_design (
    .clk(clk), .rst_n(rst_n), .start(start),
    .ram_ce(ce[0]), .ram_we(we[0]), .ram_addr(addr[0]), .ram_wdata_bit(wdata_bit[0]),
    .ram_expect_bit(expect_bit[0]), .ram_check(check[0]), .ram_error(ram_error),
    .done(done[0]), .fail(fail[0])
  );

  esu_bist_march_mutant #(.RAMS(2)) u_mutant (
    .clk(clk), .rst_n(rst_n), .start(start),
    .ram_ce(ce[1]), .ram_we(we[1]), .ram_addr(addr[1]), .ram_wdata_bit(wdata_bit[1]),
    .ram_expect_bit(expect_bit[1]), .ram_check(check[1]), .ram_error(ram_error),
    .done(done[1]), .fail(fail[1])
  );

  // COMPARISON
  // The address is compared only while the macros are enabled, since an SRAM ignores it with ce low
  always_comb begin
    assert (ce[0] == ce[1]);
    assert (we[0] == we[1]);
    assert (!ce[0] || addr[0] == addr[1]);
    assert (wdata_bit[0] == wdata_bit[1]);
    assert (expect_bit[0] == expect_bit[1]);
    assert (check[0] == check[1]);
    assert (done[0] == done[1]);
    assert (fail[0] == fail[1]);
  end

endmodule
