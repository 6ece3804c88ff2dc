rtl/top/tlsu_desc_queue.sv
tests/cases/top/tb_desc_queue.sv
