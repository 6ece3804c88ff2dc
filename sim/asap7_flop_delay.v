// in Verilator the kit's flop models switch in the same time step as their clock, so
// a flop on a deeper branch of the zero-delay clock tree takes its neighbour's new
// value and a chain loses bits. each flop of a simulated netlist is swapped for its
// wrapper here, which delays the output by 1 ps
`timescale 1ps/1ps

module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire early;
  SDFHx1_ASAP7_75t_R u_cell (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = early;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire early;
  SDFHx2_ASAP7_75t_R u_cell (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = early;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire early;
  SDFHx3_ASAP7_75t_R u_cell (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = early;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire early;
  SDFHx4_ASAP7_75t_R u_cell (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = early;
endmodule

module DFFHQNx1_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire early;
  DFFHQNx1_ASAP7_75t_R u_cell (.QN(early), .D(D), .CLK(CLK));
  assign #1 QN = early;
endmodule

module DFFHQNx2_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire early;
  DFFHQNx2_ASAP7_75t_R u_cell (.QN(early), .D(D), .CLK(CLK));
  assign #1 QN = early;
endmodule

module DFFHQNx3_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire early;
  DFFHQNx3_ASAP7_75t_R u_cell (.QN(early), .D(D), .CLK(CLK));
  assign #1 QN = early;
endmodule
