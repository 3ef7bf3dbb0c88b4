module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The proofs cover the datapath alone, so the gate is modelled as always
  // open. The gating itself is exercised by the simulations.
  assign GCLK = CLK;

endmodule
