module giewont_mtb
  import giewont_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [BEAT_BITS-1:0]   in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [BEAT_BITS-1:0]   out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUP = TILES / 2;

  logic rst_sync_n;
  logic rst_logic_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // the logic takes its reset a cycle after the ports close, so a port is never open while the
  // logic behind it is in reset, and the synchronizer drives only a few loads
  always_ff @(posedge clk) begin
    rst_logic_n <= rst_sync_n;
  end

  // ingest and decoder
  logic                 beat_valid;
  logic                 beat_fresh;
  logic                 stall;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] row;
  logic                 consume;
  logic                 block;
  logic                 constant_mode;
  logic                 count_beat;
  logic                 count_clear;
  logic [11:0]          lane_count;
  logic                 leaf_write;
  logic [7:0]           leaf_write_row;
  logic                 constant_store;
  logic [7:0]           constant_store_address;
  logic [LANE_BITS-1:0] constant_store_data;

  // job table
  logic [3:0]  request_k;
  logic        entry_free;
  logic        header_room;
  logic [3:0]  entry_tail;
  logic        rows_free;
  logic [4:0]  rows_slot;
  logic        alloc;
  logic        alloc_tree;
  logic        alloc_closed;
  logic [2:0]  alloc_type;
  logic [3:0]  alloc_k;
  logic        alloc_all;
  logic [15:0] alloc_tag;
  logic [1:0]  alloc_code;
  logic [4:0]  alloc_slot;
  logic [2:0]  alloc_size;
  logic        close;
  logic [3:0]  close_entry;
  logic [1:0]  close_code;
  logic [11:0] close_count;
  logic        closing;
  logic [3:0]  closing_entry;
  logic        open_tree;
  logic [3:0]  open_entry;
  logic [8:0]  leaves_written;
  logic        hash_idle;
  logic        leaf_hold;

  // batches
  logic             batch_start;
  logic [TILES-1:0] tile_valid;
  logic [TILES-1:0] tile_leaf;
  logic [TILES-1:0] tile_buffer;
  logic             read_valid;
  logic [3:0]       read_slot;
  logic [TILES-1:0] read_tile;
  logic             final_rows;
  logic             leaf_read;
  logic             digest_read;
  logic             read_buffer;
  logic [7:0]       read_row;
  logic             dest_write;
  logic [2:0]       dest_tile;
  logic             dest_buffer;
  logic [7:0]       dest_row;
  logic             batch_done;

  // output path
  logic        status_sent;
  logic [3:0]  emitted_levels;
  logic        head_valid;
  logic        head_tree;
  logic        head_closed;
  logic        head_busy;
  logic [2:0]  head_type;
  logic [3:0]  head_k;
  logic        head_all;
  logic [15:0] head_tag;
  logic [1:0]  head_code;
  logic [11:0] head_count;
  logic [4:0]  head_slot;
  logic [3:0]  head_done_level;
  logic [7:0]  head_done_index;

  // memories
  logic                 leaf_enable;
  logic                 leaf_write_enable;
  logic [7:0]           leaf_address;
  logic [BEAT_BITS-1:0] leaf_write_data;
  logic [BEAT_BITS-1:0] leaf_read_data;
  logic                 digest0_enable;
  logic                 digest0_write;
  logic [7:0]           digest0_address;
  logic                 digest1_enable;
  logic                 digest1_write;
  logic [7:0]           digest1_address;
  logic [BEAT_BITS-1:0] digest_write_data;
  logic [BEAT_BITS-1:0] digest0_read_data;
  logic [BEAT_BITS-1:0] digest1_read_data;
  logic                 constant_enable;
  logic                 constant_write;
  logic [7:0]           constant_address;
  logic [LANE_BITS-1:0] constant_write_data;
  logic [LANE_BITS-1:0] constant_read_data;

  // broadcast
  logic                    centre_rst_n;
  logic                    centre_uop_valid;
  logic [UOP_BITS-1:0]     centre_uop_code;
  logic [ELEMENT_BITS-1:0] centre_uop_const;
  logic [TILES-1:0]        centre_load_valid;
  logic                    centre_load_half;
  logic [LOAD_BITS-1:0]    centre_load_data;

  logic                    west_rst_n;
  logic                    west_uop_valid;
  logic [UOP_BITS-1:0]     west_uop_code;
  logic [ELEMENT_BITS-1:0] west_uop_const;
  logic [GROUP-1:0]        west_load_valid;
  logic                    west_load_half;
  logic [LOAD_BITS-1:0]    west_load_data;
  logic                    east_rst_n;
  logic                    east_uop_valid;
  logic [UOP_BITS-1:0]     east_uop_code;
  logic [ELEMENT_BITS-1:0] east_uop_const;
  logic [GROUP-1:0]        east_load_valid;
  logic                    east_load_half;
  logic [LOAD_BITS-1:0]    east_load_data;

  logic [TILES-1:0]              tile_digest_valid;
  logic [TILES*ELEMENT_BITS-1:0] tile_digest_data;
  logic [TILES-1:0]              digest_valid;
  logic [TILES*ELEMENT_BITS-1:0] digest_data;

  stream_ingest u_stream_ingest (
    .clk               (clk),
    .rst_n             (rst_logic_n),
    .port_rst_n        (rst_sync_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .beat_valid        (beat_valid),
    .beat_fresh        (beat_fresh),
    .beat              (beat),
    .row               (row),
    .consume           (consume),
    .stall             (stall),
    .block             (block),
    .constant_mode     (constant_mode),
    .leaf_hold         (leaf_hold),
    .header_room       (header_room),
    .count_beat        (count_beat),
    .count_clear       (count_clear),
    .lane_count        (lane_count),
    .leaf_write        (leaf_write),
    .leaf_write_row    (leaf_write_row),
    .leaf_read         (leaf_read),
    .leaf_read_row     (read_row),
    .leaf_enable       (leaf_enable),
    .leaf_write_enable (leaf_write_enable),
    .leaf_address      (leaf_address),
    .leaf_write_data   (leaf_write_data)
  );

  config_decoder u_config_decoder (
    .clk                    (clk),
    .rst_n                  (rst_logic_n),
    .beat_valid             (beat_valid),
    .beat_fresh             (beat_fresh),
    .beat                   (beat),
    .row                    (row),
    .consume                (consume),
    .stall                  (stall),
    .block                  (block),
    .constant_mode          (constant_mode),
    .count_beat             (count_beat),
    .count_clear            (count_clear),
    .lane_count             (lane_count),
    .leaf_write             (leaf_write),
    .leaf_write_row         (leaf_write_row),
    .constant_store         (constant_store),
    .constant_store_address (constant_store_address),
    .constant_store_data    (constant_store_data),
    .request_k              (request_k),
    .entry_free             (entry_free),
    .entry_tail             (entry_tail),
    .rows_free              (rows_free),
    .rows_slot              (rows_slot),
    .alloc                  (alloc),
    .alloc_tree             (alloc_tree),
    .alloc_closed           (alloc_closed),
    .alloc_type             (alloc_type),
    .alloc_k                (alloc_k),
    .alloc_all              (alloc_all),
    .alloc_tag              (alloc_tag),
    .alloc_code             (alloc_code),
    .alloc_slot             (alloc_slot),
    .alloc_size             (alloc_size),
    .close                  (close),
    .close_entry            (close_entry),
    .close_code             (close_code),
    .close_count            (close_count),
    .closing                (closing),
    .closing_entry          (closing_entry),
    .open_tree              (open_tree),
    .open_entry             (open_entry),
    .leaves_written         (leaves_written),
    .hash_idle              (hash_idle)
  );

  job_scheduler u_job_scheduler (
    .clk             (clk),
    .rst_n           (rst_logic_n),
    .scan_en         (scan_en),
    .request_k       (request_k),
    .entry_free      (entry_free),
    .header_room     (header_room),
    .entry_tail      (entry_tail),
    .rows_free       (rows_free),
    .rows_slot       (rows_slot),
    .alloc           (alloc),
    .alloc_tree      (alloc_tree),
    .alloc_closed    (alloc_closed),
    .alloc_type      (alloc_type),
    .alloc_k         (alloc_k),
    .alloc_all       (alloc_all),
    .alloc_tag       (alloc_tag),
    .alloc_code      (alloc_code),
    .alloc_slot      (alloc_slot),
    .alloc_size      (alloc_size),
    .close           (close),
    .close_entry     (close_entry),
    .close_code      (close_code),
    .close_count     (close_count),
    .closing         (closing),
    .closing_entry   (closing_entry),
    .open_tree       (open_tree),
    .open_entry      (open_entry),
    .leaves_written  (leaves_written),
    .leaf_written    (leaf_write),
    .hash_idle       (hash_idle),
    .leaf_hold       (leaf_hold),
    .batch_start     (batch_start),
    .tile_valid      (tile_valid),
    .tile_leaf       (tile_leaf),
    .tile_buffer     (tile_buffer),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_tile       (read_tile),
    .final_rows      (final_rows),
    .leaf_read       (leaf_read),
    .digest_read     (digest_read),
    .read_buffer     (read_buffer),
    .read_row        (read_row),
    .dest_write      (dest_write),
    .dest_tile       (dest_tile),
    .dest_buffer     (dest_buffer),
    .dest_row        (dest_row),
    .batch_done      (batch_done),
    .status_sent     (status_sent),
    .emitted_levels  (emitted_levels),
    .head_valid      (head_valid),
    .head_tree       (head_tree),
    .head_closed     (head_closed),
    .head_busy       (head_busy),
    .head_type       (head_type),
    .head_k          (head_k),
    .head_all        (head_all),
    .head_tag        (head_tag),
    .head_code       (head_code),
    .head_count      (head_count),
    .head_slot       (head_slot),
    .head_done_level (head_done_level),
    .head_done_index (head_done_index)
  );

  sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_logic_n),
    .sync_rst_n             (rst_sync_n),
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

  digest_collector u_digest_collector (
    .clk               (clk),
    .rst_n             (rst_logic_n),
    .port_rst_n        (rst_sync_n),
    .scan_en           (scan_en),
    .digest_valid      (digest_valid),
    .digest_data       (digest_data),
    .dest_write        (dest_write),
    .dest_tile         (dest_tile),
    .dest_buffer       (dest_buffer),
    .dest_row          (dest_row),
    .digest_read       (digest_read),
    .read_buffer       (read_buffer),
    .read_row          (read_row),
    .batch_done        (batch_done),
    .head_valid        (head_valid),
    .head_tree         (head_tree),
    .head_closed       (head_closed),
    .head_busy         (head_busy),
    .head_type         (head_type),
    .head_k            (head_k),
    .head_all          (head_all),
    .head_tag          (head_tag),
    .head_code         (head_code),
    .head_count        (head_count),
    .head_slot         (head_slot),
    .head_done_level   (head_done_level),
    .head_done_index   (head_done_index),
    .status_sent       (status_sent),
    .emitted_levels    (emitted_levels),
    .digest0_enable    (digest0_enable),
    .digest0_write     (digest0_write),
    .digest0_address   (digest0_address),
    .digest1_enable    (digest1_enable),
    .digest1_write     (digest1_write),
    .digest1_address   (digest1_address),
    .digest_write_data (digest_write_data),
    .digest0_read_data (digest0_read_data),
    .digest1_read_data (digest1_read_data),
    .out_ready         (out_ready),
    .out_valid         (out_valid),
    .out_data          (out_data)
  );

  // memories, lanes 0 to 3 in the low macro
  sram_256x128 u_leaf_low (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .enable     (leaf_enable),
    .write      (leaf_write_enable),
    .address    (leaf_address),
    .write_data (leaf_write_data[127:0]),
    .read_data  (leaf_read_data[127:0])
  );

  sram_256x128 u_leaf_high (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .enable     (leaf_enable),
    .write      (leaf_write_enable),
    .address    (leaf_address),
    .write_data (leaf_write_data[255:128]),
    .read_data  (leaf_read_data[255:128])
  );

  sram_256x128 u_digest0_low (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .enable     (digest0_enable),
    .write      (digest0_write),
    .address    (digest0_address),
    .write_data (digest_write_data[127:0]),
    .read_data  (digest0_read_data[127:0])
  );

  sram_256x128 u_digest0_high (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .enable     (digest0_enable),
    .write      (digest0_write),
    .address    (digest0_address),
    .write_data (digest_write_data[255:128]),
    .read_data  (digest0_read_data[255:128])
  );

  sram_256x128 u_digest1_low (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .enable     (digest1_enable),
    .write      (digest1_write),
    .address    (digest1_address),
    .write_data (digest_write_data[127:0]),
    .read_data  (digest1_read_data[127:0])
  );

  sram_256x128 u_digest1_high (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .enable     (digest1_enable),
    .write      (digest1_write),
    .address    (digest1_address),
    .write_data (digest_write_data[255:128]),
    .read_data  (digest1_read_data[255:128])
  );

  sram_256x32 u_constants (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .enable     (constant_enable),
    .write      (constant_write),
    .address    (constant_address),
    .write_data (constant_write_data),
    .read_data  (constant_read_data)
  );

  // the west regional register feeds tiles 0, 1, 4 and 5, the east one 2, 3, 6 and 7
  broadcast_stage u_west_stage (
    .clk              (clk),
    .rst_n            (rst_logic_n),
    .tile_rst_in_n    (centre_rst_n),
    .uop_valid_in     (centre_uop_valid),
    .uop_code_in      (centre_uop_code),
    .uop_const_in     (centre_uop_const),
    .load_valid_in    ({centre_load_valid[5:4], centre_load_valid[1:0]}),
    .load_half_in     (centre_load_half),
    .load_data_in     (centre_load_data),
    .tile_rst_out_n   (west_rst_n),
    .uop_valid_out    (west_uop_valid),
    .uop_code_out     (west_uop_code),
    .uop_const_out    (west_uop_const),
    .load_valid_out   (west_load_valid),
    .load_half_out    (west_load_half),
    .load_data_out    (west_load_data),
    .digest_valid_in  ({tile_digest_valid[5:4], tile_digest_valid[1:0]}),
    .digest_data_in   ({tile_digest_data[6*ELEMENT_BITS-1:4*ELEMENT_BITS], tile_digest_data[2*ELEMENT_BITS-1:0]}),
    .digest_valid_out ({digest_valid[5:4], digest_valid[1:0]}),
    .digest_data_out  ({digest_data[6*ELEMENT_BITS-1:4*ELEMENT_BITS], digest_data[2*ELEMENT_BITS-1:0]})
  );

  broadcast_stage u_east_stage (
    .clk              (clk),
    .rst_n            (rst_logic_n),
    .tile_rst_in_n    (centre_rst_n),
    .uop_valid_in     (centre_uop_valid),
    .uop_code_in      (centre_uop_code),
    .uop_const_in     (centre_uop_const),
    .load_valid_in    ({centre_load_valid[7:6], centre_load_valid[3:2]}),
    .load_half_in     (centre_load_half),
    .load_data_in     (centre_load_data),
    .tile_rst_out_n   (east_rst_n),
    .uop_valid_out    (east_uop_valid),
    .uop_code_out     (east_uop_code),
    .uop_const_out    (east_uop_const),
    .load_valid_out   (east_load_valid),
    .load_half_out    (east_load_half),
    .load_data_out    (east_load_data),
    .digest_valid_in  ({tile_digest_valid[7:6], tile_digest_valid[3:2]}),
    .digest_data_in   ({tile_digest_data[8*ELEMENT_BITS-1:6*ELEMENT_BITS], tile_digest_data[4*ELEMENT_BITS-1:2*ELEMENT_BITS]}),
    .digest_valid_out ({digest_valid[7:6], digest_valid[3:2]}),
    .digest_data_out  ({digest_data[8*ELEMENT_BITS-1:6*ELEMENT_BITS], digest_data[4*ELEMENT_BITS-1:2*ELEMENT_BITS]})
  );

  // tiles
  logic                    tile_rst_n [TILES];
  logic                    tile_uop_valid [TILES];
  logic [UOP_BITS-1:0]     tile_uop_code [TILES];
  logic [ELEMENT_BITS-1:0] tile_uop_const [TILES];
  logic                    tile_load_valid [TILES];
  logic                    tile_load_half [TILES];
  logic [LOAD_BITS-1:0]    tile_load_data [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile_inputs
    localparam bit WEST = (t % GROUP) < GROUP / 2;
    localparam int MEMBER = (t / GROUP) * (GROUP / 2) + (t % (GROUP / 2));
    assign tile_rst_n[t] = WEST ? west_rst_n : east_rst_n;
    assign tile_uop_valid[t] = WEST ? west_uop_valid : east_uop_valid;
    assign tile_uop_code[t] = WEST ? west_uop_code : east_uop_code;
    assign tile_uop_const[t] = WEST ? west_uop_const : east_uop_const;
    assign tile_load_valid[t] = WEST ? west_load_valid[MEMBER] : east_load_valid[MEMBER];
    assign tile_load_half[t] = WEST ? west_load_half : east_load_half;
    assign tile_load_data[t] = WEST ? west_load_data : east_load_data;
  end

  hash_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .uop_valid    (tile_uop_valid[0]),
    .uop_code     (tile_uop_code[0]),
    .uop_const    (tile_uop_const[0]),
    .load_valid   (tile_load_valid[0]),
    .load_half    (tile_load_half[0]),
    .load_data    (tile_load_data[0]),
    .digest_valid (tile_digest_valid[0]),
    .digest_data  (tile_digest_data[0*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  hash_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .uop_valid    (tile_uop_valid[1]),
    .uop_code     (tile_uop_code[1]),
    .uop_const    (tile_uop_const[1]),
    .load_valid   (tile_load_valid[1]),
    .load_half    (tile_load_half[1]),
    .load_data    (tile_load_data[1]),
    .digest_valid (tile_digest_valid[1]),
    .digest_data  (tile_digest_data[1*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  hash_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .uop_valid    (tile_uop_valid[2]),
    .uop_code     (tile_uop_code[2]),
    .uop_const    (tile_uop_const[2]),
    .load_valid   (tile_load_valid[2]),
    .load_half    (tile_load_half[2]),
    .load_data    (tile_load_data[2]),
    .digest_valid (tile_digest_valid[2]),
    .digest_data  (tile_digest_data[2*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  hash_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .uop_valid    (tile_uop_valid[3]),
    .uop_code     (tile_uop_code[3]),
    .uop_const    (tile_uop_const[3]),
    .load_valid   (tile_load_valid[3]),
    .load_half    (tile_load_half[3]),
    .load_data    (tile_load_data[3]),
    .digest_valid (tile_digest_valid[3]),
    .digest_data  (tile_digest_data[3*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  hash_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[4]),
    .uop_valid    (tile_uop_valid[4]),
    .uop_code     (tile_uop_code[4]),
    .uop_const    (tile_uop_const[4]),
    .load_valid   (tile_load_valid[4]),
    .load_half    (tile_load_half[4]),
    .load_data    (tile_load_data[4]),
    .digest_valid (tile_digest_valid[4]),
    .digest_data  (tile_digest_data[4*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  hash_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[5]),
    .uop_valid    (tile_uop_valid[5]),
    .uop_code     (tile_uop_code[5]),
    .uop_const    (tile_uop_const[5]),
    .load_valid   (tile_load_valid[5]),
    .load_half    (tile_load_half[5]),
    .load_data    (tile_load_data[5]),
    .digest_valid (tile_digest_valid[5]),
    .digest_data  (tile_digest_data[5*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  hash_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[6]),
    .uop_valid    (tile_uop_valid[6]),
    .uop_code     (tile_uop_code[6]),
    .uop_const    (tile_uop_const[6]),
    .load_valid   (tile_load_valid[6]),
    .load_half    (tile_load_half[6]),
    .load_data    (tile_load_data[6]),
    .digest_valid (tile_digest_valid[6]),
    .digest_data  (tile_digest_data[6*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  hash_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[7]),
    .uop_valid    (tile_uop_valid[7]),
    .uop_code     (tile_uop_code[7]),
    .uop_const    (tile_uop_const[7]),
    .load_valid   (tile_load_valid[7]),
    .load_half    (tile_load_half[7]),
    .load_data    (tile_load_data[7]),
    .digest_valid (tile_digest_valid[7]),
    .digest_data  (tile_digest_data[7*ELEMENT_BITS +: ELEMENT_BITS]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
