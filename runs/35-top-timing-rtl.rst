Top timing on the mended RTL: port valids behind port_open, clock gates by slices
=================================================================================

Run 34 laid out the RTL after the five port mends (review row 27) and missed
setup at the top by 103.3 ps. Its paths gave three causes, and the RTL of
commit 1e046ce takes each at its root without changing what any port shows
in any cycle (review row 28):

================================== =========================================================
cause in run 34                    change
================================== =========================================================
``rst_core_n`` cleared port        the port valids and readies are their registers ANDed with
registers up to 742 um from the    ``port_open``, a register beside the pin; the registers are
pin in the cycle that samples it   cleared from ``port_open``, and every use behind a port
(-83.7 ps)                         reads the ANDed value. The input valids keep the pin's
                                   clear, and the pin moves to the middle of the west edge
                                   (commit 74fac3e)
the mean clock arrival, and with   clock gates of about 600 registers (34 store entries, two
it the port reference, at          store line registers, two write chain and two return
703.7 ps late at SS, 81 ps later   registers), which held three quarters of the top's
than in run 33; the 5% derate on   registers, are split into copies of one enable, each for
a tree that deep costs every port  about 64 registers
path
``core_desc_valid`` enabled 424    the free tail entry takes the port's descriptor every
entry registers and the count's    cycle, and push selects between two counts formed ahead
adder (-91.4 ps)
================================== =========================================================

The bench's 12 runs pass on 1e046ce with every figure (cycle counts of each
run) equal to those of the RTL before it, so the change shows at no port in
these runs. Lint is clean. Eight of the nine unit tests of the top's units
build and pass; ``tb_store_merge`` does not build, as before.

Run 35
------

Run 35 is the layout of commit 74fac3e (RTL of 1e046ce, the pin move); the
partition is that of run 34, whose RTL, constraints and flow are unchanged.
Synthesis gave 106,367 cells (106,744 in run 34). After the clock tree the
registers' mean late arrival at SS was 610.1 ps against 696.1 ps in run 34,
and the partitions' branch took 2 alignment buffers against 7. Global
routing ended with 2,316 overflowed tracks (1,368 in run 34) and the router
with no violation. The routed repair:

::

   eco: before setup_wns_ps -183.3 hold_wns_ps slow 17.0 fast 1.4 slew_pins_over 56 slew_slack_pct -26.2
   eco: 6072 port registers, mean clock arrival 637.1 ps, window 35.5 ps
   eco: capture clocks moved later: 505 registers and gates, 1361 buffers; 131 held back at the port window
   eco: after setup_wns_ps -97.9 hold_wns_ps slow 21.0 fast 8.8 slew_pins_over 17 slew_slack_pct -47.7
   eco: cells of paths within 5 ps of a miss on the super-low-threshold cell: 1921, 104 kept for hold, in 4 rounds
   eco: fast setup_wns_ps -78.4 hold_wns_ps slow 8.9 fast 5.1 slew_pins_over 12 slew_slack_pct -32.8

The flow's final report read -79.3 ps and TNS -0.253 ns. Its timer, on the
final database and the flow's extraction at SS, lists 16 failing endpoints:

================================ ========= ===========================================
path                             endpoints worst
================================ ========= ===========================================
the start rule's line compares   1         -79.3 ps into ``u_tile.new_ready_kept``
into the judgment register
``u_tile.wait_a`` into the       1         -28.1 ps into ``u_gen.serial_busy``
generator's serial flag
``core_desc_bytes`` into the     4         -18.5 ps into ``u_queue.entry[3]`` bit 105
queue entry's error bit
``port_open`` to the far port    7         -15.3 ps at ``core_desc_ready``, -11.3 ps
outputs                                    at ``core_done_valid``, -9.8 to -8.6 ps at
                                           ``trf_wr_valid[0]`` and ``trf_rd_valid[0:3]``
``rst_core_n`` into an input     1         -10.6 ps into ``u_tile.ack_valid[1]``
valid
two data outputs                 2         -0.5 and -0.3 ps
================================ ========= ===========================================

Twelve pins stay over the 320 ps slew limit in the flow's reading, on the
partitions' store data into the store merge's slice registers and one TRF
data input of partition 1.

Run 36, tree compares and three copies of port_open (not kept)
--------------------------------------------------------------

Commit a062360 wrote the start rule's 42-bit line compares as a tree of 7-bit
slices (a SAT proof showed the function equal to ``<=``) and gave
``port_open`` three copies for the core, west and east ports. The tree came
out shallower again (610 ps to 584 ps of mean arrival after the clock tree),
but global routing overflowed 4,118 tracks, the routed repair started from
-223.7 ps with 379 pins over the slew limit and ended at -133.3 ps with 104,
and ``new_ready_kept`` missed by 133.5 ps. The commit was reverted
(450403d), so that the RTL in the repository is the RTL of run 35.

Sign-off checks
---------------

One run of the sign-off command with ``--only`` on the 19 checks of runs 33
and 34, eight jobs, on the layout of run 35 and the RTL of 450403d (equal to
1e046ce in ``rtl/``):

::

   FAIL  electrical   10 of 13 items passed, 1380 s
           fail slew/func/SS: 6 pins over; worst u_store.g_part[3].g_slice[3].slice_data[16]$_DFF_P_/SI 0.3862 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over (the same pins)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: l1d_st_ack_valid[0]
   OPEN  slack        35 of 36 items passed, 1390 s
           fail setup/func/SS: -0.045627 ns (at least 0), core_desc_bytes[1] to u_queue.entry[3][105]$_DFFE_PP_/D;
           476 of 94456 endpoints miss, by 3.902 ns in all
   ERROR power        0 of 1 items passed, 1627 s
           error run: macro.report: there is no file build/so/part_full/report.json
   ERROR ir           0 of 1 items passed, 1627 s
   PASS  routing      6 of 6 items passed, 3045 s
   SIGNOFF FAIL tlsu (not signed off): 15 passed; failed: power, ir, electrical; open: slack

Setup misses by 45.6 ps at SS in ``func`` (103.3 ps in run 34); it is met at
TT (+95.1 ps) and FF (+149.4 ps), and in ``shift`` (+364.4 ps at SS). Hold
is met: +5.3 ps at SS and +6.9 ps at FF. The port reference arrives at
634.4 ps late at SS, against 703.7 ps in run 34. Lock, size, design,
structure, placement, crossings, equiv, rtl, gatesim, macros, grid, routing,
lvs, corners and parasitics passed.

Power and IR drop errored because the build of run 35 held no copy of the
partition's sign-off folder, which they read for the partition's power. The
folder of run 34, whose partition this is, was copied into the build and the
two checks run again on their own, four jobs:

::

   PASS  power        4 of 4 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1606 s

Power is 689.0 mW (687.8 mW in run 34), 632.2 mW of it in the register
files' typical-only view, an estimate; the static IR drop is 1.374%
(9.6 mV), against a limit of 1.8%.

The project's timer on the sign-off's SS extraction lists 138 failing
endpoints (worst -34.0 ps): 117 are registers of the row-write chain at the
top behind the partitions' ``wr_*`` outputs (to -19.5 ps), which met in run
34; the others are the queue entry's error bit (-34.0 ps), ``new_ready_kept``
(-33.6 ps), ``serial_busy`` (-22.2 ps) and the port outputs behind
``port_open`` at the far ports (to -17.9 ps). The electrical misses are new:
the six slew pins are the partitions' store data into the store merge's
slice registers, which the routed repair left over the limit, and the input
buffer of ``l1d_st_ack_valid[0]`` was taken away by a timing repair of the
flow, which does not yet keep port buffers.

Own checks
----------

``make own-checks`` on the top's sign-off folder of run 35 and the
partition's of run 34: SLVT 1.2% of 159,705 cells (pass); the clock report
gives ``clk_core`` insertion of 550.3 to 758.2 ps at SS, mean 589.6 ps (656.1
ps in run 34), port register skew 64.7 ps; flat timing fails at -69.7 ps at
SS in ``func`` (TNS -15.28 ns; -133.6 ps in run 34), with hold met (+5.3 ps
at SS, +5.8 ps at FF); the scan shift passes at both levels (41 chains at
the top) and so does the four-state run; the partition's model check fails
on the same 130 ports as in run 34. The top's model check did not run: the
make ended with status 143 after the partition's model check.

What follows
------------

The row-write chain's registers at the top, which met in run 34, now hold
most of the misses. Their paths have not been read one by one; the change
that touches them is the top's tree, 86 ps shallower after the clock tree,
against which the partitions' branch is aligned, so the skew between the
last partition's launch and the top's chain register is the first thing to
read. The error bit of the queue
entry needs its rule checks off the input path (they can be formed from the
registered entry fields in the cycle after the write, as the overlap flag
is, if the error completion may come a cycle later), and the start rule's
judgment register its compares a cycle ahead. The flow should keep the port
buffers out of the repairs' unbuffering, and the routed repair should fix
the six slew pins.

