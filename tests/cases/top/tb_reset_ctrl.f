rtl/top/tlsu_reset_ctrl.sv
tests/cases/top/tb_reset_ctrl.sv
