module final_add_check
  import giewont_pkg::*;
(
  input logic                    clk,
  input logic                    reset_n,
  input logic                    issue_valid,
  input logic [RF_ADDR_BITS-1:0] issue_dest,
  input logic [ELEMENT_BITS-1:0] operand_a,
  input logic [ELEMENT_BITS-1:0] operand_b,
  input logic                    row_valid,
  input logic                    row_write,
  input logic                    row_digest,
  input logic [3:0]              row_index,
  input logic [ELEMENT_BITS-1:0] row_sum,
  input logic [ELEMENT_BITS-1:0] row_carry
);

  logic                    result_valid;
  logic [RF_ADDR_BITS-1:0] result_dest;
  logic [ELEMENT_BITS-1:0] result;
  logic                    write_enable;
  logic [3:0]              write_addr;
  logic                    digest_valid;
  logic [ELEMENT_BITS-1:0] sum;

  mul_reduce u_mul (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .issue_valid  (issue_valid),
    .issue_dest   (issue_dest),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .result_valid (result_valid),
    .result_dest  (result_dest),
    .result       (result)
  );

  const_add u_add (
    .clk          (clk),
    .reset_n      (reset_n),
    .row_valid    (row_valid),
    .row_write    (row_write),
    .row_digest   (row_digest),
    .row_index    (row_index),
    .row_sum      (row_sum),
    .row_carry    (row_carry),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .digest_valid (digest_valid),
    .sum          (sum)
  );

  // The script cuts the multiplier's carry-save pair free, so its last stage
  // sees every pair of 31-bit rows, as const_add does from its ports.
  function automatic logic [ELEMENT_BITS-1:0] reference(logic [ELEMENT_BITS-1:0] x, logic [ELEMENT_BITS-1:0] y);
    return ELEMENT_BITS'((33'(x) + 33'(y)) % 33'(MODULUS));
  endfunction

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (started) begin
      assert (sum == reference($past(row_sum), $past(row_carry)));
      assert (result == reference($past(u_mul.pair_sum), $past(u_mul.pair_carry)));
    end
  end

endmodule
