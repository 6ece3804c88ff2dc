Top placement at the slow corner: long paths in the top's RTL
=============================================================

The top RTL of the working tree at 20dd9a7 was synthesized with the partition
as a black box, read through its timing view, and placed around the eight
partitions of run 09. The netlist has 45,073 cells and 18,793 flops.
Placement, the buffering of the wide buses and the timing repair after
placement bring it to 103,818 cells (12,915 um2, 40,729 LVT and 63,089 RVT)
and 19,255 taps and end caps. The cells take 22.3% of the core beside the
partitions.

Setup at SS with derates, uncertainty and ideal clocks ends 362 ps short of
the 909 ps period, far beyond the target of -45 ps. Of some 1,100 endpoints
that still miss, the worst fall into six groups:

::

   row-write chain to the trf_wr register    10 registers  worst -362.4 ps
   scan_in ports to the north partitions       4 pins       worst -216.0 ps
   store merge, l1d_st_ready to room            11 registers  worst -206.6 ps
   address generator, next descriptor          23 registers  worst -201.2 ps
   tile control, fault report and counters      7 registers  worst -171.5 ps
   row commands and returns to far partitions   8 pins       worst  -79.5 ps

   u_part1/clk_core -> u_wr.g_lane[0].write_mask[36]  logic 227 ps  buffers 538 ps
       wire 132 ps, 8 gates, 22 buffers over 180 um, slack -362.4
   scan_in[15] -> u_part3/scan_in  buffers 496 ps over 465 um, slack -216.0
   u_tile.restart_pending[2] -> u_gen.next_address[1]  logic 580 ps, 22 gates, slack -201.2

Each group is a one-cycle path of the RTL that either crosses the die or
packs deep logic behind a long wire:

* ``tlsu_wr_chain`` merges the four partitions of a lane with an AND-OR chain
  in which ``wr_valid`` gates all 529 bits of its partition, then forms the
  64-bit byte mask from ``wr_count`` and ``wr_esize`` and enables the clock
  gate, all before the ``trf_wr`` register in the east strip. In the
  partition's timing view ``wr_valid`` comes 341 ps after the clock. If the
  partitions drove their ``wr_*`` outputs low while ``wr_valid`` is low, the
  chain would be a plain OR and ``wr_valid`` would no longer fan out to 529
  gates. The mask could also be formed in the partition or one stage later.
* In the functional mode the constraints give ``scan_in`` 450 ps, and the
  ports of chains 0 to 15 sit on the south edge, 465 um from the north
  partitions' scan pins. These pins carry data only in shift mode.
* ``tlsu_store_merge`` decides the room of each partition from
  ``l1d_st_ready`` in the same cycle, behind the 450 ps input budget and some
  200 um of wire from the west edge.
* ``tlsu_addr_gen`` loads the next descriptor (``next_address``,
  ``next_step``, ``next_overlap``) through 10 to 22 gates from the queue head
  and the tile control's restart state, and ``tlsu_tile_ctrl`` picks the
  oldest faulted slot (``report_slot``, ``fault_info``) through 9 to 10 gates
  from 64 row flags.
* Row commands from the lane 1 address generator and the per-partition return
  valids cross 200 to 360 um to the far partitions in one cycle, into input
  setups of the partition of up to 465 ps.

The layout was tuned only where it paid, as the table shows. Holding the
control units in the north strip, or the return router and store merge in the
west strip, made every cross-die path longer and was dropped. Three changes
stayed: the core and store-buffer pins on the north-west half of the north
edge, nets longer than 60 um kept on M4 to M7, and the platform's dont-use
list in the repair after placement, which had put HB1xp67 delay cells on long
paths.

===== ============================================ ========== ============
step  abstract and change                           setup WNS  setup TNS
===== ============================================ ========== ============
a     stand-in from the placed partition, M6 shut   -2785 ps   -2925 ns
      over the outline, no repair
b     reserved M6 tracks open, repair after place   -525 ps    -68.6 ns
c     north-west pins, long nets on M4-M7,          -319 ps    -60.2 ns
      dont-use list in the repair
d     as c, repair prices period at 20% of area     -368 ps    -57.3 ns
e     as d, control units and west datapath held    -751 ps    -855 ns
      in their strips (dropped)
f     as d, only tile control, queue and order      -533 ps    -446 ns
      check held in the north strip (dropped)
g     partition abstract 50.544 um wide             -292 ps    -74.2 ns
h     partition abstract 50.976 um wide (last)      -362 ps    -109.3 ns
===== ============================================ ========== ============

Hold with ideal clocks reads +0.9 ps after the repair, at SS only. The
estimates at placement take the partitions as closed to horizontal wires, so
the return valids and some bus bits run round through the strips and the
central channel, and their buffers were placed on those detours. The global
router may take the open reserved M6 tracks instead, which global routing
will show. Not run yet: the clock tree, global and detailed routing, the fast
corner, the shift mode after layout and the top's own scan chains.
