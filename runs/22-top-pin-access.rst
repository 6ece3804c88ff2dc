Top routing at the partition edges, the chain register and the scan chains
==========================================================================

Run 19 left the top's detailed routing at 15,884 violations. Read by place,
12,700 of them stood on one line at each partition's outer edge (y = 495.2 um
in the north row, 60.0 um in the south row), all on M6 and V6:

::

   Cut Short   net:_028541_ net:_028542_   (38.656, 495.232) - (38.688, 495.264) on Layer V6
   Lef58EolKeepOut   2,902 at y 495 um on M6

The partition's 340 outer-edge pins are on M5, one every 0.096 um, and its
abstract covers M5 up to the edge, pins and all. The router could reach them
only by a via from above, onto the one reserved M6 track that runs over the
pin row, and came down to it from M7 over the partition. The layout's copy of
the abstract (``flow/tlsu/abstract_m6.tcl``) now stops the M5 blockage at the
pins' foot, keeps one spacing round each pin above it and 0.072 um beyond the
row's ends, and closes that M6 track, so that each pin is reached on M5 from
the strip. Closing the track without clearing M5 left 2,704 pins without an
access point (run b20), and the first clearing left the two end pins without
one (``DRT-0073``), which the wider spacing at the ends cured.

The same runs took the row-write chain's cycle apart (review row 20). Run 19
had missed setup by 137 to 157 ps on the chain into the ``trf_wr`` register's
clock gate and byte mask. With the chain register in the east strip, setup
after the clock tree went from -111.7 ps to -6.7 ps on the same layout flow.

What was left gathered at the partitions' east and west edges. At the west
edges a repair buffer had split return bits west of the second partition, so
the rest of the bit's net crossed that partition's own pin on the same track.
The return bus now keeps dont_touch through the repairs, with an ``INVx8``
driver for its whole net. At the east edges 475 shorts stood on one column,
0.6 um inside the second partition: nets that the global router had led east
over the partition on the write pins' tracks met the pins at the edge. Closing
those tracks over the partitions (run b22) and widening the north and south
strips from 60 to 80 um with the tracks closed (run v1) both overflowed the
global routes ten times over, so the east-west traffic of the top needs those
tracks, and the tracks cannot pass the write pins. Wider strips with the tracks
open (run v2) gained nothing at the route trial and were dropped.

================================ ======= ======= ======= ======= ======= =======
figure                           run 19  b21     b22     b23     v1      b24
================================ ======= ======= ======= ======= ======= =======
outer-edge M5 pins cleared       no      yes     yes     yes     yes     yes
chain register                   no      yes     yes     yes     yes     yes
return bus kept whole            no      no      yes     yes     yes     yes
write-pin tracks closed          no      no      yes     no      yes     no
strips (um)                      60      60      60      60      80      60
top scan chains                  no      no      no      no      yes     yes
route trial overflow (tracks)    3,370   3,057   .       2,833   42,317  4,347
global route overflow (tracks)   3,497   3,360   33,484  3,286   .       4,378
setup WNS after the tree (ps)    -111.7  -6.7    +0.4    +1.0    .       +0.9
setup WNS at global route (ps)   -136.8  -91.7   .       -47.8   .       -136.0
hold WNS at global route (ps)    +9.5    +10.6   .       +12.7   .       +2.3
violations, first detailed route 16,380  3,296   .       2,236   .       4,999
================================ ======= ======= ======= ======= ======= =======

Run b24 is the committed flow, with the top's own scan chains 32 to 40
stitched after global placement. The chains add some 22,300 scan flops' worth
of wiring and a ``scan_en`` tree, and setup on global routes falls back to
-136 ps on the chain from the partitions' write outputs to the chain register:

::

   [INFO LPN-0116] The worst path runs from u_part4/clk_core to u_wr.g_lane\[1\].chain_q\[352\]$_DFF_P_/D, with slack -104.224.

Detailed routing of b24 ended at 4,999 violations (2,876 markers in the
router's report), against 2,236 in b23 without the chains, most of them again
at the second partition's east edge (about 1,100 within 1 um of x = 136.2 um).
Further rounds with a time limit (``make top-route-more``) went up to 6,400 to
7,000 violations within ten minutes and were stopped, so the first route was
kept. The final report refuses to extract it (2,038 faults), and ``make
top-gds`` merged the GDS from its final DEF for the sign-off run.

Open: the crossings of the partitions' east edges on the write pins' tracks,
which only a chain input on each partition's west edge would take away, setup
on the chain from the partitions' write outputs, and everything after detailed
routing that this record does not name.
