Replay issue counted in the lanes, both levels laid out again
===============================================================

After a replay the next fault report, and every new start, waited until the
address generator was idle, and a lane counted as busy while any line of any
tile waited for ``l1d_req_ready`` in its skid or output register or for
``l1d_st_ready`` in the store merge. A tile that started before the replay
goes on beside it, so such a line held the report for as long as L1D held it
back. Commit ea0d797 counts only the replayed tile's own work (review row
29):

* rows carry a replay flag from the next-tile register through the row
  loop, the row queue and the check, issue, spare, skid and output
  registers;
* store lines of the replayed tile are counted by tile slot from the lane's
  send until ``l1d_st`` takes them, with the store merge returning the slot
  of each line it hands over beside ``st_accepted``;
* the row table term of the earlier mend stays.

The fault run gained two cases: a younger one-row store whose line waits on
``l1d_st`` lane 0 for 1,500 cycles, and a younger two-row load whose row 0
waits on ``l1d_req`` lane 0 for 1,500 cycles, each beside a 16-row load whose
row 15 faults twice. On the RTL before ea0d797 (commit 52ec974 with the new
bench) the fault run fails::

   [24920] BENCH ERROR report after a replay beside a held store: fault of tag 37 reported 1420 cycles after its last return, expected at most 12
   [26476] BENCH ERROR report after a replay beside a held load: fault of tag 14 reported 1439 cycles after its last return, expected at most 12

On ea0d797 all twelve runs pass, and every figure of the other eleven runs
(their cycle counts) equals that of the RTL before the mend. Lint is clean,
and the tile gap unit test, which instantiates the changed units, passes.

The same layout run carries a change of the routed repair (commit 67348d0):
an input port whose net reaches any cell that is not a buffer gets a buffer
back, after the repair's own timing repair. On the partition's routed
database with one input buffer taken away by hand, the check found the one
bare input and the repair left none.

Partition
---------

The build of run 35 was gone, so the partition was laid out again from an
empty build at commit 67348d0 (RTL, constraints and flow as in run 34; the
port-buffer step is off for the partition and found no bare input). A whole
sign-off run with ``--record``, eight jobs, 20 minutes:

::

   SIGNOFF PASS tlsu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +31.0 ps and hold +5.7 ps at SS (run 34: +32.4 and +5.8 ps), 14,597
synthesized cells, 10,089 um2, 79.0 mW. The project's own checks on its
sign-off folder: SLVT 10.9%, flat timing +31.4 ps setup and +5.7 ps hold at
FF, scan shift over 4 chains of 1,157 to 1,158 flops, four-state run pass,
and the model check fails on the same 130 ports as in run 34.

Top
---

Run 37 is the layout of commit 67348d0 (RTL of ea0d797). Synthesis gave
106,871 cells (106,367 in run 35). The clock tree reached its 44,223
registers at a mean late arrival of 700.1 ps at SS (610.1 ps in run 35,
696.1 ps in run 34), 16 to 19 levels deep, and the partitions' branch took
six alignment buffers. Global routing ended with 2,128 overflowed tracks
(2,316 in run 35) and the router with no violation. The routed repair:

::

   eco: before setup_wns_ps -236.6 hold_wns_ps slow 10.3 fast 5.6 slew_pins_over 23 slew_slack_pct -19.2
   eco: hold cells on paths within 20 ps of a setup miss: 3525, removed 1198
   eco: 6076 port registers, mean clock arrival 692.5 ps, window 35.5 ps
   eco: capture clocks moved later: 731 registers and gates, 2236 buffers; 60 held back at the port window
   eco: inputs without a buffer: 7, given a BUFx2_ASAP7_75t_R
   eco: after setup_wns_ps -157.7 hold_wns_ps slow 19.7 fast 10.7 slew_pins_over 5 slew_slack_pct -6.9
   eco: cells of paths within 5 ps of a miss on the super-low-threshold cell: 3438, 96 kept for hold, in 4 rounds
   eco: fast setup_wns_ps -129.2 hold_wns_ps slow 7.3 fast 5.1 slew_pins_over 5 slew_slack_pct -6.9

Seven inputs had lost their buffer by the time of the routed repair, and
each got one back. The flow's final report reads setup -129.8 ps (TNS
-3.86 ns), against -79.3 ps in run 35.

The project's timer on the sign-off's SS extraction lists 585 failing
endpoints (worst -116.8 ps, TNS -4.60 ns):

================================= ========= =========================================
start and end                     endpoints worst and cause
================================= ========= =========================================
``u_queue.head_first`` into       1         -116.8 ps: the start rule's line compares
``u_tile.new_ready_kept``                   synthesized as a chain of 15 AO/OA gates
``u_tile.ack_tile`` into          1         -63.8 ps
``u_gen.serial_busy``
``l1d_st_ready`` into the store   18        -49.4 ps into the buffer count, -37.1 ps
merge's count and line gates                into a line gate's enable
``core_replay_cancel``,           29        -35.6 ps into ``u_tile.replay_slots``,
``core_replay_valid``                       -18.9 ps into ``answer_slots``
``core_desc_*`` into the queue    30        -34.7 ps into an entry's error bit
entries
``port_open`` to the far port     7         -31.3 ps at ``core_done_valid``, -27.4 ps
outputs                                     at ``trf_rd_valid``, -17.4 ps at
                                            ``trf_wr_valid``
``u_gen.committed`` into the      9         -26.1 ps
free lists, order count, lanes
``sb_line``, ``sb_valid`` into    487       -12.2 ps
the order check's snoop set
other                             3         -4.1 ps and less
================================= ========= =========================================

Most of the loss against run 35 is the tree: 90 ps deeper, so the port
reference and every capture clock come later, and the 5% derate charges the
longer tree to each port path; the snoop set's 487 input paths, which met
in run 35, now miss by up to 12.2 ps. The start rule's compare chain is the
worst path in both runs (-79.3 ps in run 35's flow report).

Whole sign-off run of the top
-----------------------------

One run of the sign-off command over the whole configuration of the top,
``signoff run signoff/tlsu.toml -j 8 --record``, started at 20:34 on the
layout above. Its verdicts in order of arrival:

::

   PASS  lock, size, design, structure, bench, placement, coverage, equiv,
         crossings, grid, macros, gatesim, parasitics, corners, power, ir
   FAIL  electrical   13 of 14 items passed, 3603 s
           fail pending/*: nothing fails under the pending row tlsu:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 3635 s
           fail setup/func/SS: -0.11228 ns (at least 0), u_queue.head_last[4]$_DFF_P_/QN to
           u_tile.new_ready_kept$_DFF_P_/D; 55 of 94562 endpoints miss, by 0.8081 ns in all
   FAIL  rtl          3 of 6 items passed, 5688 s
           fail outputs: 110 of 2671 outputs differ from the RTL: trf_rd_row[0], ...
           fail registers: 41547 of 43981 registers' next states differ from the RTL: u_gen.flush_safe, ...
           fail macros: 208 of 9776 macro inputs differ from the RTL: u_part7/cmd_entry[0], ...
   PASS  mutants      2 of 2 items passed, 6634 s
           note: survivor 0, 2, 3 and 24
   PASS  drc          3 of 3 items passed, 8695 s
           note: the deck ran on 325 of the die's 1624 windows

Setup misses at SS in ``func`` (open); it is met at TT (+74.5 ps) and FF
(+124.2 ps), and in ``shift`` (+418.0 ps at SS). Hold is met: +8.0 ps at SS
and +3.2 ps at FF. The port reference is at 646.3 ps at SS. Every slew,
capacitance and port-buffer item of electrical passed, so its pending row
was stale and is taken out. Power is 689 mW (the partitions at 79.02 mW each
from their own run) and the static IR drop 1.37% on VDD and 1.35% on VSS.

The rtl check failed inside this whole run as it did inside the release run,
on nearly every register, while it passed inside the ``--only`` runs of runs
33, 34 and 35. The equiv check, which compares the final netlist with the
synthesized one, passed.

The run was stopped at 23:35, after 3 hours: the constraint audits of
``func`` and ``shift`` at SS (behind clocks, sdc, constrained and exceptions)
had written their before-port rows for 2,352 and 2,262 of the 5,697 port bits
in 116 minutes, about 20 a minute, so the before-port rows alone would have
needed some 4.7 hours, and the routing and lvs checks had not reported; the
levels, goals and record checks wait for the rest. The run wrote no
report.json, so the project's own checks of the top, which read it, were not
run on run 37.

Tests after the run
-------------------

The sign-off's mutant check of this run left survivors 3 and 24 in the
address lane (bit 3 of lane 1's count of store lines in flight stuck at 0,
and lane 0's issue register left out of the replay's own work). Commit
34d0b18 adds a bench case for each, and each mutant, applied by hand to a
copy of the RTL built without the RTL's assertions, fails its run: the
stores run with l1d_st lines that match no store row, the fault run with a
tile that starts before the replay is sent. The store merge's unit test,
which had not built since the merge of two lines a cycle, was written again
(b8a90d9) and passes; four changed copies of the merge each fail it.

What follows
------------

The start rule's judgment register needs its line compares formed a cycle
ahead from registered fields, as the overlap flag is; synthesis makes a chain
of the 42-bit compares, and no repair shortens it. The clock tree's depth
varies by some 90 ps between layouts of nearly the same netlist (610 ps in
run 35, 700 ps here, 16 to 19 levels over 44,223 registers), and every port
path pays for it through the port reference and the derate, so the tree's
settings are the second thing to read. A whole sign-off run of the top takes
longer than the constraint audit, over five hours, and so needs a session of
its own with the layout already built.
