Start rule, row finish and store count formed ahead, top laid out again
========================================================================

Run 37's top missed setup by 112.3 ps at SS on three kinds of path, each a
register-to-register cycle that held a wide lookup: the start rule's two
42-bit line compares of each of the 16 slots into ``u_tile.new_ready_kept``,
the 256-way lookup of the acknowledged row's wait bits into
``u_gen.serial_busy``, and ``l1d_st_ready`` through the store merge's count
adder. Commit ae5c2fe forms each of them a cycle ahead, with no change in
what any port shows in any cycle (review row 30):

* for each slot the two compares are formed against the queue entry at the
  head and against the entry after it, and registered, and the pop selects
  one; the slot that a start takes is compared with the started range;
* the row's finish, and whether its slot is the serial store tile, are
  formed from the acknowledgement register and the next values of the wait
  bits, and registered;
* the store merge's count is formed for both values of ``out_load``, which
  selects one, as the descriptor queue's count is for ``push``.

The testbench's twelve runs pass with every figure equal to that of the RTL
before the change (commit ee26209), and the nine unit tests of the top's
units pass. Two new assertions compare each value formed ahead with the one
it replaces in every cycle. Each was seen failing on a copy of the RTL with
its value formed wrongly: with the pop left out of the compares,
``start_compares_current`` fails all twelve runs; with the current wait bits
in place of their next values, ``finish_current`` fails ten of the twelve.

The same layout run carries a change of the routed repair (commit 1bb382a).
Its first routed repair on this layout gave the 12 inputs that had lost
their buffer a copy of the commonest port buffer, which by then was
HB1xp67, a delay cell that hold repair had put at the ports; it took 148 ps
to drive the four queue entries behind ``core_desc_op[0]``, and the project's
timer read -99.8 ps there. The repair now copies the commonest plain
buffer (BUFx2 here), and was run again from the router's database.

Top
---

Run 38 is the layout of commit 1bb382a (RTL of ae5c2fe) over the partition
of run 37, which is unchanged. Synthesis gave 105,035 cells with 44,339
registers (106,871 and 44,303 in run 37). The clock tree's latency at the
registers runs from 597.2 to 618.0 ps (647.5 to 666.2 ps in run 37). Global
routing ended with 3,218 overflowed tracks (2,128 in run 37) and a worst
setup slack of -90.9 ps (-263.5 ps in run 37); the router left no violation.
The routed repair:

::

   eco: before setup_wns_ps -78.8 hold_wns_ps slow 9.9 fast 5.6 slew_pins_over 60 slew_slack_pct -43.2
   eco: hold cells on paths within 20 ps of a setup miss: 2706, removed 1298
   eco: 6075 port registers, mean clock arrival 662.5 ps, window 35.5 ps
   eco: capture clocks moved later: 191 registers and gates, 304 buffers; 71 held back at the port window
   eco: inputs without a buffer: 12, given a BUFx2_ASAP7_75t_R
   eco: after setup_wns_ps -64.3 hold_wns_ps slow 31.4 fast 11.7 slew_pins_over 0 slew_slack_pct 18.4
   eco: cells of paths within 5 ps of a miss on the super-low-threshold cell: 552, 0 kept for hold, in 3 rounds
   eco: fast setup_wns_ps 5.5 hold_wns_ps slow 14.5 fast 9.3 slew_pins_over 0 slew_slack_pct 18.4

The flow's final report reads setup -3.7 ps (TNS -9.9 ps), against -129.8 ps
in run 37. The project's timer on the flow's extraction lists four endpoints
below zero, at most -3.6 ps, all port paths (``core_desc_bytes[6]`` into a
queue entry's error bit, ``sb_line`` into the snoop set, ``trf_rd_data`` into
the TRF read register).

Sign-off checks
---------------

One run of the sign-off command with ``--only`` over 22 checks, four jobs,
on run 38's layout from a checkout of commit 1bb382a (the RTL
of ae5c2fe), 2 h 13 min, with the partition's folder of run 37:

::

   PASS  lock, design, size, structure, placement, crossings, equiv, bench,
         coverage, grid, power, macros, lvs, parasitics, electrical,
         corners, gatesim, ir, routing, mutants
   FAIL  slack        36 of 37 items passed, 5576 s
           fail pending/*: nothing fails under the pending row tlsu:slack: remove the row
   FAIL  rtl          3 of 6 items passed, 6205 s
           fail outputs: 110 of 2671 outputs differ from the RTL: trf_rd_row[0], ...
           fail registers: 41586 of 44021 registers' next states differ from the RTL: u_gen.flush_safe, ...
           fail macros: 208 of 9776 macro inputs differ from the RTL: u_part7/cmd_entry[0], ...
   SIGNOFF FAIL tlsu (not signed off): 20 passed; failed: rtl, slack; not run: frozen,
   antenna, drc, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Every timing item passes: setup +3.9 ps at SS in ``func`` (``sb_line[83]``
into the snoop set), +111.3 ps at TT and +160.9 ps at FF, and in ``shift``
+359.9 ps at SS; hold +14.3 ps at SS, +11.3 ps at TT and +9.3 ps at FF in
both modes; the partitions' clock pins keep 17.2 ps of minimum period at
SS. The slack check failed only on the pending row of run 37's miss, which
is taken out. Power is 685.7 mW (632.2 mW of it in the register files'
typical-only view), the static IR drop 1.37% on VDD and 1.34% on VSS, and
152,087 standard cells are placed (fill, tap and decap cells left out). The
mutant check caught 28 of 30 (93.3%) and every control mutant, with
survivors 0 and 2 as in earlier draws (``doc/checks.rst``).

The rtl check failed as in run 37's whole run, now inside an ``--only`` run
on an untouched checkout, so the failure follows the RTL or the netlist
since the port mends and not the kind of run. Registers whose names stand on
both sides, such as ``u_tile.answer_slots[0]`` to ``[15]`` and
``u_tile.ack_taken[0]`` and ``[1]``, are listed as only in the RTL and only
in the final netlist, so the compare cuts few of them and nearly every next
state differs. The cause is not established (pending ``tlsu:rtl``). The equiv
check, which compares the final netlist with the synthesized one, passed, and
the gate-level runs of the testbench pass on the final netlist.

The constraint audit (clocks, sdc, constrained, exceptions) was not part of
this run. DRC ran on its own afterwards (``--only drc``, eleven jobs, 61
minutes):

::

   FAIL  drc          3 of 4 items passed, 3653 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (249.18, 512.39) in tlsu; stock blocks have none
           note: the deck ran on 325 of the die's 1624 windows; --seed draws others
           note: 440599 markers lie in 17 rules that stock blocks break too, and are not judged

The marker lies at the upper left corner of the M2 enclosure of a via23 of
net ``_064192_`` at (249.201, 512.379) in the final DEF. Neither the router
nor its repair reported a violation there: the technology LEF holds no
corner spacing rule. Run 37's whole run passed the check in its 325 windows. The
mend is to destroy that net's wires and route it again on the routed
database, as a scripted stage, and to run DRC, routing, LVS and the timing
checks again (pending ``tlsu:drc``).

Whole sign-off run of run 37
----------------------------

A whole run of the sign-off command on run 37's layout (``signoff run
signoff/tlsu.toml -j 8 --record`` from a clean clone of commit ee26209,
so that no file under it changed while it ran) started at 02:15. It passed
lock, size, structure, design, bench, placement, coverage, equiv, crossings,
grid, parasitics, electrical, corners, macros, gatesim and power, and read
setup -112.3 ps at SS in ``func`` (open), as in session 11's run. At 03:44
the machine ran out of memory, with the ``--only`` run above started beside
it, and killed the whole run's own process (about 16 GB): exit 137, no
report.json. By then the rtl check had ended its solver step but not
reported, the drc check had run 112 of its 325 windows, and the constraint
audits had run for an hour; routing and lvs had not started. Two sign-off
runs of the top do not fit in the machine's 47 GB together.
