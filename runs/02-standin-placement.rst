Stand-in placement: scan ports and the enable tree
==================================================

The flow was brought up to detailed placement on a stand-in netlist (20,013
cells, 6,183 flops, eight macros) while the RTL was written. It is kept under
``build/flow`` and was never committed.

Placement put buffers on every port but the four ``scan_out`` bits, which the
RTL ties low and which the chains take over only after placement. The stitch
had moved each port onto its chain's last flop and left it without a buffer,
which the repair reported for all four scan outputs.

The stitch now follows each scan output back through a port buffer to its tie
cell, hands that one load to the chain and removes the tie, and puts a buffer
on each scan port that has none. ``scan_en`` is held by case analysis in
functional timing, so the same hook walks its tree and cuts every net with
more than 32 loads into groups of 24 by place, each behind a buffer at the
group's centre. The stand-in's port drives 2 buffers of a tree in place of
6,183 scan enables.

============================ =========== ===========
figure                       first run   after fix
============================ =========== ===========
scan ports without buffer    4           0
setup WNS at SS (ps)         +89.6       +90.2
cells after placement        23,274      23,278
============================ =========== ===========

Not checked: hold in shift mode, which the flow times in func mode only.
