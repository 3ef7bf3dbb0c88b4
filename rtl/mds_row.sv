module mds_row
  import giewont_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    load_valid,
  input  logic                    load_half,
  input  logic [LOAD_BITS-1:0]    load_data,
  input  logic                    gather_valid,
  input  logic [3:0]              gather_index,
  input  logic [ELEMENT_BITS-1:0] gather_data,
  input  logic                    row_issue,
  input  logic [STATE_WIDTH-1:0][3:0] row_select,
  input  logic                    row_pass,
  input  logic [ELEMENT_BITS-1:0] row_constant,
  input  logic [TAG_BITS-1:0]     row_tag,
  output logic                    result_valid,
  output logic [ELEMENT_BITS-1:0] result_sum,
  output logic [ELEMENT_BITS-1:0] result_carry,
  output logic [TAG_BITS-1:0]     result_tag
);

  // m = [1, 1, 51, 1, 11, 17, 2, 1, 101, 63, 15, 2, 67, 22, 13, 3], m[0] in the low byte
  localparam logic [8*STATE_WIDTH-1:0] MDS = {8'd3, 8'd13, 8'd22, 8'd67, 8'd2, 8'd15, 8'd63, 8'd101,
                                              8'd1, 8'd2, 8'd17, 8'd11, 8'd1, 8'd51, 8'd1, 8'd1};

  // 63 and 15 are taken as 64 - 1 and 16 - 1
  localparam logic [STATE_WIDTH-1:0] MINUS_ONE = 16'b0000_0110_0000_0000;
  localparam int WEIGHT_BITS = 7;
  localparam int FIRST_LEVELS = 2;
  localparam int SECOND_LEVELS = 3;

  function automatic int ones(int value);
    int count;
    count = 0;
    for (int b = 0; b < 32; b++)
      count += (value >> b) & 1;
    return count;
  endfunction

  function automatic int weight(int k);
    return int'(MDS[8*k +: 8]);
  endfunction

  function automatic int first_term(int k);
    int count;
    count = 0;
    for (int j = 0; j < k; j++)
      count += ones(weight(j) + MINUS_ONE[j]) + int'(MINUS_ONE[j]);
    return count;
  endfunction

  function automatic int rows_after_triples(int rows, int levels);
    for (int level = 0; level < levels; level++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  function automatic int rows_after_quads(int rows, int levels);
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

  localparam int TERMS = first_term(STATE_WIDTH) + 1;
  localparam int STAGED_ROWS = rows_after_triples(TERMS, FIRST_LEVELS);

  // bank
  logic [ELEMENT_BITS-1:0] bank [STATE_WIDTH];

  for (genvar e = 0; e < STATE_WIDTH; e++) begin : g_bank
    logic                    load_hit;
    logic                    gather_hit;
    logic                    element_clk;
    logic [ELEMENT_BITS-1:0] element;

    assign load_hit = load_valid && load_half == 1'(e / RATE);
    assign gather_hit = gather_valid && gather_index == 4'(e);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load_hit || gather_hit),
      .scan_en   (scan_en),
      .gated_clk (element_clk)
    );

    always_ff @(posedge element_clk) begin
      if (load_hit)
        element <= load_data[ELEMENT_BITS*(e%RATE) +: ELEMENT_BITS];
      else
        element <= gather_data;
    end

    assign bank[e] = element;
  end

  // rotate by the row index, element k on its own copy of it
  for (genvar level = 0; level <= 4; level++) begin : g_rotate
    logic [ELEMENT_BITS-1:0] elements [STATE_WIDTH];
    if (level == 0) begin : g_bank
      assign elements = bank;
    end else begin : g_level
      for (genvar k = 0; k < STATE_WIDTH; k++) begin : g_element
        assign elements[k] = row_select[k][level-1] ? g_rotate[level-1].elements[(k + (1 << (level - 1))) % STATE_WIDTH]
                                                    : g_rotate[level-1].elements[k];
      end
    end
  end

  // Row i is the sum over k of m[k] * bank[i + k]. A product by 2^b mod p is
  // a rotation by b and -x is the complement of x, so every term is wiring.
  // The round constant goes in as one more term, which adds no level.
  for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_first
    localparam int ROWS = rows_after_triples(TERMS, level);
    logic [ELEMENT_BITS-1:0] rows [ROWS];
    if (level == 0) begin : g_terms
      assign rows[TERMS-1] = row_constant;
      for (genvar k = 0; k < STATE_WIDTH; k++) begin : g_weight
        localparam int PLUS = weight(k) + MINUS_ONE[k];
        for (genvar b = 0; b < WEIGHT_BITS; b++) begin : g_bit
          if (((PLUS >> b) & 1) == 1) begin : g_plus
            assign rows[first_term(k) + ones(PLUS & ((1 << b) - 1))] = rotate(g_rotate[4].elements[k], b);
          end
          if (MINUS_ONE[k] && b == 0) begin : g_minus
            assign rows[first_term(k) + ones(PLUS)] = ~g_rotate[4].elements[k];
          end
        end
      end
    end else begin : g_level
      localparam int INPUTS = rows_after_triples(TERMS, level - 1);
      localparam int GROUPS = INPUTS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign {rows[2*group+1], rows[2*group]} =
            compress3(g_first[level-1].rows[3*group], g_first[level-1].rows[3*group+1],
                      g_first[level-1].rows[3*group+2]);
      end
      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_rest
        assign rows[2*GROUPS+rest] = g_first[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  // stage 1
  logic                    staged_clk;
  logic                    staged_valid;
  logic                    staged_pass;
  logic [ELEMENT_BITS-1:0] staged_element;
  logic [ELEMENT_BITS-1:0] staged_constant;
  logic [TAG_BITS-1:0]     staged_tag;
  logic [ELEMENT_BITS-1:0] staged [STAGED_ROWS];

  clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (row_issue),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= row_issue;
  end

  always_ff @(posedge staged_clk) begin
    staged_pass <= row_pass;
    staged_element <= g_rotate[4].elements[0];
    staged_constant <= row_constant;
    staged_tag <= row_tag;
    for (int row = 0; row < STAGED_ROWS; row++)
      staged[row] <= g_first[FIRST_LEVELS].rows[row];
  end

  // remaining levels down to two rows
  for (genvar level = 0; level <= SECOND_LEVELS; level++) begin : g_second
    localparam int ROWS = rows_after_quads(STAGED_ROWS, level);
    logic [ELEMENT_BITS-1:0] rows [ROWS];
    if (level == 0) begin : g_staged
      assign rows = staged;
    end else begin : g_level
      localparam int INPUTS = rows_after_quads(STAGED_ROWS, level - 1);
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
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (staged_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      result_valid <= 1'b0;
    else
      result_valid <= staged_valid;
  end

  always_ff @(posedge result_clk) begin
    result_tag <= staged_tag;
    if (staged_pass) begin
      result_sum <= staged_element;
      result_carry <= staged_constant;
    end else begin
      result_sum <= g_second[SECOND_LEVELS].rows[0];
      result_carry <= g_second[SECOND_LEVELS].rows[1];
    end
  end

endmodule
