// Liskeard-VCARB package

package vcarb_pkg;

  // sizing
  localparam int WINDOW_DEPTH = 16;
  localparam int SLOT_W = 4;
  localparam int NUM_VC = 4;
  localparam int NUM_TYPE = 3;
  localparam int NUM_PORT = 4;
  localparam int NUM_CAND = NUM_VC * NUM_TYPE;
  localparam int ENTRY_W = 6;

  // request classes
  localparam logic [1:0] TYPE_P = 2'd0;
  localparam logic [1:0] TYPE_NP = 2'd1;
  localparam logic [1:0] TYPE_CPL = 2'd2;

  // isochronous channel
  localparam logic [1:0] VC_ISO = 2'd3;

  // payload rank
  localparam int RANK_BEATS = 128;
  localparam int BEAT_ADDR_W = 7;
  localparam int BLOCK_BEATS = 8;
  localparam int POOL_INDEX_W = 3;

  // header store entry
  localparam int HDR_ENTRY_W = 192;

  // time base and time table
  localparam int TIME_W = 16;
  localparam int TTAB_SLOTS = 256;
  localparam int SLOT_CYCLES = 32;

  // link credits
  localparam int FC_HDR_W = 8;
  localparam int FC_DATA_W = 12;

endpackage
