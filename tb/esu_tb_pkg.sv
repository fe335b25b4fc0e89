package esu_tb_pkg;

  // EVICTION STREAM ITEMS
  localparam int EV_PAGE = 0;
  localparam int EV_WRITE = 1;

  // How a page number is chosen when the item is first presented
  localparam int PICK_FIXED = 0;
  localparam int PICK_NEW = 1;        // a page not staged
  localparam int PICK_POOL = 2;       // any page of the pool with a known outcome
  localparam int PICK_STAGED = 3;     // a staged page, else a new one

  class esu_ev_item;
    int          kind = EV_PAGE;
    int          pick = PICK_FIXED;
    bit [27:0]   page = '0;
    bit [5:0]    line = '0;
    bit [63:0]   mask = '1;
    bit [511:0]  data = '0;
    bit [7:0]    id = '0;
    longint      at_edge = 0;
    int          pause_beat = -1;
    int          pause_cycles = 0;
    bit          done = 1'b0;
    longint      first_edge = -1;
    longint      last_edge = -1;
  endclass

  // LOOKUP ITEMS
  class esu_lk_item;
    int          pick = PICK_FIXED;
    bit [27:0]   page = '0;
    bit [5:0]    line = '0;
    bit          refill = 1'b0;
    longint      at_edge = 0;
    bit          done = 1'b0;
    longint      accept_edge = -1;
    bit [7:0]    id = '0;
  endclass

endpackage
