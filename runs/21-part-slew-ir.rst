Partition slew and north-edge IR drop
=====================================

The routed partition of the 16-slot RTL, rerun at commit 5c547a1, failed
sign-off on two checks only: 8 pins over the 320 ps slew limit and a VDD drop
of 0.728% at the north edge. The routed repair now repairs slew on extracted
wires, and the grid joins the top rails to the M5 straps that stop short of
the pins. The rebuild from the floorplan then showed a third miss, port
register skew, which the clock tree hook now cures. On the final layout
sign-off passed every check and failed only on the two rows of
``signoff/pending`` under which nothing failed any more. With the rows
removed, a second run (``--record``) on the same layout passes:

::

   SIGNOFF PASS tlsu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slew
----

The 8 pins lie on five nets that run 100 to 125 um along the partition.
``_07604_`` runs from ``_16885_`` (INVx4, at y = 45.9 um) to ``remap7379`` at
168.5 um, and four nets from repair buffers on the west edge (``rebuffer7294``,
``rebuffer2774``, ``rebuffer7397``, ``rebuffer7289``) reach the bypass
multiplexers of three banks. With 38 fF of wire, the far loads saw 0.35 to
0.42 ns. The repair on global routes had priced these nets under the limit.
The repair after detailed routing ran only on a timing miss, and since timing
was met it never looked at slew:

::

   eco: before setup_wns_ps 25.6 hold_wns_ps slow 19.3 fast 5.9
   eco: nothing to repair

The routed repair (``flow/scripts/route_eco.tcl``) now also starts when a pin
comes within ``ECO_SLEW_MARGIN`` (20%) of its slew limit, and runs
``repair_design -slew_margin 20`` ahead of the timing repair, on the same
incremental routes. In the last run:

::

   eco: before setup_wns_ps 35.0 hold_wns_ps slow 11.1 fast -10.6 slew_pins_over 10 slew_slack_pct -62.1
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 25 buffers in 25 nets.
   [INFO RSZ-0032] Inserted 650 hold buffers.
   eco: after setup_wns_ps -6.4 hold_wns_ps slow 27.6 fast 10.0 slew_pins_over 0 slew_slack_pct 11.6

Sign-off reads the worst slew as 0.260 ns at ``remap7203/A2`` (SS). The
buffers on the long nets cost setup. The worst path of sign-off now runs
through two of them (``load_slew6255``, ``load_slew14649``) to
``u_rob.g_bypass[0].slice_data[66]`` and meets by 16.3 ps, against 55.3 ps
before.

IR drop
-------

Between x = 11 and 39 um the core M5 straps end at y = 210.89 um (VDD) and
211.16 um (VSS), where the command and done pins take M5 along the north edge.
The VDD rail at 211.41 um, shared by the two top rows, therefore met a strap
only at x = 0.5, 5.9 and 43.7 um, and the command registers midway drew their
current through up to 19 um of M1 and M2 rail:

::

   fail drop/VDD: 0.72814 % (at most 0.7), 5.1 mV at command_row[1]$_DFF_P_ (23.895, 211.41)

``flow/scripts/pdn_m6.tcl`` now lays an M3 joint at each cut strap, from the
last rail that the strap reaches to the rails of its net past its end, with
the strap's own M2 to M3 via on each (6 joints, all on VDD). The VSS rail on
the die edge takes none, because its via would reach past the die. The worst
point of the north edge now reads 1.1 mV, and the worst of the partition lies
at a clock buffer beside the array:

::

   drop/VDD pass 0.40771 % (at most 0.7), 2.85 mV at clkbuf_3_0_0_clk_core (9.234, 102.33)
   drop/VSS pass 0.444 % (at most 0.7), 3.11 mV at clkbuf_3_0_0_clk_core (9.234, 102.6)

Port register skew
------------------

The first run with both fixes rebuilt the partition from the floorplan and
failed the port register skew at SS:

::

   fail port_skew/func/SS/clk_core: 0.065056 ns (at most 0.04545), write_valid$_DFF_P_/CLK at 0.3973, mean 0.3322; 12 of 1389 port registers over

The clock tree hook had hung the buffers of banks 3, 5 and 7 on one net,
whose driver was a BUFx3 (23 fF, 130 ps slew, 103 ps delay). The hook
(``flow/scripts/cts_repair.tcl``) now raises a buffer or inverter below x12
that drives such a net to the bank buffer's size. Three drivers were raised
(BUFx2, BUFx3 and BUFx4 to BUFx12f), and the skew fell to 45.38 ps.

Results
-------

============================== ================ ============= =============
figure                         rerun at 5c547a1 slew and grid final run
============================== ================ ============= =============
setup slack, SS, sign-off (ps) +55.3            +55.4         +16.3
setup slack, SS, flow (ps)     +24.9            +12.7         -6.8
hold slack, FF (ps)            +3.1             +6.4          +8.5
worst slew, SS (ps)            391              241           260
port register skew, SS (ps)    18.4             65.1          45.4
IR drop VDD / VSS              0.73% / 0.37%    0.39% / 0.43% 0.41% / 0.44%
router violations              0                0             0
DRC beyond stock rules         0                0             0
cells                          26,826           26,724        25,753
cell area (um2)                3,693.5          3,677.1       3,599.0
power (mW)                     78.6             78.4          78.3
failed checks                  electrical, ir   clocks        none
============================== ================ ============= =============

The middle run is the first layout with the slew and grid fixes. Failed
checks leave out the pending rows under which nothing failed. The final
layout passed lock, placement, grid, macros, size, structure, design, equiv,
parasitics, electrical, slack, corners, lvs, rtl, crossings, bench, coverage,
exceptions, clocks, constrained, sdc, routing, power, gatesim, drc, ir and
mutants (96.7%).

Open
----

The final port register skew at SS, 45.38 ps at ``u_select.wr_data[299]``,
passes sign-off's 45.45 ps by 0.07 ps, against 22.0 ps in run 16.
It varies with the placement from one rebuild to the next (18.4 ps and
65.1 ps above), so the bank buffers should be spread over several nets, or
given a branch of their own, before the next rebuild.

The flow's own figure on the final layout is -6.8 ps of setup at
``u_rob.g_bypass[0].slice_data[66]``. The routed repair met setup on its
estimates, and the hold buffers and resizes of the same pass moved it below
zero once the wires were extracted again. Sign-off, whose extraction reads
20 to 30 ps more slack, passes it by 16.3 ps. A second timing pass after the
extraction is not in the flow.

The partition views and abstract in ``build/tlsu_part/final`` were rewritten
from the final layout, and the top has not been laid out on them.
