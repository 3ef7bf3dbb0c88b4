module sequencer
  import giewont_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sync_rst_n,

  // batch control
  input  logic                    batch_start,
  input  logic [TILES-1:0]        tile_valid,
  input  logic [TILES-1:0]        tile_leaf,
  input  logic [TILES-1:0]        tile_buffer,
  output logic                    read_valid,
  output logic [3:0]              read_slot,
  output logic [TILES-1:0]        read_tile,
  output logic                    final_rows,

  // constant memory
  input  logic                    constant_store,
  input  logic [7:0]              constant_store_address,
  input  logic [LANE_BITS-1:0]    constant_store_data,
  output logic                    constant_enable,
  output logic                    constant_write,
  output logic [7:0]              constant_address,
  output logic [LANE_BITS-1:0]    constant_write_data,
  input  logic [LANE_BITS-1:0]    constant_read_data,

  // load sources
  input  logic [BEAT_BITS-1:0]    leaf_read_data,
  input  logic [BEAT_BITS-1:0]    digest0_read_data,
  input  logic [BEAT_BITS-1:0]    digest1_read_data,

  // broadcast root
  output logic                    tile_rst_n,
  output logic                    uop_valid,
  output logic [UOP_BITS-1:0]     uop_code,
  output logic [ELEMENT_BITS-1:0] uop_const,
  output logic [TILES-1:0]        load_valid,
  output logic                    load_half,
  output logic [LOAD_BITS-1:0]    load_data
);

  localparam int ELEMENTS = STATE_WIDTH;
  localparam int LOAD_SLOTS = 2 * TILES;
  localparam int POWER_STEPS = 3;
  localparam int CHAIN_STEPS = 45;
  localparam logic [31:0] INVERSE_EXPONENT = 32'h6666_6665;
  localparam int WINDOWED = (RF_DEPTH - 32 < ELEMENTS) ? RF_DEPTH - 32 : ELEMENTS;

  // read slots run four cycles ahead of their loads and constant reads two ahead of their rows,
  // to cover the scheduler stages, the macro and the wrapper's output register
  localparam int READ_LEAD = 4;
  localparam int CONSTANT_LEAD = 2;

  // program offsets, in cycles of this module's counters
  localparam int LOAD_START = READ_LEAD;
  localparam int INJECT_START = LOAD_START + LOAD_SLOTS - 1 + LOAD_LATENCY;
  localparam int ROUNDS_START = INJECT_START + ROW_LATENCY;

  localparam int GATHER_A_START = (POWER_STEPS - 1) * ELEMENTS + MUL_LATENCY;
  localparam int ROWS_A_START = GATHER_A_START + ELEMENTS - 1 + GATHER_LATENCY;
  localparam int CHAIN_START = ROWS_A_START + ROW_LATENCY;
  localparam int GATHER_B_START = CHAIN_START + (CHAIN_STEPS - 1) * ELEMENTS + MUL_LATENCY;
  localparam int ROWS_B_START = GATHER_B_START + ELEMENTS - 1 + GATHER_LATENCY;
  localparam int ROUND_LENGTH = ROWS_B_START + ROW_LATENCY;

  // multiply operations
  typedef enum logic [2:0] {
    OP_NONE,
    OP_SQUARE_BASE,
    OP_SQUARE,
    OP_SQUARE_CUBE,
    OP_MUL_BASE,
    OP_MUL_CUBE,
    OP_CUBE
  } chain_op_t;

  typedef chain_op_t [CHAIN_STEPS-1:0] chain_t;

  // x^d by square and multiply over the bits of d below its top bit
  function automatic chain_t plain_chain();
    chain_t chain;
    int step;
    chain = {CHAIN_STEPS{OP_NONE}};
    chain[0] = OP_SQUARE_BASE;
    step = 1;
    if (INVERSE_EXPONENT[29]) begin
      chain[step] = OP_MUL_BASE;
      step = step + 1;
    end
    for (int b = 28; b >= 0; b--) begin
      chain[step] = OP_SQUARE;
      step = step + 1;
      if (INVERSE_EXPONENT[b]) begin
        chain[step] = OP_MUL_BASE;
        step = step + 1;
      end
    end
    return chain;
  endfunction

  // x^d from x^3 kept in entry 32 + e, taking each pair of set bits as one multiply
  function automatic chain_t windowed_chain();
    chain_t chain;
    int step;
    int b;
    chain = {CHAIN_STEPS{OP_NONE}};
    chain[0] = OP_SQUARE_BASE;
    chain[1] = OP_CUBE;
    chain[2] = OP_SQUARE_CUBE;
    step = 3;
    b = 28;
    if (INVERSE_EXPONENT[b]) begin
      chain[step] = OP_MUL_BASE;
      step = step + 1;
    end
    b = b - 1;
    while (b >= 4) begin
      if (b >= 5 && INVERSE_EXPONENT[b] && INVERSE_EXPONENT[b-1]) begin
        chain[step] = OP_SQUARE;
        chain[step+1] = OP_SQUARE;
        chain[step+2] = OP_MUL_CUBE;
        step = step + 3;
        b = b - 2;
      end else begin
        chain[step] = OP_SQUARE;
        step = step + 1;
        if (INVERSE_EXPONENT[b]) begin
          chain[step] = OP_MUL_BASE;
          step = step + 1;
        end
        b = b - 1;
      end
    end
    while (b >= 0) begin
      chain[step] = OP_SQUARE;
      step = step + 1;
      if (INVERSE_EXPONENT[b]) begin
        chain[step] = OP_MUL_BASE;
        step = step + 1;
      end
      b = b - 1;
    end
    return chain;
  endfunction

  localparam chain_t PLAIN_CHAIN = plain_chain();
  localparam chain_t WINDOWED_CHAIN = windowed_chain();

  // counters
  logic       prologue;
  logic [4:0] prologue_time;
  logic       rounds;
  logic [2:0] round;
  logic [9:0] round_time;
  logic       rounds_begin;
  logic       round_end;
  logic       last_round;

  assign rounds_begin = prologue && prologue_time == 5'(ROUNDS_START - 1);
  assign round_end = rounds && round_time == 10'(ROUND_LENGTH - 1);
  assign last_round = round == 3'(ROUNDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prologue <= 1'b0;
      rounds <= 1'b0;
    end else begin
      if (batch_start) begin
        prologue <= 1'b1;
      end else if (rounds_begin) begin
        prologue <= 1'b0;
      end
      if (rounds_begin) begin
        rounds <= 1'b1;
      end else if (rounds && last_round && round_time == 10'(ROWS_B_START)) begin
        rounds <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      prologue_time <= '0;
    end else if (prologue) begin
      prologue_time <= prologue_time + 5'd1;
    end
    if (rounds_begin || round_end) begin
      round_time <= '0;
    end else if (rounds) begin
      round_time <= round_time + 10'd1;
    end
    if (rounds_begin) begin
      round <= '0;
    end else if (round_end) begin
      round <= round + 3'd1;
    end
  end

  // track starts, one cycle ahead of the first cycle of each track
  logic start_load;
  logic start_inject;
  logic start_power;
  logic start_chain;
  logic start_gather;
  logic start_constants_a;
  logic start_constants_b;
  logic start_rows_a;
  logic start_rows_b;

  assign start_load = prologue && prologue_time == 5'(LOAD_START - 1);
  assign start_inject = prologue && prologue_time == 5'(INJECT_START - 1);
  assign start_power = rounds_begin || round_end;
  assign start_chain = rounds && round_time == 10'(CHAIN_START - 1);
  assign start_gather = rounds && (round_time == 10'(GATHER_A_START - 1) || round_time == 10'(GATHER_B_START - 1));
  assign start_constants_a = rounds && round_time == 10'(ROWS_A_START - CONSTANT_LEAD - 1);
  assign start_constants_b = rounds && round_time == 10'(ROWS_B_START - CONSTANT_LEAD - 1);
  assign start_rows_a = rounds && round_time == 10'(ROWS_A_START - 1);
  assign start_rows_b = rounds && round_time == 10'(ROWS_B_START - 1);

  // tracks
  logic       load_active;
  logic [3:0] load_slot;
  logic       mul_active;
  logic       mul_chain;
  logic [5:0] mul_step;
  logic [3:0] mul_element;
  logic       gather_active;
  logic [3:0] gather_element;
  logic       row_active;
  logic [3:0] row_index;
  logic       row_pass;
  logic       row_final;
  logic       constant_active;
  logic [7:0] constant_index;
  logic       constant_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      load_active <= 1'b0;
      mul_active <= 1'b0;
      gather_active <= 1'b0;
      row_active <= 1'b0;
      constant_active <= 1'b0;
      final_rows <= 1'b0;
    end else begin
      final_rows <= start_rows_b && last_round;

      if (batch_start) begin
        read_valid <= 1'b1;
      end else if (read_slot == 4'(LOAD_SLOTS - 1)) begin
        read_valid <= 1'b0;
      end

      if (start_load) begin
        load_active <= 1'b1;
      end else if (load_slot == 4'(LOAD_SLOTS - 1)) begin
        load_active <= 1'b0;
      end

      if (start_power || start_chain) begin
        mul_active <= 1'b1;
      end else if (mul_element == 4'(ELEMENTS - 1) && mul_step == (mul_chain ? 6'(CHAIN_STEPS - 1) : 6'(POWER_STEPS - 1))) begin
        mul_active <= 1'b0;
      end

      if (start_gather) begin
        gather_active <= 1'b1;
      end else if (gather_element == 4'(ELEMENTS - 1)) begin
        gather_active <= 1'b0;
      end

      if (start_inject || start_rows_a || start_rows_b) begin
        row_active <= 1'b1;
      end else if (row_index == (row_final ? 4'(RATE - 1) : 4'(ELEMENTS - 1))) begin
        row_active <= 1'b0;
      end

      if (start_constants_a || start_constants_b) begin
        constant_active <= 1'b1;
      end else if (constant_index[3:0] == (constant_final ? 4'(RATE - 1) : 4'(ELEMENTS - 1))) begin
        constant_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      read_slot <= '0;
      read_tile <= TILES'(1);
    end else if (read_valid) begin
      read_slot <= read_slot + 4'd1;
      if (read_slot[0]) begin
        read_tile <= {read_tile[TILES-2:0], read_tile[TILES-1]};
      end
    end

    if (start_load) begin
      load_slot <= '0;
    end else if (load_active) begin
      load_slot <= load_slot + 4'd1;
    end

    if (start_power || start_chain) begin
      mul_chain <= start_chain;
      mul_step <= '0;
      mul_element <= '0;
    end else if (mul_active) begin
      mul_element <= mul_element + 4'd1;
      if (mul_element == 4'(ELEMENTS - 1)) begin
        mul_step <= mul_step + 6'd1;
      end
    end

    if (start_gather) begin
      gather_element <= '0;
    end else if (gather_active) begin
      gather_element <= gather_element + 4'd1;
    end

    if (start_inject || start_rows_a || start_rows_b) begin
      row_index <= '0;
      row_pass <= start_inject;
      row_final <= start_rows_b && last_round;
    end else if (row_active) begin
      row_index <= row_index + 4'd1;
    end

    if (start_constants_a || start_constants_b) begin
      constant_index <= {round, start_constants_b, 4'd0};
      constant_final <= start_constants_b && last_round;
    end else if (constant_active) begin
      constant_index <= constant_index + 8'd1;
    end
  end

  // constant memory port, shared with the decoder's stores while no tree is hashing
  assign constant_enable = constant_active | constant_store;
  assign constant_write = constant_store;
  assign constant_address = constant_active ? constant_index : constant_store_address;
  assign constant_write_data = constant_store_data;

  // micro-op decode
  chain_op_t  mul_op;
  uop_t       uop;
  logic [5:0] base;
  logic [5:0] accumulator;
  logic [5:0] cube;

  assign base = {2'b00, mul_element};
  assign accumulator = 6'(ELEMENTS) + {2'b00, mul_element};
  assign cube = 6'(2 * ELEMENTS) + {2'b00, mul_element};

  always_comb begin
    if (!mul_active) begin
      mul_op = OP_NONE;
    end else if (!mul_chain) begin
      case (mul_step[1:0])
        2'd0: mul_op = OP_SQUARE_BASE;
        2'd1: mul_op = OP_SQUARE;
        default: mul_op = OP_MUL_BASE;
      endcase
    end else if ({2'b00, mul_element} < 6'(WINDOWED)) begin
      mul_op = chain_op_t'(WINDOWED_CHAIN[mul_step]);
    end else begin
      mul_op = chain_op_t'(PLAIN_CHAIN[mul_step]);
    end
  end

  always_comb begin
    uop = '0;
    uop.mul_en = mul_op != OP_NONE;
    uop.mul_dest = accumulator;
    case (mul_op)
      OP_SQUARE_BASE: begin
        uop.mul_a = base;
        uop.mul_b = base;
      end
      OP_SQUARE: begin
        uop.mul_a = accumulator;
        uop.mul_b = accumulator;
      end
      OP_SQUARE_CUBE: begin
        uop.mul_a = cube;
        uop.mul_b = cube;
      end
      OP_MUL_CUBE: begin
        uop.mul_a = accumulator;
        uop.mul_b = cube;
      end
      OP_CUBE: begin
        uop.mul_a = accumulator;
        uop.mul_b = base;
        uop.mul_dest = cube;
      end
      default: begin
        uop.mul_a = accumulator;
        uop.mul_b = base;
      end
    endcase
    uop.gather_en = gather_active;
    uop.gather_addr = 6'(ELEMENTS) + {2'b00, gather_element};
    uop.row_en = row_active;
    uop.row_index = row_index;
    uop.row_pass = row_pass;
    uop.row_write = !row_final;
    uop.row_digest = row_final;
  end

  // load source, decoded a cycle ahead of its slot into one-hot selects
  logic                 start_lead;
  logic [3:0]           lead_slot;
  logic                 source_leaf;
  logic                 source_padding;
  logic                 source_first;
  logic                 source_second;
  logic [BEAT_BITS-1:0] load_row;

  assign start_lead = prologue && prologue_time == 5'(LOAD_START - 2);

  always_ff @(posedge clk) begin
    if (start_lead) begin
      lead_slot <= '0;
    end else begin
      lead_slot <= lead_slot + 4'd1;
    end
    source_leaf <= tile_leaf[lead_slot[3:1]] && !lead_slot[0];
    source_padding <= tile_leaf[lead_slot[3:1]] && lead_slot[0];
    source_first <= !tile_leaf[lead_slot[3:1]] && !tile_buffer[lead_slot[3:1]];
    source_second <= !tile_leaf[lead_slot[3:1]] && tile_buffer[lead_slot[3:1]];
  end

  assign load_row = (leaf_read_data & {BEAT_BITS{source_leaf}})
                    | (digest0_read_data & {BEAT_BITS{source_first}})
                    | (digest1_read_data & {BEAT_BITS{source_second}})
                    | BEAT_BITS'(source_padding);

  // centre register
  always_ff @(posedge clk) begin
    tile_rst_n <= sync_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
      load_valid <= '0;
    end else begin
      uop_valid <= uop.mul_en | uop.gather_en | uop.row_en;
      for (int n = 0; n < TILES; n++) begin
        load_valid[n] <= load_active && load_slot[3:1] == 3'(n) && tile_valid[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    uop_code <= uop;
    uop_const <= (row_active && !row_pass) ? constant_read_data[ELEMENT_BITS-1:0] : '0;
    load_half <= load_slot[0];
    for (int lane = 0; lane < RATE; lane++) begin
      load_data[ELEMENT_BITS*lane +: ELEMENT_BITS] <= load_row[LANE_BITS*lane +: ELEMENT_BITS];
    end
  end

  // the decoder stores constants only while no tree is hashing
  assert property (@(posedge clk) disable iff (!rst_n) !(constant_active && constant_store));
  assert property (@(posedge clk) disable iff (!rst_n) !(batch_start && (prologue || rounds || row_active)));

endmodule
