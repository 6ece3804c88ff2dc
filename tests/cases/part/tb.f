sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.sv
-f rtl/part.f
tests/cases/part/tb_tlsu_part.sv
