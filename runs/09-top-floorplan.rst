Top floorplan on the placed partition's abstract
================================================

The top's outline, partition places and grid are worked out from the size of
the partition abstract, so the same scripts served the stand-in abstracts of
the first runs and the partition's own abstract of 50.976 x 211.680 um. Each
strip is 30 um and each channel 12 um, rounded down to the M5 pitch across the
partition columns and to the M6 pitch between the rows. The south row is
placed MX at y = 30.016 um, where the partition's M6 tracks fall on the top's
tracks after the flip. Its reserved tracks then line up with those of the
north row and with the top's own M6 grid.

==================================== ======================
figure                               value
==================================== ======================
die                                  299.916 x 495.450 um
partition columns (x, um)            30.000, 92.976, 155.952, 218.928
partition rows (y, um)               253.696 R0, 30.016 MX
column channels                      12.000 um
central channel                      12.000 um
strips west, east, north, south      30.000, 30.012, 30.074, 30.016 um
pins west, east, north, south        2432, 2278, 821, 166
pin layers                           M4 2701, M5 987, M6 2009
clk_core                             x 152.748 um (middle 149.958 um)
==================================== ======================

The grid has M1 and M2 rails, M5 and M6 straps in the strips and channels, M7
straps of 0.544 um in VDD and VSS pairs every 8 um, and M8 and M9 straps of
1.6 um, 4 um apart and alternating. Each bump column has a VDD strap 2 um to
its left and a VSS strap 2 um to its right, so a 16 um pad of either net
covers two M9 straps of its own net. The 84 bumps (7 columns, 12 rows, 40 um
pitch, VDD where column plus row is even) give 252 VDD and 252 VSS source
points on M9, written by the flow to ``build/tlsu/power_sources.toml``. The
partitions' M6 supply straps are joined from M7 (856 VDD and 782 VSS vias over
``u_part1``), and the grid check of the router finds every shape of VDD and
VSS connected.

The floorplan check (``make top-check``) reads the placed DEF and the flow
settings. It passes on the last placement. To see it fail, the DEF was edited
so that ``u_part5`` stands in R0 and ``u_part2`` 2.048 um further east:

::

   FAIL orientation/u_part5: R0, FIRM, expected MX and fixed
   FAIL column/2: u_part2 at x 158.0, u_part6 at x 155.952
   FAIL channel/u_part1-u_part2: 14.048 um, at most 12.0
   FAIL tracks/u_part2: M6 off by 0 dbu, M5 off by 32 dbu
   FAIL placement: 0 unplaced cells, 1649 over a partition
   FAIL top_floorplan: 5 checks failed

The flipped partition still passes the track test, because its origin happens
to sit on the M6 grid in either orientation. The orientation test catches it.

Not checked yet: static IR drop on the bump sources, and whether the global
router takes the reserved M6 tracks for the return buses and the row-write
chains.
