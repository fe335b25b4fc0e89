// Behavioural model of the 256x64 SRAM macro: plain writes, registered reads, optional stuck bit.
module fakeram_256x64 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  logic [63:0] stuck_mask;

  // STUCK BIT SELECTION
  // +sram_stuck=SUFFIX holds bit 0 of every word at 1 in the instance whose path ends in SUFFIX.
  initial begin : stuck_select
    string suffix;
    string path;
    stuck_mask = '0;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 14);
    if ($value$plusargs("sram_stuck=%s", suffix)) begin
      if (path.len() >= suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
        stuck_mask[0] = 1'b1;
        $display("SRAM %s: bit 0 stuck at 1", path);
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | stuck_mask;
    end
  end

endmodule
