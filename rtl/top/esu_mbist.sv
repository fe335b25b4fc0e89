// Memory BIST controller for the slice engines and the directory SRAMs.
module esu_mbist (
  input  logic        clk,
  input  logic        core_rst_n,

  // REQUEST
  input  logic        bist_request,
  input  logic        core_idle,
  output logic        bist_hold,

  // SLICES
  output logic        bist_mode,
  output logic        bist_start,
  input  logic [3:0]  slice_bist_done,
  input  logic [35:0] slice_bist_fail,

  // DIRECTORY SRAMS
  output logic        dir_bist_ce,
  output logic        dir_bist_we,
  output logic [7:0]  dir_bist_addr,
  output logic        dir_bist_wdata_bit,
  output logic        dir_bist_expect_bit,
  output logic        dir_bist_check,
  input  logic [1:0]  dir_bist_error,

  // RESULT
  output logic        bist_accept,      // the request in this cycle starts a run
  output logic        bist_busy,
  output logic        bist_end,         // one cycle, with bist_fail valid
  output logic [37:0] bist_fail
);

  // Cycles between bist_mode and the first start, and between the last done and bist_mode low
  localparam int MODE_GAP = 4;

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    RUN,
    TAIL
  } state_t;

  state_t      state;
  logic [1:0]  count;
  logic        accept;
  logic [3:0]  slice_done;
  logic [35:0] slice_fail;
  logic        dir_done;
  logic        dir_done_seen;
  logic [1:0]  dir_fail;
  logic [4:0]  done_all;
  logic [4:0]  armed;
  logic        finished;

  // DIRECTORY ENGINE
  esu_bist_march #(.RAMS(2)) u_dir_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .ram_ce(dir_bist_ce),
    .ram_we(dir_bist_we),
    .ram_addr(dir_bist_addr),
    .ram_wdata_bit(dir_bist_wdata_bit),
    .ram_expect_bit(dir_bist_expect_bit),
    .ram_check(dir_bist_check),
    .ram_error(dir_bist_error),
    .done(dir_done),
    .fail(dir_fail)
  );

  // RESULT INPUTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_done <= '0;
      slice_fail <= '0;
      dir_done_seen <= 1'b0;
    end else begin
      slice_done <= slice_bist_done;
      slice_fail <= slice_bist_fail;
      dir_done_seen <= dir_done;
    end
  end

  // A done still high from an earlier run counts only after it has been seen low.
  assign done_all = {dir_done_seen, slice_done};
  assign finished = &(armed & done_all);

  always_ff @(posedge clk) begin
    if (!core_rst_n || accept) begin
      armed <= '0;
    end else if (state == RUN) begin
      armed <= armed | ~done_all;
    end
  end

  // SEQUENCE
  assign accept = bist_request && state == IDLE && core_idle;
  assign bist_accept = accept;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      count <= '0;
      bist_hold <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_end <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_start <= 1'b0;
      bist_end <= 1'b0;

      case (state)
        IDLE: begin
          if (accept) begin
            bist_hold <= 1'b1;
            bist_mode <= 1'b1;
            bist_busy <= 1'b1;
            count <= '0;
            state <= LEAD;
          end
        end
        LEAD: begin
          if (count == 2'(MODE_GAP - 1)) begin
            bist_start <= 1'b1;
            state <= RUN;
          end else begin
            count <= count + 2'd1;
          end
        end
        RUN: begin
          if (finished) begin
            bist_fail <= {dir_fail, slice_fail};
            count <= '0;
            state <= TAIL;
          end
        end
        default: begin
          if (count == 2'(MODE_GAP - 3)) begin
            bist_mode <= 1'b0;
            bist_busy <= 1'b0;
            bist_end <= 1'b1;
            state <= IDLE;
          end else begin
            count <= count + 2'd1;
          end
        end
      endcase
    end
  end

endmodule
