Return-bus repeaters, the scan enable's slew and the top's setup miss
====================================================================

Run 25 left the top with two misses that read its wires: 102 return-bus pins
of lane 0 over the slew limit on the segment from the driver to the repeater
west of the third partition, and setup at SS in ``func``. These runs took the
first away, found a third, and tried two cures for the setup miss. Each ran
from a clean build of the partition and of the top's synthesis.

Return bus
----------

A return bit was driven from the west strip over the first two partitions,
about 111 um of M6 that the extraction gives about 6.5 kOhm and 79 fF. Each
column channel now holds a ``BUFx12f`` on the bit's track, which drives the
next partition and the next buffer, so that no segment spans more than one
partition (3,081 buffers for 1,027 bits). The router's database (26a) routed
with no violation, and the routed repair read:

::

   eco: before setup_wns_ps -101.3 hold_wns_ps slow 3.3 fast -3.2 slew_pins_over 9 slew_slack_pct -1.3
   eco: 1828 cells added
   eco: after setup_wns_ps -76.9 hold_wns_ps slow 26.1 fast 11.1 slew_pins_over 0 slew_slack_pct 5.8

The sign-off's electrical, parasitics and slack checks on that layout (run
with ``--only``) found no return-bus pin over the limit, and hold met at both
corners in both modes. They found setup short by 66.5 ps and 60 other pins
over the slew limit:

::

   fail setup/func/SS: -0.066532 ns (at least 0), u_store.g_part[3].rows[1][18]$_DFFE_PP_/QN
     to u_store.g_lane[0].g_entry[7].entry_line[13]$_DFF_P_/D; 482 of 94102 endpoints miss
   fail slew/func/SS: 60 pins over; worst u_store.g_part[6].g_slice[2].u_slice_gate.u_cell/SE 0.4009 ns

Scan enable
-----------

Every pin of the 60 is a scan enable. The layout's repairs read the top under
its constraints' case analysis on ``scan_en``, under which the enable's tree
carries no transition, so no repair saw those pins. The routed repair now
frees ``scan_en`` while it reads and repairs slew, and holds it again for the
timing repair. On the router's database of 26a it read 110 pins over the
limit before the repair, and none after:

::

   eco: before setup_wns_ps -101.3 hold_wns_ps slow 3.3 fast -3.2 slew_pins_over 110 slew_slack_pct -31.4
   eco: after setup_wns_ps -77.0 hold_wns_ps slow 26.1 fast 11.1 slew_pins_over 0 slew_slack_pct 7.5

Setup
-----

The paths that miss are of several units. On global routes the worst 50
endpoints were the store merge's line registers of lane 0 (fed from the
partitions' row registers), the enables of the store merge's clock gates,
``u_tile.new_ready_kept`` (the range compare of the tile-store fence over 16
slots), ``l1d_st_data`` outputs and the order check's tile sets. The worst
sign-off path runs 898 ps from clock to data, of which seven hold cells of the
layout's repairs take 548 ps:

::

   hold50582/Y (HB4xp67_ASAP7_75t_R)   0.1173
   hold50583/Y (HB4xp67_ASAP7_75t_R)   0.1125
   hold59245/Y (BUFx2_ASAP7_75t_R)     0.0296
   hold52036/Y (HB3xp67_ASAP7_75t_R)   0.0730
   hold52037/Y (HB1xp67_ASAP7_75t_R)   0.0393
   hold52966/Y (HB4xp67_ASAP7_75t_R)   0.1160
   hold52967/Y (HB2xp67_ASAP7_75t_R)   0.0601

Most of the top's hold cells come from the repair on global routes, which
follows the tree's spread there, where branches that run round a partition
arrive late (run 24). On these paths they sit on segments that short paths to
the same registers share. Two cures were tried and withdrawn:

* SLVT for the layout's repairs (26b, ``ASAP7_USE_VT = LVT RVT SLVT``). The
  repair on ideal clocks at the floorplan swapped cells to SLVT and rebuffered
  some return bits, and the placement that followed was worse: -171.6 ps after
  the tree and -192.5 ps on global routes, against -149.7 ps and -141.4 ps in
  26a. The run was stopped there.
* Taking the hold cells off every path that misses setup in the routed repair,
  and letting its hold repair put back what the extracted wires need (26c). It
  took off 1,647 cells and added 878, and ended at -77.0 ps against -76.9 ps
  without the step, so the hold repair put the delay back on the same
  segments.

The miss stays listed. Its cure lies in the tree's balance on global routes,
which would leave the hold repair there less to add, or in the fence and store
merge paths themselves, which are RTL.

=========================================== ============= ============= =============
figure                                      run 25        26a           26c (repair)
=========================================== ============= ============= =============
return-bus pins over the slew limit         102 (569 ps)  0             0
scan enables over the slew limit            not read      60 (401 ps)   0 (flow)
setup at SS, ``func``                       -111.3 ps     -66.5 ps      -77.0 ps (flow)
hold at FF                                  +11.2 ps      met           +11.1 ps (flow)
router violations                           3, then 0     0             0
=========================================== ============= ============= =============

Figures marked (flow) are the routed repair's own reading of its extraction;
the others are the sign-off command's. 26a ran the flow of commit 0e89ddd with
the repeaters of 506d03d; 26c ran the routed repair of 598d3be on the
router's database of 26a. The sign-off's other checks were not run on these
layouts; the whole run is attempt 4 of run 25.
