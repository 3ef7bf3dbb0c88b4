package giewont_pkg;

  // field
  localparam int ELEMENT_BITS = 31;
  localparam logic [30:0] MODULUS = 31'h7fff_ffff;

  // permutation
  localparam int STATE_WIDTH = 16;
  localparam int RATE = 8;
  localparam int ROUNDS = 7;
  localparam int CONSTANTS = 224;

  // tile register file
  localparam int RF_DEPTH = 48;
  localparam int RF_ADDR_BITS = 6;
  localparam int TILES = 8;

  // micro-op timing, in cycles at the tile input register
  localparam int MUL_LATENCY = 4;
  localparam int GATHER_LATENCY = 2;
  localparam int ROW_LATENCY = 3;
  localparam int LOAD_LATENCY = 2;

  // micro-op
  typedef struct packed {
    logic                    mul_en;
    logic [RF_ADDR_BITS-1:0] mul_a;
    logic [RF_ADDR_BITS-1:0] mul_b;
    logic [RF_ADDR_BITS-1:0] mul_dest;
    logic                    gather_en;
    logic [RF_ADDR_BITS-1:0] gather_addr;
    logic                    row_en;
    logic [3:0]              row_index;
    logic                    row_pass;
    logic                    row_write;
    logic                    row_digest;
  } uop_t;

  localparam int UOP_BITS = $bits(uop_t);

  // load bus
  localparam int LOAD_BITS = RATE * ELEMENT_BITS;

  // streams
  localparam int LANE_BITS = 32;
  localparam int BEAT_BITS = 256;

  // packet types and status codes
  localparam logic [2:0] TYPE_TREE = 3'd0;
  localparam logic [2:0] TYPE_CONSTANTS = 3'd1;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_HEADER = 4'd1;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd2;
  localparam logic [3:0] STATUS_NO_CONSTANTS = 4'd3;

  // scan
  localparam int TILE_CHAINS = 9;
  localparam int TOP_CHAINS = 20;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
