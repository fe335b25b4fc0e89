module esu_lk_driver (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      edge_count,
  input  logic        lk_ready,
  output logic        lk_valid,
  output logic [27:0] lk_page,
  output logic [5:0]  lk_line,
  output logic        lk_refill,
  output logic [7:0]  lk_id
);
  import esu_ref_pkg::*;
  import esu_tb_pkg::*;

  esu_lk_item queue [$];
  esu_lk_item current = null;
  bit         bound = 1'b0;

  // values for the next cycle, put on the pins at the falling edge
  logic       drive_valid = 1'b0;
  logic [27:0] drive_page = '0;
  logic [5:0] drive_line = '0;
  logic       drive_refill = 1'b0;
  logic [7:0] drive_id = '0;

  // RANDOM TRAFFIC SETTINGS
  bit         random_on = 1'b0;
  int         refill_pct = 85;      // refills of staged pages
  int         line_pct = 10;        // line reads of staged pages; the rest are lookups of other pages
  int         filling_pct = 0;      // lookups of the page being evicted
  int         idle_pct = 0;         // cycles without a lookup
  bit [27:0]  pool [$];
  bit [7:0]   next_id = 8'd0;

  initial begin
    lk_valid = 1'b0;
    lk_page = '0;
    lk_line = '0;
    lk_refill = 1'b0;
    lk_id = '0;
  end

  // QUEUE INTERFACE
  function automatic esu_lk_item lookup_item(bit [27:0] page, bit [5:0] line, bit refill, longint at_edge = 0);
    esu_lk_item item = new();
    item.page = page;
    item.line = line;
    item.refill = refill;
    item.at_edge = at_edge;
    item.id = next_id;
    next_id++;
    queue.push_back(item);
    return item;
  endfunction

  // The handle is tested on its own. Verilator 5.046 drops a null compare that is ANDed with a
  // negated bit, and idle() then ignored an item still waiting for ready.
  function automatic bit idle();
    if (current != null) return 1'b0;
    return queue.size() == 0 && !random_on;
  endfunction

  // PAGE CHOICE
  function automatic void bind_page(esu_lk_item item);
    bit [27:0] page;
    int choice;
    if (item.pick == PICK_FIXED) return;
    choice = random_below(100);
    item.refill = 1'b0;
    item.line = random32();
    if (choice < filling_pct && model.fill != null) begin
      item.page = model.fill.page;
      item.refill = random32() & 1;
    end else if (choice < filling_pct + refill_pct + line_pct && model.random_staged(page)) begin
      item.page = page;
      item.refill = (choice < filling_pct + refill_pct);
    end else begin
      item.page = (pool.size() > 0) ? pool[random_below(pool.size())] : random32();
      item.refill = random32() & 1;
    end
  endfunction

  // DRIVE
  // Chosen at the rising edge, put on the pins at the falling edge, as in the eviction driver
  always @(negedge clk) begin
    lk_valid <= drive_valid;
    lk_page <= drive_page;
    lk_line <= drive_line;
    lk_refill <= drive_refill;
    lk_id <= drive_id;
  end

  always @(posedge clk) begin
    if (lk_valid && lk_ready) begin
      current.accept_edge = edge_count;
      current.done = 1'b1;
      current = null;
    end

    if (current == null) begin
      bound = 1'b0;
      if (queue.size() > 0) begin
        current = queue.pop_front();
      end else if (random_on && random_below(100) >= idle_pct) begin
        current = new();
        current.pick = PICK_STAGED;
        current.at_edge = 0;
        current.id = next_id;
        next_id++;
      end
    end

    if (current == null) begin
      drive_valid = 1'b0;
    end else if (current.at_edge > edge_count + 1) begin
      drive_valid = 1'b0;
    end else begin
      if (!bound) begin
        bind_page(current);
        bound = 1'b1;
      end
      drive_valid = 1'b1;
      drive_page = current.page;
      drive_line = current.line;
      drive_refill = current.refill;
      drive_id = current.id;
    end
  end

endmodule
