module const_add
  import giewont_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    row_valid,
  input  logic                    row_write,
  input  logic                    row_digest,
  input  logic [3:0]              row_index,
  input  logic [ELEMENT_BITS-1:0] row_sum,
  input  logic [ELEMENT_BITS-1:0] row_carry,
  output logic                    write_enable,
  output logic [3:0]              write_addr,
  output logic                    digest_valid,
  output logic [ELEMENT_BITS-1:0] sum
);

  // times 2^shift mod p
  function automatic logic [ELEMENT_BITS-1:0] rotate(logic [ELEMENT_BITS-1:0] value, int shift);
    return ELEMENT_BITS'({value, value} >> (ELEMENT_BITS - shift));
  endfunction

  // same end-around-carry adder as the multiplier's last stage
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

  // output stage
  // The sum is taken every cycle on the free clock because its inputs hold
  // between rows, and it drives digest_data straight from these flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      digest_valid <= 1'b0;
    end else begin
      write_enable <= row_valid && row_write;
      digest_valid <= row_valid && row_digest;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= row_index;
    sum <= add_mod(row_sum, row_carry);
  end

endmodule
