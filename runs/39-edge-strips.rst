Both levels from a clean checkout, M2 strips at the partitions' edges
=====================================================================

Run 39 is the flow of ``make signoff`` from the committed files, both levels
laid out anew, with two changes to the top's routing stages:

* M2 routing obstructions 4 nm wide outside each partition's east and west
  edges, made before global routing (``flow/tlsu/edge_strips.tcl``): the
  partition's abstract shows its M2 as one blockage over the outline, so the
  router keeps 18 nm from the edge and does not see the rail ends there,
  from which the deck's M2 corner-to-corner rule (M2.S.6) asks 20 nm. With
  the strips the router keeps at least 22 nm. After the routed repair a
  report lists the nets whose M2 still comes within 20 nm of those edges.
* The routed repair repairs slew once more when it has given an input port
  its buffer back, since that buffer drives the whole net to its loads.

The build that the sign-off read was made in two steps on one clone: the
partition and the top up to the clock tree at commit bbfe972, the global
route and detailed route at 2774ce0, and the routed repair again from the
router's database at 6826fd0. The flow targets of ``make signoff``, in its
order, on a clean clone of 6826fd0 gave a final netlist and DEF equal byte
for byte to those of that build (the merged GDS differs only in its header's
date), so the figures below are those of ``make signoff`` at 6826fd0. On
this machine the partition's flow took 3 minutes and the top's, from
synthesis to the picture, 15 minutes.

Partition
---------

The partition's whole sign-off run (``make part-signoff
SIGNOFF_RECORD=--record``, eight jobs, 16 minutes) gives SIGNOFF PASS with 28
checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable). Setup +32.4 ps at SS, hold +5.8 ps at FF, power 79.0 mW, static
IR drop 0.38%, 28,111 placed cells, 14,597 synthesized. Its figures differ a
little from run 37's (setup +31.0 ps, hold +5.7 ps): the layout is not the
same one.

Top
---

Synthesis gave 104,778 cells with 44,339 registers; the final DEF places
152,848 standard cells, leaving out fill, tap and decap cells. Global routing ended
with 1,608 overflowed tracks (1,207 of them on M6) and a worst setup slack
of -75.5 ps on its estimate; the 16 strips were made there:

::

   edge strips: 16 M2 strips (16 made here), 4.0 nm wide, outside the east and west edges of 8 partitions

The detailed router left no violation. The routed repair:

::

   eco: before setup_wns_ps -65.2 hold_wns_ps slow 1.4 fast -11.1 slew_pins_over 76 slew_slack_pct -35.5
   eco: clock gates with a failing enable on the low-threshold cell: 12
   eco: hold cells on paths within 20 ps of a setup miss: 3263, removed 1893
   eco: 6075 port registers, mean clock arrival 599.0 ps, window 35.5 ps
   eco: capture clocks moved later: 150 registers and gates, 223 buffers; 22 held back at the port window
   eco: skewed setup_wns_ps -49.7 hold_wns_ps slow -20.5 fast -19.4 slew_pins_over 76 slew_slack_pct -35.5
   eco: inputs without a buffer: 4, given a BUFx2_ASAP7_75t_R
   eco: 2830 cells added
   eco: after setup_wns_ps -3.0 hold_wns_ps slow 37.0 fast 11.8 slew_pins_over 0 slew_slack_pct 18.1
   eco: cells of paths within 5 ps of a miss on the super-low-threshold cell: 449, 0 kept for hold, in 1 rounds
   eco: fast setup_wns_ps 5.0 hold_wns_ps slow 33.0 fast 11.8 slew_pins_over 0 slew_slack_pct 18.1
   edges: 0 nets with M2 within 20.0 nm of a partition's east or west edge:

The flow's final report reads setup -0.3 ps at
SS on its own extraction and no pin over the slew, capacitance or fanout
limits.

Sign-off
--------

Whole sign-off run of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's whole run, as ``make signoff`` starts it (``signoff run
signoff/tlsu.toml -j 4 --out build/so/top_full --record``), started at
10:00 on the folder of the partition's run above and was stopped at 13:21,
after 3 h 21 min, with no report.json. By then:

::

   PASS  lock, size, structure, design, placement, equiv, crossings, grid,
         coverage, bench, macros, power, parasitics, electrical, corners,
         lvs, gatesim, ir, rtl, mutants, drc               (21 checks)
   N/A   frozen, rebuilt, antenna
   FAIL  slack        35 of 36 items passed, 2596 s
           fail setup/func/SS: -0.007416 ns (at least 0), core_desc_bytes[5] to u_queue.entry[2][16]$_DFFE_PP_/D; 11 of 94634 endpoints miss, by 0.02527 ns in all
   not ended: routing, clocks, sdc, constrained, exceptions, goals, levels,
         faults, record

The run was stopped because it could not end within the session. The
constraint audit behind clocks, sdc, constrained and exceptions times every
port bit twice, before and after the exceptions; after 2 h 17 min of the
first pass it had written the rows of 4,163 of the 5,697 port bits in
``func`` (the ``shift`` audit ran beside it at the same pace), so the two
passes need some six hours or more, near the 480 minutes that
``patience = 8`` gives and more than the session had left. The routing check had run two of its strips and was waiting to run the
third.

A run of the sign-off command with ``--only routing,parasitics,power`` on
the same layout (four jobs, 49 minutes, ``build/so/top_route39``) then gave:

::

   PASS  parasitics   3 of 3 items passed, 1360 s
   PASS  power        4 of 4 items passed, 1460 s
   PASS  routing      6 of 6 items passed, 2792 s
   figures: wire_length_um=2.0794e+06 power_mw=686

DRC passed in the 325 of the die's 1,624 windows that its deck drew, with
no M2 corner-to-corner spacing. The rtl check passed (7 of 7 items); 36 of
its 145,845 compare points rest on 20,000 random cycles. Hold is met in
both modes: +33.0 ps at SS and +10.7 ps at FF. Setup at SS in ``func``
misses by 7.4 ps on 11 endpoints (TNS -25.3 ps): eight port paths from
``core_desc_*`` into entries 0, 2 and 3 of the descriptor queue (worst
``core_desc_bytes[5]`` into ``u_queue.entry[2][16]``, whose clock arrives at
525.3 ps against the port reference's 592.1 ps, ``u_queue.entry_last[1][9]``),
``rst_core_n`` into ``u_tile.ret_fault_seen`` (-0.2 ps), and
``u_tile.reload_slot[0]`` into ``u_gen.next_base[8]`` and ``next_step[8]``
(-1.5 and -0.4 ps);
TT +109.5 ps, FF +158.1 ps, ``shift`` +376.3 ps at SS. The static IR drop is
1.37% on VDD and 1.34% on VSS. The mutant check caught all but survivors 0
and 2, as in run 38.

The setup miss and the flow's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed with the sign-off's own script and constraints, the worst path reads
-7.4 ps on the sign-off's SPEF and +6.4 ps on the flow's (``6_final.spef``):
on the flow's, the capture clock arrives 24.7 ps later (550.0 ps) and the
port reference 9.6 ps later (601.7 ps). The layout tool's extractor, run on
a database read from the final DEF and the sign-off's LEFs with the
sign-off's via resistances, gives the same capacitances as the flow's SPEF,
so the two extractors differ, not the databases: over all 161,564 nets the
layout tool's gives 16.5% more capacitance, over the 4,363 clock nets 10%
more, unevenly (median 13%, a tenth of them over 27%, at most twice), and
1.78 fF against 1.36 fF on ``clknet_leaf_799_clk_core``, the leaf of that
queue entry. The routed repair, timed on the layout tool's extraction, saw
no miss on these paths and left three hold cells on the worst of them.

With the routed repair's fast-path margin at 15 ps in place of 5 (the same
build from the router's database on), it read +15.1 ps, swapped 1,115 cells
to the super-low threshold, and the sign-off's slack check read -3.9 ps at SS
in ``func`` on 3 endpoints (``core_desc_stride[15]`` into
``u_queue.entry[2][38]``); that run was stopped after its ``func`` reports.
Neither change was kept. The mend is a routed repair timed on the
sign-off's extractor, then a whole sign-off run of that layout.
