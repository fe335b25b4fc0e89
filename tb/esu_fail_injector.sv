module esu_fail_injector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        taken_valid,
  input  logic [5:0]  taken_stripe,
  output logic [63:0] fail_request
);

  initial fail_request = '0;

  // Arms a failure of the next program completion of one stripe ID
  function automatic void arm(int stripe);
    fail_request[stripe] = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      fail_request <= '0;
    end else if (taken_valid) begin
      fail_request[taken_stripe] <= 1'b0;
    end
  end

endmodule
