module hash_tile
  import giewont_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    uop_valid,
  input  logic [UOP_BITS-1:0]     uop_code,
  input  logic [ELEMENT_BITS-1:0] uop_const,
  input  logic                    load_valid,
  input  logic                    load_half,
  input  logic [LOAD_BITS-1:0]    load_data,
  output logic                    digest_valid,
  output logic [ELEMENT_BITS-1:0] digest_data,
  input  logic                    scan_en,
  input  logic [TILE_CHAINS-1:0]  scan_in,
  output logic [TILE_CHAINS-1:0]  scan_out
);

  localparam int TAG_BITS = 1 + 1 + 4;
  localparam int READ_AB_COPIES = 2;
  localparam int READ_C_COPIES = 4;

  logic                    reset_n;
  logic                    mul_issue;
  logic [READ_AB_COPIES-1:0][RF_ADDR_BITS-1:0] mul_a;
  logic [READ_AB_COPIES-1:0][RF_ADDR_BITS-1:0] mul_b;
  logic                    mul_valid;
  logic [RF_ADDR_BITS-1:0] mul_dest;
  logic                    gather_issue;
  logic [READ_C_COPIES-1:0][RF_ADDR_BITS-1:0] gather_addr;
  logic                    gather_valid;
  logic [3:0]              gather_index;
  logic                    row_issue;
  logic [3:0]              row_index;
  logic [STATE_WIDTH-1:0][3:0] row_select;
  logic                    row_pass;
  logic                    row_write;
  logic                    row_digest;
  logic [ELEMENT_BITS-1:0] row_constant;
  logic                    bank_load_valid;
  logic                    bank_load_half;
  logic [LOAD_BITS-1:0]    bank_load_data;

  logic [ELEMENT_BITS-1:0] operand_a;
  logic [ELEMENT_BITS-1:0] operand_b;
  logic [ELEMENT_BITS-1:0] gathered;

  logic                    product_valid;
  logic [RF_ADDR_BITS-1:0] product_dest;
  logic [ELEMENT_BITS-1:0] product;

  logic                    mixed_valid;
  logic [ELEMENT_BITS-1:0] mixed_sum;
  logic [ELEMENT_BITS-1:0] mixed_carry;
  logic [TAG_BITS-1:0]     mixed_tag;

  logic                    row_write_enable;
  logic [3:0]              row_write_addr;
  logic [ELEMENT_BITS-1:0] row_result;

  tile_ctrl #(
    .READ_AB_COPIES (READ_AB_COPIES),
    .READ_C_COPIES  (READ_C_COPIES)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .uop_valid       (uop_valid),
    .uop_code        (uop_code),
    .uop_const       (uop_const),
    .load_valid      (load_valid),
    .load_half       (load_half),
    .load_data       (load_data),
    .reset_n         (reset_n),
    .mul_issue       (mul_issue),
    .mul_a           (mul_a),
    .mul_b           (mul_b),
    .mul_valid       (mul_valid),
    .mul_dest        (mul_dest),
    .gather_issue    (gather_issue),
    .gather_addr     (gather_addr),
    .gather_valid    (gather_valid),
    .gather_index    (gather_index),
    .row_issue       (row_issue),
    .row_index       (row_index),
    .row_select      (row_select),
    .row_pass        (row_pass),
    .row_write       (row_write),
    .row_digest      (row_digest),
    .row_constant    (row_constant),
    .bank_load_valid (bank_load_valid),
    .bank_load_half  (bank_load_half),
    .bank_load_data  (bank_load_data)
  );

  tile_regfile #(
    .READ_AB_COPIES (READ_AB_COPIES),
    .READ_C_COPIES  (READ_C_COPIES)
  ) u_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .write0_enable  (product_valid),
    .write0_addr    (product_dest),
    .write0_data    (product),
    .write1_enable  (row_write_enable),
    .write1_addr    (row_write_addr),
    .write1_data    (row_result),
    .read_ab_enable (mul_issue),
    .read_a_addr    (mul_a),
    .read_b_addr    (mul_b),
    .read_c_enable  (gather_issue),
    .read_c_addr    (gather_addr),
    .read_a         (operand_a),
    .read_b         (operand_b),
    .read_c         (gathered)
  );

  mul_reduce u_mul (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .issue_valid  (mul_valid),
    .issue_dest   (mul_dest),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .result_valid (product_valid),
    .result_dest  (product_dest),
    .result       (product)
  );

  mds_row #(
    .TAG_BITS (TAG_BITS)
  ) u_mds (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .load_valid   (bank_load_valid),
    .load_half    (bank_load_half),
    .load_data    (bank_load_data),
    .gather_valid (gather_valid),
    .gather_index (gather_index),
    .gather_data  (gathered),
    .row_issue    (row_issue),
    .row_select   (row_select),
    .row_pass     (row_pass),
    .row_constant (row_constant),
    .row_tag      ({row_write, row_digest, row_index}),
    .result_valid (mixed_valid),
    .result_sum   (mixed_sum),
    .result_carry (mixed_carry),
    .result_tag   (mixed_tag)
  );

  const_add u_add (
    .clk          (clk),
    .reset_n      (reset_n),
    .row_valid    (mixed_valid),
    .row_write    (mixed_tag[5]),
    .row_digest   (mixed_tag[4]),
    .row_index    (mixed_tag[3:0]),
    .row_sum      (mixed_sum),
    .row_carry    (mixed_carry),
    .write_enable (row_write_enable),
    .write_addr   (row_write_addr),
    .digest_valid (digest_valid),
    .sum          (row_result)
  );

  assign digest_data = row_result;

  // the scan flow stitches the chains
  assign scan_out = '0;

endmodule
