rtl/common/tlsu_clock_gate.sv
rtl/common/tlsu_rob_ram.sv
rtl/part/tlsu_part_rob.sv
rtl/part/tlsu_byte_align.sv
rtl/part/tlsu_elem_select.sv
rtl/part/tlsu_store_align.sv
rtl/part/tlsu_part.sv
