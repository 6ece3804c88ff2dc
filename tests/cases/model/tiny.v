module tiny (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire d_buffered;
  wire q_n;

  BUFx2_ASAP7_75t_R in_buf (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_core), .D(d_buffered), .QN(q_n));
  BUFx2_ASAP7_75t_R out_buf (.A(q_n), .Y(q));
endmodule
