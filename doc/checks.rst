Own sign-off checks
===================

The sign-off command judges each level of the TLSU separately, with the
partition seen from the top only through its timing views. It does not time
the top flat over its eight partition copies, trace the scan chains, look for
unknown values at the ports, count SLVT cells or report the clock trees beyond
its limits. The checks described here cover these. ``make own-checks`` runs
every one of them for each level that has a final layout, goes on past a
failure and ends with a count. ``make check-selftest``, which CI runs, shows
each check failing on a bad input.

Inputs
------

The checks read what the sign-off command writes for a level: the final
netlist, DEF and database under ``layout/`` and one SPEF for each corner under
``parasitics/``. The command empties the folder when a run starts and writes
``report.json`` when it ends, so a level is checked only where both
``report.json`` and ``layout/final.v`` stand. Any other level is left out with
a note, and naming it in ``CHECK_LEVELS`` makes its checks fail. The checks
read a copy of these files in ``build/checks/inputs``, which ``own-checks``
takes once for all of them, so a sign-off run that starts in the folder
meanwhile does not change what they read. Everything the checks write goes to
``build/checks``.

=================== ====================================== =========================================
make variable       default                                content
=================== ====================================== =========================================
``PART_SIGNOFF``    ``build/so/part_full``                 the partition's sign-off folder, as
                                                           written by ``make part-signoff``
``TOP_SIGNOFF``     ``build/so/top_full``                  the top's sign-off folder, as written
                                                           by ``make signoff``
``PART_VIEWS``      ``build/tlsu_part/final``              the partition's timing views, which the
                                                           top's clock report and the model check
                                                           read
``MODEL_TOP_VIEWS`` ``build/tlsu/final``                   the top's timing views, written by
                                                           ``top-final-views``
``PART_STITCH_LOG`` the partition's global placement log   chain lengths from the stitch script
``TOP_STITCH_LOG``  the top's global placement log         the same for the top's chains
``CHECK_LEVELS``    the levels with a final netlist        ``part``, ``top`` or both
=================== ====================================== =========================================

Checks
------

=================== ================================================= ==========================================
target              checks                                            fails when
=================== ================================================= ==========================================
``flat-timing``     setup and hold over the hierarchy, in ``func``    a slack is negative, or a file, cell,
                    and ``shift``, at SS (setup and hold) and FF      net parasitic or timed endpoint is
                    (hold)                                            missing
``scan-shift``      every chain shifts a pattern from ``scan_in`` to  a chain is open, forks, differs in
                    ``scan_out`` over exactly its length and          length from the stitch log, or drops a
                    polarity                                          bit
``xcheck``          no control output of ``tlsu`` is unknown after    such an output is unknown in a checked
                    reset                                             cycle, or the run does not end
``vt-share``        SLVT cells are at most 32% of the standard cells  the share is higher, or the layout has
                    of each level                                     no standard cell
``clock-report``    insertion delay and port register skew of each    an input is missing (the sign-off
                    clock at SS, TT and FF                            command judges the limits)
``model-check``     each level's boundary by its timing view against  a port's view is more than 10 ps
                    its routed netlist at SS and FF, and the top's    optimistic, a netlist path has none in
                    path classes over the partitions' views against   the view, or a file is missing
                    the flat netlist
``part-views``      every M5 shape of the partition's GDS lies        a shape lies outside them, or a file,
(abstract)          inside its abstract's M5 blockage or pins         the cell or the layer's shapes are
                                                                      missing
=================== ================================================= ==========================================

Abstract against layout
~~~~~~~~~~~~~~~~~~~~~~~

The top is routed against the partition's abstract, and the sign-off's routing
check reads it, so a blockage that leaves out some of the partition's metal
lets a top wire run into it unseen, and one that covers more than the metal
shows shorts that the layout does not have. ``scripts/check_abstract.py``
reads the abstract's pin and blockage rectangles on a layer and the GDS flat,
and fails when any drawn shape on that layer lies outside them. ``make
part-views`` runs it on M5 after writing the partition's abstract, since M5 is
where the abstract is cut round the outer-edge pins (run 28). On M6 the same
check finds 58 short pieces of the partition's metal outside the abstract,
the chain outputs' wire ends next to their east-edge pins; that is listed as a
weakness in the release note, and M6 is not checked in ``part-views``.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` runs in OpenROAD's ``sta``, one session for each
mode and corner, four in all. It reads the top's and the partition's final
netlists and links ``tlsu`` with every ``tlsu_part`` copy as the partition's
netlist, not its timing view. Each copy gets the partition's SPEF with
``read_spef -path``, and the top gets its SPEF. The constraints are the top's
``constraints/tlsu.sdc``, read with ``SIGNOFF_MODE`` set to the mode.

OpenSTA times a net that crosses a partition pin with the parasitics of its
driver's file alone, so the wire and pins on the far side of the pin are left
out of the driver's load. That would drop the top's wire from every partition
output. ``scripts/spef_boundary.py`` therefore joins each such net from the
top's SPEF and the partition's, at the pin, under the top's net name, and the
joined nets are read last. The libraries are the kit's NLDM views of the flavors that the netlists
use and the typical view of ``fakeregfile_128x64``, which the constraints
derate by 10%.

The kit's clock gate carries a ``when`` condition on its clock arc, and OpenSTA
then passes no clock through a gate whose ``SE`` is held at 1. In ``shift``
mode that leaves every gated register untimed, so the script reads a copy of
the sequential libraries without that condition.

A run fails on a negative worst slack, on a netlist, SPEF or library that
cannot be read, on an instance that links to no cell, on more than five
drivers with loads but without parasitics (``FLAT_UNANNOTATED_LIMIT``), and on
any register without a clock or endpoint without a check. Note that the top's
port budgets then count from the mean clock arrival over the partitions'
registers too, unlike the sign-off command's view of the top.

With the partition alone (``flat-timing-part``) the same script times the
partition with ``constraints/tlsu_part.sdc``, and its figures then agree with
those of the sign-off command.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` traces each chain in the final netlist from
``scan_in`` to ``scan_out``, through scan flops from ``SI`` to ``QN``,
buffers, inverters, gates that ``scan_en`` holds open, plain flops on the scan
inputs (the top's south-edge flops) and the partition copies. This gives each
chain's length and whether it inverts. ASAP7's scan flop has only ``QN``, so
every flop inverts. The number of scan flops in each chain of a module must
equal the count that the stitch script wrote to its log.

The bench ``tb/scan/scan_shift_tb.sv`` then runs on the level's netlist and
the kit's cell models, with ``scan_en`` at 1, in the simulator of
``tools/sim.mk`` (``SCAN_SIMULATOR=verilator`` runs it in Verilator instead).
Every chain is driven with 0110 repeated, one cycle apart from chain to chain,
and then with a single 1 among zeros. Each bit must appear at ``scan_out``
exactly the chain's length later, inverted where the chain inverts. The kit's
models exist in RVT only, so the netlist's cells are read as RVT. In Verilator
the kit's flop models switch in the same time step as their clock, which lets
a flop on a deeper branch of the zero-delay clock tree take its neighbour's new
value. Each flop is therefore wrapped with a 1 ps delay on its output
(``sim/asap7_flop_delay.v``) in both simulators. ``make scan-shift-netlist
SCAN_NETLIST=FILE`` runs the same check on any netlist of the partition, and
with ``SCAN_TOP=tlsu`` on a top netlist followed by a partition netlist.

Before the top is routed, ``make scan-shift-placed`` writes the top's netlist
from its placed DEF with OpenROAD (``scripts/def_netlist.tcl``, taps left out)
and shifts all 41 chains over the partition's routed netlist
(``PART_ROUTED_NETLIST``), with the lengths held to the stitch logs of both
levels.

Four-state run
~~~~~~~~~~~~~~

``tb/xcheck/tlsu_xcheck_tb.sv`` runs the top's RTL in the simulator of
``tools/sim.mk``, in four states. Both resets are applied, and from their
release every ``clk_core`` cycle is checked with ``$isunknown`` on the control
outputs in the table below. The block idles for 150 cycles, through the reset
stretch and drain, and then takes ``CTRL.ENABLE`` over APB, a two-row load and
a one-row store, with L1D answering every request, and a read of ``STATUS``.
The run checks about 400 cycles. ``XCHECK_PLUSARGS=+unknown_input`` drives
``core_desc_valid`` unknown for one cycle, and the run must then fail.

================================================ ===========================
outputs                                          interface
================================================ ===========================
``core_desc_ready``, ``core_replay_ready``       core descriptor port
``core_done_valid``, ``core_fault_valid``        core descriptor port
``l1d_req_valid``, ``l1d_st_valid``              L1D request and store
``trf_wr_valid``, ``trf_rd_valid``               TRF write and read
``apb_pready``, ``apb_pslverr``                  APB
``scan_out``                                     scan
================================================ ===========================

SLVT share
~~~~~~~~~~

``scripts/vt_share.py`` counts the cells of a level's DEF, or of one module of
a netlist, by the flavor suffix of their master (``_L``, ``_R``, ``_SL``).
Fill, decap and tap cells and macros, the partition copies among them, are not
counted.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` runs in OpenROAD on a level's final database and
SPEF, one session for each corner, with the ``func`` constraints and
propagated clocks. A register's insertion delay is the rising clock arrival at
its clock pin, midway between the early and the late arrival. Port registers
are those at the end of a path from an input or at the start of a path to an
output. Their skew is the spread of their insertion delay. Macros and clock
gates are left out, and at the top the partitions count as macros through
their timing views. Each register's figure is written to
``build/checks/clock_LEVEL/CORNER.tsv``.

Timing models
~~~~~~~~~~~~~

``scripts/model_check.tcl`` runs in OpenROAD's ``sta``, one session for each
corner (SS and FF) and each side of the comparison, in ``func`` mode with the
level's own constraints. On the netlist side the level's final netlist is read
with its SPEF as in the flat timing (``scripts/flat_design.tcl``), and at the
top the partitions are linked to their timing views. On the model side a
harness holds one instance of the level's timing view, with a port for each
port of the netlist, and takes the same constraints, so the same input and
output delays, driving cell and loads. A port of the netlist that the view
lacks, or that has another direction there, fails the session. At the top two
more sessions time the flat netlist over the eight partition copies.

Each input's setup and hold slack to the registers, each output's from the
registers, and every port-to-port path are taken on both sides. Ports held by
case analysis and clock ports are left out. The budgets count from the clock
arrival at a register near the mean, which in the harness is the model's own
clock pin, ahead of the tree inside. The model's slacks are therefore moved by
the difference between the two reference pins' arrivals, late for setup and
early for hold, before they are compared. ``scripts/model_compare.py`` then
lists the worst slack of each port group on both sides, the difference and
the worst port, and at the top the worst slack of each path class over the
views against the flat netlist, in ``build/checks/model_LEVEL/report.txt``.
A group is the first two words of a port name of three words or more, and the
first word otherwise (``l1d_ret_*``, ``wr_in_*``, ``wr_*``). The check fails
when any single port's slack by the view exceeds its slack by the netlist by
more than ``MODEL_THRESHOLD`` (10 ps), or when a path of the netlist has none
in the view. A path in the view alone is marked in the table but does not
fail. ``MODEL_INPUTS`` names a folder laid out as the copied inputs, with
``part/`` and ``top/``, to check layouts without a sign-off run.

What has run
------------

``make own-checks`` ran at the end of the release run (run 25, attempt 5) on
both levels' sign-off folders, with the results below. Each check was also
seen failing on a bad input in ``make check-selftest``.

============== ================================== ==================================
check          partition                          top
============== ================================== ==================================
vt-share       pass, SLVT 11.0% of 28,111 cells   pass, SLVT 0.0% of 164,340 cells
flat-timing    pass in both modes, setup +30.7    fails: setup -79.8 ps at SS in
               ps at SS, hold +5.8 ps at FF       ``func`` (TNS -17.15 ns); hold
                                                  +24.2 ps at SS and +5.8 ps at FF,
                                                  shift setup +398.0 ps
clock-report   insertion 331.9 to 367.2 ps at     insertion 547.1 to 650.4 ps at
               SS, port register skew 34.9 ps     SS, port register skew 60.4 ps
scan-shift     pass, 4 chains of 1,157 to 1,158   the 9 chains traced match the
               flops                              stitch log; the shift had not
                                                  reported when this was written
xcheck         (the top's RTL)                    not reported when this was
                                                  written
model-check    not reported when this was         not reported when this was
               written (run 26a: fails on 11      written (run 26a: passes)
               ports, Timing models)
============== ================================== ==================================

On the layout of run 28b (commit f7b9254) the top's checks read: flat timing
setup -63.0 ps at SS in ``func`` with hold met (+24.7 ps at SS, +5.8 ps at
FF) and shift setup +398.0 ps; clock report insertion 547.2 to 693.1 ps at
SS, port register skew 59.1 ps, every port register within 29.7 ps of their
mean; SLVT 0.0% of 163,666 cells. The scan shift, four-state run and model
check were not run on that layout.

On the layout of run 33 (commit 876eb78) the top's checks read: SLVT 0.3% of
163,380 cells; clock report insertion 547.3 to 687.9 ps at SS, port register
skew 59.5 ps; flat timing setup -25.7 ps at SS in ``func`` over 5 endpoints,
where the sign-off's slack check reads +0.1 ps on the same path, since the
constraints' helper takes a port reference 25.8 ps later from the flat
netlist's port registers (pending ``flat-timing``); hold met (+22.7 ps at SS,
+5.8 ps at FF) and shift setup +398.0 ps. The scan shift, four-state run and
model check were not run on that layout.

On the layout of run 34 (commit c8c3d51, the RTL after the port mends) every
own check ran, ``make own-checks`` on the sign-off folders of both levels.
SLVT is 2.2% of 159,462 cells at the top and 11.0% at the partition. The clock
report gives ``clk_core`` insertion of 618.1 to 821.8 ps at SS with a port
register skew of 50.7 ps. Flat timing fails at the top: setup -133.6 ps at SS
in ``func`` (TNS -14.65 ns), on the path where the sign-off's slack check
reads -103.3 ps, with a port reference of 734.0 ps against the sign-off's
703.7 ps (pending ``flat-timing``). Hold is met flat (+18.6 ps at SS, +5.8 ps
at FF) and shift setup by +356.2 ps, and the partition passes flat. The scan
shift passes at both levels (41 chains of 80 to 5,520 flops at the top), and
so does the four-state run. The model check passes on the top's view (no
port over 10 ps) and fails on 130 partition ports whose view is more than
10 ps optimistic in hold (pending ``model-check``). ``make own-checks`` thus
ends with 4 passed and 2 failed.

On the layout of run 35 (commit 74fac3e, the timing change of 1e046ce)
``make own-checks`` ran on the top's sign-off folder and on the partition's
folder of run 34, whose layout it is. SLVT is 1.2% of 159,705 cells at the
top. The clock report gives ``clk_core`` insertion of 550.3 to 758.2 ps at SS
(mean 589.6 ps, against 656.1 ps in run 34) with a port register skew of
64.7 ps. Flat timing fails at the top: setup -69.7 ps at SS in ``func`` (TNS
-15.28 ns), on the path where the sign-off's slack check reads -45.6 ps, with
a port reference of 658.5 ps against the sign-off's 634.4 ps (pending
``flat-timing``); hold is met flat (+5.3 ps at SS, +5.8 ps at FF), shift
setup by +364.4 ps, and the partition passes flat. The partition's scan shift
passes (4 chains of 1,157 to 1,158 flops), and so do the top's (41 chains of
80 to 5,520 flops) and the four-state run. The partition's model check fails
on the same 130 ports as in run 34 (pending ``model-check``). The top's model
check did not run: ``make own-checks`` ended with status 143 after the
partition's model check, so its verdict on run 35 is not recorded.

On the layout of run 38 (commit 1bb382a, the timing change of ae5c2fe)
``make own-checks`` ran on the top's folder of sign-off checks with
``--only`` and on the partition's whole-run folder of run 37, whose layout it
is. SLVT is 0.4% of 152,087 cells at the top and 10.9% of 28,164 at the
partition. The clock report gives ``clk_core`` insertion of 597.5 to 734.6 ps
at SS (mean 620.5 ps) with a port register skew of 85.4 ps. Flat timing fails
at the top: setup -21.6 ps at SS in ``func`` (TNS -2.66 ns), on the path where
the sign-off's slack check reads +3.9 ps, with a port reference of 691.6 ps
against the sign-off's 666.1 ps (pending ``flat-timing``); hold is met flat
(+14.3 ps at SS, +5.8 ps at FF), shift setup by +359.9 ps, and the partition
passes flat. The partition's scan shift passes (4 chains of 1,157 to 1,158
flops). The top's scan shift passes (41 chains of 80 to 5,531 flops), and so does the
four-state run, after the assertions on the values formed ahead were made to
compare with ``!==``: with ``!=`` they failed in four states while the head's
range was unknown, and the run ended with an error exit (commit 6f74492). The
partition's model check fails on the same 130 ports as in run 34 (pending
``model-check``); the top's model check had not reported when this was
written.

On the layout of run 39 (the layout of ``make signoff`` at commit 6826fd0)
``make own-checks`` ran on the partition's whole-run folder and on the top's
folder of the sign-off run with ``--only`` over routing, parasitics and
power. SLVT is 0.3% of 152,848 cells at the top and 11.0% of 28,111 at the
partition. The clock report gives ``clk_core`` insertion of 520.8 to
657.1 ps at SS (mean 553.7 ps) with a port register skew of 61.9 ps. Flat
timing fails at the top: setup -34.9 ps at SS in ``func`` (TNS -2.23 ns),
on the path where the sign-off's slack check reads -7.4 ps, with a port
reference of 619.6 ps against the sign-off's 592.1 ps (pending
``flat-timing``); hold is met flat (+25.2 ps at SS, +5.8 ps at FF), shift
setup by +376.3 ps, and the partition passes flat. The partition's scan
shift passes (4 chains of 1,157 to 1,158 flops), and so do the top's (41
chains of 80 to 5,531 flops) and the four-state run. The partition's model
check fails on the same 130 ports as in runs 34 and 37 (pending
``model-check``); the top's model check had not reported when this was
written.

The CI draw of mutants on the RTL of run 35 (commit dc706a5) caught 28 of 30
and every control mutant, with survivors 0 and 2. The whole sign-off run of
run 37 (RTL of ea0d797, whose changed lines moved the draw) passed the check
with four survivors: 0 and 2 as before, and two new ones in the address lane,
3 and 24, each now answered by a bench case (rows r37 3 and r37 24 of the
table below). The sign-off's mutant check in CI on a clean clone of 34d0b18,
with those cases, caught 28 of 30 (survivors 0 and 2), and so did the
mutant check on run 38 (RTL of ae5c2fe) and CI on a clean clone of 6f74492,
with survivors 0 and 2 again. Survivor 2 is
``~reset_n`` stuck at 0 in ``tlsu_clock_gate``'s enable, drawn in the field
gate of reorder entry 21 of partition 3 (``u_part3.u_rob.g_entry[21]``), so
that the gate no longer opens during reset. That entry holds no other gate,
so this is the change of mutant top 1 below, which the proof
``entry_fields`` covers for entry 21 of every partition. The proof was run
again on commit 7d630a3 and passed (k-induction, 12 minutes).

The top's flat setup miss is the sign-off's miss (-66.6 ps by the
partitions' timing views) read through the partitions' netlists and wires.
Its hold, which missed by 24.4 ps at SS and 22.5 ps at FF on the layout of
run 22 (run 23), is now met, and its worst hold paths lie inside the
partitions. The clock report's port register skew is the spread of the
registers on port paths, which the sign-off's own limit (5% of the period
from the mean) judges separately.

Surviving mutants
-----------------

The sign-off command's mutant check runs the testbench on single changes to
the RTL. A mutant that no run catches is answered either by a check in the
testbench or by a proof that it changes no observed signal after a reset. The
design is never changed to remove a mutant. Each mutant below was applied by
hand to a copy of the current RTL and the twelve bench runs were repeated on
it. Mutant 1 was applied to entry 21 of every partition, not of partition 3
alone. Mutant 24 was applied to the wrap of the pointer alone, where the function
is called for ``slot_valid``, and mutant 0 to the free list of partition 6
alone. Numbers with a c are of the draw in control logic. The mutants of the
awaited flags change the logic of one flag, whose slot the sign-off report
does not give, so they were tried on the slots named. Mutants 20, 21, c94 and
c105 were run in the misses and reset_core runs alone, and mutants 17 and
c106 in the transpose and fault runs alone.

======== ========================== ======================================== ==========================================
mutant   line                       change                                   outcome
======== ========================== ======================================== ==========================================
top 0    ``tlsu_free_list.sv:44``   the highest free entry of group 3 reads  open, survives the bench: partition 6
                                    as 5 for 7, in the free list of          never has two row starts in consecutive
                                    partition 6                              cycles, so the entry is never used, but
                                                                             no proof is made (see below)
top 1    ``tlsu_clock_gate.sv:12``  the field gate of reorder entry 21 in    proved, ``entry_fields`` (``bash
                                    partition 3 stays shut during reset      tests/formal/mutant_proof.sh
                                                                             entry_fields``)
top 24   ``tlsu_tile_ctrl.sv:227``  the oldest-slot pointer reads slot 9 as  caught by the fault run
         (was 221)                  1 where it wraps                         (``+test=fault``), whose report behind a
                                                                             late oldest tile comes 4 cycles after
                                                                             that tile's completion against 3
top 105  ``tlsu_trf_read.sv:37``    the tile register of TRF read lane 1     caught, fails 6 of 12 runs on the store
                                    follows its input outside a start        data and TRF read checks, and 11 of 12 on
                                                                             the read hold check
top 106  ``tlsu_addr_lane.sv:393``  line A of a store row in lane 0 waits    caught by the workload run, whose
         (was 335)                  for the store conditions of line B       unaligned store tiles take 17.17 cycles
                                                                             against at most 16
top 20   ``tlsu_addr_lane.sv:573``  a line return to a slot of reorder       caught by the misses run, whose store to
                                    entry 16 or above in lane 1 clears the   every partition after the long misses
                                    flag of the slot 32 below                hangs (tried on slot 40 of partition 2)
top 21   ``tlsu_addr_lane.sv:345``  the row queue count of lane 0 loses its  caught by the reset_core run, which resets
                                    core reset                               rows queued behind a held lane 0 and then
                                                                             sees line requests of no tile
top c94  ``tlsu_addr_lane.sv:573``  a line return never clears the awaited   caught by the misses run as top 20 (tried
                                    flag of one slot in lane 1               on slot 40 of partition 2)
top c105 ``tlsu_addr_lane.sv:570``  the awaited flags of lane 1 lose their   caught by the reset_core run, whose store
                                    core reset                               after a reset with every reorder entry
                                                                             waiting for lines hangs (tried on slot 40
                                                                             of partition 1 and slot 63 of partition 3)
top 17   ``tlsu_rob_ram.sv:12``     bank 0 of the reorder array in           caught by the transpose run, whose rows
                                    partition 2 reads on the falling edge    with bank 0 bytes from the array are read
                                                                             back in consecutive cycles, so the early
                                                                             read is overwritten before it is sampled
r37 3    ``tlsu_addr_lane.sv:693``  bit 3 of lane 1's count of store lines   caught by the stores run since 34d0b18 
                                    in flight reads 0 in the sum that        which holds ``l1d_st_ready[1]`` low while
                                    forms the next count                     three store tiles of two-line rows would
                                                                             put 48 lines in lane 1: lines that match
                                                                             no store row appear on ``l1d_st``
r37 24   ``tlsu_addr_lane.sv:891``  lane 0 leaves its issue register out of  caught by the fault run since 34d0b18,
                                    the count of the replay's own work       whose replayed row waits in lane 0's
                                                                             issue register on a store buffer entry
                                                                             of its line: a tile loaded after the
                                                                             replay starts first
top c106 ``tlsu_addr_gen.sv:430``   every replayed store, not only one of    caught by the fault run, whose second
                                    overlapping rows, holds the idle term    report after a store's replay comes 617
                                    on the row table                         cycles after its last acknowledgement
                                                                             behind a younger store of overlapping
                                                                             rows, against at most 12
part 12  ``tlsu_part_rob.sv:387``   ``done_valid`` loses its reset           proved, ``done_credit``
part 107 ``tlsu_part.sv:217``       the row write register is loaded in      proved, ``row_write_select``
         (was 203)                  every cycle
======== ========================== ======================================== ==========================================

The read hold check in the testbench follows the rule in TLSU interface, TRF
read (east). From 52 cycles after a core reset, a lane's ``trf_rd_treg`` or
``trf_rd_row`` that changes in a cycle without a first slice fails the run.

The fault timing check follows the rule in TLSU interface, Faults and replay.
In the fault run, 30 rounds each hold the oldest tile for 400 cycles while one
of the 15 tiles behind it faults, and every report must come 3 cycles after
the oldest tile's completion. With mutant 24 the pointer rests on slot 1 for
a cycle when it wraps to slot 9, so a report from slot 9 comes a cycle late.
The run fails with::

    [20165] BENCH ERROR fault of tag 6 reported 4 cycles after the completion of the older tag 26, expected 3

The other eleven runs pass on that mutant.

Open mutants
~~~~~~~~~~~~

Mutant 0 gives entry 29 of partition 6 where the design gives 31. The free
list picks its highest entry only for the second of two row starts of one
partition in consecutive cycles, and its entry output differs from the
design's only in the cycle after a row start of its partition. In lane 1 the
rows of partition 6 are rows 5 and 13, so such a pair needs a tile whose
first queued row is 5 or 13 directly behind a row 5 or 13 of another tile.
Only a replay starts a tile past its first row. A replay is issued only when
no started tile has rows left in either lane's row loop or queue, and it
empties the queues, so its first row start comes several cycles after any
earlier one. The mutant therefore changes no output. A miter of the top would
need invariants on the row queue, the next-tile register and the replay
control before k-induction could close, and none is written. With the mutant
applied by hand all twelve runs pass, and a monitor in that copy counted no
pair of consecutive row starts in partition 6 in any run, against 37 in
partition 0 and 13 in partition 4, whose rows 8 and 9 are followed by row 0 or
1 of the next tile.

Proofs
~~~~~~

``make mutant-proofs`` runs ``tests/formal/mutant_proof.sh`` for each case
and ends with a count, and CI runs it. The script copies the RTL, changes the
quoted text in the copy and reads both copies with Yosys and ``read_slang``,
without assertions. Each copy is flattened and cut at the named signals, which
become inputs shared by both copies, and keeps only the observed signals as
outputs. A miter of the two runs in SymbiYosys by k-induction, with the
harness ``tests/formal/CASE.sv`` holding the reset rule and the assertions.
The script exits with 0 on a proof, 1 on a counterexample and 2 when neither
is found or a step fails, also when the text to change is not found exactly
once or a cut signal is missing. Every case is also run with a second change
that does alter the observed signals, and the target fails unless that run
ends in a counterexample.

==================== ================================ ============================== ==========================
case                 observed signals                 cut inputs                     reset rule
==================== ================================ ============================== ==========================
``row_write_select`` the partition's ``wr_*`` ports,  ``aligned_data``,              low for two edges or more
                     the row write register, its      ``select_*``,                  each time, free otherwise
                     reset and ``select_enable``      ``u_rob.coarse_write``
``done_credit``      ``credit_valid`` of ``u_gen``    ``u_rob.coarse_valid`` of      free after the first two
                     and ``u_tile``, the reset        every partition                edges
                     copies and each partition's
                     reset
``entry_fields``     every output of                  ``array_data``                 low for two edges or more
                     ``tlsu_part_rob``, its row                                      each time, free otherwise
                     fields only with their valid,
                     the entries' flags and fields,
                     the line register and the
                     array's inputs
==================== ================================ ============================== ==========================

In ``row_write_select`` the register takes zeros in the cycle after every
write, so it is zero whenever ``write_valid`` is low out of reset, and loading
it in every cycle changes nothing. A reset of a single cycle would leave a row
in it, so the proof assumes two or more. The top holds every partition in
reset for 48 cycles or more. The harness also asserts that the register is
zero between writes. The second change drops ``write_valid`` from the enable,
which leaves the last row in the register, and gives a counterexample at step
9.

In ``done_credit`` the whole top is read. A partition enters reset one cycle
after the top's units, so a ``done_valid`` that the lost reset leaves high for
one cycle reaches the credit registers while they are still in reset. The
script checks that ``done_valid`` has no other reader than these two
registers. The second change sets ``done_valid`` during reset, which the top
takes as a credit once it is released, and gives a counterexample at step 52.

In ``entry_fields`` the reorder buffer alone is read, with the change made to
entry 21 in the one module that every partition uses. An entry waits for a
line only after its load command, which loads its fields in both copies, and
a reset clears every wait flag. The fields therefore agree whenever a line of
the entry is taken. Outside a row they still reach ``done_entry``,
``done_tile``, ``done_row``, the select fields and the aligner's input, so
the harness compares the two copies itself rather than through the miter's
trigger. These signals are compared only with ``done_valid``,
``select_enable`` and ``coarse_enable``, as the partition and the top read
them. The partition masks the select fields with ``select_enable``, and the
top registers the done fields into credit registers that the free lists and
the tile control read only with the registered ``done_valid``. The array is
cut at its read data, and its inputs are compared in every cycle. The harness
also asserts that the fields of every waiting entry agree, with which the
induction closes at 13 steps. The second change holds the gate's reset low for
entry 21, so its fields follow every command, and gives a counterexample at
step 7.

The six runs take about eleven minutes, of which the proof of
``entry_fields`` takes six.
