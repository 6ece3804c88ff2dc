module tlsu_part (clk_core,
    scan_en,
    cmd_valid,
    done_valid);
  input clk_core;
  input scan_en;
  input cmd_valid;
  output done_valid;

  wire held_n;
  wire next;

  INVx9_ASAP7_75t_R _1_ (.A(held_n),
    .Y(next));
  SDFHx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk_core),
    .D(cmd_valid),
    .SE(scan_en),
    .SI(next),
    .QN(held_n));
  BUFx2_ASAP7_75t_R _2_ (.A(next),
    .Y(done_valid));
endmodule
