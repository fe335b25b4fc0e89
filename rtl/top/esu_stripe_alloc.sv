// Stripe allocator: joins completed pages to the open stripe, takes stripe IDs and closes stripes.
module esu_stripe_alloc
  import esu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // PAGE COMPLETIONS
  input  logic                       page_done_valid,
  input  logic [4:0]                 page_done_slot,
  input  logic [PAGE_BITS-1:0]       page_done_page,
  input  logic                       page_beat,

  // SLOT TABLE
  output logic                       join_valid,
  output logic [4:0]                 join_slot,
  output logic [STRIPE_ID_BITS-1:0]  join_stripe,
  output logic [1:0]                 join_pos,

  // FIRMWARE CONTROLS
  input  logic [6:0]                 release_count,
  input  logic [15:0]                idle_time,
  input  logic                       flush_pulse,
  output logic [6:0]                 alloc_count,
  output logic                       id_stall,
  output logic                       next_page_waits,

  // DIRECTORY
  output logic                       write_req,
  output logic [8:0]                 write_addr,
  output logic [63:0]                write_data,
  input  logic                       write_ack,

  output logic [6:0]                 closed_count,
  output logic                       idle
);

  // JOIN FIFO
  // Eviction stops between pages while a page waits for a stripe ID, so at most the page that
  // waits and the one already under way can be queued here.
  localparam int JOIN_DEPTH = 4;

  logic [4:0]           join_slot_mem [JOIN_DEPTH];
  logic [PAGE_BITS-1:0] join_page_mem [JOIN_DEPTH];
  logic [2:0]           join_write;
  logic [2:0]           join_read;
  logic                 join_present;
  logic [PAGE_BITS-1:0] join_page;

  assign join_present = join_write != join_read;

  always_ff @(posedge clk) begin
    if (page_done_valid) begin
      join_slot_mem[join_write[1:0]] <= page_done_slot;
      join_page_mem[join_write[1:0]] <= page_done_page;
    end
  end

  // IDLE TIMER
  logic [15:0] quiet_cycles;
  logic        quiet_expired;

  always_ff @(posedge clk) begin
    if (!rst_n || page_beat) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 16'hffff) begin
      quiet_cycles <= quiet_cycles + 16'd1;
    end
  end

  assign quiet_expired = idle_time != '0 && quiet_cycles >= idle_time;

  // OPEN STRIPE
  typedef enum logic [2:0] {
    ALLOC_IDLE,
    ALLOC_JOIN,
    ALLOC_PAD,
    ALLOC_STATUS,
    ALLOC_NAME
  } alloc_state_t;

  alloc_state_t              state;
  logic                      open_valid;
  logic [STRIPE_ID_BITS-1:0] open_id;
  logic [2:0]                open_pos;
  logic                      flush_pending;
  logic                      id_available;
  logic [6:0]                ids_in_use;

  assign ids_in_use = alloc_count - release_count;
  assign id_available = ids_in_use < 7'd64;
  assign join_slot = join_slot_mem[join_read[1:0]];
  assign join_page = join_page_mem[join_read[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALLOC_IDLE;
      open_valid <= 1'b0;
      open_id <= '0;
      open_pos <= '0;
      alloc_count <= '0;
      closed_count <= '0;
      flush_pending <= 1'b0;
      join_write <= '0;
      join_read <= '0;
    end else begin
      if (page_done_valid) begin
        join_write <= join_write + 3'd1;
      end
      if (flush_pulse) begin
        flush_pending <= 1'b1;
      end
      case (state)
        ALLOC_IDLE: begin
          if (join_present && open_valid) begin
            state <= ALLOC_JOIN;
          end else if (join_present && id_available) begin
            open_valid <= 1'b1;
            open_id <= alloc_count[5:0];
            open_pos <= '0;
            alloc_count <= alloc_count + 7'd1;
            state <= ALLOC_JOIN;
          end else if (open_valid && (flush_pending || quiet_expired)) begin
            flush_pending <= 1'b0;
            state <= ALLOC_PAD;
          end else if (!flush_pulse) begin
            flush_pending <= 1'b0;
          end
        end
        ALLOC_JOIN: begin
          if (write_ack) begin
            join_read <= join_read + 3'd1;
            open_pos <= open_pos + 3'd1;
            state <= (open_pos == 3'd3) ? ALLOC_PAD : ALLOC_IDLE;
          end
        end
        ALLOC_PAD: begin
          if (open_pos == 3'd4) begin
            state <= ALLOC_STATUS;
          end else if (write_ack) begin
            open_pos <= open_pos + 3'd1;
          end
        end
        ALLOC_STATUS: begin
          if (write_ack) begin
            state <= ALLOC_NAME;
          end
        end
        default: begin
          if (write_ack) begin
            open_valid <= 1'b0;
            closed_count <= closed_count + 7'd1;
            state <= ALLOC_IDLE;
          end
        end
      endcase
    end
  end

  // ROOM FOR WAITING PAGES
  // A queued page waits when the open stripe has no position left for it and no ID can be taken.
  // A page not yet queued also loses the open stripe to a close that starts while the queue is
  // empty, so a flush or an idle close that is due counts against it. The eviction port stops at
  // a page's last beats from that prediction, because its ready comes from a flop.
  logic [2:0] queued;
  logic       accepting;
  logic       close_due;
  logic [2:0] room;
  logic [2:0] room_next;

  assign queued = join_write - join_read;
  assign accepting = open_valid && (state == ALLOC_IDLE || state == ALLOC_JOIN);
  assign close_due = flush_pending || flush_pulse || quiet_expired
                     || (idle_time != '0 && quiet_cycles + 16'd1 >= idle_time);
  assign room = accepting ? 3'd4 - open_pos : 3'd0;
  assign room_next = (queued == '0 && close_due) ? 3'd0 : room;
  assign id_stall = !id_available && queued > room;
  assign next_page_waits = !id_available && queued >= room_next;

  assign join_valid = state == ALLOC_JOIN && write_ack;
  assign join_stripe = open_id;
  assign join_pos = open_pos[1:0];

  // DIRECTORY RECORD WORDS
  always_comb begin
    write_req = 1'b0;
    write_addr = {open_id, 1'b0, open_pos[1:0]};
    write_data = '0;
    case (state)
      ALLOC_JOIN: begin
        write_req = 1'b1;
        write_data = {33'd0, 1'b0, 1'b0, 1'b1, join_page};
      end
      ALLOC_PAD: begin
        write_req = open_pos != 3'd4;
        write_data = {33'd0, 1'b0, 1'b1, 1'b0, 28'd0};
      end
      ALLOC_STATUS: begin
        write_req = 1'b1;
        write_addr = {open_id, 3'd6};
      end
      ALLOC_NAME: begin
        write_req = 1'b1;
        write_addr = {open_id, 3'd7};
        write_data = {58'd0, open_id};
      end
      default: begin
      end
    endcase
  end

  assign idle = state == ALLOC_IDLE && !open_valid && !join_present;

endmodule
