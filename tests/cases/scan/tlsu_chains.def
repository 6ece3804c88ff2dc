VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 123 ;
    - chain32_0 SDFHx1_ASAP7_75t_R ;
    - chain32_1 SDFHx1_ASAP7_75t_R ;
    - chain32_2 SDFHx1_ASAP7_75t_R ;
    - chain32_3 SDFHx1_ASAP7_75t_R ;
    - chain33_0 SDFHx1_ASAP7_75t_R ;
    - chain33_1 SDFHx1_ASAP7_75t_R ;
    - chain34_0 SDFHx1_ASAP7_75t_R ;
    - chain34_1 SDFHx1_ASAP7_75t_R ;
    - chain34_2 SDFHx1_ASAP7_75t_R ;
    - chain35_0 SDFHx1_ASAP7_75t_R ;
    - chain35_1 SDFHx1_ASAP7_75t_R ;
    - chain35_2 SDFHx1_ASAP7_75t_R ;
    - chain35_3 SDFHx1_ASAP7_75t_R ;
    - chain36_0 SDFHx1_ASAP7_75t_R ;
    - chain36_1 SDFHx1_ASAP7_75t_R ;
    - chain37_0 SDFHx1_ASAP7_75t_R ;
    - chain37_1 SDFHx1_ASAP7_75t_R ;
    - chain37_2 SDFHx1_ASAP7_75t_R ;
    - chain38_0 SDFHx1_ASAP7_75t_R ;
    - chain38_2 SDFHx1_ASAP7_75t_R ;
    - chain38_3 SDFHx1_ASAP7_75t_R ;
    - chain39_0 SDFHx1_ASAP7_75t_R ;
    - chain39_1 SDFHx1_ASAP7_75t_R ;
    - chain40_0 SDFHx1_ASAP7_75t_R ;
    - chain40_1 SDFHx1_ASAP7_75t_R ;
    - chain40_2 SDFHx1_ASAP7_75t_R ;
    - pass0_buffer BUFx2_ASAP7_75t_R ;
    - pass0_gate AND2x2_ASAP7_75t_R ;
    - pass10_buffer BUFx2_ASAP7_75t_R ;
    - pass10_gate AND2x2_ASAP7_75t_R ;
    - pass11_buffer BUFx2_ASAP7_75t_R ;
    - pass11_gate AND2x2_ASAP7_75t_R ;
    - pass12_buffer BUFx2_ASAP7_75t_R ;
    - pass12_gate AND2x2_ASAP7_75t_R ;
    - pass13_buffer BUFx2_ASAP7_75t_R ;
    - pass13_gate AND2x2_ASAP7_75t_R ;
    - pass14_buffer BUFx2_ASAP7_75t_R ;
    - pass14_gate AND2x2_ASAP7_75t_R ;
    - pass15_buffer BUFx2_ASAP7_75t_R ;
    - pass15_gate AND2x2_ASAP7_75t_R ;
    - pass16_buffer BUFx2_ASAP7_75t_R ;
    - pass16_gate AND2x2_ASAP7_75t_R ;
    - pass17_buffer BUFx2_ASAP7_75t_R ;
    - pass17_gate AND2x2_ASAP7_75t_R ;
    - pass18_buffer BUFx2_ASAP7_75t_R ;
    - pass18_gate AND2x2_ASAP7_75t_R ;
    - pass19_buffer BUFx2_ASAP7_75t_R ;
    - pass19_gate AND2x2_ASAP7_75t_R ;
    - pass1_buffer BUFx2_ASAP7_75t_R ;
    - pass1_gate AND2x2_ASAP7_75t_R ;
    - pass20_buffer BUFx2_ASAP7_75t_R ;
    - pass20_gate AND2x2_ASAP7_75t_R ;
    - pass21_buffer BUFx2_ASAP7_75t_R ;
    - pass21_gate AND2x2_ASAP7_75t_R ;
    - pass22_buffer BUFx2_ASAP7_75t_R ;
    - pass22_gate AND2x2_ASAP7_75t_R ;
    - pass23_buffer BUFx2_ASAP7_75t_R ;
    - pass23_gate AND2x2_ASAP7_75t_R ;
    - pass24_buffer BUFx2_ASAP7_75t_R ;
    - pass24_gate AND2x2_ASAP7_75t_R ;
    - pass25_buffer BUFx2_ASAP7_75t_R ;
    - pass25_gate AND2x2_ASAP7_75t_R ;
    - pass26_buffer BUFx2_ASAP7_75t_R ;
    - pass26_gate AND2x2_ASAP7_75t_R ;
    - pass27_buffer BUFx2_ASAP7_75t_R ;
    - pass27_gate AND2x2_ASAP7_75t_R ;
    - pass28_buffer BUFx2_ASAP7_75t_R ;
    - pass28_gate AND2x2_ASAP7_75t_R ;
    - pass29_buffer BUFx2_ASAP7_75t_R ;
    - pass29_gate AND2x2_ASAP7_75t_R ;
    - pass2_buffer BUFx2_ASAP7_75t_R ;
    - pass2_gate AND2x2_ASAP7_75t_R ;
    - pass30_buffer BUFx2_ASAP7_75t_R ;
    - pass30_gate AND2x2_ASAP7_75t_R ;
    - pass31_buffer BUFx2_ASAP7_75t_R ;
    - pass31_gate AND2x2_ASAP7_75t_R ;
    - pass3_buffer BUFx2_ASAP7_75t_R ;
    - pass3_gate AND2x2_ASAP7_75t_R ;
    - pass4_buffer BUFx2_ASAP7_75t_R ;
    - pass4_gate AND2x2_ASAP7_75t_R ;
    - pass5_buffer BUFx2_ASAP7_75t_R ;
    - pass5_gate AND2x2_ASAP7_75t_R ;
    - pass6_buffer BUFx2_ASAP7_75t_R ;
    - pass6_gate AND2x2_ASAP7_75t_R ;
    - pass7_buffer BUFx2_ASAP7_75t_R ;
    - pass7_gate AND2x2_ASAP7_75t_R ;
    - pass8_buffer BUFx2_ASAP7_75t_R ;
    - pass8_gate AND2x2_ASAP7_75t_R ;
    - pass9_buffer BUFx2_ASAP7_75t_R ;
    - pass9_gate AND2x2_ASAP7_75t_R ;
    - scan_en_tree0 BUFx4_ASAP7_75t_R ;
    - scan_en_tree1 BUFx4_ASAP7_75t_R ;
    - scan_en_tree2 BUFx4_ASAP7_75t_R ;
    - scan_en_tree3 BUFx4_ASAP7_75t_R ;
    - scan_in32_buffer BUFx2_ASAP7_75t_R ;
    - scan_in33_buffer BUFx2_ASAP7_75t_R ;
    - scan_in34_buffer BUFx2_ASAP7_75t_R ;
    - scan_in35_buffer BUFx2_ASAP7_75t_R ;
    - scan_in36_buffer BUFx2_ASAP7_75t_R ;
    - scan_in37_buffer BUFx2_ASAP7_75t_R ;
    - scan_in38_buffer BUFx2_ASAP7_75t_R ;
    - scan_in39_buffer BUFx2_ASAP7_75t_R ;
    - scan_in40_buffer BUFx2_ASAP7_75t_R ;
    - scan_out32_buffer BUFx2_ASAP7_75t_R ;
    - scan_out32_gate AND2x2_ASAP7_75t_R ;
    - scan_out33_buffer BUFx2_ASAP7_75t_R ;
    - scan_out33_gate AND2x2_ASAP7_75t_R ;
    - scan_out34_buffer BUFx2_ASAP7_75t_R ;
    - scan_out34_gate AND2x2_ASAP7_75t_R ;
    - scan_out35_buffer BUFx2_ASAP7_75t_R ;
    - scan_out35_gate AND2x2_ASAP7_75t_R ;
    - scan_out36_buffer BUFx2_ASAP7_75t_R ;
    - scan_out36_gate AND2x2_ASAP7_75t_R ;
    - scan_out37_buffer BUFx2_ASAP7_75t_R ;
    - scan_out37_gate AND2x2_ASAP7_75t_R ;
    - scan_out38_buffer BUFx2_ASAP7_75t_R ;
    - scan_out38_gate AND2x2_ASAP7_75t_R ;
    - scan_out39_buffer BUFx2_ASAP7_75t_R ;
    - scan_out39_gate AND2x2_ASAP7_75t_R ;
    - scan_out40_buffer BUFx2_ASAP7_75t_R ;
    - scan_out40_gate AND2x2_ASAP7_75t_R ;
    - u_apb.u_toggle.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_R ;
    - u_gate ICGx1_ASAP7_75t_R ;
END COMPONENTS
PINS 85 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 168 ;
    - clk_core ( PIN clk_core ) ( u_gate CLK ) ( u_apb.u_toggle.first_stage$_DFF_P_ CLK ) ( chain38_3 CLK ) ( chain38_2 CLK ) ( chain38_0 CLK ) ( chain36_1 CLK )
      ( chain36_0 CLK ) ( chain34_2 CLK ) ( chain34_1 CLK ) ( chain34_0 CLK ) ( chain32_3 CLK ) ( chain32_2 CLK ) ( chain32_1 CLK ) ( chain32_0 CLK ) + USE SIGNAL ;
    - core_gated ( u_gate GCLK ) ( chain39_1 CLK ) ( chain39_0 CLK ) ( chain37_2 CLK ) ( chain37_1 CLK ) ( chain37_0 CLK ) ( chain35_3 CLK )
      ( chain35_2 CLK ) ( chain35_1 CLK ) ( chain35_0 CLK ) ( chain33_1 CLK ) ( chain33_0 CLK ) + USE SIGNAL ;
    - enable ( scan_en_tree3 A ) ( scan_en_tree2 A ) ( scan_en_tree1 A ) ( scan_en_tree0 Y ) + USE SIGNAL ;
    - enable_flops ( u_gate SE ) ( u_apb.u_toggle.first_stage$_DFF_P_ SE ) ( scan_en_tree2 Y ) ( chain40_2 SE ) ( chain40_1 SE ) ( chain40_0 SE ) ( chain39_1 SE )
      ( chain39_0 SE ) ( chain38_3 SE ) ( chain38_2 SE ) ( chain38_0 SE ) ( chain37_2 SE ) ( chain37_1 SE ) ( chain37_0 SE ) ( chain36_1 SE )
      ( chain36_0 SE ) ( chain35_3 SE ) ( chain35_2 SE ) ( chain35_1 SE ) ( chain35_0 SE ) ( chain34_2 SE ) ( chain34_1 SE ) ( chain34_0 SE )
      ( chain33_1 SE ) ( chain33_0 SE ) ( chain32_3 SE ) ( chain32_2 SE ) ( chain32_1 SE ) ( chain32_0 SE ) + USE SIGNAL ;
    - enable_gates ( scan_out40_gate B ) ( scan_out39_gate B ) ( scan_out38_gate B ) ( scan_out37_gate B ) ( scan_out36_gate B ) ( scan_out35_gate B ) ( scan_out34_gate B )
      ( scan_out33_gate B ) ( scan_out32_gate B ) ( scan_en_tree3 Y ) + USE SIGNAL ;
    - enable_pass ( scan_en_tree1 Y ) ( pass9_gate B ) ( pass8_gate B ) ( pass7_gate B ) ( pass6_gate B ) ( pass5_gate B ) ( pass4_gate B )
      ( pass3_gate B ) ( pass31_gate B ) ( pass30_gate B ) ( pass2_gate B ) ( pass29_gate B ) ( pass28_gate B ) ( pass27_gate B ) ( pass26_gate B )
      ( pass25_gate B ) ( pass24_gate B ) ( pass23_gate B ) ( pass22_gate B ) ( pass21_gate B ) ( pass20_gate B ) ( pass1_gate B ) ( pass19_gate B )
      ( pass18_gate B ) ( pass17_gate B ) ( pass16_gate B ) ( pass15_gate B ) ( pass14_gate B ) ( pass13_gate B ) ( pass12_gate B ) ( pass11_gate B )
      ( pass10_gate B ) ( pass0_gate B ) + USE SIGNAL ;
    - gated32 ( scan_out32_gate Y ) ( scan_out32_buffer A ) + USE SIGNAL ;
    - gated33 ( scan_out33_gate Y ) ( scan_out33_buffer A ) + USE SIGNAL ;
    - gated34 ( scan_out34_gate Y ) ( scan_out34_buffer A ) + USE SIGNAL ;
    - gated35 ( scan_out35_gate Y ) ( scan_out35_buffer A ) + USE SIGNAL ;
    - gated36 ( scan_out36_gate Y ) ( scan_out36_buffer A ) + USE SIGNAL ;
    - gated37 ( scan_out37_gate Y ) ( scan_out37_buffer A ) + USE SIGNAL ;
    - gated38 ( scan_out38_gate Y ) ( scan_out38_buffer A ) + USE SIGNAL ;
    - gated39 ( scan_out39_gate Y ) ( scan_out39_buffer A ) + USE SIGNAL ;
    - gated40 ( scan_out40_gate Y ) ( scan_out40_buffer A ) + USE SIGNAL ;
    - in32 ( scan_in32_buffer Y ) ( chain32_0 SI ) ( chain32_0 D ) + USE SIGNAL ;
    - in33 ( scan_in33_buffer Y ) ( chain33_0 SI ) ( chain33_0 D ) + USE SIGNAL ;
    - in34 ( scan_in34_buffer Y ) ( chain34_0 SI ) ( chain34_0 D ) + USE SIGNAL ;
    - in35 ( scan_in35_buffer Y ) ( chain35_0 SI ) ( chain35_0 D ) + USE SIGNAL ;
    - in36 ( scan_in36_buffer Y ) ( chain36_0 SI ) ( chain36_0 D ) + USE SIGNAL ;
    - in37 ( scan_in37_buffer Y ) ( chain37_0 SI ) ( chain37_0 D ) + USE SIGNAL ;
    - in38 ( scan_in38_buffer Y ) ( chain38_0 SI ) ( chain38_0 D ) + USE SIGNAL ;
    - in39 ( scan_in39_buffer Y ) ( chain39_0 SI ) ( chain39_0 D ) + USE SIGNAL ;
    - in40 ( scan_in40_buffer Y ) ( chain40_0 SI ) ( chain40_0 D ) + USE SIGNAL ;
    - pass0 ( pass0_gate A ) ( pass0_buffer Y ) + USE SIGNAL ;
    - pass1 ( pass1_gate A ) ( pass1_buffer Y ) + USE SIGNAL ;
    - pass10 ( pass10_gate A ) ( pass10_buffer Y ) + USE SIGNAL ;
    - pass11 ( pass11_gate A ) ( pass11_buffer Y ) + USE SIGNAL ;
    - pass12 ( pass12_gate A ) ( pass12_buffer Y ) + USE SIGNAL ;
    - pass13 ( pass13_gate A ) ( pass13_buffer Y ) + USE SIGNAL ;
    - pass14 ( pass14_gate A ) ( pass14_buffer Y ) + USE SIGNAL ;
    - pass15 ( pass15_gate A ) ( pass15_buffer Y ) + USE SIGNAL ;
    - pass16 ( pass16_gate A ) ( pass16_buffer Y ) + USE SIGNAL ;
    - pass17 ( pass17_gate A ) ( pass17_buffer Y ) + USE SIGNAL ;
    - pass18 ( pass18_gate A ) ( pass18_buffer Y ) + USE SIGNAL ;
    - pass19 ( pass19_gate A ) ( pass19_buffer Y ) + USE SIGNAL ;
    - pass2 ( pass2_gate A ) ( pass2_buffer Y ) + USE SIGNAL ;
    - pass20 ( pass20_gate A ) ( pass20_buffer Y ) + USE SIGNAL ;
    - pass21 ( pass21_gate A ) ( pass21_buffer Y ) + USE SIGNAL ;
    - pass22 ( pass22_gate A ) ( pass22_buffer Y ) + USE SIGNAL ;
    - pass23 ( pass23_gate A ) ( pass23_buffer Y ) + USE SIGNAL ;
    - pass24 ( pass24_gate A ) ( pass24_buffer Y ) + USE SIGNAL ;
    - pass25 ( pass25_gate A ) ( pass25_buffer Y ) + USE SIGNAL ;
    - pass26 ( pass26_gate A ) ( pass26_buffer Y ) + USE SIGNAL ;
    - pass27 ( pass27_gate A ) ( pass27_buffer Y ) + USE SIGNAL ;
    - pass28 ( pass28_gate A ) ( pass28_buffer Y ) + USE SIGNAL ;
    - pass29 ( pass29_gate A ) ( pass29_buffer Y ) + USE SIGNAL ;
    - pass3 ( pass3_gate A ) ( pass3_buffer Y ) + USE SIGNAL ;
    - pass30 ( pass30_gate A ) ( pass30_buffer Y ) + USE SIGNAL ;
    - pass31 ( pass31_gate A ) ( pass31_buffer Y ) + USE SIGNAL ;
    - pass4 ( pass4_gate A ) ( pass4_buffer Y ) + USE SIGNAL ;
    - pass5 ( pass5_gate A ) ( pass5_buffer Y ) + USE SIGNAL ;
    - pass6 ( pass6_gate A ) ( pass6_buffer Y ) + USE SIGNAL ;
    - pass7 ( pass7_gate A ) ( pass7_buffer Y ) + USE SIGNAL ;
    - pass8 ( pass8_gate A ) ( pass8_buffer Y ) + USE SIGNAL ;
    - pass9 ( pass9_gate A ) ( pass9_buffer Y ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( chain40_2 CLK ) ( chain40_1 CLK ) ( chain40_0 CLK ) + USE SIGNAL ;
    - q32_0 ( chain32_1 SI ) ( chain32_1 D ) ( chain32_0 QN ) + USE SIGNAL ;
    - q32_1 ( chain32_2 SI ) ( chain32_2 D ) ( chain32_1 QN ) + USE SIGNAL ;
    - q32_2 ( chain32_3 SI ) ( chain32_3 D ) ( chain32_2 QN ) + USE SIGNAL ;
    - q32_3 ( scan_out32_gate A ) ( chain32_3 QN ) + USE SIGNAL ;
    - q33_0 ( chain33_1 SI ) ( chain33_1 D ) ( chain33_0 QN ) + USE SIGNAL ;
    - q33_1 ( scan_out33_gate A ) ( chain33_1 QN ) + USE SIGNAL ;
    - q34_0 ( chain34_1 SI ) ( chain34_1 D ) ( chain34_0 QN ) + USE SIGNAL ;
    - q34_1 ( chain34_2 SI ) ( chain34_2 D ) ( chain34_1 QN ) + USE SIGNAL ;
    - q34_2 ( scan_out34_gate A ) ( chain34_2 QN ) + USE SIGNAL ;
    - q35_0 ( chain35_1 SI ) ( chain35_1 D ) ( chain35_0 QN ) + USE SIGNAL ;
    - q35_1 ( chain35_2 SI ) ( chain35_2 D ) ( chain35_1 QN ) + USE SIGNAL ;
    - q35_2 ( chain35_3 SI ) ( chain35_3 D ) ( chain35_2 QN ) + USE SIGNAL ;
    - q35_3 ( scan_out35_gate A ) ( chain35_3 QN ) + USE SIGNAL ;
    - q36_0 ( chain36_1 SI ) ( chain36_1 D ) ( chain36_0 QN ) + USE SIGNAL ;
    - q36_1 ( scan_out36_gate A ) ( chain36_1 QN ) + USE SIGNAL ;
    - q37_0 ( chain37_1 SI ) ( chain37_1 D ) ( chain37_0 QN ) + USE SIGNAL ;
    - q37_1 ( chain37_2 SI ) ( chain37_2 D ) ( chain37_1 QN ) + USE SIGNAL ;
    - q37_2 ( scan_out37_gate A ) ( chain37_2 QN ) + USE SIGNAL ;
    - q38_0 ( u_apb.u_toggle.first_stage$_DFF_P_ SI ) ( u_apb.u_toggle.first_stage$_DFF_P_ D ) ( chain38_0 QN ) + USE SIGNAL ;
    - q38_1 ( u_apb.u_toggle.first_stage$_DFF_P_ QN ) ( chain38_2 SI ) ( chain38_2 D ) + USE SIGNAL ;
    - q38_2 ( chain38_3 SI ) ( chain38_3 D ) ( chain38_2 QN ) + USE SIGNAL ;
    - q38_3 ( scan_out38_gate A ) ( chain38_3 QN ) + USE SIGNAL ;
    - q39_0 ( chain39_1 SI ) ( chain39_1 D ) ( chain39_0 QN ) + USE SIGNAL ;
    - q39_1 ( scan_out39_gate A ) ( chain39_1 QN ) + USE SIGNAL ;
    - q40_0 ( chain40_1 SI ) ( chain40_1 D ) ( chain40_0 QN ) + USE SIGNAL ;
    - q40_1 ( chain40_2 SI ) ( chain40_2 D ) ( chain40_1 QN ) + USE SIGNAL ;
    - q40_2 ( scan_out40_gate A ) ( chain40_2 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_tree0 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( pass0_buffer A ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( pass10_buffer A ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( pass11_buffer A ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( pass12_buffer A ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( pass13_buffer A ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( pass14_buffer A ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( pass15_buffer A ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( pass16_buffer A ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( pass17_buffer A ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( pass18_buffer A ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( pass19_buffer A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( pass1_buffer A ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( pass20_buffer A ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( pass21_buffer A ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( pass22_buffer A ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( pass23_buffer A ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( pass24_buffer A ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( pass25_buffer A ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( pass26_buffer A ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( pass27_buffer A ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( pass28_buffer A ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( pass29_buffer A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( pass2_buffer A ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( pass30_buffer A ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( pass31_buffer A ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( scan_in32_buffer A ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( scan_in33_buffer A ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( scan_in34_buffer A ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( scan_in35_buffer A ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( scan_in36_buffer A ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( scan_in37_buffer A ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( scan_in38_buffer A ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( scan_in39_buffer A ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( pass3_buffer A ) + USE SIGNAL ;
    - scan_in[40] ( PIN scan_in[40] ) ( scan_in40_buffer A ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( pass4_buffer A ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( pass5_buffer A ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( pass6_buffer A ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( pass7_buffer A ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( pass8_buffer A ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( pass9_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( pass0_gate Y ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( pass10_gate Y ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( pass11_gate Y ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( pass12_gate Y ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( pass13_gate Y ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( pass14_gate Y ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( pass15_gate Y ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( pass16_gate Y ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( pass17_gate Y ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( pass18_gate Y ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( pass19_gate Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( pass1_gate Y ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( pass20_gate Y ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( pass21_gate Y ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( pass22_gate Y ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( pass23_gate Y ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( pass24_gate Y ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( pass25_gate Y ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( pass26_gate Y ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( pass27_gate Y ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( pass28_gate Y ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( pass29_gate Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( pass2_gate Y ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( pass30_gate Y ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( pass31_gate Y ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( scan_out32_buffer Y ) + USE SIGNAL ;
    - scan_out[33] ( PIN scan_out[33] ) ( scan_out33_buffer Y ) + USE SIGNAL ;
    - scan_out[34] ( PIN scan_out[34] ) ( scan_out34_buffer Y ) + USE SIGNAL ;
    - scan_out[35] ( PIN scan_out[35] ) ( scan_out35_buffer Y ) + USE SIGNAL ;
    - scan_out[36] ( PIN scan_out[36] ) ( scan_out36_buffer Y ) + USE SIGNAL ;
    - scan_out[37] ( PIN scan_out[37] ) ( scan_out37_buffer Y ) + USE SIGNAL ;
    - scan_out[38] ( PIN scan_out[38] ) ( scan_out38_buffer Y ) + USE SIGNAL ;
    - scan_out[39] ( PIN scan_out[39] ) ( scan_out39_buffer Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( pass3_gate Y ) + USE SIGNAL ;
    - scan_out[40] ( PIN scan_out[40] ) ( scan_out40_buffer Y ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( pass4_gate Y ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( pass5_gate Y ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( pass6_gate Y ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( pass7_gate Y ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( pass8_gate Y ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( pass9_gate Y ) + USE SIGNAL ;
    - zero_ ( u_gate ENA ) + USE GROUND ;
END NETS
END DESIGN
