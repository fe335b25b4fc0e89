module reset_release (
  input logic async_rst_n,
  input logic test_mode
);

  // CLOCK
  // clk toggles at every step of the solver's own clock
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // SYNCHRONIZER
  // The mutant's first stage reads 1 (top mutant 22), which this check must catch
  logic rst_n_out;

`ifdef CHECK_MUTANT
  esu_reset_sync_mutant u_sync (.clk(clk), .async_rst_n(async_rst_n), .test_mode(test_mode), .rst_n_out(rst_n_out));
`else
  esu_reset_sync u_sync (.clk(clk), .async_rst_n(async_rst_n), .test_mode(test_mode), .rst_n_out(rst_n_out));
`endif

  // TWO-FLOP RELEASE
  // The output is high only once async_rst_n has been high at two clk edges and has not fallen since
  // (interface, rst_n), unless test_mode passes the pin through.
  logic [1:0] high_edges;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      high_edges <= '0;
    end else if (high_edges != 2'd2) begin
      high_edges <= high_edges + 2'd1;
    end
  end

  always_comb begin
    assert (rst_n_out == (test_mode ? async_rst_n : high_edges == 2'd2));
  end

endmodule
