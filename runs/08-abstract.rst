Abstract of the placed partition for the top
============================================

The top's synthesis and floorplan read the partition as a LEF abstract and a
timing view, which the flow writes from the placed database before the clock
tree. The flow's abstract blocks every layer in use over the whole outline,
M6 included, so the top could not have run its return bus and row-write chain
over the partitions on the reserved tracks.

The abstract's M6 blockage is now cut back to bands over the partition's own
tracks. Every reserved track and every supply strap stays open, and the bands
keep the minimum spacing of 0.032 um to the reserved wires.

============================= ============ ============
figure                        flow         after
============================= ============ ============
M6 blockages                  1 (outline)  1,029 bands
reserved M6 tracks open       0            1,102
M6 supply straps open         0            148
============================= ============ ============

The timing view is at the slow corner with ideal clocks and estimated wires,
so the top's balance of its tree against the partition's latency must wait
for the partition's clock tree. M1 to M5 stay blocked over the whole outline.
