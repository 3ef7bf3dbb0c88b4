module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // the enable latch and the gate, which formalff -declockgate turns into clock enables
  logic enable;

  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
