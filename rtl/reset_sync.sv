module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic rst_meta_n;

  // plain flops, so reset asserts and releases at a clock edge
  always_ff @(posedge clk) begin
    rst_meta_n <= rst_n;
    rst_sync_n <= rst_meta_n;
  end

endmodule
