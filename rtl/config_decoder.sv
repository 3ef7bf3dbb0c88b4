module config_decoder
  import giewont_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // beat register
  input  logic                 beat_valid,
  input  logic                 beat_fresh,
  input  logic [BEAT_BITS-1:0] beat,
  input  logic [BEAT_BITS-1:0] row,
  output logic                 consume,
  output logic                 stall,
  output logic                 block,
  output logic                 constant_mode,
  output logic                 count_beat,
  output logic                 count_clear,
  input  logic [11:0]          lane_count,

  // leaf and constant stores
  output logic                 leaf_write,
  output logic [7:0]           leaf_write_row,
  output logic                 constant_store,
  output logic [7:0]           constant_store_address,
  output logic [LANE_BITS-1:0] constant_store_data,

  // job table
  output logic [3:0]           request_k,
  input  logic                 entry_free,
  input  logic [3:0]           entry_tail,
  input  logic                 rows_free,
  input  logic [4:0]           rows_slot,
  output logic                 alloc,
  output logic                 alloc_tree,
  output logic                 alloc_closed,
  output logic [2:0]           alloc_type,
  output logic [3:0]           alloc_k,
  output logic                 alloc_all,
  output logic [15:0]          alloc_tag,
  output logic [1:0]           alloc_code,
  output logic [4:0]           alloc_slot,
  output logic [2:0]           alloc_size,
  output logic                 close,
  output logic [3:0]           close_entry,
  output logic [1:0]           close_code,
  output logic [11:0]          close_count,
  output logic                 closing,
  output logic [3:0]           closing_entry,
  output logic                 open_tree,
  output logic [3:0]           open_entry,
  output logic [8:0]           leaves_written,
  input  logic                 hash_idle
);

  localparam int CONSTANT_BEATS = CONSTANTS / RATE;
  localparam logic [3:0] MAX_K = 4'd8;

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_TREE,
    PACKET_WAIT,
    PACKET_CONSTANTS
  } packet_state_t;

  packet_state_t state;
  logic [3:0]    packet_entry;
  logic [3:0]    packet_k;
  logic [4:0]    packet_slot;
  logic [8:0]    leaf_count;
  logic [4:0]    constant_beat;
  logic [2:0]    constant_lane;
  logic          constants_valid;
  logic          constant_pending;
  logic [7:0]    pending_address;
  logic [RATE-1:0] pending_select;
  logic [LANE_BITS-1:0] pending_lane;
  logic [3:0]    close_pipe;
  logic [1:0]    closing_code;

  // header fields, decoded in the header's first cycle and acted on from its second
  logic       header;
  logic       data;
  logic [2:0] header_type;
  logic [3:0] header_k;
  logic       header_bad;
  logic       header_tree;
  logic       header_unloaded;
  logic       header_room_found;
  logic       header_go;
  logic       last_leaf;
  logic       last_lane;
  logic       last_constant;

  assign header = beat_valid && beat[255];
  assign data = beat_valid && !beat[255];
  assign header_type = beat[254:252];
  assign header_k = beat[251:248];

  always_ff @(posedge clk) begin
    header_bad <= header_type > TYPE_CONSTANTS || (header_type == TYPE_TREE && header_k > MAX_K);
    header_tree <= header_type == TYPE_TREE && header_k <= MAX_K && constants_valid;
    header_unloaded <= header_type == TYPE_TREE && header_k <= MAX_K && !constants_valid;
    header_room_found <= rows_free;
    alloc_slot <= rows_slot;
    if (header_k <= 4'd2) begin
      alloc_size <= 3'd0;
    end else if (header_k <= 4'd4) begin
      alloc_size <= 3'(header_k - 4'd2);
    end else begin
      alloc_size <= 3'(header_k - 4'd3);
    end
  end

  assign header_go = header && !beat_fresh && entry_free && (!header_tree || header_room_found);

  assign last_leaf = leaf_count == (9'd1 << packet_k) - 9'd1;
  assign last_lane = constant_lane == 3'(RATE - 1);
  assign last_constant = constant_beat == 5'(CONSTANT_BEATS - 1);

  // new packets
  assign request_k = header_k;
  assign alloc = header_go;
  assign alloc_tree = header_tree;
  assign alloc_closed = header_bad || header_unloaded;
  assign alloc_type = header_type;
  assign alloc_k = header_k;
  assign alloc_all = beat[247];
  assign alloc_tag = beat[15:0];

  always_comb begin
    if (header_bad) begin
      alloc_code = STATUS_BAD_HEADER[1:0];
    end else if (header_unloaded) begin
      alloc_code = STATUS_NO_CONSTANTS[1:0];
    end else begin
      alloc_code = STATUS_OK[1:0];
    end
  end

  // a header that arrives inside a packet closes it as truncated before it is taken itself
  logic       closes;
  logic [1:0] closes_code;

  assign closes = (header && beat_fresh && state != PACKET_NONE)
                  || (data && state == PACKET_TREE && last_leaf)
                  || (data && state == PACKET_CONSTANTS && last_lane && last_constant);
  assign closes_code = header ? STATUS_TRUNCATED[1:0] : STATUS_OK[1:0];

  // beat handling
  always_comb begin
    consume = 1'b0;
    if (header) begin
      consume = header_go;
    end else if (data) begin
      case (state)
        PACKET_NONE: consume = 1'b1;
        PACKET_TREE: consume = 1'b1;
        PACKET_CONSTANTS: consume = last_lane;
        default: consume = 1'b0;
      endcase
    end
  end

  // the stream stays idle while a header is held, and for a cycle after, so the job table
  // and the slot search have taken it before the next header arrives
  assign block = header || (state == PACKET_WAIT && !hash_idle);
  assign stall = data && (state == PACKET_WAIT || (state == PACKET_CONSTANTS && !last_lane));
  assign constant_mode = state == PACKET_WAIT || state == PACKET_CONSTANTS;
  assign count_beat = (data && state == PACKET_TREE) || (data && state == PACKET_CONSTANTS && last_lane);
  assign leaf_write = data && state == PACKET_TREE;
  assign leaf_write_row = {packet_slot, 3'b000} | leaf_count[7:0];
  assign open_tree = state == PACKET_TREE;
  assign open_entry = packet_entry;
  assign leaves_written = leaf_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PACKET_NONE;
      constants_valid <= 1'b0;
      constant_pending <= 1'b0;
      constant_store <= 1'b0;
      close_pipe <= '0;
    end else begin
      constant_pending <= data && state == PACKET_CONSTANTS;
      constant_store <= constant_pending;
      close_pipe <= {close_pipe[2:0], closes};

      if (header) begin
        if (header_go && header_tree) begin
          state <= PACKET_TREE;
        end else if (header_go && header_type == TYPE_CONSTANTS) begin
          state <= PACKET_WAIT;
        end else begin
          state <= PACKET_NONE;
        end
      end else begin
        case (state)
          PACKET_TREE: begin
            if (data && last_leaf) begin
              state <= PACKET_NONE;
            end
          end
          PACKET_WAIT: begin
            if (hash_idle) begin
              state <= PACKET_CONSTANTS;
            end
          end
          PACKET_CONSTANTS: begin
            if (data && last_lane && last_constant) begin
              state <= PACKET_NONE;
            end
          end
          default: begin
            state <= PACKET_NONE;
          end
        endcase
      end

      // the flag drops at the first stored constant and rises after the last
      if (data && state == PACKET_CONSTANTS && constant_beat == 5'd0 && constant_lane == 3'd0) begin
        constants_valid <= 1'b0;
      end else if (data && state == PACKET_CONSTANTS && last_lane && last_constant) begin
        constants_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      packet_entry <= entry_tail;
      packet_k <= header_k;
      packet_slot <= alloc_slot;
      leaf_count <= '0;
      constant_beat <= '0;
      constant_lane <= '0;
    end else if (data && state == PACKET_TREE) begin
      leaf_count <= leaf_count + 9'd1;
    end else if (data && state == PACKET_CONSTANTS) begin
      constant_lane <= constant_lane + 3'd1;
      if (last_lane) begin
        constant_beat <= constant_beat + 5'd1;
      end
    end

    if (closes) begin
      closing_entry <= packet_entry;
      closing_code <= closes_code;
    end
    pending_address <= {constant_beat, constant_lane};
    pending_select <= RATE'(1) << constant_lane;
    constant_store_address <= pending_address;
    constant_store_data <= pending_lane;
  end

  always_comb begin
    pending_lane = '0;
    for (int lane = 0; lane < RATE; lane++) begin
      pending_lane |= row[LANE_BITS*lane +: LANE_BITS] & {LANE_BITS{pending_select[lane]}};
    end
  end

  // a close reaches the table three cycles late, with the count of its last beat
  assign close = close_pipe[2];
  assign close_entry = closing_entry;
  assign close_code = closing_code;
  assign close_count = lane_count;
  assign count_clear = close;
  assign closing = |close_pipe;

endmodule
