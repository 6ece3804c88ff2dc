Top placement after the control-path changes: row commands to the south row
===========================================================================

The top RTL was synthesized again at 966fd64 with the working tree's OR-only
row-write chain and store merge changes, and placed with the partition's
abstract of 51.408 x 211.680 um. The registered slot summaries and restart
pick, and the chain that no longer gates each partition's bits with its
``wr_valid``, took setup at SS from -362 ps to -149 ps. The target of -45 ps
is still missed, now by 424 endpoints.

========================== ============ ============
figure                     run 10       this run
========================== ============ ============
netlist cells, flops       45,073       48,387
                           18,793       20,038
placed cells               103,818      111,172
cell area (um2)            12,915       13,719
die (um)                   299.9 x 495.5 301.6 x 495.5
setup WNS at SS (ps)       -362.4       -148.9
setup TNS (ns)             -109.3       -10.5
failing endpoints          1,098        424
========================== ============ ============

The worst paths now leave a register and enter a partition, or cross the die
to reach the tile control:

::

   u_gen.g_lane[1].u_lane.cmd_entry[1] -> u_part7/cmd_entry   259 um  buffers 412 ps  slack -148.9
   u_gen.g_lane[1].u_lane.cmd_bytes[2] -> u_part4/cmd_bytes   346 um  buffers 403 ps  slack -115.2
   scan_in[2] -> u_part0/scan_in                              465 um  buffers 384 ps  slack -111.9
   u_gen.g_lane[1].u_lane.row_address (20 gates, 175 um)                            slack -108.3
   u_part2/clk_core -> u_tile.stray_count (8 gates, 460 um)                         slack -107.0
   u_ret.g_lane[1].data[233] -> u_part7/ret_data              207 um  buffers 722 ps  slack  -74.0
   u_part4/clk_core -> u_wr.g_lane[1].write_mask (6 gates, 365 um)                  slack  -77.4

The row command inputs of the partition need some 460 ps of setup in its
timing view, so the lane 1 commands leave about 420 ps to cross from the
north-west corner to the south row. A register on the partition's command
inputs, or a command budget of about 450 ps at the partition, would give the
top a whole cycle for that wire. The scan inputs still carry the functional
450 ps input delay over 465 um. Hold with ideal clocks needed 9 buffers and
ends at or above 0 ps.

The wider die takes a bump column more (8 by 12 bumps). The M8 and M9 strap
pattern now starts with whichever net comes first in its pitch, so the bumps
of the west column also cover two straps of their own net, and the flow
writes 288 VDD and 288 VSS source points (270 VSS points before). The grid
check of the router finds every shape of VDD and VSS connected.
