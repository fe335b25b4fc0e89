// March C- engine driving every SRAM wrapper of one unit in parallel.
module esu_bist_march #(
  parameter int RAMS = 9
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  output logic            ram_ce,
  output logic            ram_we,
  output logic [7:0]      ram_addr,
  output logic            ram_wdata_bit,
  output logic            ram_expect_bit,
  output logic            ram_check,
  input  logic [RAMS-1:0] ram_error,
  output logic            done,
  output logic [RAMS-1:0] fail
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;   // second operation of a read-write element

  logic       paired;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       op_read;
  logic       op_write;
  logic       op_expect;
  logic       op_wdata;
  logic       finish;

  logic       read_issued;
  logic       read_expect;
  logic       check_delayed;
  logic       error_valid;
  logic [3:0] finish_pipe;

  // OPERATION DECODE
  assign paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_read = running && (element != 3'd0) && !write_phase;
  assign op_write = running && ((element == 3'd0) || write_phase);
  assign op_expect = (element == 3'd2) || (element == 3'd4);
  assign op_wdata = (element == 3'd1) || (element == 3'd3);
  assign finish = running && (element == LAST_ELEMENT) && last_address;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (paired && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // RAM CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wdata_bit <= 1'b0;
    end else begin
      ram_ce <= op_read || op_write;
      ram_we <= op_write;
      ram_addr <= address;
      ram_wdata_bit <= op_wdata;
    end
  end

  // READ CHECK PIPELINE
  // Read data is valid the cycle after the macro enable, and the wrapper takes two more
  // cycles to flag a mismatch, so errors are taken four cycles after issue.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_issued <= 1'b0;
      read_expect <= 1'b0;
      ram_check <= 1'b0;
      ram_expect_bit <= 1'b0;
      check_delayed <= 1'b0;
      error_valid <= 1'b0;
      finish_pipe <= '0;
    end else begin
      read_issued <= op_read;
      read_expect <= op_expect;
      ram_check <= read_issued;
      ram_expect_bit <= read_expect;
      check_delayed <= ram_check;
      error_valid <= check_delayed;
      finish_pipe <= {finish_pipe[2:0], finish};
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      fail <= fail | (ram_error & {RAMS{error_valid}});
      if (finish_pipe[3]) begin
        done <= 1'b1;
      end
    end
  end

endmodule
