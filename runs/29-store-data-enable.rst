The store line registers on a data enable, tried on two full layouts and withdrawn
==================================================================================

Run 28b left the top's setup 32.3 ps short on one path class, from the store
port's ``l1d_st_ready`` into the enable of each lane's store line gate
(``u_store.g_lane[*].u_line_gate``). The gate sits at the root of the branch
that clocks the lane's 627 line registers, so it is clocked some 260 ps
before the port reference, and its enable logic gets 96 ps of the 450 ps
input budget where it takes 128 ps. Runs 29 and 30 tried the remedy that run
28 named, an RTL change after the freeze: the gate opens whenever a line is
there to load, from registers alone, and the ready decides at the registers
by their data enables. Both runs are full layouts of the top from synthesis
to GDS on the partition of run 28, at four threads, and both are judged by
the layout tool's timer on the flow's final extraction. Neither was given to
the sign-off command.

The change
----------

Commit 591d7f0 moved ``l1d_st_ready`` off the gate's enable. The gate's
enable became ``!empty || in_valid`` (a line in the buffer or arriving), and
the line, tag, byte-enable and data registers behind it load only when the
output register is taken (``!valid || l1d_st_ready``), holding their value
otherwise. Commit 906a051 then formed the lane's next count from two counts
computed from registers, so that the ready only picks one of them.

The change went through the review that the freeze asks for (review row 26
in the design review). It found no difference at the ports in transfers. The
only differences are ``l1d_st_data`` in the first cycle of a reset, while
``l1d_st_valid`` is low, and the line registers with ``scan_en`` high, when
they take the scan chain anyway. The testbench passed all 12 runs on both
commits. A bounded formal comparison of the old and new store merge (two-line
buffer, unreset registers cut so that both copies read the same) found no
difference in the first 15 cycles before it was stopped, and found the
intended difference within 6 cycles when the registers' hold was removed.
It was not finished and is not part of the repository.

Run 29 (commit 591d7f0)
-----------------------

Synthesis gave 107,189 cells against 107,141 at the freeze. Global routing
ended with 1,468 tracks of overflow (979 in run 28), and the routed repair
started from a worse layout than run 28's:

::

   eco: before setup_wns_ps -196.9 hold_wns_ps slow -6.9 fast -16.8 slew_pins_over 126 slew_slack_pct -46.3
   eco: 6026 port registers, mean clock arrival 569.7 ps, window 35.5 ps
   eco: capture clocks moved later: 993 registers and gates, 2223 buffers; 365 held back at the port window
   eco: after setup_wns_ps -106.9 hold_wns_ps slow 26.3 fast 11.2 slew_pins_over 0 slew_slack_pct 4.8

The final layout missed setup by 107.4 ps over 462 endpoints (TNS
-13.44 ns). The store line gates no longer appear. The worst paths are
control paths of the tile control, the address generator and the descriptor
queue (215 endpoints in the store merge, 174 in the address generator, 54 in
the tile control), for example ``u_queue.head_last[0]`` to
``u_tile.new_ready_kept``, a fence compare of some 20 logic levels whose
capture clock arrives 90 ps before its launch clock (510 against 600 ps).
These paths had met or missed by under 2 ps on run 28's layout. The new
netlist gave a new placement and clock tree, and with them a different set
of near-critical paths. The change also added its own miss. The ready now
fans out to the enables of 1,254 registers, and its path through that tree
into the count's adders missed by 86.9 ps.

Run 30 (commit 906a051)
-----------------------

With the count formed ahead of the ready, synthesis gave 107,815 cells and
estimated the clock missed by 17 ps on the line registers' output path
(``line`` to ``l1d_st_line``). Global routing ended with 1,282 tracks of
overflow. The repair went further than in run 29:

::

   eco: before setup_wns_ps -112.3 hold_wns_ps slow -7.6 fast -30.8 slew_pins_over 69 slew_slack_pct -66.8
   eco: 6025 port registers, mean clock arrival 532.7 ps, window 35.5 ps
   eco: after setup_wns_ps -52.5 hold_wns_ps slow 32.1 fast 11.5 slew_pins_over 0 slew_slack_pct 4.9

The final layout, on the flow's final extraction, missed by 91.8 ps over
2,017 endpoints (TNS -58.5 ns). The routed repair's own figure after its last
step is 39 ps better than the final one. The worst 1,013 endpoints are in the
store merge, most of them the data registers behind the line gate, reached
from the ready. The ready's paths into the count still missed by up to
81.6 ps. The worst path:

::

   l1d_st_ready[0] (in)                       1052.6   (450 ps after the reference at 597 ps)
   _111927_/Y (OR2x2)                         1110.0
   hold46969/Y, hold46970/Y (BUFx2, BUFx4)    1198.2   (two hold cells, 75 ps)
   rebuffer16822, 16795, 19251 (fanout 25)    1282.0
   _166043_/Y (OR4x1), INVx1, AO21x1          1425.5   (the hold multiplexer, 144 ps)
   u_store.g_lane[0].data[449]/CLK             486.8 ps clock arrival
   slack                                       -91.8 ps

The data registers are behind the same gate, so they are clocked about
110 ps before the port reference. The ready's tree to them took two hold cells
on its trunk, for the registers of the tree that are clocked after the
reference, and synthesis built the hold as three levels of logic. The TRF
read registers (460 endpoints, from ``trf_rd_data``) and the descriptor
queue (420) also missed by up to 65 ps.

Result
------

================================ ============ ============ ============
figure                           run 28b      run 29       run 30
================================ ============ ============ ============
commit                           f7b9254      591d7f0      906a051
synthesized cells                107,141      107,189      107,815
global-route overflow (tracks)   979          1,468        1,282
setup before the routed repair   -101.3 ps    -196.9 ps    -112.3 ps
setup, final layout (flow)       -32.9 ps     -107.4 ps    -91.8 ps
failing endpoints (flow)         not counted  462          2,017
setup in the sign-off            -32.3 ps     not run      not run
================================ ============ ============ ============

Both runs lost more than the change gained, so the change was withdrawn
(commit 82351d4) and the RTL is again that of the freeze at 840b5e2. Run 28b
stays the best layout, and the setup miss stays in ``signoff/pending`` with
these two attempts added.

The data enable does not move the ready past the early clock, since the
registers that it must reach are the ones behind the early gate. A remedy
that does is a change of the store port's timing: taking ``l1d_st_ready``
into a register before it steers the output register, with a skid register
that holds the line sent in the cycle that the ready fell. That changes the
lane's credit and the store port's description in the interface, and was not
started. Two other causes showed in these runs. The placement of the top's
control logic moves with any change of the netlist, and with it paths that
sit within a few picoseconds of the clock. The routed repair puts hold cells
on the trunk of a wide fan-out rather than on its late branches.

What was not checked
--------------------

Neither layout was given to the sign-off command, and no LVS, DRC, IR or
power figure exists for them. The figures above
come from the layout tool's timer on each run's final database with the
flow's final extraction, which gave -32.9 ps on run 28's layout against the
sign-off's -32.3 ps.
