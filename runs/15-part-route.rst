Partition from placement to a clean route
=========================================

The flow now runs the partition past placement at the slow and fast corners:
clock tree, repair against the built tree, global route, detailed route, a
repair on extracted wires, fillers and the final extraction. This record
covers the runs that shaped those steps. The figures in the table are from
the final layout, on the RTL of commit 1644b83.

Clock tree
----------

The tree has 306 buffers for 5,458 clock pins, with an estimated latency of
302.6 to 320.2 ps at SS and 17.7 ps of skew. The bank clock pins were taken
off the clock net before the tree. Hung straight on the nearest leaf nets
afterwards, they arrived 47 to 273 ps after the registers, because each one
loads as much as 50 register clock pins. Each bank now has a BUFx12f of its
own, fed from the net above the nearest leaf buffer, and is clocked with the
registers around it. The buffer stands on the first core M5 strap past the
escape channel, where it has a short way to the supply (run 16).

The repair after the tree found 1,976 hold endpoints and added 4,978 hold
buffers. Most sit in front of the return and TRF data input registers, whose
inputs may change at the mean clock arrival (0 ps minimum input delay) while
the 5% derates open about 30 ps between that arrival and the capture clock,
and in front of the array write data pins (55 ps hold with the derate).
The repair first stopped at its default cap of a fifth of the cells, 4,593
buffers, and the cap was raised.

Global route
------------

With the stock reserve of 25% on every layer, the first route left 66 gcell
edges over capacity and 35 remained after the repairs, vertical ones at the
east edge among the row-write pins and output registers, and M6 over the east
bank column. The reserve is now 15% on M3 and M5, 20% on M4 and 25% on M2.
M6 keeps none, since the top's third of its tracks is blocked already. The
repairs after the first route add about 600 hold buffers, and a second full
route of the repaired netlist leaves no edge over capacity.

Detailed route
--------------

The first detailed route did not close: 3,072 violations stayed after four
rounds, all on M4 and M5 at the pin columns of the banks (1,724 spacing, 406
and 383 end-of-line, 297 shorts, 200 corner spacing). The kit's abstract of
``fakeregfile_128x64`` starts its M4 supply rails 0.024 um from the pin
column, and 105 of its 210 pins lie within 0.04 um of a rail, inside the
end-of-line keep-out of the pin. The flow and sign-off now read a copy made
by ``flow/scripts/macro_lef.tcl``, whose rails start 0.12 um from the pin
edge. Pins, size and obstructions are the kit's. With it the route closes
with no violation. A real register file's abstract must be checked against
this, since the copy moves the macro's own supply shapes.

Repair on extracted wires
-------------------------

Timed through SPEF, as sign-off reads it, the first clean route read +29.7 ps
of setup and -10.7 ps (SS) and -35.8 ps (FF) of hold, at scan inputs of
``u_rob.row_data``. Handed straight from the extractor to the timer, the same
wires read +129.5 ps and -40.3 ps, because the coupling capacitance was left
out. The repair therefore writes and reads the SPEF, reads the constraints
against the routed tree and pads hold to 5 ps. On that layout it added 593
buffers and left +42.4 ps of setup and +12.3 ps of hold at FF. On the final
layout nothing fell under the margin.

======================= ========== ========== ========== ==========
figure                  placement  tree       global     routed
                                              route
======================= ========== ========== ========== ==========
setup WNS at SS (ps)    +66.8      +39.7      +9.7       +24.3
hold WNS (ps)           +17.7      +10.0      +9.9       +7.9
gcell edges over        --         --         0          --
router violations       --         --         --         0
cells                   20,021     24,941     25,589     25,589
cell area (um2)         3,351.5    3,820.6    3,887.7    3,887.7
utilization             52.2%      56.5%      57.1%      57.1%
SLVT share              1.2%       0.6%       0.5%       0.5%
======================= ========== ========== ========== ==========

The placement is timed at SS on ideal clocks, the other stages at SS and FF
on the tree, and the routed layout on extracted wires. Hold is the worse of
the two corners. The figures come from the flow's own reports in
``func`` with ``scan_en`` held, so sign-off's slack (run 16) differs from them.
The outline is now 51.408 x 211.680 um, since the RTL of commits 115e25e and
1644b83 added registers at the pins.
