Five RTL mends at the ports, both levels laid out again
=======================================================

Five defects of the frozen RTL showed at the top's ports with legal input,
and each has a testbench case that failed on the frozen RTL and passes on the
mended one (review row 27):

========================================= ============ ======================
defect                                    mend         bench run
========================================= ============ ======================
the port valids and readies fell one or   9038800      ``reset_core``
two edges after ``rst_core_n`` was
sampled low, and returns that arrived in
a core reset reached the partitions
an error descriptor's line range was      653f8bd      ``errors``
left in its freed queue entry for the
fourth descriptor after it
a transposed load wrote a partial last    ac37d55      ``transpose``
element whole
a fault report after a replay waited      ae41af9      ``fault``
for a younger store of overlapping rows
to send all its rows
``LINES`` counted a dropped return for    8363825      ``errors``
a few cycles
========================================= ============ ======================

The bench's twelve runs pass with both simulators (commit 3b9d9d5), and take
4.6 s together. The four-state run passes.

The reset mend takes ``rst_core_n`` from the pin, through an AND with the
registered ``port_open``, into the synchronous clear of about 55 port and
input registers in the west strip, the east strip and the control region,
in the cycle that samples it low. That is the mend's cost in the layout
below.

Partition
---------

The partition's RTL, constraints and flow are the same as at a50eac5. It was
laid out from an empty build and signed off again with ``--record``:
SIGNOFF PASS with 28 checks passed, setup +32.4 ps, hold +5.8 ps, 10,089 um2,
14,597 synthesized cells, the figures of run 32.

Top
---

Run 34a, the first form of the mends (the store merge's valid in a block of
its own, the row table left out of the idle term altogether), was laid out
once and not kept. The routed repair read:

::

   eco: before setup_wns_ps -140.5 hold_wns_ps slow 2.9 fast 1.9 slew_pins_over 86 slew_slack_pct -46.7
   eco: after setup_wns_ps -111.9 hold_wns_ps slow 25.7 fast 11.5 slew_pins_over 12 slew_slack_pct -18.1
   eco: fast setup_wns_ps -79.5 hold_wns_ps slow 23.6 fast 5.3 slew_pins_over 12 slew_slack_pct -18.1

The flow's final report read -115.2 ps and TNS -14.27 ns. Of the 403 failing
endpoints that its timer listed, 285 were in the TRF read unit, the worst of
them behind ``rst_core_n``.

Run 34 is the layout of commit c8c3d51 (flow and constraints unchanged since
run 33). The routed repair is a stage of the flow and ran here as in run 33;
no script or patch of an earlier repair lies outside the flow. Synthesis gave 106,744 cells (107,130 in run 33), global routing
1,368 overflowed tracks, 0 of them short (979 in run 33), and the router no
violation. The routed repair:

::

   eco: before setup_wns_ps -269.8 hold_wns_ps slow 17.9 fast 3.0 slew_pins_over 19 slew_slack_pct -23.0
   eco: 6039 port registers, mean clock arrival 700.0 ps, window 35.5 ps
   eco: capture clocks moved later: 1000 registers and gates, 2752 buffers; 412 held back at the port window
   eco: after setup_wns_ps -221.6 hold_wns_ps slow 27.7 fast 11.4 slew_pins_over 0 slew_slack_pct 6.8
   eco: cells of paths within 5 ps of a miss on the super-low-threshold cell: 3498, 1 kept for hold, in 4 rounds
   eco: fast setup_wns_ps -122.2 hold_wns_ps slow 16.0 fast 8.1 slew_pins_over 0 slew_slack_pct 6.8

Sign-off checks
---------------

One run of the sign-off command with ``--only`` on the 19 checks of run 33,
four jobs, 1 hour 16 minutes:

::

   FAIL  slack        35 of 36 items passed, 1700 s
           fail setup/func/SS: -0.10334 ns (at least 0), l1d_st_ready[0] to
           u_store.g_lane[0].u_line_gate.u_cell/ENA; 110 of 94100 endpoints miss, by 2.747 ns in all
   PASS  rtl          7 of 7 items passed, 2259 s
   PASS  routing      6 of 6 items passed, 3152 s
   SIGNOFF FAIL tlsu (not signed off): 18 passed; failed: slack

Every other check passed: lock, size, design, structure, placement,
crossings, equiv, rtl, gatesim, macros, grid, routing, power (687.8 mW), ir
(1.37%), lvs, corners, parasitics and electrical. Hold is +8.1 ps at FF and
+18.6 ps at SS, shift setup +356.2 ps, and setup at TT and FF is met
(+29.5 and +85.4 ps).

The 110 misses fall in three groups. By the flow's reading of the same
layout (98 endpoints):

================================ ========= ===========================================
startpoint                       endpoints worst and cause
================================ ========= ===========================================
``core_desc_*``,                 47        -119.8 ps on the lane 0 store line gate
``l1d_st_ready``                           (review row 26) and -85.6 ps into the
                                           descriptor queue's count; the port
                                           reference is the port registers' mean
                                           clock arrival, 703.7 ps in the sign-off's
                                           reading against 622.4 ps in run 33, and
                                           every input path loses the difference
``rst_core_n``                   11        -83.7 ps into ``trf_rd_valid`` of
                                           partitions 4 to 7: the pin is on the north
                                           edge near the west corner, and those
                                           registers are 742 um away at the south end
                                           of the east strip
registers of the address         40        -63.3 ps into the free list, -48.1 ps
generator and tile control                 into ``committed``, -94.3 ps into
                                           ``u_tile.new_ready_kept``
================================ ========= ===========================================

Run 34b, ``rst_core_n`` in the middle of the west edge
------------------------------------------------------

A try on the same commit with the pin moved to the middle of the west edge
(``flow/tlsu/pins.tcl``, not kept) cuts the pin's worst distance from 742 to
about 480 um. The
routed repair then ended at ``fast setup_wns_ps -64.9``, with the port
reference at 605.6 ps. The reset's paths still missed, now towards the north
end of the east strip (-37.9 ps into ``trf_wr_valid`` of lane 0, -36.5 ps
into ``core_done_valid``, -33.2 ps into ``trf_rd_valid`` of partition 0).
The store line gates missed by 57.4 and 40.7 ps and
``u_tile.new_ready_kept`` by 64.9 ps. No pin place brings the whole block
within one cycle of ``rst_core_n`` under the 450 ps input budget.

What follows
------------

The reset's paths need the eight port outputs, and the input valids, to be
held by a register beside the pin rather than cleared from the pin far away:
``port_open`` is already cleared at the edge that samples the pin low, so an
output taken as its register ANDed with ``port_open`` is low from the next
edge on, and its long wire then starts at a register with an output's 479 ps
rather than an input's 429 ps. The input valids feed the partitions, whose
input budgets such a gate would cut into, so that change needs its own
budget. The store line gates need the skid register of review row 26. Neither
was made in this run. DRC, the whole run's constraint audit, the bench,
coverage and mutants checks were not run on this layout; CI runs the last
three on the RTL.
