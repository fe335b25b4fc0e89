// Reset synchronizer: asynchronous assertion, two-flop release.
module esu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_n_out = test_mode ? async_rst_n : stage2;

endmodule
