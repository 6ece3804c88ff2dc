rtl/top/tlsu_order_check.sv
tests/cases/top/tb_order_check.sv
