// Stripe directory in two 256x64 SRAMs, written by the allocator and drain engine and read over AHB.
module esu_directory
  import esu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // SUPERSEDED COPY
  input  logic                       supersede_valid,
  input  logic [STRIPE_ID_BITS-1:0]  supersede_stripe,
  input  logic [1:0]                 supersede_pos,

  // WORD WRITES
  input  logic                       alloc_req,
  input  logic [8:0]                 alloc_addr,
  input  logic [63:0]                alloc_data,
  output logic                       alloc_ack,
  input  logic                       drain_req,
  input  logic [8:0]                 drain_addr,
  input  logic [63:0]                drain_data,
  output logic                       drain_ack,

  // PROGRAM STATUS UPDATES
  input  logic                       sent_req,
  input  logic [STRIPE_ID_BITS-1:0]  sent_stripe,
  input  logic [31:0]                sent_flash_page,
  output logic                       sent_ack,
  input  logic                       result_req,
  input  logic [STRIPE_ID_BITS-1:0]  result_stripe,
  input  logic                       result_fail,
  output logic                       result_ack,

  // FIRMWARE READ
  input  logic                       dir_req,
  input  logic [8:0]                 dir_addr,
  output logic                       dir_ack,
  output logic [63:0]                dir_data,

  // BIST
  input  logic                       bist_mode,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_wdata_bit,
  input  logic                       bist_expect_bit,
  input  logic                       bist_check,
  output logic [1:0]                 bist_error
);

  typedef enum logic [1:0] {
    DIR_IDLE,
    DIR_CAPTURE,
    DIR_FINISH
  } dir_state_t;

  typedef enum logic [1:0] {
    OP_SENT,
    OP_RESULT,
    OP_SUPERSEDE,
    OP_READ
  } dir_op_t;

  dir_state_t                state;
  logic [63:0]               rdata0;
  logic [63:0]               rdata1;
  dir_op_t                   op;
  logic                      op_fail;
  logic [31:0]               op_flash_page;
  logic [8:0]                op_addr;
  logic [63:0]               read_q;
  logic                      read_pending;
  logic                      supersede_pending;
  logic [8:0]                supersede_addr;

  // PENDING REQUESTS
  always_ff @(posedge clk) begin
    if (supersede_valid) begin
      supersede_addr <= {supersede_stripe, 1'b0, supersede_pos};
    end
  end

  // ARBITRATION
  logic       grant_supersede;
  logic       grant_drain;
  logic       grant_alloc;
  logic       grant_sent;
  logic       grant_result;
  logic       grant_read;
  logic       write_now;
  logic       read_now;
  logic [8:0] access_addr;
  logic [63:0] access_data;
  logic [63:0] status_word;

  always_comb begin
    grant_supersede = 1'b0;
    grant_drain = 1'b0;
    grant_alloc = 1'b0;
    grant_sent = 1'b0;
    grant_result = 1'b0;
    grant_read = 1'b0;
    if (state == DIR_IDLE) begin
      if (supersede_pending) begin
        grant_supersede = 1'b1;
      end else if (drain_req) begin
        grant_drain = 1'b1;
      end else if (sent_req) begin
        grant_sent = 1'b1;
      end else if (result_req) begin
        grant_result = 1'b1;
      end else if (alloc_req) begin
        grant_alloc = 1'b1;
      end else if (read_pending) begin
        grant_read = 1'b1;
      end
    end
  end

  // Updated words keep their other fields, so they are read first and written two cycles later
  always_comb begin
    if (op == OP_SENT) begin
      status_word = {24'd0, read_q[39:34] + 6'd1, 2'd1, op_flash_page};
    end else if (op == OP_SUPERSEDE) begin
      status_word = {read_q[63:31], 1'b1, read_q[29:0]};
    end else begin
      status_word = {read_q[63:34], op_fail ? 2'd3 : 2'd2, read_q[31:0]};
    end
  end

  always_comb begin
    write_now = 1'b0;
    read_now = 1'b0;
    access_addr = supersede_addr;
    access_data = status_word;
    if (state == DIR_FINISH) begin
      write_now = op != OP_READ;
      access_addr = op_addr;
      access_data = status_word;
    end else if (grant_supersede) begin
      read_now = 1'b1;
    end else if (grant_drain) begin
      write_now = 1'b1;
      access_addr = drain_addr;
      access_data = drain_data;
    end else if (grant_alloc) begin
      write_now = 1'b1;
      access_addr = alloc_addr;
      access_data = alloc_data;
    end else if (grant_sent) begin
      write_now = 1'b0;
      read_now = 1'b1;
      access_addr = {sent_stripe, 3'd6};
    end else if (grant_result) begin
      write_now = 1'b0;
      read_now = 1'b1;
      access_addr = {result_stripe, 3'd6};
    end else if (grant_read) begin
      write_now = 1'b0;
      read_now = 1'b1;
      access_addr = dir_addr;
    end
  end

  assign drain_ack = grant_drain;
  assign alloc_ack = grant_alloc;
  assign sent_ack = state == DIR_FINISH && op == OP_SENT;
  assign result_ack = state == DIR_FINISH && op == OP_RESULT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DIR_IDLE;
      op <= OP_READ;
      supersede_pending <= 1'b0;
      read_pending <= 1'b0;
      dir_ack <= 1'b0;
    end else begin
      dir_ack <= 1'b0;
      if (supersede_valid) begin
        supersede_pending <= 1'b1;
      end else if (grant_supersede) begin
        supersede_pending <= 1'b0;
      end
      if (dir_req) begin
        read_pending <= 1'b1;
      end else if (grant_read) begin
        read_pending <= 1'b0;
      end
      case (state)
        DIR_IDLE: begin
          if (grant_supersede) begin
            op <= OP_SUPERSEDE;
            state <= DIR_CAPTURE;
          end else if (grant_sent) begin
            op <= OP_SENT;
            state <= DIR_CAPTURE;
          end else if (grant_result) begin
            op <= OP_RESULT;
            state <= DIR_CAPTURE;
          end else if (grant_read) begin
            op <= OP_READ;
            state <= DIR_CAPTURE;
          end
        end
        DIR_CAPTURE: begin
          state <= DIR_FINISH;
        end
        default: begin
          dir_ack <= op == OP_READ;
          state <= DIR_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIR_IDLE) begin
      op_addr <= access_addr;
      op_fail <= result_fail;
      op_flash_page <= sent_flash_page;
    end
  end

  logic read_clk;

  esu_clock_gate u_read_gate (
    .clk(clk),
    .enable(state == DIR_CAPTURE),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= op_addr[2] ? rdata1 : rdata0;
  end

  assign dir_data = read_q;

  // SRAMS
  logic access;

  assign access = write_now || read_now;

  esu_sram_256x64 u_dir0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(access && !access_addr[2]),
    .we(write_now),
    .addr({access_addr[8:3], access_addr[1:0]}),
    .wdata(access_data),
    .rdata(rdata0),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_expect_bit(bist_expect_bit),
    .bist_check(bist_check),
    .bist_error(bist_error[0])
  );

  esu_sram_256x64 u_dir1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(access && access_addr[2]),
    .we(write_now),
    .addr({access_addr[8:3], access_addr[1:0]}),
    .wdata(access_data),
    .rdata(rdata1),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_expect_bit(bist_expect_bit),
    .bist_check(bist_check),
    .bist_error(bist_error[1])
  );

endmodule
