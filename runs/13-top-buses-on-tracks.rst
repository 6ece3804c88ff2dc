Top placement with the return buses and row-write chains on their tracks
=======================================================================

The congestion map of run 12 put the overflow in the central channel, the
column channels and the north strip, and the placed picture showed those
channels filled with buffers. Three causes were found behind it.

Synthesis merges the four partitions of a lane in one ``OR4x1`` a bit (1,060
gates, each with one input from every partition of the lane). Each
partition's write bit therefore needs its own wire to the east strip, so
that three wires a bit cross the last partition of the row instead of one.

The placement estimates take a layer as closed where blockages cover most of
its tracks (``EST-0332``). The partition blocks two of every three M6 tracks,
so every estimate, and every buffer that the repairs placed on it, went round
the partitions. A net from ``u_part0/wr_data[300]`` to a cell in the channel
east of ``u_part1`` was estimated at 43.9 fF against 14.3 fF for the straight
wire. The global router has the same blind spot: with the 0.25 adjustment the
reserved tracks over a partition give fewer tracks than the buses need.

Finally the crosstalk cures of the router's repairs buffered the inputs of the
partitions and the wires over them, which no limit of the top asks for.

The fix is in the flow, ahead of global placement:

* each ``OR4`` is split into three ``OR2x2`` cells, east of the second, third
  and last partition of the lane at the height of the bit's track, and the
  return register with an ``INVx3`` driver stands at the west edge of the row
  on its track (1,060 chain bits, 1,040 return bits, 4,220 nets kept from the
  repairs and held to M6 and M7);
* the top uses a copy of the partition abstract whose M6 bands are narrowed by
  one M6 spacing on either side. A wire on the partition's own tracks would
  still touch the band, and the global router finds the same capacity, but
  the estimates now cross the partitions;
* M6 keeps its full capacity over the partitions in global routing and the
  usual quarter is held back in the strips and channels alone;
* the crosstalk cures of the repairs are off.

Each placement below was judged by a global route of the placed design before
the clock tree (``make top-route-trial``). Runs a to c use the netlist of
run 11, run d the netlist of 33b9aa0 with the plain-OR chain. Runs a and b use
the placement-stage view of the partition, c and d its routed views.

==== ============================================= ========= ============ ========= =========
run  change                                         placed    cells        overflow  setup WNS
                                                    WNS (ps)  (buffers)    (tracks)  at route
==== ============================================= ========= ============ ========= =========
11   run 11                                         -148.9    111,172      687,677   -347 ps
                                                              (58,000)
a    buses on tracks, narrowed M6, no crosstalk     +21.8     62,112       23,078    -750 ps
     cures                                                    (9,291)
a'   as a, M6 at full capacity over the partitions  +21.8     62,112       7,030     -590 ps
b    as a', control registers held in the           -95.3     not counted  434,510   -503 ps
     north-west corner (dropped)
c    as a', routed partition views, slow and fast   +29.6     63,108       7,425     -610 ps
     corners                                                  (9,694)
d    as c, netlist of 33b9aa0                       +57.8     62,412       9,837     -696 ps
                                                              (10,209)
e    as d, store merge registers held west of the   -76.0     not counted  1,017,773 -309 ps
     second partition column (dropped)
==== ============================================= ========= ============ ========= =========

The cells leave out the 19,255 taps and end caps. The buffers of run 11 came
from timing-driven placement (+48% area), the repair after placement (19,509)
and setup repair (22,758). In run a they are 661 and 1,228, and the
timing-driven placement adds 4.5% of area.

::

   run 11  [WARNING GRT-9012] 36% of the die asks for more than detailed routing can fill, up to 1547% near (157.3, 237.1) um
   run a'  [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill, up to 160% near (93.5, 462.8) um.
           With 34658 tracks over 115% and 0 gcell edges short of free tracks (0.3 tracks a crowded gcell), most such dies close.

The paths that miss at the route trial of runs a' and c are in the control
units, such as ``u_tile.restart_pending`` to ``u_gen.committed`` (-610 ps):
these units spread into the north row's channels because the estimates now
cross the partitions freely, and the router then leads their nets round them.
The bus paths meet at the trial (return data to ``u_part3`` +340 ps, chain to
the ``trf_wr`` register +160 ps). Holding the control registers in a north-west
region (run b) packed the corner so tightly that the overflow rose sixty-fold,
and it was dropped. Holding the store merge west of the second column (run e),
to keep its own nets off that cut, failed the same way.

The chains cannot all run straight, whatever the flow does. At the east edge
of the second and third partition of a row the cut must carry the chain from
the partitions west of it (530 wires), the partition's own outputs (530 pins)
and the return bus for the partitions east of it (521 wires), but the
partition offers 1,102 reserved tracks there. About 480 wires at each of
those two cuts must leave the row through the strips or the central channel.
The trial shows it: the chain wires over the second and third partition are
2.3 and 1.6 times the length of their pins' span at the median. A chain input
on the partition's west edge, merged inside the partition, would keep every
bus wire straight.

Not checked here: the clock tree (run 14), hold at the fast corner, the shift
mode, and the top's own scan chains, which no flow step stitches yet.
