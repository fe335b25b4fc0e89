module esu_ev_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       edge_count,
  input  logic         ev_ready,
  output logic         ev_valid,
  output logic [511:0] ev_data,
  output logic [63:0]  ev_mask,
  output logic [27:0]  ev_page,
  output logic [5:0]   ev_beat,
  output logic         ev_wt,
  output logic [7:0]   ev_id
);
  import esu_ref_pkg::*;
  import esu_tb_pkg::*;

  esu_ev_item  queue [$];
  esu_ev_item  current = null;
  int          beat = 0;
  int          paused = 0;
  bit          bound = 1'b0;
  bit          bound_now = 1'b0;
  bit [511:0]  beat_data = '0;

  // values for the next cycle, put on the pins at the falling edge
  logic        drive_valid = 1'b0;
  logic [511:0] drive_data = '0;
  logic [63:0] drive_mask = '0;
  logic [27:0] drive_page = '0;
  logic [5:0]  drive_beat = '0;
  logic        drive_wt = 1'b0;
  logic [7:0]  drive_id = '0;

  // RANDOM TRAFFIC SETTINGS
  bit          random_on = 1'b0;
  int          writes_max = 2;          // write-throughs between two pages, 0 to this
  int          write_staged_pct = 60;   // share of write-throughs aimed at staged pages
  int          pool_pct = 0;            // share of pages taken from the pool
  int          page_gap_max = 0;        // idle cycles before a page, 0 to this
  int          write_pool_pct = 0;      // share of write-throughs aimed at pool pages, staged or not
  bit [5:0]    write_lines = 6'h3F;     // line bits a write-through may set
  int          beat_gap_pct = 0;        // chance of idle cycles after a page beat
  bit [27:0]   pool [$];
  int          writes_left = 0;
  bit [7:0]    next_id = 8'd0;

  initial begin
    ev_valid = 1'b0;
    ev_data = '0;
    ev_mask = '0;
    ev_page = '0;
    ev_beat = '0;
    ev_wt = 1'b0;
    ev_id = '0;
  end

  // QUEUE INTERFACE
  function automatic esu_ev_item page_item(bit [27:0] page, longint at_edge = 0);
    esu_ev_item item = new();
    item.kind = EV_PAGE;
    item.page = page;
    item.at_edge = at_edge;
    queue.push_back(item);
    return item;
  endfunction

  function automatic esu_ev_item write_item(bit [27:0] page, bit [5:0] line, bit [63:0] mask, longint at_edge = 0);
    esu_ev_item item = new();
    item.kind = EV_WRITE;
    item.page = page;
    item.line = line;
    item.mask = mask;
    item.data = random_beat();
    item.id = next_id;
    next_id++;
    item.at_edge = at_edge;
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
  function automatic bit [27:0] fresh_page();
    bit [27:0] page;
    do begin
      page = random32();
    end while (!model.evictable(page) || model.newest.exists(page));
    return page;
  endfunction

  function automatic bit [27:0] pool_page();
    bit [27:0] page;
    for (int tries = 0; tries < 16; tries++) begin
      page = pool[random_below(pool.size())];
      if (model.evictable(page)) begin
        return page;
      end
    end
    return fresh_page();
  endfunction

  function automatic void bind_page(esu_ev_item item);
    bit [27:0] page;
    case (item.pick)
      PICK_NEW: item.page = fresh_page();
      PICK_POOL: item.page = pool_page();
      PICK_STAGED: begin
        if (model.random_staged(page)) begin
          item.page = page;
        end else begin
          item.page = (pool.size() > 0) ? pool[random_below(pool.size())] : random32();
        end
      end
      default: ;
    endcase
  endfunction

  function automatic esu_ev_item next_random();
    esu_ev_item item = new();
    if (writes_left > 0) begin
      writes_left--;
      item.kind = EV_WRITE;
      item.pick = (random_below(100) < write_staged_pct) ? PICK_STAGED : PICK_NEW;
      if (write_pool_pct > 0 && pool.size() > 0 && random_below(100) < write_pool_pct) begin
        item.pick = PICK_FIXED;
        item.page = pool[random_below(pool.size())];
      end
      item.line = random32() & write_lines;
      item.mask = {random32(), random32()};
      item.data = random_beat();
      item.id = next_id;
      next_id++;
    end else begin
      writes_left = random_below(writes_max + 1);
      item.kind = EV_PAGE;
      item.pick = (pool.size() > 0 && random_below(100) < pool_pct) ? PICK_POOL : PICK_NEW;
      item.at_edge = edge_count + 1 + random_below(page_gap_max + 1);
    end
    return item;
  endfunction

  // DRIVE
  // Acceptance is read at the rising edge and the next beat is chosen there. The pins change at the
  // falling edge, because a change in the time step of the rising edge can reach the port flops, which
  // sit behind a clock gate, before they sample.
  always @(negedge clk) begin
    // A page is chosen at the rising edge, maybe before the model has taken in a last beat at that
    // edge. That beat can close the stripe of the page chosen, and the model cannot follow an
    // overwrite racing a seal it does not yet see, so the choice is checked again here.
    if (bound_now && current.kind == EV_PAGE && !model.evictable(current.page)) begin
      current.page = fresh_page();
      drive_page = current.page;
    end
    bound_now = 1'b0;
    ev_valid <= drive_valid;
    ev_data <= drive_data;
    ev_mask <= drive_mask;
    ev_page <= drive_page;
    ev_beat <= drive_beat;
    ev_wt <= drive_wt;
    ev_id <= drive_id;
  end

  always @(posedge clk) begin
    if (ev_valid && ev_ready) begin
      if (current.first_edge < 0) current.first_edge = edge_count;
      if (current.kind == EV_WRITE) begin
        current.last_edge = edge_count;
        current.done = 1'b1;
        current = null;
      end else begin
        beat++;
        beat_data = random_beat();
        if (beat == PAGE_BEATS) begin
          current.last_edge = edge_count;
          current.done = 1'b1;
          current = null;
          beat = 0;
        end else if (beat == current.pause_beat) begin
          paused = current.pause_cycles;
        end else if (beat_gap_pct > 0 && random_below(100) < beat_gap_pct) begin
          paused = 1 + random_below(4);
        end
      end
    end

    // a page cut by a core reset starts again
    if (!rst_n && current != null && beat != 0) begin
      beat = 0;
      current.first_edge = -1;
    end

    if (current == null) begin
      bound = 1'b0;
      if (queue.size() > 0) begin
        current = queue.pop_front();
      end else if (random_on) begin
        current = next_random();
      end
      beat = 0;
      beat_data = random_beat();
    end

    if (current == null) begin
      drive_valid = 1'b0;
    end else if (current.at_edge > edge_count + 1 || paused > 0) begin
      if (paused > 0) paused--;
      drive_valid = 1'b0;
    end else begin
      if (!bound) begin
        bind_page(current);
        bound = 1'b1;
        bound_now = current.pick != PICK_FIXED;
      end
      drive_valid = 1'b1;
      drive_page = current.page;
      if (current.kind == EV_WRITE) begin
        drive_wt = 1'b1;
        drive_beat = current.line;
        drive_data = current.data;
        drive_mask = current.mask;
        drive_id = current.id;
      end else begin
        drive_wt = 1'b0;
        drive_beat = beat[5:0];
        drive_data = beat_data;
        drive_mask = {random32(), random32()};
        drive_id = random32();
      end
    end
  end

endmodule
