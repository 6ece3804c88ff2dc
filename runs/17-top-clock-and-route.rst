Top clock tree and routing: wider strips, partition clock branch, chains beside the rows
=======================================================================================

The placement of run 13 (run d) was taken on through the clock tree, global
and detailed routing, on the partition's routed views and the netlist of
33b9aa0. Each step below changed the flow and was judged at global route or,
at the end, by detailed routing.

Global routing first stopped at the cut west of the second partition column:

::

   [WARNING GRT-1285] 4463 nets must cross the edge of the area from (0.0, 0.0) to (93.5, 495.4) um,
   but at these settings the router counts 3534 tracks across it, so the route can't finish.

Of those nets 2,100 are buses on the partitions' reserved tracks. The other
2,235 (store slices and the store merge's own nets, commands to the far
partitions, TRF reads of the first column) can only cross in the north and
south strips or the central channel. The strips were raised from 30 to 40 um,
and global routing finished. The floorplan check now holds the west and east
strips to 27 to 33 um and the north and south strips to their own range; on
the placement of run 13 it fails as it should:

::

   FAIL strip/north: 30.074 um, within 37 to 43
   FAIL strip/south: 30.016 um, within 37 to 43
   FAIL top_floorplan: 2 checks failed

The clock tree puts every register of the top 600 to 700 ps from the port at
the slow corner, 15 levels deep. With the partitions in the tree the builder
held their pins about 400 ps ahead of the registers, for their own trees. The
5% derates on that latency leave inputs with a minimum delay of 0 about
120 ps short of hold at the fast corner (``l1d_ret_data``, ``trf_rd_data``,
``sb_line``, ``core_desc_*``), and the store merge's slice registers 30 ps
short, so that hold repair after the tree took 27,000 to 28,000 buffers. The
partition pins are now left out of the register tree and fed by three
``BUFx16f`` cells down the middle column channel (about 250 ps), and hold is
repaired after setup with the kit's ``HB`` delay cells, which the platform
bars otherwise. Tried on the same placement, the hold repair took 15,600
cells in place of 34,400. Larger tree buffers, longer buffer distances and
other cluster sizes did not shorten the tree, and the router's own tree repair
on global routes gave up its round.

The repairs on global routes found the return buses off their tracks,
because the global router counts each partition pin against the gcell edge
that it straddles: at the west edge of the second column it finds one track a
gcell where the return bus and the chain need three. The bus nets and their
drivers are now given to the repairs on global routes, which buffer those
that left.

Detailed routing with the chains over the partitions was stopped after six
rounds at 140,252 violations, 80,673 of them M6 shorts over the partitions.
Run 13 showed why: the chain cannot pass the second and third partition's
east edge, and the global router, which sees capacity by gcell, hides it. The
chain's OR2 cells now stand beside the rows, in blocks next to each column
channel, and each bit runs to the nearer of the outer strip and the central
channel; only the return buses use the reserved tracks. Detailed routing then
crowded the strips (290,287 violations when the router gave up), and with
60 um strips it ended at 38,069.

============================== ============ ============ ============ ============ ============
figure                         strips 30    strips 40    delay cells, chains       strips 60
                               (run 13 d)                buses to     beside the
                                                         repairs      rows
============================== ============ ============ ============ ============ ============
die (um)                       301.6 x      301.6 x      301.6 x      301.6 x      301.6 x
                               495.5        515.4        515.4        515.4        555.7
placed setup WNS (ps)          +57.8        +70.3        +44.9        +51.8        +47.2
route trial overflow (tracks)  9,837        2,901        2,909        5,669        1,523
register latency, tree (ps)    659          630 - 646    659 - 672    544 - 566    606 - 619
hold cells after the tree      27,212       28,197       15,545       .            12,310
setup WNS at global route (ps) stopped      -318.9       -185.9       -107.1       -115.6
hold WNS at global route (ps)  stopped      .            +0.9         +0.3         +9.9
detailed route violations      .            .            140,252      290,287      38,069
============================== ============ ============ ============ ============ ============

A dot marks a figure that the run did not reach or report. The route trial is
the global route of the placement before the clock tree. The worst paths at
global route in the last column are the descriptor input ``core_desc_valid``
into the four queue entries (413 ends, -114 ps), the chain from the first
partition of each row (-90 ps), ``l1d_req_ready`` (-81 ps) and the store
slices of the fourth partition (-43 ps).

::

   [WARNING DRT-9910] 38069 violations are left after 6 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (125043 to 83312 in 16 passes).

The violations lie in the south and north strips (12,823 and 8,302 of
those reported), over the partitions (9,213, M6 and V6 where nets step
between reserved tracks) and in the central channel (5,904), most of them
between x = 120 and 220 um, where the chains' later stages, the TRF reads
and the store slices overlap. Not closed here: detailed routing, the setup
misses above, and a final report on extracted wires, which refuses a layout
with shorts.
