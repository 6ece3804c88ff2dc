Stand-in placement: scan ports and the enable tree
==================================================

The flow was brought up to detailed placement on a stand-in netlist (20,013
cells, 6,183 flops, eight macros) while the RTL was written. It is kept under
``build/flow`` and was never committed.

Placement put buffers on every port but the four ``scan_out`` bits, which the
RTL ties low and which the chains take over only after placement. The stitch
had moved the port onto the chain's last flop and left the port without a
buffer:

::

   [INFO RSZ-9982] 4 output port(s) have no buffer and no limit of slew; the slowest is scan_out[0] at 279.673.

The stitch now follows each scan output back through a port buffer to its tie
cell, hands that one load to the chain and removes the tie, and puts a buffer
on each scan port that has none. ``scan_en`` is buffered in the same hook by
the repair with ``-case_ports``, since its case analysis keeps the normal
repair away from it. Its port drives 2 buffers of a tree in place of 6,183
scan enables.

============================ =========== ===========
figure                       first run   after fix
============================ =========== ===========
scan ports without buffer    4           0
setup WNS at SS (ps)         +89.6       +90.2
cells after placement        23,274      23,278
============================ =========== ===========

Not checked: hold in shift mode, which the flow times in func mode only.
