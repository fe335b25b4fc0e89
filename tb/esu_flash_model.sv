module esu_flash_model (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      edge_count,
  input  logic        dr_valid,
  input  logic [5:0]  dr_stripe,
  input  logic        dr_last,
  output logic        dr_credit,
  output logic        dr_done_valid,
  output logic [5:0]  dr_done_stripe,
  output logic        dr_done_fail,
  input  logic [63:0] fail_request,
  output logic        fail_taken_valid,
  output logic [5:0]  fail_taken_stripe
);
  import esu_ref_pkg::*;

  // SETTINGS
  int      completion_delay = 512;   // cycles from a stripe's last beat to its completion
  int      completion_spread = 0;    // extra random delay, 0 to this, so results come in any order
  bit      completion_hold = 1'b0;   // withhold completions
  int      fail_pct = 0;             // share of completions that fail
  bit      credit_hold = 1'b0;       // withhold credits
  int      extra_credits = 0;        // credits to return with no beat taken (protocol error)

  // STATE
  int      available = DRAIN_CREDITS;
  int      owed = 0;
  longint  due [$];
  int      due_stripe [$];
  longint  beats = 0;
  longint  completions = 0;
  longint  failures = 0;
  int      stripe;
  bit      fail_now;
  longint  due_edge;
  int      place;

  // results for stripes with no attempt outstanding (protocol error)
  int      injected_stripe [$];
  bit      injected_fail [$];

  // Results held back by completion_hold all fall due at once
  function automatic void release_completions();
    foreach (due[i]) due[i] = edge_count;
    completion_hold = 1'b0;
  endfunction

  function automatic void inject_result(int id, bit fail);
    injected_stripe.push_back(id);
    injected_fail.push_back(fail);
  endfunction

  // values for the next cycle, put on the pins at the falling edge
  logic    drive_credit = 1'b0;
  logic    drive_done_valid = 1'b0;
  logic [5:0] drive_done_stripe = '0;
  logic    drive_done_fail = 1'b0;

  initial begin
    dr_credit = 1'b0;
    dr_done_valid = 1'b0;
    dr_done_stripe = '0;
    dr_done_fail = 1'b0;
    fail_taken_valid = 1'b0;
    fail_taken_stripe = '0;
  end

  // The pins change at the falling edge, away from the design's sampling edge
  always @(negedge clk) begin
    dr_credit <= drive_credit;
    dr_done_valid <= drive_done_valid;
    dr_done_stripe <= drive_done_stripe;
    dr_done_fail <= drive_done_fail;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      available = DRAIN_CREDITS;
      owed = 0;
      due.delete();
      due_stripe.delete();
      injected_stripe.delete();
      injected_fail.delete();
      extra_credits = 0;
      drive_credit = 1'b0;
      drive_done_valid = 1'b0;
      fail_taken_valid <= 1'b0;
    end else begin
      // a beat may use only credits returned at earlier edges
      if (dr_valid) begin
        beats++;
        if (available == 0) begin
          check_fail("drain beat sent without a credit");
        end else begin
          available--;
        end
        owed++;
        if (dr_last) begin
          due_edge = edge_count + completion_delay;
          if (completion_spread > 0) due_edge += random_below(completion_spread + 1);
          place = due.size();
          while (place > 0 && due[place - 1] > due_edge) place--;
          due.insert(place, due_edge);
          due_stripe.insert(place, dr_stripe);
        end
      end

      // the unit holds 16 credits at most and drops any beyond
      if (dr_credit && available < DRAIN_CREDITS) begin
        available++;
      end

      // one credit per cycle for every beat taken
      if (owed > 0 && !credit_hold) begin
        drive_credit = 1'b1;
        owed--;
      end else if (extra_credits > 0) begin
        drive_credit = 1'b1;
        extra_credits--;
      end else begin
        drive_credit = 1'b0;
      end

      // completions by due edge, one per cycle
      if (due.size() > 0 && due[0] <= edge_count && !completion_hold) begin
        stripe = due_stripe[0];
        void'(due.pop_front());
        void'(due_stripe.pop_front());
        fail_now = fail_request[stripe] || (fail_pct > 0 && random_below(100) < fail_pct);
        completions++;
        drive_done_valid = 1'b1;
        drive_done_stripe = stripe;
        drive_done_fail = fail_now;
        fail_taken_valid <= fail_request[stripe];
        fail_taken_stripe <= stripe;
        if (fail_now) failures++;
      end else if (injected_stripe.size() > 0) begin
        drive_done_valid = 1'b1;
        drive_done_stripe = injected_stripe.pop_front();
        drive_done_fail = injected_fail.pop_front();
        fail_taken_valid <= 1'b0;
      end else begin
        drive_done_valid = 1'b0;
        drive_done_fail = 1'b0;
        fail_taken_valid <= 1'b0;
      end
    end
  end

endmodule
