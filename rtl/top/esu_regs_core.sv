// Core-side registers and the clk half of the register request handshake.
module esu_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_reset,        // clk view of the AHB reset

  // REQUEST FROM HCLK
  input  logic        request,
  input  logic        request_write,
  input  logic [10:0] request_address,  // haddr[12:2]
  input  logic [15:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // REGISTERS
  output logic [15:0] idle_time,
  output logic [6:0]  release_count,
  input  logic [6:0]  alloc_count,
  output logic        flush_pulse,
  output logic        retry_pulse,
  output logic        bist_request,
  input  logic        bist_accept,
  input  logic        bist_busy,
  output logic        bist_run_tag,     // toggles with every accepted start

  // DIRECTORY READ
  output logic        dir_req,
  output logic [8:0]  dir_addr,
  input  logic        dir_ack,
  input  logic [63:0] dir_data
);

  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_IDLE_TIME = 4'd3;
  localparam logic [3:0] INDEX_RELEASE = 4'd6;
  localparam logic [3:0] INDEX_ALLOC_COUNT = 4'd7;
  localparam logic [3:0] INDEX_BIST_CTRL = 4'd11;

  typedef enum logic [1:0] {
    IDLE,
    DIR_WAIT,
    BIST_WAIT,
    ACKED
  } state_t;

  state_t      state;
  logic        request_clk;
  logic        sync_rst_n;
  logic        start;
  logic        directory;
  logic        directory_refused;
  logic        bist_start_write;
  logic [3:0]  index;
  logic        high_half;
  logic [31:0] register_value;

  // REQUEST SYNCHRONIZER
  esu_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(sync_rst_n),
    .d(request),
    .q(request_clk)
  );

  assign sync_rst_n = rst_n && !ahb_reset;

  // DECODE
  // Request fields are stable while the request is high, so they are used unregistered.
  assign start = (state == IDLE) && request_clk && !ahb_reset;
  assign directory = request_address[10];
  assign index = request_address[3:0];

  // The directory SRAMs are under test while BIST runs, so a DIR read then ends with ERROR at once
  assign directory_refused = directory && bist_busy;
  assign bist_start_write = !directory && request_write && index == INDEX_BIST_CTRL && request_wdata[0];

  always_comb begin
    register_value = '0;
    case (index)
      INDEX_IDLE_TIME: register_value = {16'd0, idle_time};
      INDEX_RELEASE: register_value = {25'd0, release_count};
      INDEX_ALLOC_COUNT: register_value = {25'd0, alloc_count};
      default: register_value = '0;
    endcase
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      dir_req <= 1'b0;
    end else begin
      dir_req <= 1'b0;
      case (state)
        IDLE: begin
          if (start && directory_refused) begin
            acknowledge <= 1'b1;
            state <= ACKED;
          end else if (start && directory) begin
            dir_req <= 1'b1;
            state <= DIR_WAIT;
          end else if (start && bist_start_write) begin
            state <= BIST_WAIT;
          end else if (start) begin
            acknowledge <= 1'b1;
            state <= ACKED;
          end
        end
        DIR_WAIT: begin
          // The directory always answers, so the read finishes even when the AHB side was reset.
          if (dir_ack && ahb_reset) begin
            state <= IDLE;
          end else if (dir_ack) begin
            acknowledge <= 1'b1;
            state <= ACKED;
          end
        end
        BIST_WAIT: begin
          if (ahb_reset) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKED;
          end
        end
        default: begin
          if (!request_clk || ahb_reset) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_addr <= '0;
      high_half <= 1'b0;
    end else if (start && directory) begin
      dir_addr <= request_address[9:1];
      high_half <= request_address[0];
    end
  end

  // RESPONSE DATA
  // Not reset: it changes only when a response is formed, so hclk may sample it across a core reset.
  // A BIST start is answered once esu_mbist has decided, with bit 0 for accepted, bit 1 for refused
  // and bit 2 for the tag that the accepted run's end will carry.
  always_ff @(posedge clk) begin
    if (start && !directory) begin
      response_data <= request_write ? 32'd0 : register_value;
    end else if (state == BIST_WAIT) begin
      response_data <= {29'd0, !bist_run_tag, !bist_accept, bist_accept};
    end else if (state == DIR_WAIT && dir_ack) begin
      response_data <= high_half ? dir_data[63:32] : dir_data[31:0];
    end

    if (start) begin
      response_error <= directory_refused;
    end
  end

  // BIST RUN TAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_tag <= 1'b0;
    end else if (bist_accept) begin
      bist_run_tag <= !bist_run_tag;
    end
  end

  // CORE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_time <= '0;
      release_count <= '0;
      flush_pulse <= 1'b0;
      retry_pulse <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      flush_pulse <= 1'b0;
      retry_pulse <= 1'b0;
      bist_request <= 1'b0;
      if (start && !directory && request_write) begin
        case (index)
          INDEX_CTRL: begin
            flush_pulse <= request_wdata[0];
            retry_pulse <= request_wdata[1];
          end
          INDEX_IDLE_TIME: idle_time <= request_wdata[15:0];
          INDEX_RELEASE: release_count <= request_wdata[6:0];
          INDEX_BIST_CTRL: bist_request <= request_wdata[0];
          default: ;
        endcase
      end
    end
  end

endmodule
