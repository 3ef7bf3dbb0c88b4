module node_address (
  input  logic [3:0] k,
  input  logic [4:0] slot,
  input  logic [3:0] level,
  input  logic [7:0] index,
  output logic [7:0] row
);

  // trees up to 16 leaves keep every level, each after the levels below it
  logic [4:0] level_start;
  logic [7:0] offset;

  always_comb begin
    case ({k[2:0], level[2:0]})
      {3'd1, 3'd1}: level_start = 5'd2;
      {3'd2, 3'd1}: level_start = 5'd4;
      {3'd2, 3'd2}: level_start = 5'd6;
      {3'd3, 3'd1}: level_start = 5'd8;
      {3'd3, 3'd2}: level_start = 5'd12;
      {3'd3, 3'd3}: level_start = 5'd14;
      {3'd4, 3'd1}: level_start = 5'd16;
      {3'd4, 3'd2}: level_start = 5'd24;
      {3'd4, 3'd3}: level_start = 5'd28;
      {3'd4, 3'd4}: level_start = 5'd30;
      default: level_start = 5'd0;
    endcase
  end

  // larger trees put node i of level j at i << j
  always_comb begin
    if (k < 4'd5) begin
      offset = {3'b000, level_start + index[4:0]};
    end else begin
      offset = index << level;
    end
  end

  // a block is aligned to its size and the offset stays inside it, so the base needs no adder
  assign row = {slot, 3'b000} | offset;

endmodule
