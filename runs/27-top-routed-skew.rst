Hold cells taken back and capture clocks moved on the routed top
================================================================

The top of the release run (run 25, attempt 5) misses setup at SS in ``func``
by 66.6 ps on 485 endpoints in sign-off, and by 76.9 ps in the routed repair's
own reading. These runs read the paths on its routed database and tried two
steps in the routed repair, ahead of its sizing and hold repair. Both steps
are in ``flow/scripts/route_eco.tcl`` and are switched on for the top by
``ECO_HOLD_RECOVERY=1`` and ``ECO_CLOCK_SKEW=1``. They are off by default, so
that the scripts still build the release run's layout, and they have not been
through sign-off.

Hold cells
----------

The worst path of the release run, from ``u_store.g_part[3].rows[2][18]`` to
``u_store.g_lane[0].g_entry[7].entry_line[13]``, carries eight hold cells
(565 ps at SS). Timed at FF on the extracted wires, the shortest path into the
same register still has 157 ps of hold slack with 163 ps of hold cells on it:

::

   u_store.g_part[3].rows[1][22]/CLK          317.10 (launch, FF)
   hold52966/Y (HB4xp67)        43.87  563.55
   hold52967/Y (HB2xp67)        21.20  584.75
   u_store.g_lane[0].g_entry[7].entry_line[13]/CLK  439.78 (capture, behind its clock gate)
   slack (MET)                                157.16

The hold repairs after the tree and on global routes put these cells in while
the gated branch of the store entries reached its registers later than it does
on the routed wires. 849 hold cells lie on the 300 worst setup paths, and 650
of them have more than 150 ps of hold slack through them. The first step takes
out each hold cell on a path within 20 ps of a setup miss, endpoint side
first, where the hold slack through it at SS and at FF exceeds a bound of its
delay at that corner by twice the hold margin. It took out 1,717 of 2,315
such cells, and no path of the store merge was among the misses afterwards.
Setup stayed at -76.8 ps after the repair (exp1), since the worst paths behind
the store merge carry no hold cells:

::

   -76.8  u_tile.new_ready_kept/D          launch clock 627.9 ps, capture 526.3 ps
   -72.7  u_tile.ack_valid[0]/D            from l1d_st_ack_valid[0], capture 526.6 ps
   -67.4  u_queue.high_offset[33]/D        launch clock 611.7 ps, capture 526.2 ps
   -44.3  u_gen.g_free[4].u_free.free[19]/D

Capture clocks
--------------

On each of these paths the capturing register is clocked 60 to 100 ps before
the register or port reference that launches it, which the routed repair's
sizing cannot make up. The second step puts ``BUFx2`` buffers, one at a time
and at most six, in front of the clock pin of each register or clock gate that
misses setup. A buffer stays only while it improves that endpoint and the
setup paths launched behind the pin, the hold paths into its registers' data
pins and into the gate's enable keep twice the hold margin at both corners.
For a clock gate the registers behind it are found by tracing its gated clock
through buffers and further gates.

Results
-------

Each run started from the router's database of the release run (no router
violation) and ran the routed repair with the step or steps named, then
extracted the result again. The figures are the routed repair's own reading
at SS and FF with its extraction, not sign-off's.

=============================== ============ ============ ============ ============
figure                          release run  exp1         exp2         exp4
=============================== ============ ============ ============ ============
hold cells taken out                         1,754        1,717        1,717
clock buffers                                             448 (319)    590 (327)
cells added by the repair       1,847        343          838          1,232
setup at SS, ``func``           -76.9 ps     -76.8 ps     -55.7 ps     -39.3 ps
setup endpoints missed          820          363          68           38
setup TNS                       -20.25 ns    -7.41 ns     -1.24 ns     -0.57 ns
hold at FF                      +11.1 ps     +11.1 ps     +11.1 ps     +11.1 ps
slew pins over the limit        0            0            0            0
router violations               0            0            0            0
=============================== ============ ============ ============ ============

exp1 ran the hold-cell step alone, exp2 both steps with a fixed estimate of
the buffers' delay and three at most, and exp4 both steps as committed. exp3,
whose helper read the first path group only, gave the same figures as exp4.
After the clock step and before the repair, hold read -15.2 ps at FF in exp2
and -27.4 ps in exp4, and the repair added hold cells back. Those paths were
not read. The step does not look at the scan inputs of the registers it
moves, which are the likeliest cause. Endpoint counts and TNS are from a
timing run on each repaired database with its extraction.

What is left
------------

The 38 endpoints that still miss in exp4 are of three kinds:

* the enables of the store line gates, from ``l1d_st_ready`` (-39.3 ps), whose
  registers also launch ``l1d_st_data``, which misses its output budget, so
  that neither the gate nor its registers can be clocked later;
* the enables of store entry and slice gates (-28.5 ps and less);
* a few registers whose own launch paths leave no room, such as
  ``u_gen.flush_safe`` (-27.7 ps) and ``u_store.fill_done[2]`` (-23.1 ps).

The first kind is a budget of the store port, 450 ps in and 400 ps out around
one cycle of logic, rather than a matter of the layout. The database of exp4
was finished to GDS, but sign-off was not run on it, since the release run
held the sign-off command. The steps are not yet part of ``make signoff``.
