The partition's outer-edge abstract, the routed repair's new steps and the rtl check alone
==========================================================================================

These runs follow the release run (run 25, attempt 5, commit 24898a9), whose
top ended in SIGNOFF FAIL. They take three of its misses at their cause and
judge each by the sign-off command's own checks, run with ``--only`` on a copy
of the release run's build. None of them is a whole sign-off run, so none
gives a verdict of the top.

Routing check: the partition's M5 at its outer edge
---------------------------------------------------

The release run's routing check found 2,712 shorts and 207 spacing violations
on M5, all between top nets and the partitions, and all at the partitions'
outer edges:

::

   Short/M5: _044252_ and inst:u_part3 at 242.220 512.684 um
   Short/M5: _044253_ and inst:u_part3 at 242.316 512.684 um
   Metal Spacing/M5: _012325_ and inst:u_part7 at 224.700 59.978 um

   markers by height: 1,273 at 512.684, 1,202 at 60.020, 154 at 60.026,
   90 at 59.978, 83 at 512.678, 81 at 512.726, 29 at 59.974, 5 at 59.983,
   2 at 512.721

The north row's outer edge lies at 512.72 um and the south row's at 60.00 um,
and the partition's 340 M5 pins on that edge span 0.256 um inward from it,
one every 0.096 um. The check reads the partition's final abstract, whose M5
blockage was one rectangle over the whole outline, from 0.023 um below it to
0.023 um above it, over the pins too. Each top wire that lands on such a pin
therefore overlaps the blockage, inside the pin (512.684) and in the strip
above the edge (512.726). The top itself had been routed against its own copy
of the abstract, in which the blockage stops at the pins' foot and keeps one
spacing round each pin (run 22), and the router reported no violation against
that copy.

The fix puts that cut-out blockage into the partition's own abstract
(``flow/scripts/abstract_tracks.tcl``), so that the hand-off view, the check
and the router read the same M5; the top's copy then only narrows M6 and
closes the M6 track over the pins (``flow/tlsu/abstract_m6.tcl``), and came out
byte for byte the same as before, so the top's layout did not change. Whether
the cut-out blockage is true to the partition is checked by a new own check,
``scripts/check_abstract.py``: every M5 shape of the partition's GDS must lie
inside the abstract's M5 blockage or pins. On the release run's partition all
27,362 M5 shapes do. The partition's own M5 wires between the edge pins keep
exactly one spacing from them, inside the 0.024 um bars that the blockage keeps
between pins.

The same check on M6 finds 58 pieces of the partition's metal, 0.079 um2 in
all, outside the final abstract: the ends of the row-write chain's output
wires, between x = 45.205 and 45.280 um, just west of the east-edge pins
``wr_data[*]`` and inside the 0.128 um of each chain track that the abstract
leaves open next to the pin. Each piece belongs to the pin's own net, and the
track is closed over the rest of the partition, so a top wire of another net
can reach it only by a via from M7 into that gap. This is a weakness of the
abstract that stays listed; closing those gaps changes the copy that the top
is routed against, so it was not done on this layout.

Hold cells taken back and capture clocks moved later
----------------------------------------------------

``ECO_HOLD_RECOVERY`` and ``ECO_CLOCK_SKEW`` (run 27) are now on in the top's
configuration. Run on the release run's router database, the routed repair
gave the same figures as run 27's exp4, and the same final DEF and netlist,
byte for byte, as the database that run 27 finished to GDS:

::

   eco: before setup_wns_ps -101.3 hold_wns_ps slow 3.3 fast -3.2 slew_pins_over 110 slew_slack_pct -31.4
   eco: hold cells on paths within 20 ps of a setup miss: 2315, removed 1717
   eco: capture clocks moved later: 327 registers and gates, 590 buffers
   eco: skewed setup_wns_ps -53.0 hold_wns_ps slow -35.7 fast -27.4 slew_pins_over 110 slew_slack_pct -31.4
   eco: 1232 cells added
   eco: after setup_wns_ps -39.3 hold_wns_ps slow 26.8 fast 11.1 slew_pins_over 0 slew_slack_pct 6.0

The worst path left, by the layout tool's timer on the repair's own
extraction:

::

   Startpoint: l1d_st_ready[1] (input port clocked by clk_core)
   Endpoint: u_store.g_lane[1].u_line_gate.u_cell (rising clock gating-check end-point clocked by clk_core)
                         623.0  623.0   clock network delay (propagated)
                         450.0 1073.0 ^ input external delay
        1    3.4   22.9    7.1 1080.1 ^ l1d_st_ready[1] (in)
        2   10.0   18.0   24.4 1104.5 ^ input1313/Y (BUFx12f_ASAP7_75t_L)
        4   10.1   32.7   38.1 1142.6 ^ _111151_/Y (OR2x6_ASAP7_75t_L)
        2    9.1   62.0   55.6 1198.2 ^ remap47845/Y (AO21x2_ASAP7_75t_L)
                   62.8    4.1 1202.3 ^ u_store.g_lane[1].u_line_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                         909.0  909.0   clock clk_core (rise edge)
                         357.1 1266.1   clock network delay (propagated)
                         -30.0 1236.1   clock uncertainty
                         -73.2 1163.0   library setup time
                               -39.3   slack (VIOLATED)

The store line gate sits at the root of the branch that clocks the lane's
line registers, so its clock arrives 266 ps before the port reference (357.1
against 623.0 ps), and its enable check costs 73 ps. Of the 459 ps that the
store port's 450 ps input budget leaves, the enable logic gets 90 ps and takes
129 ps. Clocking the gate later would clock the line registers later too, and
those launch ``l1d_st_data``, which misses its 400 ps output budget by up to
23.8 ps. This is a matter of the RTL, which takes a late input into a clock
gate's enable, and not of the layout: the remedies are to register the ready
before it reaches the gate, or to hold the line registers by their data
enables where the ready decides. Neither was made here, since each is an RTL
change after the freeze.

rtl check alone on the release run's build
------------------------------------------

The release run's rtl check failed on registers that it could not pair
(40,920 unmatched), after it had read the RTL a third way, 10,025 s into a run
with all checks side by side. The same check alone, with ``--only rtl`` on the
same build and commit, passed:

::

   PASS  rtl          7 of 7 items passed, 2856 s
           note: compared only with scan_en = 0
           note: not a full proof: 36 of 145533 compare points rest on 20000 random cycles

Attempt 4 of the release run had passed it too. On identical RTL and netlist
the verdict thus depends on the run, not on the design.

Sign-off checks on the repaired layout (28a)
--------------------------------------------

The layout of commit 144565e (the release run's build with the new partition
abstract and the routed repair's two steps) was judged by one run of the
sign-off command with ``--only routing,slack,electrical,rtl,equiv,structure,
placement,corners,parasitics`` and four jobs, 78 minutes. Only the slack
check has a figure left open; routing and rtl failed on nothing but their
pending rows, which named the release run's misses and were then removed:

::

   PASS  structure    6 of 6 items passed, 118 s
   PASS  placement    4 of 4 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  electrical   13 of 13 items passed, 2322 s
   PASS  parasitics   3 of 3 items passed, 2326 s
   OPEN  slack        35 of 36 items passed, 2335 s
           fail setup/func/SS: -0.037155 ns (at least 0), l1d_st_ready[1] to u_store.g_lane[1].u_line_gate.u_cell/ENA; 19 of 94102 endpoints miss, by 0.1499 ns in all
   PASS  corners      11 of 11 items passed, 2336 s
   FAIL  routing      6 of 7 items passed, 4606 s
           fail pending/*: nothing fails under the pending row tlsu:routing: remove the row
   FAIL  rtl          7 of 8 items passed, 4717 s
           fail pending/*: nothing fails under the pending row tlsu:rtl: remove the row
           note: not a full proof: 36 of 145533 compare points rest on 20000 random cycles

=============================== ===================== =====================
figure                          release run (run 25)  run 28
=============================== ===================== =====================
setup at SS, ``func``           -66.6 ps              -37.2 ps
setup endpoints missed          485                   19
setup TNS                       -9.83 ns              -0.15 ns
hold at SS / FF, ``func``       +24.2 / +10.1 ps      +24.7 / +10.1 ps
setup at SS, ``shift``          +398.0 ps             +398.0 ps
routing check, M5               2,712 shorts, 207     none
                                spacing
router violations               0                     0
placed cells                    164,340               163,725
wire length                     2,203,774 um          2,203,725 um
rtl check                       fail (40,920          pass (36 of 145,533
                                unmatched)            points on random
                                                      cycles)
=============================== ===================== =====================

Not run on this layout: the whole sign-off (DRC, LVS, grid, IR, power,
gatesim, crossings, macros, the constraint audit and the project checks), so
the top has no verdict from it. The ECO moved and added clock buffers and
took out hold cells, so LVS, IR and power may differ from the release run's.

Port registers and the clock step (28b)
---------------------------------------

The project's clock report on that layout (28a) found the registers on port
paths spread over 120.2 ps at SS, where the release run's spread 60.4 ps:

::

   clock-report: tlsu SS clk_core: 44171 registers, insertion min 547.2 max 692.2 mean 579.9 ps, 5948 on port paths with skew 120.2 ps

   port registers past the mean (579.4 ps) by more than 45.45 ps, release run -> 28a:
   u_tile.ack_valid[0]        569.85 -> 670.03 ps   (+90.7 from the mean)
   north_scan_in[9]           585.59 -> 639.34 ps   (+60.0)
   u_queue.count[2]           573.01 -> 628.70 ps   (+49.3)
   u_queue.core_desc_ready    573.14 -> 628.61 ps   (+49.2)
   u_queue.count[1]           573.10 -> 628.52 ps   (+49.2)

Port budgets count from the port registers' mean clock arrival, and the
sign-off's clocks check holds each such register within 5% of the period of
that mean on ASAP7 (45.45 ps in ``func``). The clock step had moved these
five past it, so a whole run's clocks check would have failed on them. The
step now keeps a buffer only while every port register that it delays stays
within that window less the margin (35.5 ps, ``ECO_PORT_WINDOW_PCT``). Run
again on the same router database (28b, commit f7b9254):

::

   eco: 6029 port registers, mean clock arrival 616.3 ps, window 35.5 ps
   eco: capture clocks moved later: 317 registers and gates, 568 buffers; 19 held back at the port window
   eco: after setup_wns_ps -39.3 hold_wns_ps slow 26.8 fast 11.1 slew_pins_over 0 slew_slack_pct 0.7

A timing run of the layout tool on that result, at SS alone with the repair's
extraction, puts none of the 5,948 port registers of ``clk_core`` more than
35 ps from their mean arrival (579.7 ps, the midpoint of early and late
arrival, as the clock report takes it).

The same nine sign-off checks on that layout (28b), 78 minutes:

::

   PASS  structure    6 of 6 items passed, 112 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 2169 s
   PASS  parasitics   3 of 3 items passed, 2169 s
   PASS  corners      11 of 11 items passed, 2182 s
   OPEN  slack        35 of 36 items passed, 2184 s
           fail setup/func/SS: -0.032317 ns (at least 0), l1d_st_ready[1] to u_store.g_lane[1].u_line_gate.u_cell/ENA; 22 of 94102 endpoints miss, by 0.2158 ns in all
   PASS  rtl          7 of 7 items passed, 4064 s
   PASS  routing      6 of 6 items passed, 4630 s

=============================== ===================== ===================== =====================
figure                          release run (run 25)  28a (144565e)         28b (f7b9254)
=============================== ===================== ===================== =====================
setup at SS, ``func``           -66.6 ps              -37.2 ps              -32.3 ps
setup endpoints missed          485                   19                    22
setup TNS                       -9.83 ns              -0.15 ns              -0.22 ns
hold at SS / FF, ``func``       +24.2 / +10.1 ps      +24.7 / +10.1 ps      +24.7 / +10.1 ps
setup at SS, ``shift``          +398.0 ps             +398.0 ps             +398.0 ps
placed cells                    164,340               163,725               163,666
=============================== ===================== ===================== =====================

In the sign-off's reading the worst path is the same as in the flow's, with
the store line gate clocked at 359.3 ps against the port reference of 619.7
ps (260 ps early) and 128 ps of enable logic where 96 ps are left.

The constraint audit
--------------------

In the release run the whole run's constraint audit behind the clocks, sdc,
constrained and exceptions checks was ended by its 180-minute time-out
(patience 3). Its table then held rows for 3,008 of the top's 5,697 port bits,
written one port at a time after a pass over the data pins, so the whole
audit needs some 6 hours on this design, longer than the rest of the top's
sign-off, whose DRC deck ended 5.2 hours into the release run. The top's configuration now
has patience 8; no run has used it yet. The pending rows of the four checks
are marked as the command's limit, with the early run of the sign-off
command (sdc, constrained and exceptions on the synthesized netlist with ideal
clocks, in CI), the own flat timing (no unclocked register, no unconstrained
endpoint) and the own clock report standing in.

The sign-off command's early run of the top on its synthesized netlist, with
the partition's slow timing view, ideal clocks and no parasitics, judges the
same three constraint checks in minutes. On this build (run 28) it passed:

::

   PASS  exceptions   3 of 3 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 327 s
   PASS  sdc          21 of 21 items passed, 336 s
   figures: timed_endpoints=1.0511e+05 exceptions=5 excepted_endpoints=280 max_delays_ns=0.909

CI runs the same early run without the partition's view, which leaves the
paths through the partitions unjudged. What only the whole run judges (clock
latencies, reference pins and the port registers' window) stays open; the own
clock report covers the last of these.

Further checks on the layout of 28b
-----------------------------------

The sign-off's LVS check with ``--only lvs`` (21 minutes):

::

   PASS  lvs          7 of 7 items passed, 1274 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: tlsu_part

The project's flat timing over the eight partitions' routed netlists, on the
sign-off folder of 28b:

::

   FAIL flat-timing: tlsu func SS setup WNS -63.0 ps TNS -2133.1 ps
   PASS flat-timing: tlsu func SS hold WNS +24.7 ps TNS 0.0 ps
   PASS flat-timing: tlsu func FF hold WNS +5.8 ps TNS 0.0 ps
   PASS flat-timing: tlsu shift SS setup WNS +398.0 ps TNS 0.0 ps
   PASS flat-timing: tlsu shift SS hold WNS +24.7 ps TNS 0.0 ps
   PASS flat-timing: tlsu shift FF hold WNS +5.8 ps TNS 0.0 ps

Its worst paths are the sign-off's two store line gates from
``l1d_st_ready`` (-63.0 and -60.2 ps), then ``core_desc_bytes[1]`` into
``u_queue.entry[*][105]`` (-49.5 ps and less): some 30 ps worse by the flat
reading than by the partitions' views, as in the release run (-79.8 ps flat
against -66.6 ps). On 28a it read -65.2 ps.

The project's clock report on the same folder:

::

   clock-report: tlsu SS clk_core: 44171 registers, insertion min 547.2 max 693.1 mean 579.9 ps, 5948 on port paths with skew 59.1 ps
   clock-report: tlsu TT clk_core: 44171 registers, insertion min 412.9 max 514.5 mean 438.8 ps, 5948 on port paths with skew 41.3 ps
   clock-report: tlsu FF clk_core: 44171 registers, insertion min 330.7 max 420.5 mean 358.4 ps, 5948 on port paths with skew 41.4 ps

The port registers lie within -29.4 and +29.7 ps of their mean at SS (579.3
ps), -17.9 and +23.4 ps at TT and -19.1 and +22.3 ps at FF, inside the
sign-off's 45.45 ps; in 28a the farthest was +90.7 ps. SLVT stays at 0.0% of
the 163,666 cells (``vt-share``). The sign-off's grid, power and IR checks
(``--only grid,ir,power``, 32 minutes) passed:

::

   PASS  grid         7 of 7 items passed, 446 s
   PASS  power        4 of 4 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1903 s
   figures: power_mw=685.52, ir_drop_pct 1.374 (release run: 684.8 mW, 1.37%)

Not run on the layout of 28b: DRC, gatesim, crossings, macros, the function
checks (unchanged RTL and bench), the whole run's constraint audit, the own
scan shift, four-state run and model check, and the hand-off views.
