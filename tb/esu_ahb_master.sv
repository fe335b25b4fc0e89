module esu_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  import esu_ref_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Transfer outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;          // hresetn asserted before the transfer ended

  // INTERCONNECT
  // Outside our data phase hready comes from another slave, which can insert wait states.
  bit   data_phase = 1'b0;
  bit   other_ready = 1'b1;
  int   other_busy_pct = 0;
  bit   busy = 1'b0;
  int   transfers = 0;
  int   errors_seen = 0;
  int   wait_limit = 4000;
  int   last_waits = 0;         // wait states of the last data phase

  assign hready = data_phase ? hreadyout : other_ready;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(posedge hclk) begin
    if (other_busy_pct > 0) begin
      other_ready <= (random_below(100) >= other_busy_pct);
    end else begin
      other_ready <= 1'b1;
    end
  end

  // ONE TRANSFER
  // Returns OKAY, ERROR or CUT. With first_cycle set, the address phase is presented at once,
  // without waiting for an edge, so it is sampled at the next one.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output int outcome, input bit first_cycle = 1'b0);
    bit   error_first;
    int   waited;
    while (busy) @(posedge hclk);
    busy = 1'b1;
    outcome = CUT;
    rdata = '0;
    if (!first_cycle) begin
      @(posedge hclk);
    end
    if (!hresetn && !first_cycle) begin
      busy = 1'b0;
      return;
    end

    // address phase, held until hready
    hsel <= 1'b1;
    haddr <= address;
    htrans <= NONSEQ;
    hwrite <= write;
    hsize <= size;
    if (first_cycle) begin
      hsel = 1'b1;
      haddr = address;
      htrans = NONSEQ;
      hwrite = write;
      hsize = size;
    end
    do begin
      @(posedge hclk);
      if (!hresetn && !first_cycle) begin
        hsel <= 1'b0;
        htrans <= IDLE;
        busy = 1'b0;
        return;
      end
    end while (!hready);
    first_cycle = 1'b0;

    // data phase
    data_phase = 1'b1;
    hsel <= 1'b0;
    htrans <= IDLE;
    hwdata <= write ? wdata : 32'h0;
    error_first = 1'b0;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        data_phase = 1'b0;
        busy = 1'b0;
        return;
      end
      if (hreadyout) begin
        break;
      end
      if (hresp) begin
        error_first = 1'b1;
      end
      waited++;
      if (waited > wait_limit) begin
        check_fail($sformatf("AHB %s of %04h: no response after %0d hclk cycles", write ? "write" : "read", address, wait_limit));
        data_phase = 1'b0;
        busy = 1'b0;
        return;
      end
    end
    data_phase = 1'b0;
    rdata = hrdata;
    last_waits = waited;
    transfers++;
    if (hresp) begin
      errors_seen++;
      outcome = ERROR;
      if (!error_first) begin
        check_fail($sformatf("AHB %s of %04h: ERROR without its first cycle", write ? "write" : "read", address));
      end
    end else begin
      outcome = OKAY;
      if (error_first) begin
        check_fail($sformatf("AHB %s of %04h: hresp high in a wait state, then OKAY", write ? "write" : "read", address));
      end
    end
    busy = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output int outcome);
    logic [31:0] unused;
    transfer(1'b1, address, data, 3'd2, unused, outcome);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int outcome);
    transfer(1'b0, address, 32'h0, 3'd2, data, outcome);
  endtask

endmodule
