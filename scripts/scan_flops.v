`timescale 1ns/10ps

// Each flop's output is delayed by 10 ps. Without it, a flop at the end of a deeper branch of the
// zero-delay clock tree takes its neighbour's new value.
module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx2_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx3_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx4_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module DFFHQNx1_delayed (output QN, input D, input CLK);
  wire state;
  DFFHQNx1_ASAP7_75t_R flop (.QN(state), .D(D), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module DFFHQNx2_delayed (output QN, input D, input CLK);
  wire state;
  DFFHQNx2_ASAP7_75t_R flop (.QN(state), .D(D), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module DFFHQNx3_delayed (output QN, input D, input CLK);
  wire state;
  DFFHQNx3_ASAP7_75t_R flop (.QN(state), .D(D), .CLK(CLK));
  assign #0.01 QN = state;
endmodule
