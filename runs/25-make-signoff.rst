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
top sign-off (four jobs)                    cut off      see below
withdrawn shapes, hand-off views, own       not reached
checks
=========================================== ============ ==========================

The partition's figures equal those of attempt 3, and the sign-off rewrote
runs/signoff.csv with the same values. The top's routed repair read:

::

   eco: before setup_wns_ps -101.3 hold_wns_ps slow 3.3 fast -3.2 slew_pins_over 110 slew_slack_pct -31.4
   eco: 1847 cells added
   eco: after setup_wns_ps -76.9 hold_wns_ps slow 26.1 fast 11.1 slew_pins_over 0 slew_slack_pct 6.8

The machine was shut down about 135 minutes into the top's sign-off, while
its DRC had judged 153 of 325 windows, and the build folder was lost with it.
The top's sign-off gave, as far as it had reported:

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

Attempt 5 (commit 24898a9), the release run
-------------------------------------------

This attempt ran on the scripts of attempt 4, with one change to the target
itself: a failing hand-off step no longer stops the own checks, and the
target's status keeps the first failure. Its steps and times, from the start
at 15:35:

=========================================== ============ ==========================
step                                        ends after   result
=========================================== ============ ==========================
partition flow to GDS, views and picture    4 min        clean route
top synthesis                               5 min        107,141 cells
top placement                               8 min
top tree and global route                   16 min       979 tracks of overflow
top detailed route and routed repair        21 min       no router violation
partition sign-off (beside the top's flow)  21 min       SIGNOFF PASS, 28 checks
top GDS, grid sources, picture              23 min
top sign-off (four jobs)                    5 h 52 min   SIGNOFF FAIL, 21 passed
withdrawn shapes, hand-off views, own       after 6 h    withdrawn check stopped,
checks                                                   views not built, own
                                                         checks ran (below)
=========================================== ============ ==========================

The partition's figures and the top's routed repair equal those of attempt 4:

::

   SIGNOFF PASS tlsu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco: before setup_wns_ps -101.3 hold_wns_ps slow 3.3 fast -3.2 slew_pins_over 110 slew_slack_pct -31.4
   eco: 1847 cells added
   eco: after setup_wns_ps -76.9 hold_wns_ps slow 26.1 fast 11.1 slew_pins_over 0 slew_slack_pct 6.8

The top's sign-off gave:

::

   PASS  lock, size, design, structure, placement, equiv, bench, crossings,
         coverage, power, parasitics, electrical, corners, grid, gatesim,
         macros, ir, lvs, mutants, levels, goals
   OPEN  slack        35 of 36 items passed, 3300 s
           fail setup/func/SS: -0.066589 ns (at least 0), u_store.g_part[3].rows[1][18]$_DFFE_PP_/QN
             to u_store.g_lane[0].g_entry[7].entry_line[13]$_DFF_P_/D; 485 of 94102 endpoints miss, by 9.829 ns in all
   FAIL  rtl          3 of 6 items passed, 10025 s
           note: 539 registers of the RTL have no partner: ret_valid[2], ret_valid[1], ...
           note: 397 registers of the final netlist have no partner: u_gen.g_lane[0].u_lane.cmd_esize[0], ...
   ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed, 14245 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
   FAIL  drc          3 of 4 items passed, 18858 s
           fail pending/*: nothing fails under the pending row tlsu:drc: remove the row
           note: the deck ran on 325 of the die's 1624 windows; --seed draws others
   FAIL  routing      5 of 7 items passed, 19750 s
           fail rules/Metal_Spacing/M5: 207 ... _012325_ and inst:u_part7 at 224.700 59.978 um ...
           fail rules/Short/M5: 2712 ... _044252_ and inst:u_part3 at 242.220 512.684 um ...
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tlsu:record: remove the row
   SIGNOFF FAIL tlsu (not signed off): 21 passed; failed: rtl, routing, drc, clocks, sdc,
     constrained, exceptions, record; open: slack

Hold is met at both corners in both modes (+10.1 ps at FF). The DRC deck
found nothing beyond the classes that stock blocks break, so the DRC row of
the pending list was stale, and the sign-off now writes the top's figures to
``runs/signoff.csv`` although the level fails, so the record row was stale
too. Both rows are taken out. The rtl check passed in attempt 4 on the same
RTL and the same netlist; here it matched almost no register of the top to
the RTL, and its cause is not established. The routing check had not reported
in any earlier attempt. Its 2,919 violations lie at the partitions' outer
edges, about 360 at each partition, where the top's wires meet the
partition's M5 shapes in the final abstract that the check reads, while the
router worked against the M6-narrowed copy and reported none. The constraint
audit, which timed out at 60 minutes in run 23, timed out at 180 minutes here.
For part of that time the runs of run 27, the non-sign-off steps of CI and a
top equivalence job ran beside it on the machine's other cores.

After the sign-off the partition's withdrawn-shape check stopped on
``3_place.def``, which only ``part-place`` writes, and so ``make handoff`` did
not run. The check now reads the placed DEF only where it exists, and
``make handoff`` was run by hand on the release run's build: it wrote
both levels' views in about three minutes, the macro map passed its check (8
partitions, 64 register files, no withdrawn macro), and the manifest lists 25
files of 1,871 MB from commit 24898a9. The manifest marks the tree as not
clean, because the run itself rewrote ``runs/signoff.csv`` and the top's
picture in the checkout.

The project's own checks: SLVT share passed at both levels (11.0% and 0.0%), flat timing
passed at the partition and missed setup by 79.8 ps at the top with hold met,
the clock report gave the insertion delays in the TLSU integration notes, and
the partition's four chains shifted. The top's scan shift, the four-state run
and the model check had not reported when this record was written (Own sign-off
checks, What has run).

The partition's release bars were then run on the same build
(``signoff run signoff/tlsu_part.toml --release``, 35 minutes beside the own
checks) and gave ``SIGNOFF PASS tlsu_part: 29 passed``.
