-f rtl/top.f
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
model/tlsu_model.sv
+incdir+tb
tb/tlsu_tb.sv
