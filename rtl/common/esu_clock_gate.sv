// Integrated clock gate with a scan test enable.
module esu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated so that simulation sees its latch on the low phase.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
