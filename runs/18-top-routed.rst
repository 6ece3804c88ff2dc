Top detailed routing: long-net layers dropped, further rounds
============================================================

Run 17 left detailed routing at 38,069 violations, most of them within
15 um of each partition row's outer edge, where the partitions' own pins
escape, and over the partitions. Three changes were tried from the same
netlist and views, each through detailed routing.

Holding passing wires out of a 12 um band beside each row's outer edge (half
the capacity of M2, M4 and M6 there) and sending every chain bit to the outer
strip made detailed routing far worse, 374,495 violations when the router
gave up after two rounds. Both were dropped.

The flow had kept every net longer than 60 um on M4 to M7 since run 10,
where it helped placement at the slow corner (12,249 nets then, 8,398 in
run 17). Each such net climbs from its pins to M4, and the router reported
4,452 of them off their layers. Without the rule the placed design is as fast
(+35.2 ps against +47.2 ps) and faster on global routes (-27.2 ps against
-115.6 ps, and -175 ps against -237 ps at the route trial), and detailed
routing ended at 7,296 violations after five rounds. The rule is gone.

Keeping half of the M6 tracks over the partitions from the global router, so
that other nets would not cross the partitions there, pushed return bus nets
off their tracks (-424 ps on global routes) and was dropped after global
routing.

::

   [WARNING DRT-9910] 7296 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (10944 to 10032 in 16 passes).
   Cure: fewer wires over blocks (most over u_part1) ...

============================== ============ ============ ============ ============
figure                         run 17       edge bands   no long-net  half of M6
                                            (dropped)    layers       over the
                                                                      partitions
                                                                      (dropped)
============================== ============ ============ ============ ============
placed setup WNS (ps)          +47.2        +33.5        +35.2        +35.2
route trial overflow (tracks)  1,523        23,926       1,607        81,940
route trial setup WNS (ps)     -237         -247         -175         -312
setup WNS at global route (ps) -115.6       -276.9       -27.2        -423.9
hold WNS at global route (ps)  +9.9         -37.0        -41.3        -62.5
detailed route violations      38,069       374,495      7,296        .
============================== ============ ============ ============ ============

The layout without the long-net rule was kept. Eighteen further rounds of
detailed routing with a time limit of 40 minutes (``make top-route-more``)
took it to 6,309 violations, most of them M6 shorts over the second partition
column, at its east edge where the partitions' write pins stand (2,401 of
the 7,535 reported in one round) and at its west edge (793). The final report
then refuses to extract it:

::

   [WARNING DRT-9910] 6309 violations are left after 18 rounds; this call does not close the route.
   [ERROR RCX-0577] 2099 faults of the layout; no parasitics are kept.

The floorplan check passes on the kept placement. The early sign-off run on it
fails one check, because the partition's routed views now carry
``cmd_tile[3:0]`` (sixteen tile slots, 91e7a90) and this netlist drives two
bits:

::

   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 16 endpoints are unconstrained: u_part0/cmd_tile[2], u_part0/cmd_tile[3], ...

The GDS was merged with the partition's GDS from the DEF that the final report
had written (``make top-gds``), and ``build/tlsu/final`` holds it with the DEF
and netlist for sign-off.

================================ ==============================================
figure                           routed top
================================ ==============================================
die                              301.6 x 555.7 um
cells (taps and fill aside)      94,620, of them 24,319 HB delay cells and
                                 17,245 buffers
cell area after global routing   12,002 um2
global route                     1,659 tracks of overflow, 1,979,233 um of wire
setup and hold WNS, global route -27.2 ps and -41.3 ps (slow and fast)
detailed route violations        6,309 (2,099 shorts for the extractor)
================================ ==============================================

Open: the violations over the partitions' edges, hold at the fast corner and
setup on global routes, the timing on extracted wires, which the final report
could not give, and a layout on the partition's latest routed views, which
its flow wrote again after the copy that this run used.
