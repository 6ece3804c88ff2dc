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

Attempt 3 (commit bbd3fda)
--------------------------

This run went through. Its steps and times, from the start of ``make
signoff`` at 09:55:49:

=========================================== ============ ==========================
step                                        ends after   result
=========================================== ============ ==========================
partition flow to GDS, views and picture    6 min        clean route
partition sign-off (beside the top's flow)  22 min       SIGNOFF PASS, 28 checks
top synthesis                               8 min        106,928 cells
top placement, tree, global route           17 min       1,070 tracks of overflow
top detailed route and routed repair        22 min       3 violations, routed again
top GDS, grid sources, picture              23 min
top sign-off (four jobs)                    cut off      see below
withdrawn shapes, hand-off views, own       not reached
checks
=========================================== ============ ==========================

The machine was shut down about 110 minutes into the run, while the top's
sign-off was still running, and the build folder was lost with it. Until then
the top's sign-off had given these verdicts:

* passed: lock, design, bench (16 items), coverage, structure, equiv, rtl,
  crossings, placement, macros, grid, power, corners and parasitics;
* failed only on a stale pending row, since the check itself passed: size,
  lvs, ir (1.37% on VDD and 1.34% on VSS at the top, with the abstract's
  supply pins at every strap) and gatesim;
* open, on the pending list: setup -111.3 ps at SS in ``func`` over 510
  endpoints, worst from ``u_queue.head_first[1]`` to ``u_tile.new_ready_kept``
  (the fence's range compare over 16 slots), with hold met (+11.2 ps at FF);
  and 102 pins over the slew limit, all on the return bus's first segment
  (below);
* not yet reported: drc, routing, mutants, levels, goals, record and the
  constraint checks (sdc, constrained, exceptions, clocks).

The top had 106,928 cells after synthesis and 163,166 placed standard cells
after the routed repair (specification, Sizes). The partition's figures below
are from this attempt's complete partition run.

Partition
~~~~~~~~~

The partition passed every check with its figures recorded: setup +32.4 ps at
SS, hold +5.8 ps at FF, IR drop 0.38%, 14,597 cells synthesized and 28,111
placed, on an outline of 10,089 um2 (goal 10,200). Its port-register skew,
which passed by 0.07 ps in run 21 (45.38 ps against 45.45 ps, with a
``wr_data`` register clocked 45 ps after the mean), is now 22.4 ps. The port
registers of ``wr_*`` now drive the chain's OR gates, which the placer puts
beside them, and the tree of the new layout no longer puts a branch of them on
a late leaf; the margin comes from the layout, not from a constraint, and no
step of the flow holds it.

Return bus
~~~~~~~~~~

The repeater in the channel west of the third partition took the return bus's
far pins within the limit, but 102 pins of lane 0 miss it on the segment from
the driver to the repeater, worst at the repeater's input (569 ps at SS). The
extracted segment of one such bit (``ret_data[495]``, 111 um) carries about
6.5 kOhm and 79 fF, so the M6 wire over the partitions is far more resistive
than the 11.9 ohm/um of the layout's estimates. The cure is a repeater in each
column channel on the bit's track, which run 26 made.

Attempt 4 (commit 6a33af4)
--------------------------

This attempt ran on the layout scripts of run 26: a return-bus repeater in
every column channel, and the routed repair reading and repairing slew with
``scan_en`` free. A first start on c17e4e7 was stopped after 20 minutes,
because the partition's sign-off refused to start while a sign-off run of run
26 was still going (the command runs one at a time on a machine); nothing else
ran beside this attempt.

=========================================== ============ ==========================
step                                        ends after   result
=========================================== ============ ==========================
partition flow to GDS, views and picture    3 min        clean route
partition sign-off (beside the top's flow)  17 min       SIGNOFF PASS, 28 checks
top flow to GDS, grid sources, picture      17 min       no router violation
top sign-off (four jobs)                    (running)
withdrawn shapes, hand-off views, own       (running)
checks
=========================================== ============ ==========================

The partition's figures equal those of attempt 3, and the sign-off rewrote
runs/signoff.csv with the same values. The top's routed repair read:

::

   eco: before setup_wns_ps -101.3 hold_wns_ps slow 3.3 fast -3.2 slew_pins_over 110 slew_slack_pct -31.4
   eco: 1847 cells added
   eco: after setup_wns_ps -76.9 hold_wns_ps slow 26.1 fast 11.1 slew_pins_over 0 slew_slack_pct 6.8

The top's sign-off gave, as far as it has reported:

::

   PASS  electrical   13 of 13 items passed, 2884 s
   OPEN  slack        35 of 36 items passed, 2895 s
           fail setup/func/SS: -0.066589 ns (at least 0), u_store.g_part[3].rows[1][18]$_DFFE_PP_/QN
             to u_store.g_lane[0].g_entry[7].entry_line[13]$_DFF_P_/D; 485 of 94102 endpoints miss, by 9.829 ns in all
   PASS  ir           2 of 2 items passed, 3148 s
   PASS  lvs          7 of 7 items passed, 3260 s

The other checks passed: lock, size, design, structure, crossings, equiv,
bench, coverage, placement, grid, power, macros, parasitics, corners and
gatesim. The static drop is 1.37% on VDD and 1.35% on VSS.
