TLSU release 1.0
================

Release 1.0 hands the TLSU over to chip integration as the top ``tlsu`` with
its eight placed copies of the hardened partition ``tlsu_part``. It is built
by ``make signoff`` and ``make handoff`` from a clean checkout, and every
figure below comes from the release run, attempt 5 of run 25 (commit
24898a9), unless another run is named. The partition is signed off. The
top is not: it misses setup at SS in ``func`` by 66.6 ps, several of its
checks failed or could not finish, and the items listed under Open items stay
open.

Contents
--------

================================ =============================================
item                             content
================================ =============================================
RTL                              ``rtl/``, frozen at commit 840b5e2, with the
                                 register-file, clock-gate and synchronizer
                                 wrappers
testbench                        ``tb/``, twelve self-checking runs, among them
                                 the sustained workload that measures the
                                 throughput and gives the activity for power
protocol models                  ``model/``, the message and cycle models of
                                 the ordering, fence and replay rules
constraints                      ``constraints/``, one file for each level,
                                 with ``func`` and ``shift`` selected by mode
layout scripts                   ``flow/``: floorplan, power grid and bumps,
                                 pins, buses, scan, clock tree, repairs,
                                 routing and the routed repair
sign-off configuration           ``signoff/``, with the limits of each level
                                 and the pending list
hand-off views                   ``make handoff``: GDS, LEF, Liberty at SS, TT
                                 and FF, netlist, SPEF at each corner, SDC of
                                 each mode, the limits of each level, the
                                 macro map and a manifest (TLSU integration
                                 notes, Hand-off views)
documents                        the interface, the design specification, the
                                 design review, the integration notes and the
                                 own checks
================================ =============================================

Sign-off verdicts
-----------------

``make signoff`` started at 15:35 and the top's sign-off ended at 21:27. The
partition's sign-off gave SIGNOFF PASS, and the top's SIGNOFF FAIL.

============= ================================ ========================================
check         ``tlsu_part``                    ``tlsu``
============= ================================ ========================================
lock, design  pass                             pass
bench         pass, 16 and 8 cycles a tile,    pass, the same figures
              9 cycles of return latency
coverage      pass                             pass, 99.8% of lines, 99.6% of branches
mutants       pass, 29 of 30                   pass, 28 of 30
gatesim       pass                             pass
size          pass, 14,597 cells               pass, 107,133 cells
equiv         pass                             pass
rtl           pass                             fail, 40,920 registers left unmatched
structure,    pass                             pass
crossings
placement,    pass                             pass
macros, grid
routing       pass                             fail, 2,712 shorts and 207 spacing
                                               violations on M5 at the partitions'
                                               outer edges
power         pass, 79.0 mW                    pass, 684.8 mW
ir            pass, 0.38%                      pass, 1.37%
drc           pass                             no class beyond a stock block's in 325
                                               of 1,624 windows; failed on a stale
                                               pending row
lvs           pass                             pass
corners,      pass                             pass
parasitics
slack         pass, +32.4 ps setup, +5.8 ps    open, -66.6 ps setup at SS in ``func``
              hold                             over 485 endpoints, hold +10.1 ps at FF
electrical    pass                             pass
clocks, sdc,  pass                             not finished within 180 minutes
constrained,
exceptions
levels, goals pass (goals)                     pass
record        not compared, figures written    figures written; failed on a stale
                                               pending row
============= ================================ ========================================

After the release run, ``signoff run signoff/tlsu_part.toml --release`` on
its build gave SIGNOFF PASS with 29 checks passed, ``record`` among them,
since nothing is open at the partition. The stale rows of ``drc`` and
``record`` are taken out of the pending list after the run. After the sign-off, the partition's withdrawn-shape check
stopped on a placed DEF that ``make signoff`` does not write, which stopped
``make handoff`` too. ``make handoff`` was then run by hand on the release
run's build, and the Makefile was mended. The project's own checks ran in the
release run: SLVT share passed at both levels (11.0% and 0.0%), flat timing
passed at the partition and missed setup by 79.8 ps at the top with hold met,
the clock report gave the insertion delays in the TLSU integration notes, and
the partition's four chains shifted. The top's scan shift, the four-state run
and the model check had not reported when this note was written (Own sign-off
checks, What has run).

Open items
----------

Each row of ``signoff/pending`` at the release, with its figure and cause:

* ``tlsu:slack``: setup -66.6 ps at SS in func over 485 of 94,102 endpoints
  (release run, run 25 attempt 5), worst from u_store.g_part[3].rows[1][18] to
  u_store.g_lane[0].g_entry[7].entry_line[13], a path of 898 ps on which seven
  hold cells of the layout's repairs take 548 ps; hold met at both corners in
  both modes; three attempts did not close it: the routed repair (run 25, -121
  ps), SLVT for the layout's repairs (run 26b, worse on global routes) and
  hold cells taken off the failing paths in the routed repair (run 26c, -77.0
  ps by the flow's reading); a fourth, hold cells taken back where the routed
  wires leave their slack and capture clocks moved later in the routed repair,
  read -39.3 ps by the flow (run 27) and has not been through sign-off.
* ``tlsu:rtl``: the release run's rtl check (run 25, attempt 5) left 40,920 of
  the top's registers unmatched to the RTL's and read 41,097 of 43,983 next
  states, 96 of 2,671 outputs and 216 of 9,776 partition inputs as different,
  after 10,025 s; 539 RTL registers that drive module outputs (ret_valid[2]
  and the like) and 397 netlist registers (u_gen.g_lane[0].u_lane.cmd_esize[0]
  and the like) found no partner; attempt 4 passed the check on the same RTL
  and the same netlist, and equiv (final against synthesized netlist), gatesim
  and the bench pass; the project's stand-in, top-equiv, found no relation
  between the registers either and ended undecided after 3,453 s; the cause is
  not established.
* ``tlsu:routing``: the release run's routing check found 2,712 shorts and 207
  spacing violations on M5 between the top's nets and the partitions' M5
  shapes, all at the partitions' outer edges (y 60.0 um under the south row
  and 512.7 um over the north row), about 360 at each of the eight partitions;
  the router reported no violation against the abstract it routed with, the
  M6-narrowed copy of the partition's abstract, while the check reads the
  partition's final abstract; first reported in this run, cause not
  established.
* ``tlsu:clocks``: the constraint audit of the top (timing/func/SS/audit) had
  not finished after 180 minutes (patience 3) in the release run, which had
  other jobs beside it for part of that time; run 23 ended the same way at 60
  minutes; not judged.
* ``tlsu:sdc``: the constraint audit of the top (timing/func/SS/audit) had not
  finished after 180 minutes (patience 3) in the release run, which had other
  jobs beside it for part of that time; run 23 ended the same way at 60
  minutes; not judged.
* ``tlsu:constrained``: the constraint audit of the top (timing/func/SS/audit)
  had not finished after 180 minutes (patience 3) in the release run, which
  had other jobs beside it for part of that time; run 23 ended the same way at
  60 minutes; not judged.
* ``tlsu:exceptions``: the constraint audit of the top (timing/func/SS/audit)
  had not finished after 180 minutes (patience 3) in the release run, which
  had other jobs beside it for part of that time; run 23 ended the same way at
  60 minutes; not judged.
* ``flat-timing``: the top's flat timing over its eight routed partitions
  misses setup by 79.8 ps at SS in func (TNS -17.153 ns), the miss of
  tlsu:slack read through the partitions' netlists and wires rather than their
  timing views; hold is met in func (+24.2 ps at SS, +5.8 ps at FF, inside the
  partitions) and shift setup at SS by +398.0 ps (release run, make
  own-checks).
* ``reserved-tracks``: every other M6 track over each partition is reserved
  for the top, where the requirements name every third; with every third track
  the chain tracks, closed between their pins, left the top about 50 east-west
  tracks across a partition, its clock branches ran round the strips and its
  tree spread by 350 ps on the global routes (run 24, review row 25).
* ``model-check``: the partition's timing view is 10 to 25 ps optimistic in
  hold at SS on eleven ports (ret_fault, four ret_slot bits, five wr_data
  bits) and by 11.9 ps at FF on wr_data[210], each with at least 61 ps of hold
  slack by the routed netlist; the view lumps the wire behind a heavily loaded
  pin into one capacitance, and the wr_data arcs are not traced (run 26a, make
  model-check).

Weaknesses that stay open
-------------------------

These were found by tests, the design review, the runs or reasoning, and are
not on the pending list because no sign-off check fails on them:

* The register file is the kit's ``fakeregfile_128x64``, which has a typical
  timing view only and no layout. Every figure through the register files
  (their paths, the partition's power and the IR drop of both levels) is an
  estimate, and the merged GDS of either level has no shapes inside them.
* The layout reads a copy of the register file's abstract whose 88 M4 rails
  start 0.120 um from the macro's edge, where the kit's start at 0.048 um and
  left 3,072 violations at the bank pins (run 15). A real macro's abstract
  must be checked against that copy (TLSU integration notes, Array macro
  abstract).
* Sign-off counts about 9 mW for each register file, its Liberty's power and
  the 3 mW of the requirements together, so the power and IR figures are
  high by up to 6 mW a macro.
* The top's logic is 107,141 cells after synthesis against the 18,000 of the
  requirements' estimate, mostly the store merge's two line buffers for each
  partition. The planned size in the limits is 110,000.
* Global routing ends with overflow at both levels, 616 tracks in the
  partition and 979 at the top (943 of them on M6 over the partitions), and
  detailed routing clears it with no violation at either level. Neither
  layout was taken to zero overflow before detailed routing.
* Top mutant 0 (a free-list entry of partition 6) survives the testbench. It
  is argued unreachable (Own sign-off checks, Open mutants), but neither a
  test nor a proof covers it.
* The partition's timing view is optimistic in hold at some ports against its
  routed netlist (model check, TLSU integration notes, Timing models against
  the netlist), though each such port keeps ample hold slack.
* Two ordering points are open with the core team: a fault reported while a
  younger program store is in the store buffer can only be cancelled, and the
  core's reading of "younger" against a replayed snoop set is unconfirmed
  (design specification, Open points).
* The routed-repair steps of run 27 are not part of the release. They are on
  since commit 144565e (with the port registers held in the sign-off's window
  since f7b9254) and have been through the sign-off's slack, routing and rtl
  checks but not through a whole run (run 28).
* The partition's abstract leaves 58 short pieces of its M6 metal uncovered,
  the chain outputs' wire ends in the 0.128 um that each chain track keeps
  open next to its east-edge pin. Each belongs to the pin's net; a top wire of
  another net could reach one only by a via from M7 (run 28,
  ``scripts/check_abstract.py`` on M6).
* The top's rtl check gave different verdicts on the same RTL and netlist: it
  failed inside the release run and passed alone and in attempt 4 (run 28).
  A whole run may fail it again for reasons outside the design.
* The top's setup miss that is left comes from the RTL: ``l1d_st_ready`` feeds
  the enable of each lane's store line gate, whose clock arrives 260 ps before
  the port reference because it sits at the root of the line registers'
  branch (run 28).

After the release
-----------------

Run 28 (commits 144565e and f7b9254) took three of the top's misses at their
cause, on a copy of the release run's build, and judged them by the sign-off command with
``--only``; it is not a whole sign-off run and gives the top no verdict.

* Routing: the partition's own abstract now cuts its M5 blockage round the
  340 north pins, as the top's layout copy already did. The routing check
  passes on the top's layout, where the release run read 2,712 shorts and 207
  spacing violations.
* Setup: the routed repair's two steps of run 27 are on, and its clock step
  keeps the port registers within the sign-off's window of their mean clock
  arrival, which its first version broke for five of them (run 28a, found by
  the own clock report). The slack check reads -32.3 ps at SS in ``func`` over
  22 endpoints (TNS -0.22 ns, run 28b), where the release run read -66.6 ps
  over 485; hold +10.1 ps at FF.
* rtl: the check passes on the release run's build when run alone, and on the
  repaired layout; its pending row was removed with the routing row.
* Constraint audit: it needs some six hours on this design, so its four rows
  are now marked as the command's limit, with stand-ins, and the top's
  patience is 8.

On the layout of run 28b, LVS, grid, power (685.5 mW) and IR (1.37%) pass
as well, the own flat timing reads setup -63.0 ps with hold met, and the own
clock report keeps every port register within 29.7 ps of their mean. DRC,
gatesim, crossings and the whole run's constraint audit were not run on it.

Run 31 (commit 721ce2c) put clock gates whose enable misses setup on the
low-threshold cell, and the slack check read -13.2 ps over four endpoints.
Run 33 (commit 876eb78) laid both levels out again from an empty build, at
the release run's router database for the top, and added a last step to the
routed repair: the cells of the paths still within 5 ps of a miss take the
super-low-threshold cell of the same footprint where hold keeps its margin
(557 cells, 0.3% of the top). The sign-off command with ``--only`` on 19
checks then read every timing item passing: setup +0.1 ps at SS in
``func``, on the store line gate's enable, and hold +9.4 ps at FF. The slack
check failed only on the pending row of the miss, which was removed, and LVS
on a GDS merge that had not read the new cells' abstracts, since mended
(run 33). Every other of the 19 checks passed, the rtl check among them. The
partition's sign-off on the same empty build passed with the release run's
figures. DRC and the whole run's constraint audit were not run on run 33,
and no whole ``make signoff`` has run since the release, so these runs give
the top no verdict.

Five defects at the ports were then mended in the RTL (review row 27,
commits 653f8bd to 9038800), so the RTL of release 1.0 is superseded. Both
levels were laid out again from the mended RTL (run 34). The partition gave
SIGNOFF PASS with its earlier figures. On the top, the sign-off command with
``--only`` on the same 19 checks passed 18 and failed slack: setup -103.3 ps
at SS in ``func`` over 110 endpoints, hold +8.1 ps at FF. The reset mend
clears the port registers from ``rst_core_n`` in the cycle it is sampled,
which the far end of the east strip misses by up to 83.7 ps, and the store
line gate and other input paths lost the margin of run 33.

The hand-off views of the release run were not rebuilt from the layout of run
28, and its partition abstract is the older one with a single M5 blockage
(TLSU integration notes, Placement and pins). ``make handoff`` on the build of
run 34 wrote the views of both levels from its sign-off folders (manifest of
25 files, commit 85e2454); they are not part of release 1.0, and the top's
views there miss setup as run 34 does.

A sixth defect, after a replay, was mended at ea0d797 (review row 29), and
both levels were laid out again (run 37): the partition's whole sign-off run
gave SIGNOFF PASS, and the top missed setup by 112.3 ps at SS. A timing
change of the top's RTL (ae5c2fe, review row 30) forms the start rule's line
compares, the acknowledged row's finish and the store merge's count a cycle
ahead, with no change at any port. On its layout (run 38) the sign-off
command with ``--only`` on 22 checks reads every timing item passing (setup
+3.9 ps at SS in ``func``, hold +9.3 ps at FF) and passes 20 checks; its rtl
check failed, and a DRC run found one M2 corner-to-corner spacing at a
partition's edge. Run 39 laid both levels out from the committed files, as
``make signoff`` does, with M2 obstruction strips outside the partitions'
east and west edges before global routing: the partition's whole sign-off
run gives SIGNOFF PASS, and the top's whole sign-off run was stopped after 3 h 21 min with no verdict, since its
constraint audit needs some six hours or more. By then 21 of its checks had
passed, DRC among them, and slack had failed: setup -7.4 ps at SS in
``func`` on 11 endpoints (pending ``tlsu:slack``); routing passed in a
separate ``--only`` run (runs/39-edge-strips.rst).
