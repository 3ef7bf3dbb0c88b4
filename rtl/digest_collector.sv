module digest_collector
  import giewont_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_en,

  // digest streams after the return stage
  input  logic [TILES-1:0]              digest_valid,
  input  logic [TILES*ELEMENT_BITS-1:0] digest_data,

  // destinations and load reads from the scheduler
  input  logic                          dest_write,
  input  logic [2:0]                    dest_tile,
  input  logic                          dest_buffer,
  input  logic [7:0]                    dest_row,
  input  logic                          digest_read,
  input  logic                          read_buffer,
  input  logic [7:0]                    read_row,
  output logic                          batch_done,

  // head entry
  input  logic                          head_valid,
  input  logic                          head_tree,
  input  logic                          head_closed,
  input  logic                          head_busy,
  input  logic [2:0]                    head_type,
  input  logic [3:0]                    head_k,
  input  logic                          head_all,
  input  logic [15:0]                   head_tag,
  input  logic [1:0]                    head_code,
  input  logic [11:0]                   head_count,
  input  logic [4:0]                    head_slot,
  input  logic [3:0]                    head_done_level,
  input  logic [7:0]                    head_done_index,
  output logic                          status_sent,
  output logic [3:0]                    emitted_levels,

  // digest buffers
  output logic                          digest0_enable,
  output logic                          digest0_write,
  output logic [7:0]                    digest0_address,
  output logic                          digest1_enable,
  output logic                          digest1_write,
  output logic [7:0]                    digest1_address,
  output logic [BEAT_BITS-1:0]          digest_write_data,
  input  logic [BEAT_BITS-1:0]          digest0_read_data,
  input  logic [BEAT_BITS-1:0]          digest1_read_data,

  // output stream
  input  logic                          out_ready,
  output logic                          out_valid,
  output logic [BEAT_BITS-1:0]          out_data
);

  // element e of every tile lands in column e, and rows leave one a cycle
  logic [ELEMENT_BITS-1:0] turn [TILES][RATE];
  logic [RATE-1:0]         column_clk;
  logic [2:0]              element_count;
  logic                    writing;
  logic [2:0]              write_tile;
  logic [TILES-1:0]        write_select;

  for (genvar e = 0; e < RATE; e++) begin : g_column
    clock_gate u_column_gate (
      .clk       (clk),
      .enable    (digest_valid[0] && element_count == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (column_clk[e])
    );

    logic [ELEMENT_BITS-1:0] column [TILES];

    always_ff @(posedge column_clk[e]) begin
      for (int n = 0; n < TILES; n++) begin
        column[n] <= digest_data[ELEMENT_BITS*n +: ELEMENT_BITS];
      end
    end

    for (genvar n = 0; n < TILES; n++) begin : g_row
      assign turn[n][e] = column[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_count <= '0;
      writing <= 1'b0;
      write_tile <= '0;
      write_select <= TILES'(1);
    end else begin
      if (digest_valid[0]) begin
        element_count <= element_count + 3'd1;
      end
      if (digest_valid[0] && element_count == 3'(RATE - 1)) begin
        writing <= 1'b1;
      end else if (write_tile == 3'(TILES - 1)) begin
        writing <= 1'b0;
      end
      if (writing) begin
        write_tile <= write_tile + 3'd1;
        write_select <= {write_select[TILES-2:0], 1'b0};
      end else begin
        write_select <= TILES'(1);
      end
    end
  end

  // destinations
  logic [TILES-1:0] dest_valid;
  logic [TILES-1:0] dest_buffers;
  logic [7:0]       dest_rows [TILES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_valid <= '0;
    end else if (batch_done) begin
      dest_valid <= '0;
    end else if (dest_write) begin
      dest_valid[dest_tile] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dest_write) begin
      dest_buffers[dest_tile] <= dest_buffer;
      dest_rows[dest_tile] <= dest_row;
    end
  end

  // rows go to the buffers from registers, one cycle after they are selected
  logic       store_buffer0;
  logic       store_buffer1;
  logic [7:0] store_row;
  logic       store_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_buffer0 <= 1'b0;
      store_buffer1 <= 1'b0;
      store_last <= 1'b0;
      batch_done <= 1'b0;
    end else begin
      store_buffer0 <= writing && dest_valid[write_tile] && !dest_buffers[write_tile];
      store_buffer1 <= writing && dest_valid[write_tile] && dest_buffers[write_tile];
      store_last <= writing && write_tile == 3'(TILES - 1);
      batch_done <= store_last;
    end
  end

  // one-hot row select, which maps to and-or cells rather than a mux tree
  logic [LOAD_BITS-1:0] selected_row;

  always_comb begin
    selected_row = '0;
    for (int n = 0; n < TILES; n++) begin
      for (int lane = 0; lane < RATE; lane++) begin
        selected_row[ELEMENT_BITS*lane +: ELEMENT_BITS] |= turn[n][lane] & {ELEMENT_BITS{write_select[n]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    store_row <= dest_rows[write_tile];
    for (int lane = 0; lane < RATE; lane++) begin
      digest_write_data[LANE_BITS*lane +: LANE_BITS] <= {1'b0, selected_row[ELEMENT_BITS*lane +: ELEMENT_BITS]};
    end
  end

  // emission of the head packet
  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_START,
    EMIT_DIGESTS,
    EMIT_STATUS,
    EMIT_SENT,
    EMIT_NEXT
  } emit_state_t;

  emit_state_t emit_state;
  logic [3:0]  emit_level;
  logic [7:0]  emit_index;
  logic [3:0]  emit_k;
  logic [4:0]  emit_slot;
  logic        request;
  logic        request_buffer;
  logic [7:0]  request_row;
  logic        granted;
  logic        fetch;
  logic        fetch_buffer;
  logic        deliver;
  logic        deliver_buffer;
  logic        out_valid_q;
  logic        out_status;
  logic [7:0]  emit_row;
  logic        node_complete;
  logic        level_end;
  logic        tree_end;
  logic        load_status;

  node_address u_emit_address (
    .k     (emit_k),
    .slot  (emit_slot),
    .level (emit_level),
    .index (emit_index),
    .row   (emit_row)
  );

  // the pointer moves at most every fourth cycle, so its tests are registered
  always_ff @(posedge clk) begin
    node_complete <= emit_level < head_done_level
                     || (emit_level == head_done_level && emit_index < head_done_index);
    level_end <= {1'b0, emit_index} + 9'd1 == 9'd1 << (emit_k - emit_level);
    tree_end <= emit_level > emit_k;
  end
  assign load_status = emit_state == EMIT_STATUS && !out_valid_q && !request && !fetch && !deliver;

  always_comb begin
    case (emit_state)
      EMIT_DIGESTS: emitted_levels = emit_level;
      EMIT_STATUS: emitted_levels = 4'hf;
      EMIT_SENT: emitted_levels = 4'hf;
      default: emitted_levels = 4'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_state <= EMIT_IDLE;
      request <= 1'b0;
    end else begin
      case (emit_state)
        EMIT_IDLE: begin
          if (head_valid && head_closed && !(head_code != STATUS_OK[1:0] && head_busy)) begin
            emit_state <= emit_state_t'((head_tree && head_code == STATUS_OK[1:0]) ? EMIT_START : EMIT_STATUS);
          end
        end
        EMIT_START: begin
          emit_state <= EMIT_DIGESTS;
        end
        EMIT_DIGESTS: begin
          if (tree_end && !request && !fetch) begin
            emit_state <= EMIT_STATUS;
          end else if (!request && !fetch && !deliver && !out_valid_q && node_complete) begin
            request <= 1'b1;
          end else if (granted) begin
            request <= 1'b0;
          end
        end
        EMIT_STATUS: begin
          if (load_status) begin
            emit_state <= EMIT_SENT;
          end
        end
        // the head view lags the table by a cycle, so one cycle passes before the next packet
        EMIT_SENT: begin
          if (status_sent) begin
            emit_state <= EMIT_NEXT;
          end
        end
        default: begin
          emit_state <= EMIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (emit_state == EMIT_IDLE) begin
      emit_level <= head_all ? 4'd0 : head_k;
      emit_index <= '0;
      emit_k <= head_k;
      emit_slot <= head_slot;
    end else if (granted) begin
      if (level_end) begin
        emit_level <= emit_level + 4'd1;
        emit_index <= '0;
      end else begin
        emit_index <= emit_index + 8'd1;
      end
    end
    if (!request) begin
      request_buffer <= emit_level[0];
      request_row <= emit_row;
    end
  end

  // buffer port priority is corner-turn writes, load reads, emission reads
  logic write_buffer0;
  logic write_buffer1;
  logic load_buffer0;
  logic load_buffer1;
  logic emit_buffer0;
  logic emit_buffer1;

  assign write_buffer0 = store_buffer0;
  assign write_buffer1 = store_buffer1;
  assign load_buffer0 = digest_read && !read_buffer;
  assign load_buffer1 = digest_read && read_buffer;
  assign emit_buffer0 = request && !request_buffer && !write_buffer0 && !load_buffer0;
  assign emit_buffer1 = request && request_buffer && !write_buffer1 && !load_buffer1;
  assign granted = emit_buffer0 || emit_buffer1;

  assign digest0_enable = write_buffer0 || load_buffer0 || emit_buffer0;
  assign digest0_write = write_buffer0;
  assign digest1_enable = write_buffer1 || load_buffer1 || emit_buffer1;
  assign digest1_write = write_buffer1;

  always_comb begin
    if (write_buffer0) begin
      digest0_address = store_row;
    end else if (load_buffer0) begin
      digest0_address = read_row;
    end else begin
      digest0_address = request_row;
    end
    if (write_buffer1) begin
      digest1_address = store_row;
    end else if (load_buffer1) begin
      digest1_address = read_row;
    end else begin
      digest1_address = request_row;
    end
  end

  // output register, loaded only while empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= 1'b0;
      deliver <= 1'b0;
      out_valid_q <= 1'b0;
      status_sent <= 1'b0;
    end else begin
      fetch <= granted;
      deliver <= fetch;
      status_sent <= out_valid_q && out_ready && out_status;
      if (deliver || load_status) begin
        out_valid_q <= 1'b1;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer <= request_buffer;
    deliver_buffer <= fetch_buffer;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (deliver || load_status),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_status <= !deliver;
    if (deliver) begin
      out_data <= deliver_buffer ? digest1_read_data : digest0_read_data;
    end else begin
      out_data <= '0;
      out_data[255] <= 1'b1;
      out_data[254:252] <= head_type;
      out_data[251:248] <= head_k;
      out_data[247] <= head_all;
      out_data[243:240] <= {2'b00, head_code};
      out_data[43:32] <= head_count;
      out_data[15:0] <= head_tag;
    end
  end

  assign out_valid = out_valid_q & port_rst_n;

  assert property (@(posedge clk) disable iff (!rst_n) !((write_buffer0 || write_buffer1) && digest_read));
  assert property (@(posedge clk) disable iff (!rst_n) !(deliver && out_valid_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(digest_valid[0] && writing));
  assert property (@(posedge clk) disable iff (!rst_n) digest_valid == '0 || digest_valid == '1);

endmodule
