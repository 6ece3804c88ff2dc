Row-write chain through the partitions and east-west crossings of the top
==========================================================================

Run 22 left 4,999 router violations at the top, most of them within a micron
of the second partition's east edge, where chain wires that crossed the
partition on the write pins' reserved tracks met its own ``wr_*`` pins. The
chain now runs through the partitions (review row 21): each partition takes
the chain of the partitions west of it on ``wr_in_*`` at its west edge, ORs its
own write into it and drives ``wr_*`` on the same track at its east edge. The
column channels hold no chain logic, and the top's wire between two partitions
is one hop across a 12 um channel. These runs took the layout from there to a
clean detailed route. Each was judged at global route, and only the last went
on to detailed routing.

Partition
---------

The first layout with the chain (p24b) missed the 200 ps that the partition's
constraints then gave from its own write register to a ``wr_*`` pin:

::

   [INFO LPN-0116] The worst path runs from u_select.wr_data\[176\]$_DFF_P_/CLK
   to wr_data[176], with slack -32.823.

The split moved 50 ps of the chain's margin to that path (250 ps from the
register, 150 ps through the partition), and the chain keeps 101 ps at the
top. A store aligner with a row buffer of its own (p24a) put the outline at
10,333 um2, over the 10,200 um2 goal at the required 50% starting utilization,
and was withdrawn; the top holds a store row behind its partition's load rows
instead.

Top
---

With the chain hops (t24a) global overflow fell from 4,378 to 776 tracks, and
the scan chains ordered leaf by leaf after the tree took the hold cells after
the tree from 18,768 to 9,280. Two faults were left. The clock tree, balanced
on placement estimates, spread from 296 ps at the partitions' pins to 835 ps
at some registers on the global routes at SS, and the global-route repair
added 18,765 hold cells:

::

   clknet_3_0_0_clk_core  driver (148, 209), loads (146, 128) and (200, 150):
   guides down the column channel to y = 40, east along the south strip and
   back up, about 335 um for a 55 um span

Over a partition the top has no horizontal layer but M6, and M6 there held
only the reserved tracks. Routed through (t24b), the top's crossings took the
chain tracks, whose pins now stand at both edges, and detailed routing ended
at 11,949 violations, 9,988 of them on M6 within 0.6 um of a partition's west
edge (x = 30.0, 89.5 and 149.0 um). Closing the chain tracks between their pins
in the abstract (t24d) cleared those places but pushed every crossing round
the strips: the registers' mean clock arrival rose to 1,225 ps on the global
routes and 27,727 hold cells followed.

The cure was more free tracks across each partition. Every other M6 track is
now the top's, taken in threes: a return bit, a free track and a chain bit,
with the spare threes spread over the height (p24d, t24g). A partition offers
about 660 free east-west tracks where it had about 50, at the same outline,
and its own routing keeps half of M6, of which it used a third. More spare
tracks on every third track made the partition 37 um wide, too narrow beside
its 26.7 um macro block, and its global route failed by 184,176 tracks (p24c).

Other changes in these runs: the partitions' clock branch is aligned after the
tree and again on the global routes to the registers' mean arrival less the
partition's own 330 ps (t24c: global-route hold cells from 19,034 to 9,768);
soft placement blockages keep logic out of the column and central channels
(t24f); the partitions' scan ports sit under their pins and the top's at its
chain ends; the top's taps are the partitions' RVT cell; the partition
abstract has a supply pin over each pair of strap cuts.

====================================== ========= ========= ========= ========= =========
figure                                 run 22    t24a      t24c      t24d      t24g
====================================== ========= ========= ========= ========= =========
reserved M6 tracks                     1/3       1/3       1/3       1/3       1/2
chain tracks closed over partitions    .         no        no        yes       yes
partition clock branch aligned         no        no        yes       yes       yes
channels blocked for placement         no        no        no        no        yes
global route overflow (tracks)         4,378     776       780       670       1,275
setup WNS at global route (ps)         -136.0    -88.9     -34.4     -219.5    -76.7
hold cells after the tree              18,768    9,280     11,666    9,415     13,949
hold cells at global route             17,314    18,765    9,768     27,727    10,800
detailed route violations              4,999     .         11,949    .         0
====================================== ========= ========= ========= ========= =========

Run t24b is t24a with the scan ports, taps and abstract pins, routed to the
end. Runs t24a to t24g used the store path of the RTL freeze, before the store
change, so their cell counts are not those of the final netlist.
