Floorplan and scan check on a wrong layout
==========================================

The check in ``flow/checks/partition_floorplan.tcl`` reads the placed DEF and
the flow settings, and fails on any miss of utilization, array keep-outs, bank
orientation, pin sides, layers and tracks, scan chains and routing layers. Its
first version counted the grid generator's M1 and M2 rail-end pins as supply
pins off M6, 3,140 misses, which led to the pin cleanup of run 01.

To see it fail, the placed DEF was copied with bank 1 turned from MY to R0 and
``ret_data[0]`` moved from M6 to M5. The check found both and exited with 1:

::

   MISS 5 banks in R0 and 3 in MY, four each expected
   MISS ret_data[0] is on M5 at the west edge, M6 at the west edge expected
   partition floorplan check: 2 misses

On the placed partition it passes:

::

   partition: utilization 52.6%, 8 banks, 5355 scan flops on chains of 1338/1339/1339/1339, 1102 reserved tracks blocked
   partition floorplan check: pass

A missing DEF or settings file ends the check with 2. The chains are walked
back from each scan output, through buffers and scan inputs, to the scan input
of the same number.
