Global route trial on the placed top: channels over capacity
============================================================

Global routing is not part of the top's flow yet. It was run once by hand on
the placements of runs 10 and 11, with the flow's layer adjustment of 0.25 on
M2 to M7 and no clock tree, to see whether the floorplan can carry the
placed netlist. It cannot: over a third of the die asks for more tracks than
detailed routing can fill.

=============================== ============ ============
figure                          run 10       run 11
=============================== ============ ============
overflow (tracks)               568,851      687,677
die above capacity              32%          36%
tightest gcell                  778%         1547%
wire length (um)                3,367,740    3,596,170
setup WNS at global route (ps)  -499         -347
setup TNS at global route (ns)  -448         -344
=============================== ============ ============

::

   [WARNING GRT-9012] 36% of the die asks for more than detailed routing can fill,
   up to 1547% near (157.3, 237.1) um. With 530645 tracks over 115% and 219700
   gcell edges short of free tracks (3.2 tracks a crowded gcell) ...

Of the 20,000 worst gcell edges of run 10, the central channel holds 6,550
(horizontal), the column channels 9,558 (vertical) and the north strip 3,039
(horizontal). The edges over the partitions and in the west and east strips
hold under 200 between them. Over a partition only M7 runs north-south and
only the reserved M6 tracks run east-west, so all other traffic between
columns and rows is squeezed into the 12 um channels. The placement estimates
take the partitions as closed to horizontal wires, and the repairs put the
buffers of the return buses and the row commands on those detours (run 10),
which adds to the load on the central channel.

Keeping the return bus nets on M6 and M7 and out of the repairs after global
placement moved the overflow only from 568,851 to 541,973 tracks, because
global placement had already buffered them by then, and was not kept. The
next steps are to route the return buses and row-write chains on the reserved
tracks before the repairs see them, and to reduce the buffers that repair
adds (58,000 on 45,000 cells in run 10). A wider north and south strip stays
open as a choice; the channels are held to 12 um by requirement.
