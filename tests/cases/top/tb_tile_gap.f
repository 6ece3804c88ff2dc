sim/ICGx1_ASAP7_75t_R.sv
rtl/common/tlsu_clock_gate.sv
rtl/top/tlsu_desc_queue.sv
rtl/top/tlsu_order_check.sv
rtl/top/tlsu_free_list.sv
rtl/top/tlsu_addr_lane.sv
rtl/top/tlsu_addr_gen.sv
rtl/top/tlsu_tile_ctrl.sv
tests/cases/top/tb_tile_gap.sv
