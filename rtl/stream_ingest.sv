module stream_ingest
  import giewont_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // input stream
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,

  // beat register for the decoder
  output logic                 beat_valid,
  output logic                 beat_fresh,
  output logic [BEAT_BITS-1:0] beat,
  output logic [BEAT_BITS-1:0] row,
  input  logic                 consume,
  input  logic                 stall,
  input  logic                 block,
  input  logic                 constant_mode,
  input  logic                 leaf_hold,
  input  logic                 header_room,

  // reduced-lane count of the open packet
  input  logic                 count_beat,
  input  logic                 count_clear,
  output logic [11:0]          lane_count,

  // leaf buffer
  input  logic                 leaf_write,
  input  logic [7:0]           leaf_write_row,
  input  logic                 leaf_read,
  input  logic [7:0]           leaf_read_row,
  output logic                 leaf_enable,
  output logic                 leaf_write_enable,
  output logic [7:0]           leaf_address,
  output logic [BEAT_BITS-1:0] leaf_write_data
);

  logic in_ready_q;
  logic accept;
  logic data_waiting;
  logic in_ready_next;

  assign in_ready = in_ready_q & port_rst_n;
  assign accept = in_valid & in_ready;

  // with every job entry taken only a data beat already held on the bus may pass, never a header
  assign data_waiting = in_valid && !in_data[BEAT_BITS-1] && !accept;

  // a header, or a constant beat that is stored over eight cycles, is followed by an idle cycle
  assign in_ready_next = !leaf_hold && !block && !stall
                         && !(accept && (in_data[BEAT_BITS-1] || constant_mode))
                         && (header_room || data_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      beat_valid <= 1'b0;
      beat_fresh <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next;
      beat_valid <= accept | (beat_valid & ~consume);
      beat_fresh <= accept;
    end
  end

  // The beat register loads through a plain enable rather than a clock gate. in_valid arrives
  // 400 ps into the cycle, and a gate's clock pin runs ahead of the 256 registers below it, which
  // left its enable no time.
  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= in_data;
    end
  end

  // lane reduction
  logic [BEAT_BITS-1:0] reduced;
  logic [RATE-1:0]      lane_reduced;

  for (genvar lane = 0; lane < RATE; lane++) begin : g_lane
    logic [LANE_BITS-1:0] value;
    logic [LANE_BITS-1:0] folded;

    assign value = beat[LANE_BITS*lane +: LANE_BITS];
    assign lane_reduced[lane] = value[31] | (&value[30:0]);

    // bit 31 folds back in as 1, so 2^32 - 2 and 2^32 - 1 end as 0 and 1 rather than p and p + 1
    assign folded = {1'b0, value[30:0]} + {31'd0, value[31]};

    always_comb begin
      if (folded[31]) begin
        reduced[LANE_BITS*lane +: LANE_BITS] = 32'd1;
      end else if (&folded[30:0]) begin
        reduced[LANE_BITS*lane +: LANE_BITS] = 32'd0;
      end else begin
        reduced[LANE_BITS*lane +: LANE_BITS] = folded;
      end
    end
  end

  // reduced row, held for the leaf write and the eight constant stores
  logic row_clk;

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (beat_fresh),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= reduced;
  end

  // lane count, two cycles behind the beat
  logic [RATE-1:0] flags;
  logic [3:0]      lane_total;
  logic [3:0]      reduced_lanes;
  logic            flagged;
  logic            counting;

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < RATE; lane++) begin
      lane_total = lane_total + 4'(flags[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flagged <= 1'b0;
      counting <= 1'b0;
      lane_count <= '0;
    end else begin
      flagged <= count_beat;
      counting <= flagged;
      lane_count <= (count_clear ? 12'd0 : lane_count) + (counting ? 12'(reduced_lanes) : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    flags <= lane_reduced;
    reduced_lanes <= lane_total;
  end

  // load reads take the leaf port while leaf_hold keeps the stream out
  logic       leaf_store;
  logic [7:0] leaf_store_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_store <= 1'b0;
    end else begin
      leaf_store <= leaf_write;
    end
  end

  always_ff @(posedge clk) begin
    leaf_store_row <= leaf_write_row;
  end

  assign leaf_enable = leaf_read | leaf_store;
  assign leaf_write_enable = ~leaf_read & leaf_store;
  assign leaf_address = leaf_read ? leaf_read_row : leaf_store_row;
  assign leaf_write_data = row;

  assert property (@(posedge clk) disable iff (!rst_n) !(leaf_read && leaf_store));
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && beat_valid && !consume));

endmodule
