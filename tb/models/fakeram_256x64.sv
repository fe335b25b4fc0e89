// Behavioural model of the 256x64 SRAM macro: plain writes, registered reads, optional stuck bit.

// ACCESS COUNT
// Both macro models carry this package, so it is declared once whichever file is read first. While a
// testbench holds counting high, each macro counts the cycles in which it is enabled, and reports the
// count when counting falls.
`ifndef FAKERAM_ACCESS_PKG
`define FAKERAM_ACCESS_PKG
package fakeram_access_pkg;
  bit          counting = 1'b0;
  int unsigned reported = 0;
  int unsigned fewest = 0;
  int unsigned most = 0;

  function automatic void start();
    reported = 0;
    fewest = 0;
    most = 0;
    counting = 1'b1;
  endfunction

  function automatic void stop();
    counting = 1'b0;
  endfunction

  function automatic void report_count(int unsigned accesses);
    if (reported == 0 || accesses < fewest) fewest = accesses;
    if (reported == 0 || accesses > most) most = accesses;
    reported++;
  endfunction
endpackage
`endif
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
  // +sram_stuck=SUFFIX holds bit 0 of every word at 1 in the instance whose path ends in SUFFIX. The paths
  // are compared without dots and "u_" prefixes, because a flattened netlist names the macro
  // u_slice2.u_u_bank5.u_macro where the RTL has u_slice2.u_bank5.u_macro.
  function automatic string path_key(string text);
    string key = "";
    for (int i = 0; i < text.len(); i++) begin
      if (i + 1 < text.len() && text.substr(i, i + 1) == "u_") begin
        i++;
      end else if (text.substr(i, i) != "." && text.substr(i, i) != "\\" && text.substr(i, i) != " ") begin
        key = {key, text.substr(i, i)};
      end
    end
    return key;
  endfunction

  initial begin : stuck_select
    string suffix;
    string path;
    string path_tail;
    string suffix_key;
    stuck_mask = '0;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 14);
    if ($value$plusargs("sram_stuck=%s", suffix)) begin
      path_tail = path_key(path);
      suffix_key = path_key(suffix);
      if (path_tail.len() >= suffix_key.len()
          && path_tail.substr(path_tail.len() - suffix_key.len(), path_tail.len() - 1) == suffix_key) begin
        stuck_mask[0] = 1'b1;
        $display("SRAM %s: bit 0 stuck at 1", path);
      end
    end
  end

  // ACCESS
  import fakeram_access_pkg::*;

  int unsigned window_accesses = 0;
  bit          window_open = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      if (!window_open) window_accesses = 0;
      window_open = 1'b1;
      if (ce_in) window_accesses++;
    end else if (window_open) begin
      window_open = 1'b0;
      report_count(window_accesses);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | stuck_mask;
    end
  end

endmodule
