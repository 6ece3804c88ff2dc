rtl/common/tlsu_sync.sv
rtl/top/tlsu_apb_regs.sv
tests/cases/top/tb_apb_regs.sv
