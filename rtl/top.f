rtl/common/tlsu_clock_gate.sv
rtl/common/tlsu_rob_ram.sv
rtl/part/tlsu_part_rob.sv
rtl/part/tlsu_byte_align.sv
rtl/part/tlsu_elem_select.sv
rtl/part/tlsu_store_align.sv
rtl/part/tlsu_part.sv
rtl/common/tlsu_sync.sv
rtl/top/tlsu_reset_ctrl.sv
rtl/top/tlsu_desc_queue.sv
rtl/top/tlsu_order_check.sv
rtl/top/tlsu_free_list.sv
rtl/top/tlsu_addr_lane.sv
rtl/top/tlsu_addr_gen.sv
rtl/top/tlsu_tile_ctrl.sv
rtl/top/tlsu_ret_router.sv
rtl/top/tlsu_wr_chain.sv
rtl/top/tlsu_store_merge.sv
rtl/top/tlsu_trf_read.sv
rtl/top/tlsu_apb_regs.sv
rtl/top/tlsu.sv
