Grid: M6 straps between the reserved tracks
===========================================

The first floorplan of the partition, on a stand-in netlist with the
partition's ports and eight ``fakeregfile_128x64``, came out of the grid step
with no M6 wire at all. The grid generator drew the VDD and VSS straps on the
two partition tracks between reserved ones, found no via between a 0.032 um M6
wire and a 0.12 um M5 strap, and then removed every M6 strap as floating
(the router's warnings are in the log excerpts of the tools folder).

The via rule of the kit joins only a minimum-width M5 wire to a minimum-width
M6 wire, and the generator keeps a via inside the overlap of the two wires,
which a 0.032 um M6 wire cannot give. Naming the plain cut (``VIA56``), a
0.024 um M5 strap and on-grid vias all failed alike, while a 0.288 um M6 strap
was joined at once. A strap that wide covers four tracks and cannot stay off
the reserved ones.

The generator now draws the rails, the M5 straps and the macro connections,
and a hook after it (``flow/scripts/pdn_m6.tcl``) draws the M6 pairs on the
free tracks every 15th track period, drops a ``VIA56`` wherever a strap
crosses an M5 strap of its own net, and makes every M6 strap a supply pin. The
generator's own pins on the M1 and M2 rail ends are removed there, so the top
sees supply pins on M6 alone.

============================ ======== =======
figure                       before   after
============================ ======== =======
M6 straps (VDD and VSS)      0        148
M5 to M6 vias missing        816      0
supply pin layers            M1 M2    M6
============================ ======== =======

Not checked here: IR drop through 0.032 um straps, which sign-off judges after
routing against the partition's 0.7%.
