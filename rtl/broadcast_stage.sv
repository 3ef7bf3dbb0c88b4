module broadcast_stage
  import giewont_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            tile_rst_in_n,
  input  logic                            uop_valid_in,
  input  logic [UOP_BITS-1:0]             uop_code_in,
  input  logic [ELEMENT_BITS-1:0]         uop_const_in,
  input  logic [TILES/2-1:0]              load_valid_in,
  input  logic                            load_half_in,
  input  logic [LOAD_BITS-1:0]            load_data_in,
  output logic                            tile_rst_out_n,
  output logic                            uop_valid_out,
  output logic [UOP_BITS-1:0]             uop_code_out,
  output logic [ELEMENT_BITS-1:0]         uop_const_out,
  output logic [TILES/2-1:0]              load_valid_out,
  output logic                            load_half_out,
  output logic [LOAD_BITS-1:0]            load_data_out,

  input  logic [TILES/2-1:0]              digest_valid_in,
  input  logic [TILES/2*ELEMENT_BITS-1:0] digest_data_in,
  output logic [TILES/2-1:0]              digest_valid_out,
  output logic [TILES/2*ELEMENT_BITS-1:0] digest_data_out
);

  always_ff @(posedge clk) begin
    tile_rst_out_n <= tile_rst_in_n;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid_out <= 1'b0;
      load_valid_out <= '0;
      digest_valid_out <= '0;
    end else begin
      uop_valid_out <= uop_valid_in;
      load_valid_out <= load_valid_in;
      digest_valid_out <= digest_valid_in;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    uop_code_out <= uop_code_in;
    uop_const_out <= uop_const_in;
    load_half_out <= load_half_in;
    load_data_out <= load_data_in;
    digest_data_out <= digest_data_in;
  end

endmodule
