Clock gates on the low-threshold cell in the routed repair
==========================================================

Run 28b left the top 32.3 ps short at SS in ``func``, on 22 endpoints. Its two
worst paths run from ``l1d_st_ready`` into the enable of each lane's store
line gate, and 73 ps of each is the gate's own setup time on the enable
(``ICGx1_ASAP7_75t_R``). After the data enable of runs 29 and 30 failed, the
gate itself was taken in hand. ASAP7's low-threshold gate
``ICGx1_ASAP7_75t_L`` has the same footprint and pins, and its setup on the
enable is some 15 to 20 ps less at the same slews. A timing run on run 28b's
sign-off database, with the two line gates and two slice gates of partition
3 on that cell, moved the line gates from -32.3 and -29.5 ps to -12.1 and
-9.7 ps and the slice gate from -19.0 to +4.9 ps. Lane 0's byte-enable
registers, which the faster gate now clocks earlier, lost up to 6 ps.

The fix
-------

The routed repair (``flow/scripts/route_eco.tcl``) has a new first step,
switched on at the top by ``ECO_FAST_GATES``. Every clock gate whose enable
misses setup on the extracted wires takes the low-threshold cell of the same
drive. Hold recovery, the capture-clock step and the repair follow as before.
``make top-route-eco`` (new) repeats the routed repair alone from the
router's own database, ``5_2_route_pre_eco.odb``, which is the release run's
(attempt 5 of run 25), so the placement, tree and detailed route are those
of run 28. The layout is of commit 721ce2c.

::

   eco: before setup_wns_ps -101.3 hold_wns_ps slow 3.3 fast -3.2 slew_pins_over 110 slew_slack_pct -31.4
   eco: clock gates with a failing enable on the low-threshold cell: 24
   eco: hold cells on paths within 20 ps of a setup miss: 2361, removed 1788
   eco: capture clocks moved later: 308 registers and gates, 568 buffers; 36 held back at the port window
   eco: 887 cells added
   eco: after setup_wns_ps -20.5 hold_wns_ps slow 26.1 fast 11.1 slew_pins_over 0 slew_slack_pct 3.9

The first time ``top-final`` ran on that build from a fresh checkout, the
flow judged its floorplan older than the checkout's configuration and laid
the top out again from the floorplan, without the routed repair, which is
not one of its stages. It was stopped in detailed routing. ``top-final`` now
takes the routed stages as they stand (commit 721ce2c), and the final stage
then ran on the repaired database alone.

Sign-off checks
---------------

One run of the sign-off command with ``--only`` on routing, slack,
electrical, rtl, equiv, structure, placement, corners, parasitics, gatesim,
macros, crossings, lvs, grid, ir and power, four jobs, on that layout:

::

   OPEN  slack        35 of 36 items passed, 3650 s
           fail setup/func/SS: -0.013211 ns (at least 0), l1d_st_ready[1] to
             u_store.g_lane[1].u_line_gate.u_cell/ENA; 4 of 94102 endpoints miss, by 0.02773 ns in all
   PASS  lvs          7 of 7 items passed, 4025 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 3060 s

The four endpoints are the two line gates (-13.2 and -12.4 ps), one
byte-enable register of lane 0 from the reset (-2.0 ps) and one descriptor
queue bit from ``core_desc_bytes`` (-0.05 ps). The slice gate and the
descriptor queue's other bits pass. The line gate's path is now:

::

   l1d_st_ready[1] (in)                  1077.8   (450 ps after the reference at 620.4 ps)
   input1313/Y (BUFx12f)                 1101.1
   _111151_/Y (OR2x6)                    1139.2
   remap47845/Y (AO21x2)                 1194.3   (9 fF of wire to the gate)
   u_line_gate.u_cell/ENA (ICGx1_L)      1198.6
   gate clock                            1267.9   (358.9 ps after the edge)
   setup                                  -52.6 ps (73 ps on the RVT cell)
   slack                                  -13.2 ps

Hold is met at every corner in both modes (+10.1 ps at FF), and shift setup
at SS by +398 ps. The rtl check failed, as it did inside the release run:
it read the next states of 41,459 of its 43,956 registers as different from
the RTL and left 531 and 389 unmatched, where the same check run alone passed
on the layouts of runs 28a and 28b and the equivalence check passes on this
one. A run of the rtl check alone on this layout was started and ended by a
stop of the machine before it gave a verdict, so its verdict alone on run
31 is not known. The equivalence and gate-level checks read the
low-threshold gates without a note. The other checks of the run are in the
table below.

Two further repairs were tried on the same router database and dropped.
Run 31b put a 100 ps slew limit on the output ports, since the flow's timer
had shown ``l1d_st_data[374]`` short behind 136 ps of slew. It buffered 1,566
port nets and the final layout read -34.0 ps by the flow's timer (TNS
-487 ps). Run 31c let the repair spend more area on a picosecond, as the
placement repair does, and read -17.2 ps (TNS -100 ps) against run 31's
-17.3 ps (TNS -90 ps). Neither was given to the sign-off command.

Result
------

================================ ============ ============
figure                           run 28b      run 31
================================ ============ ============
commit                           f7b9254      721ce2c
setup at SS, func (sign-off)     -32.3 ps     -13.2 ps
failing endpoints                22           4
TNS                              -0.216 ns    -0.028 ns
hold at FF                       +10.1 ps     +10.1 ps
setup, final layout (flow)       -32.9 ps     -17.3 ps
cells added by the repair        1,173        887
rtl                              pass (alone) fail (in the run of 16 checks)
LVS, grid, power, IR             pass         pass
equiv, gatesim, macros,          pass         pass
crossings, structure, placement
================================ ============ ============

What is left of the miss is the line gate's enable. Its own setup is now
53 ps, its enable wire 9 fF, and its clock still 261 ps before the port
reference. The remedies left are those of run 29's record (the ready into a
register with a skid register), or moving each line gate towards the store
port, which lengthens the gated clock and therefore the line registers'
output paths.
