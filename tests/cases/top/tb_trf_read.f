sim/ICGx1_ASAP7_75t_R.sv
rtl/common/tlsu_clock_gate.sv
rtl/top/tlsu_trf_read.sv
tests/cases/top/tb_trf_read.sv
