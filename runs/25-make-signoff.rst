make signoff from a clean checkout
==================================

``make signoff`` builds both levels from the committed files to GDS, runs the
sign-off command on each and then the project's own scripts. It had never run
end to end. Each attempt below ran in a fresh clone with an empty build folder,
on the RTL frozen at 840b5e2 or, in the first attempt, on the RTL just before
the last review fix.

Attempt 1 (commit 5c60052)
--------------------------

The partition's flow and sign-off ran beside the top's layout. The partition
passed every check but ``record``, whose figures had moved with the chain and
the store change and were not recorded:

::

   fail bench_cycles: 5403, recorded as 4589 (within 91.8)
   fail synth_cells: 14597, recorded as 13951 (within 279)

The top routed clean, and the routed repair, written for the partition,
then read the top with its constraints' clocks ideal and ``scan_en`` free:

::

   eco: before setup_wns_ps -8344.1 hold_wns_ps slow 8.0 fast 3.8
   u_store.g_lane[0].g_entry[0].u_entry_gate.u_cell/SE  -8344.08 (VIOLATED)

It resized 6,783 cells and added 2,219 buffers against that figure. The run
was stopped. The repair now propagates the clocks and, at the top, keeps the
case analysis on ``scan_en``, whose tree is built for the shift period; read
so, the same database started from -152 ps. ``make signoff`` now records both
levels' figures, which the sign-off writes only for a level that passes.

Attempt 2 (commit 4e63715)
--------------------------

The partition ran with ``--record`` and gave SIGNOFF PASS (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable). The top's
router left three violations, two of them shorts, and the extractor refused
the layout, so the routed repair stopped and with it ``make signoff`` (23
minutes in):

::

   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The repair now routes such violations again before it extracts. Run on that
database, it cleared them and took setup from -185.3 ps to -121.0 ps and hold
from -2.1 ps to +11.6 ps at FF, but left 104 pins over the slew limit, all on
the first segment of lane 0's return bus (see below).
