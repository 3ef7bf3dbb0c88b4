module mul_reduce
  import giewont_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    issue_valid,
  input  logic [RF_ADDR_BITS-1:0] issue_dest,
  input  logic [ELEMENT_BITS-1:0] operand_a,
  input  logic [ELEMENT_BITS-1:0] operand_b,
  output logic                    result_valid,
  output logic [RF_ADDR_BITS-1:0] result_dest,
  output logic [ELEMENT_BITS-1:0] result
);

  // Bits of weight 2^31 and up wrap to the bottom because 2^31 = 1 mod p, so
  // the high half of every partial product is folded onto its low half and
  // the whole tree is 31 columns wide with end-around carries.
  localparam int FIRST_LEVELS = 2;
  localparam int SECOND_LEVELS = 2;

  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++)
      rows = 2 * (rows / 4) + (rows % 4 == 3 ? 2 : rows % 4);
    return rows;
  endfunction

  // times 2^shift mod p
  function automatic logic [ELEMENT_BITS-1:0] rotate(logic [ELEMENT_BITS-1:0] value, int shift);
    return ELEMENT_BITS'({value, value} >> (ELEMENT_BITS - shift));
  endfunction

  function automatic logic [2*ELEMENT_BITS-1:0] compress3(logic [ELEMENT_BITS-1:0] x, logic [ELEMENT_BITS-1:0] y,
                                                          logic [ELEMENT_BITS-1:0] z);
    logic [ELEMENT_BITS-1:0] sum;
    logic [ELEMENT_BITS-1:0] carry;
    sum = x ^ y ^ z;
    carry = rotate((x & y) | (x & z) | (y & z), 1);
    return {carry, sum};
  endfunction

  // 4:2 compressor, three xor levels deep
  function automatic logic [2*ELEMENT_BITS-1:0] compress4(logic [ELEMENT_BITS-1:0] w, logic [ELEMENT_BITS-1:0] x,
                                                          logic [ELEMENT_BITS-1:0] y, logic [ELEMENT_BITS-1:0] z);
    logic [ELEMENT_BITS-1:0] parity;
    logic [ELEMENT_BITS-1:0] carry_in;
    logic [ELEMENT_BITS-1:0] sum;
    logic [ELEMENT_BITS-1:0] carry;
    parity = w ^ x ^ y ^ z;
    carry_in = rotate((w & x) | (w & y) | (x & y), 1);
    sum = parity ^ carry_in;
    carry = rotate((parity & carry_in) | (~parity & z), 1);
    return {carry, sum};
  endfunction

  localparam int STAGED_ROWS = rows_after(ELEMENT_BITS, FIRST_LEVELS);

  // partial products and the first levels
  for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_first
    localparam int ROWS = rows_after(ELEMENT_BITS, level);
    logic [ELEMENT_BITS-1:0] rows [ROWS];
    if (level == 0) begin : g_partial
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = rotate(operand_a & {ELEMENT_BITS{operand_b[row]}}, row);
      end
    end else begin : g_level
      localparam int INPUTS = rows_after(ELEMENT_BITS, level - 1);
      localparam int QUADS = INPUTS / 4;
      localparam int REST = INPUTS % 4;
      for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
        assign {rows[2*quad+1], rows[2*quad]} =
            compress4(g_first[level-1].rows[4*quad], g_first[level-1].rows[4*quad+1],
                      g_first[level-1].rows[4*quad+2], g_first[level-1].rows[4*quad+3]);
      end
      if (REST == 3) begin : g_triple
        assign {rows[2*QUADS+1], rows[2*QUADS]} =
            compress3(g_first[level-1].rows[4*QUADS], g_first[level-1].rows[4*QUADS+1],
                      g_first[level-1].rows[4*QUADS+2]);
      end else begin : g_pass
        for (genvar rest = 0; rest < REST; rest++) begin : g_rest
          assign rows[2*QUADS+rest] = g_first[level-1].rows[4*QUADS+rest];
        end
      end
    end
  end

  // stage 1
  logic                    compress_clk;
  logic                    staged_valid;
  logic [RF_ADDR_BITS-1:0] staged_dest;
  logic [ELEMENT_BITS-1:0] staged [STAGED_ROWS];

  clock_gate u_compress_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (compress_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= issue_valid;
  end

  always_ff @(posedge compress_clk) begin
    staged_dest <= issue_dest;
    for (int row = 0; row < STAGED_ROWS; row++)
      staged[row] <= g_first[FIRST_LEVELS].rows[row];
  end

  // remaining levels down to two rows
  for (genvar level = 0; level <= SECOND_LEVELS; level++) begin : g_second
    localparam int ROWS = rows_after(STAGED_ROWS, level);
    logic [ELEMENT_BITS-1:0] rows [ROWS];
    if (level == 0) begin : g_staged
      assign rows = staged;
    end else begin : g_level
      localparam int INPUTS = rows_after(STAGED_ROWS, level - 1);
      localparam int QUADS = INPUTS / 4;
      localparam int REST = INPUTS % 4;
      for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
        assign {rows[2*quad+1], rows[2*quad]} =
            compress4(g_second[level-1].rows[4*quad], g_second[level-1].rows[4*quad+1],
                      g_second[level-1].rows[4*quad+2], g_second[level-1].rows[4*quad+3]);
      end
      if (REST == 3) begin : g_triple
        assign {rows[2*QUADS+1], rows[2*QUADS]} =
            compress3(g_second[level-1].rows[4*QUADS], g_second[level-1].rows[4*QUADS+1],
                      g_second[level-1].rows[4*QUADS+2]);
      end else begin : g_pass
        for (genvar rest = 0; rest < REST; rest++) begin : g_rest
          assign rows[2*QUADS+rest] = g_second[level-1].rows[4*QUADS+rest];
        end
      end
    end
  end

  // stage 2
  logic                    pair_clk;
  logic                    pair_valid;
  logic [RF_ADDR_BITS-1:0] pair_dest;
  logic [ELEMENT_BITS-1:0] pair_sum;
  logic [ELEMENT_BITS-1:0] pair_carry;

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (staged_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= staged_valid;
  end

  always_ff @(posedge pair_clk) begin
    pair_dest <= staged_dest;
    pair_sum <= g_second[SECOND_LEVELS].rows[0];
    pair_carry <= g_second[SECOND_LEVELS].rows[1];
  end

  // final add mod p
  // The prefix carries wrap around the top, so the end-around carry costs no
  // extra level. The sum lands on p (all ones) only when x + y is p or 2p,
  // and both cases are caught from the inputs and forced to 0.
  function automatic logic [ELEMENT_BITS-1:0] add_mod(logic [ELEMENT_BITS-1:0] x, logic [ELEMENT_BITS-1:0] y);
    logic [ELEMENT_BITS-1:0] half;
    logic [ELEMENT_BITS-1:0] carries;
    logic [ELEMENT_BITS-1:0] passes;
    half = x ^ y;
    carries = x & y;
    passes = half;
    for (int distance = 1; distance < ELEMENT_BITS; distance *= 2) begin
      carries = carries | (passes & rotate(carries, distance));
      passes = passes & rotate(passes, distance);
    end
    return (half ^ rotate(carries, 1)) & {ELEMENT_BITS{!(&half || &(x & y))}};
  endfunction

  // stage 3
  logic reduce_clk;

  clock_gate u_reduce_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= pair_valid;
  end

  always_ff @(posedge reduce_clk) begin
    result_dest <= pair_dest;
    result <= add_mod(pair_sum, pair_carry);
  end

endmodule
