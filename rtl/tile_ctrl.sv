module tile_ctrl
  import giewont_pkg::*;
#(
  parameter int READ_AB_COPIES = 2,
  parameter int READ_C_COPIES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    uop_valid,
  input  logic [UOP_BITS-1:0]     uop_code,
  input  logic [ELEMENT_BITS-1:0] uop_const,
  input  logic                    load_valid,
  input  logic                    load_half,
  input  logic [LOAD_BITS-1:0]    load_data,
  output logic                    reset_n,
  output logic                    mul_issue,
  output logic [READ_AB_COPIES-1:0][RF_ADDR_BITS-1:0] mul_a,
  output logic [READ_AB_COPIES-1:0][RF_ADDR_BITS-1:0] mul_b,
  output logic                    mul_valid,
  output logic [RF_ADDR_BITS-1:0] mul_dest,
  output logic                    gather_issue,
  output logic [READ_C_COPIES-1:0][RF_ADDR_BITS-1:0] gather_addr,
  output logic                    gather_valid,
  output logic [3:0]              gather_index,
  output logic                    row_issue,
  output logic [3:0]              row_index,
  output logic [STATE_WIDTH-1:0][3:0] row_select,
  output logic                    row_pass,
  output logic                    row_write,
  output logic                    row_digest,
  output logic [ELEMENT_BITS-1:0] row_constant,
  output logic                    bank_load_valid,
  output logic                    bank_load_half,
  output logic [LOAD_BITS-1:0]    bank_load_data
);

  // port registers
  logic uop_valid_q;
  uop_t uop_next;
  uop_t uop;

  assign uop_next = uop_code;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      uop_valid_q <= 1'b0;
      bank_load_valid <= 1'b0;
    end else begin
      uop_valid_q <= uop_valid;
      bank_load_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    uop <= uop_next;
    row_constant <= uop_const;
    bank_load_half <= load_half;
    bank_load_data <= load_data;
  end

  // Each group of address and row-index loads gets its own port register, to
  // keep the fan-out off the one-cycle read and the MDS rotation. The keep
  // stops synthesis from merging the copies.
  for (genvar c = 0; c < READ_AB_COPIES; c++) begin : g_ab_copy
    logic [RF_ADDR_BITS-1:0] a;
    logic [RF_ADDR_BITS-1:0] b;

    (* keep *)
    always_ff @(posedge clk) begin
      a <= uop_next.mul_a;
      b <= uop_next.mul_b;
    end

    assign mul_a[c] = a;
    assign mul_b[c] = b;
  end

  for (genvar c = 0; c < READ_C_COPIES; c++) begin : g_c_copy
    logic [RF_ADDR_BITS-1:0] address;

    (* keep *)
    always_ff @(posedge clk) begin
      address <= uop_next.gather_addr;
    end

    assign gather_addr[c] = address;
  end

  for (genvar k = 0; k < STATE_WIDTH; k++) begin : g_row_copy
    logic [3:0] index;

    (* keep *)
    always_ff @(posedge clk) begin
      index <= uop_next.row_index;
    end

    assign row_select[k] = index;
  end

  // decode
  assign mul_issue = uop_valid_q && uop.mul_en;
  assign gather_issue = uop_valid_q && uop.gather_en;
  assign row_issue = uop_valid_q && uop.row_en;
  assign row_index = uop.row_index;
  assign row_pass = uop.row_pass;
  assign row_write = uop.row_write;
  assign row_digest = uop.row_digest;

  // register-file read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mul_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      mul_valid <= mul_issue;
      gather_valid <= gather_issue;
    end
  end

  always_ff @(posedge clk) begin
    mul_dest <= uop.mul_dest;
    gather_index <= uop.gather_addr[3:0];
  end

endmodule
