module tlsu_part (clk_core,
    rst_core_n,
    scan_en,
    done_valid,
    scan_in,
    scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  output done_valid;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire clock_left;
  wire clock_gated;
  wire enable_buffered;
  wire in0;
  wire in1_n;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;
  wire b1_n;
  wire b2;
  wire b3;
  wire c0;
  wire c1;
  wire d0;
  wire d1;
  wire d2;
  wire d3;
  wire d4;
  wire held;

  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk_core),
    .Y(clock_left));
  BUFx2_ASAP7_75t_R scan_en_tree0 (.A(scan_en),
    .Y(enable_buffered));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clock_left),
    .ENA(1'b0),
    .SE(enable_buffered),
    .GCLK(clock_gated));
  BUFx2_ASAP7_75t_R scan_in0_buffer (.A(scan_in[0]),
    .Y(in0));
  SDFHx1_ASAP7_75t_R \a_first$_DFF_P_  (.CLK(clk_core),
    .D(rst_core_n),
    .SE(scan_en),
    .SI(in0),
    .QN(a0));
  SDFHx1_ASAP7_75t_R \a_second$_DFF_P_  (.CLK(clock_left),
    .D(a0),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
  SDFHx2_ASAP7_75t_R \a_third$_DFF_P_  (.CLK(clock_gated),
    .D(a1),
    .SE(enable_buffered),
    .SI(a1),
    .QN(a2));
  BUFx2_ASAP7_75t_R scan_out0_buffer (.A(a2),
    .Y(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R \in1_stage$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[1]),
    .QN(in1_n));
  SDFHx1_ASAP7_75t_R \b_first$_DFF_P_  (.CLK(clock_left),
    .D(held),
    .SE(scan_en),
    .SI(in1_n),
    .QN(b0));
  SDFHx1_ASAP7_75t_R \b_second$_DFF_P_  (.CLK(clk_core),
    .D(b0),
    .SE(scan_en),
    .SI(b0),
    .QN(b1));
  INVx1_ASAP7_75t_R hold_inverter (.A(b1),
    .Y(b1_n));
  SDFHx1_ASAP7_75t_R \b_third$_DFF_P_  (.CLK(clock_gated),
    .D(b1),
    .SE(scan_en),
    .SI(b1_n),
    .QN(b2));
  SDFHx1_ASAP7_75t_R \b_fourth$_DFF_P_  (.CLK(clk_core),
    .D(b2),
    .SE(scan_en),
    .SI(b2),
    .QN(b3));
  BUFx2_ASAP7_75t_R scan_out1_buffer (.A(b3),
    .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R \c_first$_DFF_P_  (.CLK(clock_gated),
    .D(d4),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(c0));
  SDFHx1_ASAP7_75t_R \c_second$_DFF_P_  (.CLK(clock_left),
    .D(c0),
    .SE(scan_en),
    .SI(c0),
    .QN(c1));
  AND2x2_ASAP7_75t_R scan_out2_gate (.A(c1),
    .B(enable_buffered),
    .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R \d_first$_DFF_P_  (.CLK(clk_core),
    .D(c1),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(d0));
  SDFHx1_ASAP7_75t_R \d_second$_DFF_P_  (.CLK(clock_left),
    .D(d0),
    .SE(scan_en),
    .SI(d0),
    .QN(d1));
  SDFHx1_ASAP7_75t_R \d_third$_DFF_P_  (.CLK(clock_gated),
    .D(d1),
    .SE(scan_en),
    .SI(d1),
    .QN(d2));
  SDFHx1_ASAP7_75t_R \d_fourth$_DFF_P_  (.CLK(clk_core),
    .D(d2),
    .SE(scan_en),
    .SI(d2),
    .QN(d3));
  SDFHx1_ASAP7_75t_R \d_fifth$_DFF_P_  (.CLK(clock_left),
    .D(d3),
    .SE(scan_en),
    .SI(d3),
    .QN(d4));
  AND2x2_ASAP7_75t_R _1_ (.A(d4),
    .B(a0),
    .Y(held));
  BUFx2_ASAP7_75t_R output_buffer (.A(held),
    .Y(done_valid));
  assign scan_out[3] = d4;
endmodule
