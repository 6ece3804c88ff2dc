module tlsu (clk_core,
    rst_core_n,
    pclk,
    apb_presetn,
    scan_en,
    scan_in,
    scan_out);
  input clk_core;
  input rst_core_n;
  input pclk;
  input apb_presetn;
  input scan_en;
  input [40:0] scan_in;
  output [40:0] scan_out;

  wire enable;
  wire core_gated;
  wire [15:0] north;
  wire [31:0] part_out;
  wire in32;
  wire q32_0;
  wire q32_1;
  wire q32_2;
  wire q32_3;
  wire gated32;
  wire in33;
  wire q33_0;
  wire q33_1;
  wire gated33;
  wire in34;
  wire q34_0;
  wire q34_1;
  wire q34_2;
  wire gated34;
  wire in35;
  wire q35_0;
  wire q35_1;
  wire q35_2;
  wire q35_3;
  wire gated35;
  wire in36;
  wire q36_0;
  wire q36_1;
  wire gated36;
  wire in37;
  wire q37_0;
  wire q37_1;
  wire q37_2;
  wire gated37;
  wire in38;
  wire q38_0;
  wire q38_1;
  wire q38_2;
  wire q38_3;
  wire gated38;
  wire in39;
  wire q39_0;
  wire q39_1;
  wire gated39;
  wire in40;
  wire q40_0;
  wire q40_1;
  wire q40_2;
  wire gated40;

  BUFx4_ASAP7_75t_R scan_en_tree0 (.A(scan_en),
    .Y(enable));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core),
    .ENA(1'b0),
    .SE(enable),
    .GCLK(core_gated));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[0]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[0]),
    .QN(north[0]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[1]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[1]),
    .QN(north[1]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[2]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[2]),
    .QN(north[2]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[3]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[3]),
    .QN(north[3]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[4]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[4]),
    .QN(north[4]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[5]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[5]),
    .QN(north[5]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[6]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[6]),
    .QN(north[6]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[7]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[7]),
    .QN(north[7]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[8]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[8]),
    .QN(north[8]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[9]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[9]),
    .QN(north[9]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[10]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[10]),
    .QN(north[10]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[11]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[11]),
    .QN(north[11]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[12]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[12]),
    .QN(north[12]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[13]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[13]),
    .QN(north[13]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[14]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[14]),
    .QN(north[14]));
  DFFHQNx1_ASAP7_75t_R \north_scan_in[15]$_DFF_P_  (.CLK(clk_core),
    .D(scan_in[15]),
    .QN(north[15]));
  tlsu_part u_part0 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(north[3:0]),
    .scan_out(part_out[3:0]));
  tlsu_part u_part1 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(north[7:4]),
    .scan_out(part_out[7:4]));
  tlsu_part u_part2 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(north[11:8]),
    .scan_out(part_out[11:8]));
  tlsu_part u_part3 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(north[15:12]),
    .scan_out(part_out[15:12]));
  tlsu_part u_part4 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(scan_in[19:16]),
    .scan_out(part_out[19:16]));
  tlsu_part u_part5 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(scan_in[23:20]),
    .scan_out(part_out[23:20]));
  tlsu_part u_part6 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(scan_in[27:24]),
    .scan_out(part_out[27:24]));
  tlsu_part u_part7 (.clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(enable),
    .scan_in(scan_in[31:28]),
    .scan_out(part_out[31:28]));
  AND2x2_ASAP7_75t_R scan_out0_gate (.A(part_out[0]),
    .B(enable),
    .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R scan_out1_gate (.A(part_out[1]),
    .B(enable),
    .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R scan_out2_gate (.A(part_out[2]),
    .B(enable),
    .Y(scan_out[2]));
  AND2x2_ASAP7_75t_R scan_out3_gate (.A(part_out[3]),
    .B(enable),
    .Y(scan_out[3]));
  AND2x2_ASAP7_75t_R scan_out4_gate (.A(part_out[4]),
    .B(enable),
    .Y(scan_out[4]));
  AND2x2_ASAP7_75t_R scan_out5_gate (.A(part_out[5]),
    .B(enable),
    .Y(scan_out[5]));
  AND2x2_ASAP7_75t_R scan_out6_gate (.A(part_out[6]),
    .B(enable),
    .Y(scan_out[6]));
  AND2x2_ASAP7_75t_R scan_out7_gate (.A(part_out[7]),
    .B(enable),
    .Y(scan_out[7]));
  AND2x2_ASAP7_75t_R scan_out8_gate (.A(part_out[8]),
    .B(enable),
    .Y(scan_out[8]));
  AND2x2_ASAP7_75t_R scan_out9_gate (.A(part_out[9]),
    .B(enable),
    .Y(scan_out[9]));
  AND2x2_ASAP7_75t_R scan_out10_gate (.A(part_out[10]),
    .B(enable),
    .Y(scan_out[10]));
  AND2x2_ASAP7_75t_R scan_out11_gate (.A(part_out[11]),
    .B(enable),
    .Y(scan_out[11]));
  AND2x2_ASAP7_75t_R scan_out12_gate (.A(part_out[12]),
    .B(enable),
    .Y(scan_out[12]));
  AND2x2_ASAP7_75t_R scan_out13_gate (.A(part_out[13]),
    .B(enable),
    .Y(scan_out[13]));
  AND2x2_ASAP7_75t_R scan_out14_gate (.A(part_out[14]),
    .B(enable),
    .Y(scan_out[14]));
  AND2x2_ASAP7_75t_R scan_out15_gate (.A(part_out[15]),
    .B(enable),
    .Y(scan_out[15]));
  AND2x2_ASAP7_75t_R scan_out16_gate (.A(part_out[16]),
    .B(enable),
    .Y(scan_out[16]));
  AND2x2_ASAP7_75t_R scan_out17_gate (.A(part_out[17]),
    .B(enable),
    .Y(scan_out[17]));
  AND2x2_ASAP7_75t_R scan_out18_gate (.A(part_out[18]),
    .B(enable),
    .Y(scan_out[18]));
  AND2x2_ASAP7_75t_R scan_out19_gate (.A(part_out[19]),
    .B(enable),
    .Y(scan_out[19]));
  AND2x2_ASAP7_75t_R scan_out20_gate (.A(part_out[20]),
    .B(enable),
    .Y(scan_out[20]));
  AND2x2_ASAP7_75t_R scan_out21_gate (.A(part_out[21]),
    .B(enable),
    .Y(scan_out[21]));
  AND2x2_ASAP7_75t_R scan_out22_gate (.A(part_out[22]),
    .B(enable),
    .Y(scan_out[22]));
  AND2x2_ASAP7_75t_R scan_out23_gate (.A(part_out[23]),
    .B(enable),
    .Y(scan_out[23]));
  AND2x2_ASAP7_75t_R scan_out24_gate (.A(part_out[24]),
    .B(enable),
    .Y(scan_out[24]));
  AND2x2_ASAP7_75t_R scan_out25_gate (.A(part_out[25]),
    .B(enable),
    .Y(scan_out[25]));
  AND2x2_ASAP7_75t_R scan_out26_gate (.A(part_out[26]),
    .B(enable),
    .Y(scan_out[26]));
  AND2x2_ASAP7_75t_R scan_out27_gate (.A(part_out[27]),
    .B(enable),
    .Y(scan_out[27]));
  AND2x2_ASAP7_75t_R scan_out28_gate (.A(part_out[28]),
    .B(enable),
    .Y(scan_out[28]));
  AND2x2_ASAP7_75t_R scan_out29_gate (.A(part_out[29]),
    .B(enable),
    .Y(scan_out[29]));
  AND2x2_ASAP7_75t_R scan_out30_gate (.A(part_out[30]),
    .B(enable),
    .Y(scan_out[30]));
  AND2x2_ASAP7_75t_R scan_out31_gate (.A(part_out[31]),
    .B(enable),
    .Y(scan_out[31]));
  BUFx2_ASAP7_75t_R scan_in32_buffer (.A(scan_in[32]),
    .Y(in32));
  SDFHx1_ASAP7_75t_R \chain32_0$_DFF_P_  (.CLK(clk_core),
    .D(in32),
    .SE(enable),
    .SI(in32),
    .QN(q32_0));
  SDFHx1_ASAP7_75t_R \chain32_1$_DFF_P_  (.CLK(clk_core),
    .D(q32_0),
    .SE(enable),
    .SI(q32_0),
    .QN(q32_1));
  SDFHx1_ASAP7_75t_R \chain32_2$_DFF_P_  (.CLK(clk_core),
    .D(q32_1),
    .SE(enable),
    .SI(q32_1),
    .QN(q32_2));
  SDFHx1_ASAP7_75t_R \chain32_3$_DFF_P_  (.CLK(clk_core),
    .D(q32_2),
    .SE(enable),
    .SI(q32_2),
    .QN(q32_3));
  AND2x2_ASAP7_75t_R scan_out32_gate (.A(q32_3),
    .B(enable),
    .Y(gated32));
  BUFx2_ASAP7_75t_R scan_out32_buffer (.A(gated32),
    .Y(scan_out[32]));
  BUFx2_ASAP7_75t_R scan_in33_buffer (.A(scan_in[33]),
    .Y(in33));
  SDFHx1_ASAP7_75t_R \chain33_0$_DFF_P_  (.CLK(core_gated),
    .D(in33),
    .SE(enable),
    .SI(in33),
    .QN(q33_0));
  SDFHx1_ASAP7_75t_R \chain33_1$_DFF_P_  (.CLK(core_gated),
    .D(q33_0),
    .SE(enable),
    .SI(q33_0),
    .QN(q33_1));
  AND2x2_ASAP7_75t_R scan_out33_gate (.A(q33_1),
    .B(enable),
    .Y(gated33));
  BUFx2_ASAP7_75t_R scan_out33_buffer (.A(gated33),
    .Y(scan_out[33]));
  BUFx2_ASAP7_75t_R scan_in34_buffer (.A(scan_in[34]),
    .Y(in34));
  SDFHx1_ASAP7_75t_R \chain34_0$_DFF_P_  (.CLK(clk_core),
    .D(in34),
    .SE(enable),
    .SI(in34),
    .QN(q34_0));
  SDFHx1_ASAP7_75t_R \chain34_1$_DFF_P_  (.CLK(clk_core),
    .D(q34_0),
    .SE(enable),
    .SI(q34_0),
    .QN(q34_1));
  SDFHx1_ASAP7_75t_R \chain34_2$_DFF_P_  (.CLK(clk_core),
    .D(q34_1),
    .SE(enable),
    .SI(q34_1),
    .QN(q34_2));
  AND2x2_ASAP7_75t_R scan_out34_gate (.A(q34_2),
    .B(enable),
    .Y(gated34));
  BUFx2_ASAP7_75t_R scan_out34_buffer (.A(gated34),
    .Y(scan_out[34]));
  BUFx2_ASAP7_75t_R scan_in35_buffer (.A(scan_in[35]),
    .Y(in35));
  SDFHx1_ASAP7_75t_R \chain35_0$_DFF_P_  (.CLK(core_gated),
    .D(in35),
    .SE(enable),
    .SI(in35),
    .QN(q35_0));
  SDFHx1_ASAP7_75t_R \chain35_1$_DFF_P_  (.CLK(core_gated),
    .D(q35_0),
    .SE(enable),
    .SI(q35_0),
    .QN(q35_1));
  SDFHx1_ASAP7_75t_R \chain35_2$_DFF_P_  (.CLK(core_gated),
    .D(q35_1),
    .SE(enable),
    .SI(q35_1),
    .QN(q35_2));
  SDFHx1_ASAP7_75t_R \chain35_3$_DFF_P_  (.CLK(core_gated),
    .D(q35_2),
    .SE(enable),
    .SI(q35_2),
    .QN(q35_3));
  AND2x2_ASAP7_75t_R scan_out35_gate (.A(q35_3),
    .B(enable),
    .Y(gated35));
  BUFx2_ASAP7_75t_R scan_out35_buffer (.A(gated35),
    .Y(scan_out[35]));
  BUFx2_ASAP7_75t_R scan_in36_buffer (.A(scan_in[36]),
    .Y(in36));
  SDFHx1_ASAP7_75t_R \chain36_0$_DFF_P_  (.CLK(clk_core),
    .D(in36),
    .SE(enable),
    .SI(in36),
    .QN(q36_0));
  SDFHx1_ASAP7_75t_R \chain36_1$_DFF_P_  (.CLK(clk_core),
    .D(q36_0),
    .SE(enable),
    .SI(q36_0),
    .QN(q36_1));
  AND2x2_ASAP7_75t_R scan_out36_gate (.A(q36_1),
    .B(enable),
    .Y(gated36));
  BUFx2_ASAP7_75t_R scan_out36_buffer (.A(gated36),
    .Y(scan_out[36]));
  BUFx2_ASAP7_75t_R scan_in37_buffer (.A(scan_in[37]),
    .Y(in37));
  SDFHx1_ASAP7_75t_R \chain37_0$_DFF_P_  (.CLK(core_gated),
    .D(in37),
    .SE(enable),
    .SI(in37),
    .QN(q37_0));
  SDFHx1_ASAP7_75t_R \chain37_1$_DFF_P_  (.CLK(core_gated),
    .D(q37_0),
    .SE(enable),
    .SI(q37_0),
    .QN(q37_1));
  SDFHx1_ASAP7_75t_R \chain37_2$_DFF_P_  (.CLK(core_gated),
    .D(q37_1),
    .SE(enable),
    .SI(q37_1),
    .QN(q37_2));
  AND2x2_ASAP7_75t_R scan_out37_gate (.A(q37_2),
    .B(enable),
    .Y(gated37));
  BUFx2_ASAP7_75t_R scan_out37_buffer (.A(gated37),
    .Y(scan_out[37]));
  BUFx2_ASAP7_75t_R scan_in38_buffer (.A(scan_in[38]),
    .Y(in38));
  SDFHx1_ASAP7_75t_R \chain38_0$_DFF_P_  (.CLK(clk_core),
    .D(in38),
    .SE(enable),
    .SI(in38),
    .QN(q38_0));
  SDFHx1_ASAP7_75t_R \chain38_1$_DFF_P_  (.CLK(clk_core),
    .D(q38_0),
    .SE(enable),
    .SI(q38_0),
    .QN(q38_1));
  SDFHx1_ASAP7_75t_R \chain38_2$_DFF_P_  (.CLK(clk_core),
    .D(q38_1),
    .SE(enable),
    .SI(q38_1),
    .QN(q38_2));
  SDFHx1_ASAP7_75t_R \chain38_3$_DFF_P_  (.CLK(clk_core),
    .D(q38_2),
    .SE(enable),
    .SI(q38_2),
    .QN(q38_3));
  AND2x2_ASAP7_75t_R scan_out38_gate (.A(q38_3),
    .B(enable),
    .Y(gated38));
  BUFx2_ASAP7_75t_R scan_out38_buffer (.A(gated38),
    .Y(scan_out[38]));
  BUFx2_ASAP7_75t_R scan_in39_buffer (.A(scan_in[39]),
    .Y(in39));
  SDFHx1_ASAP7_75t_R \chain39_0$_DFF_P_  (.CLK(core_gated),
    .D(in39),
    .SE(enable),
    .SI(in39),
    .QN(q39_0));
  SDFHx1_ASAP7_75t_R \chain39_1$_DFF_P_  (.CLK(core_gated),
    .D(q39_0),
    .SE(enable),
    .SI(q39_0),
    .QN(q39_1));
  AND2x2_ASAP7_75t_R scan_out39_gate (.A(q39_1),
    .B(enable),
    .Y(gated39));
  BUFx2_ASAP7_75t_R scan_out39_buffer (.A(gated39),
    .Y(scan_out[39]));
  BUFx2_ASAP7_75t_R scan_in40_buffer (.A(scan_in[40]),
    .Y(in40));
  SDFHx1_ASAP7_75t_R \chain40_0$_DFF_P_  (.CLK(pclk),
    .D(in40),
    .SE(enable),
    .SI(in40),
    .QN(q40_0));
  SDFHx1_ASAP7_75t_R \chain40_1$_DFF_P_  (.CLK(pclk),
    .D(q40_0),
    .SE(enable),
    .SI(q40_0),
    .QN(q40_1));
  SDFHx1_ASAP7_75t_R \chain40_2$_DFF_P_  (.CLK(pclk),
    .D(q40_1),
    .SE(enable),
    .SI(q40_1),
    .QN(q40_2));
  AND2x2_ASAP7_75t_R scan_out40_gate (.A(q40_2),
    .B(enable),
    .Y(gated40));
  BUFx2_ASAP7_75t_R scan_out40_buffer (.A(gated40),
    .Y(scan_out[40]));
endmodule
