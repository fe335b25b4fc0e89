// Event with data carried from clk to hclk by a four-phase request and acknowledge.
module esu_event_cross #(
  parameter int WIDTH = 1
) (
  // SOURCE
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ahb_reset,    // clk view of the AHB reset
  input  logic             event_valid,
  input  logic [WIDTH-1:0] event_data,

  // DESTINATION
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             core_reset,   // hclk view of the core reset
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             source_clear;
  logic             source_sync_rst_n;
  logic             pending;
  logic [WIDTH-1:0] pending_data;
  logic             request;
  logic [WIDTH-1:0] request_data;
  logic             acknowledge_clk;
  logic             launch;

  logic             destination_clear;
  logic             destination_sync_rst_n;
  logic             request_hclk;
  logic             acknowledge;

  // SOURCE SIDE
  // Events that arrive while a request is open are merged, and the newest data is sent.
  assign source_clear = !rst_n || ahb_reset;
  assign source_sync_rst_n = !source_clear;
  assign launch = !request && !acknowledge_clk && (pending || event_valid);

  esu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(clk),
    .rst_n(source_sync_rst_n),
    .d(acknowledge),
    .q(acknowledge_clk)
  );

  always_ff @(posedge clk) begin
    if (source_clear) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_clk) begin
        request <= 1'b0;
      end

      if (launch) begin
        pending <= 1'b0;
      end else if (event_valid) begin
        pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      pending_data <= event_data;
    end
    if (launch) begin
      request_data <= event_valid ? event_data : pending_data;
    end
  end

  // DESTINATION SIDE
  assign destination_clear = !hrst_n || core_reset;
  assign destination_sync_rst_n = !destination_clear;

  esu_sync #(.WIDTH(1)) u_request_sync (
    .clk(hclk),
    .rst_n(destination_sync_rst_n),
    .d(request),
    .q(request_hclk)
  );

  always_ff @(posedge hclk) begin
    if (destination_clear) begin
      acknowledge <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      acknowledge <= request_hclk;
      out_valid <= request_hclk && !acknowledge;
    end
  end

  // Request data has been stable since the request rose two hclk edges earlier.
  always_ff @(posedge hclk) begin
    if (destination_clear) begin
      out_data <= '0;
    end else if (request_hclk && !acknowledge) begin
      out_data <= request_data;
    end
  end

endmodule
