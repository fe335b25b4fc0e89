// Sizes and encodings shared by the top and the slice.
package esu_pkg;

  // ADDRESSES AND SIZES
  localparam int PAGE_BITS = 28;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int SLICES = 4;
  localparam int BEATS_PER_PAGE = 64;
  localparam int BEAT_BITS = 6;
  localparam int DATA_BITS = 512;
  localparam int MASK_BITS = 64;
  localparam int ID_BITS = 8;
  localparam int STRIPE_ID_BITS = 6;
  localparam int MAP_TAG_BITS = 20;

  // TEST
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 9;
  localparam int SCAN_CHAINS = 41;

  // FLOW CONTROL
  localparam int DRAIN_CREDITS = 16;
  localparam int MAX_LOOKUPS = 16;
  localparam int WRITE_CREDITS = 4;

  // BIST
  localparam int MACROS = 38;

  // ORDERED COMMAND CODES
  localparam logic [1:0] CTL_SEAL = 2'd0;
  localparam logic [1:0] CTL_SUPERSEDE = 2'd1;
  localparam logic [1:0] CTL_RELEASE = 2'd2;

  localparam logic [1:0] WR_BEAT = 2'd0;
  localparam logic [1:0] WR_NEW = 2'd1;
  localparam logic [1:0] WR_OVERWRITE = 2'd2;
  localparam logic [1:0] WR_MERGE = 2'd3;

endpackage
