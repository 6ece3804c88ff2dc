module tlsu_part (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_SL _101_ (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R _102_ (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R \held_value$_DFF_P_  (.CLK(clk), .D(n2), .SE(1'b0), .SI(1'b0), .QN(y));
  BUFx2_ASAP7_75t_L _103_ (.A(clk), .Y());
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
