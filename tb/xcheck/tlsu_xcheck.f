-f rtl/top.f
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
tb/xcheck/tlsu_xcheck_tb.sv
