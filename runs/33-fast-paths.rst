Cells of the last failing paths on the super-low-threshold flavour
===================================================================

Run 31 left the top 13.2 ps short at SS in ``func`` on four endpoints, all
behind inputs: ``l1d_st_ready`` into each lane's store line gate (a port
buffer, an ``OR2x6`` and an ``AO21x2``, 116 ps in all), a descriptor queue
bit behind ``core_desc_bytes`` (seven cells) and a byte-enable register of
lane 0. Every cell on those paths was already sized as far as the rows allow
and on the low-threshold flavour; the top had used no super-low-threshold
(SLVT) cell, where the requirements allow 32% of the cells.

Run 32: the committed files again, from an empty build
------------------------------------------------------

The session's build folders were gone, so both levels were laid out again
from an empty build at commit 2156520 (flow and constraints as in 721ce2c),
four threads for the top and eight for the partition. The partition gave
SIGNOFF PASS again with the same figures as the release run (29 checks
passed, setup +32.4 ps, hold +5.8 ps, 10,089 um2). The top's router database
came out as the release run's: the routed repair printed the same lines as in
run 31, from ``before setup_wns_ps -101.3`` to ``887 cells added`` and
``after setup_wns_ps -20.5``. The layout of run 31 is thus what a clean
checkout of 721ce2c builds.

The final stage then stopped at once: its density fill reads
``5_route.sdc``, which the routed stages had never made, so that
``top-final`` had worked only on a kept build (since 721ce2c). The routed
stages now make it with ``5_route.odb`` (commit e8143e4).

The fix
-------

The routed repair (``flow/scripts/route_eco.tcl``) has a last step, switched
on at the top by ``ECO_FAST_PATHS`` with a margin of 5 ps
(``ECO_FAST_PATH_MARGIN``). After the detailed route and the extraction, it
takes the worst path of every endpoint within the margin of a miss, walks it
from the endpoint back to its startpoint, and puts each cell on it, and the
register that launches it, on the SLVT cell of the same footprint and pins.
No wire changes, so the extracted wires stay valid. A swap stays only while
every hold path through the cell, and into it for a register, keeps the
margin at both corners. Cells that drive a clock net and clock gates are left
as built. The step repeats until a round swaps nothing. The fillers and the
final stage then read all three threshold flavours, since the filler
placement matches each cell's implant (commits f0f9132 to 876eb78).

Five tries on the router database of run 32, each a ``make top-route-eco``
(the flow's timer, in ps):

========================= ========== ================ ====================================
try (commit)              cells      setup; hold      what it showed
========================= ========== ================ ====================================
1 (f0f9132)               none       stopped          a cell looked up by its escaped
                                                      name was not found
2 (73eeeff)               3,606      +4.0; -16.3 at   the path's pins include the launch
                                     SS               clock's tree, so clock buffers went
                                                      onto SLVT; the fillers then stopped
                                                      on the SLVT implant (DPL-0050)
3 (b63960f)               207        -32.4; +4.2 at   the pins after the startpoint were
                                     FF               taken, which for a port path are
                                                      the reference clock's tree: the
                                                      clock trunk went onto SLVT
4 (4ca84a1)               37         -20.5; +9.7 at   cells that drive a clock net are
                                     FF               refused, and only launching
                                                      registers were left: the timer
                                                      gives a path's pins from the
                                                      endpoint back
5 (876eb78)               557        -5.4; +9.7 at    as meant
                                     FF
========================= ========== ================ ====================================

::

   eco: after setup_wns_ps -20.5 hold_wns_ps slow 26.1 fast 11.1 slew_pins_over 0 slew_slack_pct 3.9
   eco: cells of paths within 5 ps of a miss on the super-low-threshold cell: 557, 0 kept for hold, in 2 rounds
   eco: fast setup_wns_ps -5.4 hold_wns_ps slow 26.1 fast 9.7 slew_pins_over 0 slew_slack_pct 3.9

The flow's final report on the layout of try 5 reads a worst setup slack of
+1.07 ps, TNS 0 and no hold violation. The own SLVT count on its DEF gives
557 of 163,380 standard cells (0.3%), LVT 19.5% and RVT 80.2%.

Sign-off checks
---------------

One run of the sign-off command with ``--only`` on 19 checks (lock, size,
design, structure, placement, crossings, equiv, rtl, gatesim, macros, grid,
routing, power, ir, lvs, corners, parasitics, slack, electrical), four jobs,
on the layout of try 5 (commit 876eb78, the routed repair of try 5 on the
router database of run 32), 1 hour 53 minutes:

::

   FAIL  slack        36 of 37 items passed, 2611 s
           fail pending/*: nothing fails under the pending row tlsu:slack: remove the row
   FAIL  lvs          1 of 3 items passed, 1137 s
           fail gds/cells: 1566 cells differ between the GDS and the database:
             FILLER_1025_405 (FILLERxp5_ASAP7_75t_SL) is not at its place in the GDS, ...
   PASS  rtl          7 of 7 items passed, 6818 s
   PASS  routing      6 of 6 items passed, 5373 s
   SIGNOFF FAIL tlsu (not signed off): 17 passed; failed: lvs, slack

Every timing item passes, at every corner in both modes:

=============================== ========== ===========================================
item                            slack      path
=============================== ========== ===========================================
setup, ``func``, SS             +0.1 ps    ``l1d_st_ready[0]`` to the lane 0 store
                                           line gate's enable
output setup, ``func``, SS      +84.3 ps   ``u_store.g_lane[0].data[93]`` to
                                           ``l1d_st_data[93]``
hold, ``func``, SS              +22.7 ps
hold, ``func`` and ``shift``,   +9.4 ps    ``u_store.fill_half[1]`` to
FF                                         ``u_store.fill_last[1]/SI``
minimum period, partition       +17.2 ps   ``u_part0/clk_core``
clock pins
=============================== ========== ===========================================

The slack check failed only on the pending row of the miss that is gone, and
the row was removed. The worst path is the one that run 31 left: the port
buffer and the ``AO21x2`` on the SLVT cell bring the enable to the line gate
at 1148.7 ps, 0.1 ps before its setup time on the low-threshold gate. It
keeps no margin.

LVS failed on the GDS alone: the merge's technology file had been written at
the floorplan, with the abstracts that the floorplan read, so the merge found
no abstract for the 1,566 SLVT cells (557 swapped cells and the SLVT fillers
and decaps next to them) and put empty stand-ins in their place. The final stage now writes that file again (commit
7d8f48e), and the merge of the same DEF then found every cell.
A second run of the sign-off command with ``--only`` on lvs and slack, on
the same DEF with the GDS merged again at commit 7d8f48e and the pending row
removed (commit 56c2830), 41 minutes:

::

   PASS  slack        36 of 36 items passed, 1914 s
   PASS  lvs          7 of 7 items passed, 2485 s

The rtl check passed inside this run of 19 checks, where it had failed inside
the release run and run 31. Power is 685.54 mW (685.52 mW in run 31),
IR drop 1.374% VDD and 1.346% VSS, 107,130 synthesized cells, 163,380 placed
standard cells with 557 SLVT (0.3%).

Result
------

================================ ============ ============
figure                           run 31       run 33
================================ ============ ============
commit                           721ce2c      876eb78
setup at SS, func (sign-off)     -13.2 ps     +0.1 ps
failing endpoints                4            0
hold at FF (sign-off)            +10.1 ps     +9.4 ps
setup, routed repair (flow)      -20.5 ps     -5.4 ps
setup, final layout (flow)       -17.3 ps     +1.1 ps
SLVT cells                       0            557 (0.3%)
power (sign-off)                 685.52 mW    685.54 mW
rtl                              fail         pass
LVS                              pass         pass (second run)
================================ ============ ============

The project's own checks on the first run's folder: SLVT 0.3% of 163,380
cells (``vt-share``, pass); the clock report gives ``clk_core`` insertion of
547.3 to 687.9 ps at SS with a port register skew of 59.5 ps. The flat
timing over the partitions' netlists fails: setup -25.7 ps at SS in ``func``
over 5 endpoints (TNS -0.857 ns), on the same path. There the path from the
port to the enable takes the same 76.4 ps and the gate's clock arrives at the
same time; the constraints' helper takes the port reference from the port
registers that it finds, which in the flat netlist arrives at 648.2 ps
against 622.4 ps in the sign-off's reading. Hold is met flat (+22.7 ps at SS,
+5.8 ps at FF) and shift setup by +398.0 ps. ``make handoff`` built the views
of both levels from these sign-off folders (manifest of 25 files, commit
56c2830, clean).

The top's setup is now met, without a margin on the store line gate's
enable. The checks not run here are the bench, coverage and mutants (RTL
checks, unchanged since the release run, and run by CI), DRC and the whole
run's constraint audit behind clocks, sdc, constrained and exceptions.
