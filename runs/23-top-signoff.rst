First full sign-off run of the top
==================================

The routed top of run 22 (b24: flow of fec028e, netlist of RTL 33500ab, with
its own scan chains) was merged to GDS from its final DEF and judged by the
sign-off command with every group, at ``-j 8`` (``build/so/top_full``, 89
minutes). The verdict:

::

   SIGNOFF FAIL tlsu (not signed off): 17 passed; failed: gatesim, size, routing, ir, drc, lvs,
     slack, clocks, electrical, sdc, constrained, exceptions, record

Passed: lock, structure, bench (16 items), design, placement, coverage (lines
99.7%, branches 99.5%), crossings (9 entries), equiv, grid, parasitics,
corners, macros, power (665 mW, of it 626 mW in the partitions), mutants
(90%), rtl, levels and goals.

Most misses come from the unclosed routing. The sign-off command's own
routing check finds 49,587 violations where the router reported 4,999, its
DRC deck 643 in the 325 of 1,624 windows that it drew, and LVS 503 shorts. A
shorted net is extracted as one wide net, and the worst setup path runs
through such a net:

::

   fail setup/func/SS: -0.55383 ns, u_gen.g_lane[1].u_lane.queue_read[0]$_DFF_P_/QN to
     u_gen.g_lane[1].u_lane.check_stage[44]$_DFFE_PP_/D; 193 of 52366 endpoints miss
     3   86.9377    0.3210    0.0662    0.9407 v _065714_/Y (OR2x2_ASAP7_75t_L)
    40   33.6432    0.0894    0.7750    1.7157 v load_slew17299/Y (BUFx12f_ASAP7_75t_L)
   fail slew/func/SS: 866 pins over; worst load_slew17299/A 1.767 ns (at most 0.32)

Of the 866 slew misses, 451 are return-bus pins of the third and fourth
partitions (up to 1.19 ns). The return bus has kept one net a bit since run
22, and its routes over the partitions are longer than their straight track.
Hold misses by 6.7 ps at FF on six inputs, and the partitions' clock pins are
6.8 ps short of their minimum period.

The other misses are these. The gate-level runs of the synthesized top stopped
at 1 ns in every test from the random and all-ones start states:

::

   fail synth/test=workload: fails from seed2, seed3, ones: %Error: tlsu_store_align.sv:253:
     Assertion failed in tlsu_tb.dut.u_u_part2.u_store.a_slice_row

The partition's assertions are disabled only while its own reset input is
low. From a random start that input is high until the top's reset comes
through, so the check saw random inputs. A wait for a first reset in
an ``ifndef SYNTHESIS`` block (a74e51e) failed the partition's design check, which
refuses code that one tool reads and another does not, and was taken back:

::

   fail rtl/tool_switches: 3 places where one tool reads other code than another, assertions
     aside: rtl/part/tlsu_part_rob.sv:414 `ifndef SYNTHESIS, ...

A partial run on that change (``build/so/top_audit``) still stopped on the same
assertion from the random start states, since the flag starts random there as
well. The failure stays open. Either the top times its gate-level runs over the
partition's routed netlist, which has no assertions, or the qualifier needs a
form that every tool reads alike.

IR drop reads 7.06% on VDD and 6.77% on VSS at the partitions' supply nodes,
where the analysis draws each partition's whole current (its Liberty power and
3 mW for each register file). The top's own cells see at most 1.36%. The size
check counts 55,391 cells at the top against its limit of 54,000. The wells
check finds 5,160 n-wells with no tap, at places over the partitions, and the
cause is not found. The constraint audit behind the sdc, constrained,
exceptions and clocks checks had not ended after its 60-minute time-out, so
``signoff/tlsu.toml`` now sets ``patience = 3``. The record check fails until
a full run of the top is recorded.

================================ ==============================================
figure                           run 23
================================ ==============================================
setup WNS, func (SS, TT, FF)     -553.8, -304.9, -158.1 ps
setup WNS, shift (SS)            +293.4 ps
hold WNS (FF, both modes)        -6.7 ps
router violations (sign-off)     49,587
DRC, drawn windows               643 in 325 of 1,624 windows
LVS                              503 shorts, 5,160 n-wells without a tap
IR drop                          7.06% VDD, 6.77% VSS (estimate)
power                            665 mW (estimate)
cells                            55,391 logic, 113,955 placed
================================ ==============================================

Not run in this run: nothing was left out, but the four checks of the
constraint audit ended in a time-out, which counts as a failure. A partial run
with ``patience = 3`` on the same layout (``build/so/top_audit``, 112 minutes)
passed them all:

::

   PASS  exceptions   3 of 3 items passed, 6712 s
   PASS  clocks       16 of 16 items passed, 6713 s
   PASS  constrained  19 of 19 items passed, 6713 s
   PASS  sdc          21 of 21 items passed, 6719 s
