Top on the sixteen-slot RTL and the partition's latest views
============================================================

The RTL of 0d963f2 has sixteen tile slots and 32 reorder entries, and the
partition's routed views now carry ``cmd_tile[3:0]``. The partition is also narrower
(47.088 x 211.68 um), so the die is 284.4 x 555.7 um. The top was synthesized
again from that commit (53,043 cells, 22,335 registers) and laid out by the
flow of run 18 on the partition's latest views.

Synthesis merged one bit of lane 0's chain, ``wr_valid``, in an ``OR3`` and a
second gate, so the flow now leaves such a bit to the placer and says so. The
other 1,059 bits are split as before.

On global routes the worst path then ran from the first partition's write
outputs up the column channel to the chain:

::

   u_part0/clk_core (tlsu_part)                         278.0
   u_part0/wr_data[335] (tlsu_part)      87.7 fF  793.4  1071.4
   rebuffer39611/Y (BUFx3_ASAP7_75t_L)   21.5 fF  843.3  1914.7
   ...
   slack (VIOLATED)                                     -760.2

The partition's output drives some 90 fF of wire before the first buffer.
Each partition write output now gets a ``BUFx6f`` at its pin, in the channel
east of the partition, placed and kept like the return drivers. Standing
against the partition's edge, the buffers crowded its pin escapes, and 4 um
further into the channel they cost less time at every step.

============================== ============ ============ ============
figure                         no pin       pin buffers  pin buffers
                               buffers      at the edge  4 um in
============================== ============ ============ ============
placed setup WNS (ps)          +16.4        -3.4         -4.7
placed cells (buffers)         .            71,698       71,891
                                            (14,169)     (14,299)
route trial overflow (tracks)  3,776        3,438        3,370
route trial setup WNS (ps)     -150         -283         -80
register latency, tree (ps)    619 - 636    585 - 600    600 - 622
setup WNS after the tree (ps)  -71.2        -157.1       -111.7
setup WNS at global route (ps) -727.4       -147.2       -136.8
hold WNS at global route (ps)  -0.3         +14.6        +9.5
detailed route violations      .            15,806       15,884
============================== ============ ============ ============

The worst paths at global route run from the partitions' write outputs into
the chain: ``wr_valid`` to the clock gate of the ``trf_wr`` register
(-157 ps after the tree) and ``wr_count`` to ``write_mask`` (-141 ps). The
partitions' writes leave some 450 ps after their clock pin, and the chain
beside the rows is longer than the straight chain that the plan foresaw.

The floorplan check passes on this placement, and so does the early sign-off
run, now that the netlist drives all four tile slot bits:

::

   PASS  constrained  19 of 19 items passed, 121 s
   PASS  sdc          21 of 21 items passed, 124 s
   SIGNOFF PARTIAL tlsu (not signed off): 5 passed

Detailed routing of the last layout ended at 16,380 violations after six
rounds and at 15,884 after 16 further rounds within 20 minutes, against 7,296
and 6,309 on the netlist of run 18. The partitions' east edges, where run 18
already had most of its violations, now also carry the pin buffers' wires.
The final report refuses to extract the layout (3,066 faults), so the GDS and
DEF in ``build/tlsu/final`` come from ``make top-gds``, and the pictures show
this layout.

================================ ==============================================
figure                           routed top
================================ ==============================================
die                              284.4 x 555.7 um
cells (taps and fill aside)      102,399, of them 27,297 HB delay cells and
                                 17,378 buffers
cell area after global routing   13,419 um2
global route                     3,497 tracks of overflow, 2,042,284 um of wire
setup and hold WNS, global route -136.8 ps and +9.5 ps (slow and fast)
detailed route violations        15,884 (3,066 faults for the extractor)
================================ ==============================================

Open: routing violations at the partitions' edges, setup on the chain paths,
timing on extracted wires and every sign-off check after placement. The
chain cannot run straight past a partition as long as the partition has no
chain input; with one on its west edge and the merge inside, every chain wire
would stay on its reserved track, and the chain's detour, its pin buffers and
most of the strips' width would no longer be needed.
