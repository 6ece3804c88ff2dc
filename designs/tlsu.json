{
 "top": "tlsu",
 "files": [
  "rtl/common/tlsu_clock_gate.sv",
  "rtl/common/tlsu_rob_ram.sv",
  "rtl/part/tlsu_part_rob.sv",
  "rtl/part/tlsu_byte_align.sv",
  "rtl/part/tlsu_elem_select.sv",
  "rtl/part/tlsu_store_align.sv",
  "rtl/part/tlsu_part.sv",
  "rtl/common/tlsu_sync.sv",
  "rtl/top/tlsu_reset_ctrl.sv",
  "rtl/top/tlsu_desc_queue.sv",
  "rtl/top/tlsu_order_check.sv",
  "rtl/top/tlsu_free_list.sv",
  "rtl/top/tlsu_addr_lane.sv",
  "rtl/top/tlsu_addr_gen.sv",
  "rtl/top/tlsu_tile_ctrl.sv",
  "rtl/top/tlsu_ret_router.sv",
  "rtl/top/tlsu_wr_chain.sv",
  "rtl/top/tlsu_store_merge.sv",
  "rtl/top/tlsu_trf_read.sv",
  "rtl/top/tlsu_apb_regs.sv",
  "rtl/top/tlsu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tlsu_tb",
  "files": [
   "model/tlsu_model.sv",
   "tb/tlsu_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=transpose",
   "+test=misses",
   "+test=order",
   "+test=stores",
   "+test=fault",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=errors",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=protocol"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/tlsu_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "tlsu_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tlsu/config.mk",
  "sdc": [
   "constraints/tlsu.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tile_cycles_unaligned",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A DMA Engine for On-Board Real-Time Imaging Processing of Spaceborne SAR Based on a Dedicated Instruction Set, Sections 3.1 and 3.2"
  ]
 }
}
