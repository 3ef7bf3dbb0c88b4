module base_write_check
  import giewont_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    sync_rst_n,
  input logic                    stage_rst_n,
  input logic                    scan_en,
  input logic                    batch_start,
  input logic [TILES-1:0]        tile_valid,
  input logic [TILES-1:0]        tile_leaf,
  input logic [TILES-1:0]        tile_buffer,
  input logic                    constant_store,
  input logic [7:0]              constant_store_address,
  input logic [LANE_BITS-1:0]    constant_store_data,
  input logic [LANE_BITS-1:0]    constant_read_data,
  input logic [BEAT_BITS-1:0]    leaf_read_data,
  input logic [BEAT_BITS-1:0]    digest0_read_data,
  input logic [BEAT_BITS-1:0]    digest1_read_data,
  input logic [TILES/2-1:0]      digest_valid_in,
  input logic [TILES/2*ELEMENT_BITS-1:0] digest_data_in
);

  logic                    read_valid;
  logic [3:0]              read_slot;
  logic [TILES-1:0]        read_tile;
  logic                    final_rows;
  logic                    constant_enable;
  logic                    constant_write;
  logic [7:0]              constant_address;
  logic [LANE_BITS-1:0]    constant_write_data;
  logic                    centre_rst_n;
  logic                    centre_uop_valid;
  logic [UOP_BITS-1:0]     centre_uop_code;
  logic [ELEMENT_BITS-1:0] centre_uop_const;
  logic [TILES-1:0]        centre_load_valid;
  logic                    centre_load_half;
  logic [LOAD_BITS-1:0]    centre_load_data;
  logic                    tile_rst_n;
  logic                    tile_uop_valid;
  logic [UOP_BITS-1:0]     tile_uop_code;
  logic [ELEMENT_BITS-1:0] tile_uop_const;
  logic [TILES/2-1:0]      tile_load_valid;
  logic                    tile_load_half;
  logic [LOAD_BITS-1:0]    tile_load_data;
  logic [TILES/2-1:0]      digest_valid_out;
  logic [TILES/2*ELEMENT_BITS-1:0] digest_data_out;
  logic                    digest_valid;
  logic [ELEMENT_BITS-1:0] digest_data;
  logic [TILE_CHAINS-1:0]  scan_out;

  // every input of the sequencer is free, so its micro-ops cover all that the top can send
  sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sync_rst_n             (sync_rst_n),
    .batch_start            (batch_start),
    .tile_valid             (tile_valid),
    .tile_leaf              (tile_leaf),
    .tile_buffer            (tile_buffer),
    .read_valid             (read_valid),
    .read_slot              (read_slot),
    .read_tile              (read_tile),
    .final_rows             (final_rows),
    .constant_store         (constant_store),
    .constant_store_address (constant_store_address),
    .constant_store_data    (constant_store_data),
    .constant_enable        (constant_enable),
    .constant_write         (constant_write),
    .constant_address       (constant_address),
    .constant_write_data    (constant_write_data),
    .constant_read_data     (constant_read_data),
    .leaf_read_data         (leaf_read_data),
    .digest0_read_data      (digest0_read_data),
    .digest1_read_data      (digest1_read_data),
    .tile_rst_n             (centre_rst_n),
    .uop_valid              (centre_uop_valid),
    .uop_code               (centre_uop_code),
    .uop_const              (centre_uop_const),
    .load_valid             (centre_load_valid),
    .load_half              (centre_load_half),
    .load_data              (centre_load_data)
  );

  broadcast_stage u_stage (
    .clk              (clk),
    .rst_n            (stage_rst_n),
    .tile_rst_in_n    (centre_rst_n),
    .uop_valid_in     (centre_uop_valid),
    .uop_code_in      (centre_uop_code),
    .uop_const_in     (centre_uop_const),
    .load_valid_in    (centre_load_valid[TILES/2-1:0]),
    .load_half_in     (centre_load_half),
    .load_data_in     (centre_load_data),
    .tile_rst_out_n   (tile_rst_n),
    .uop_valid_out    (tile_uop_valid),
    .uop_code_out     (tile_uop_code),
    .uop_const_out    (tile_uop_const),
    .load_valid_out   (tile_load_valid),
    .load_half_out    (tile_load_half),
    .load_data_out    (tile_load_data),
    .digest_valid_in  (digest_valid_in),
    .digest_data_in   (digest_data_in),
    .digest_valid_out (digest_valid_out),
    .digest_data_out  (digest_data_out)
  );

  // all eight tiles take the same micro-ops, so one stands for each of them
  hash_tile u_tile (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .uop_valid    (tile_uop_valid),
    .uop_code     (tile_uop_code),
    .uop_const    (tile_uop_const),
    .load_valid   (tile_load_valid[1]),
    .load_half    (tile_load_half),
    .load_data    (tile_load_data),
    .digest_valid (digest_valid),
    .digest_data  (digest_data),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // W0 never writes a base entry, so the W0 term of the clock enable of entries 0 to 15 is always 0
  always @(posedge clk) begin
    assert (!(u_tile.u_regfile.write0_enable && u_tile.u_regfile.write0_addr < RF_ADDR_BITS'(STATE_WIDTH)));
  end

endmodule
