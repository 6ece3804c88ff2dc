Full sign-off of the routed partition
=====================================

``signoff run signoff/tlsu_part.toml -j 8`` was run on the routed partition
three times, the last two with ``--record``. Each run took about 14 minutes.
The first failed on static IR drop, the top-level bench's mutants, the
gate-level runs of that bench and the missing record. The last fails only on
the mutants and the gate-level runs, which the partition's layout cannot
mend, and both stand in ``signoff/pending``.

IR drop
-------

The first run read the drop in the middle of bank 4:

::

   fail drop/VDD: 2.3504 % (at most 0.7), 16.5 mV at u_rob.u_ram.g_bank[4].u_macro (21.55, 123.024)
   fail drop/VSS: 2.3257 % (at most 0.7), 16.3 mV at u_rob.u_ram.g_bank[4].u_macro (21.55, 122.64)

Each bank draws 9.05 mW in the workload (3 mW set in the configuration and
the rest from its Liberty), 72.4 of the partition's 78.1 mW. Over a bank,
each M6 strap met one or two core M5 straps, and the single M6 to M5 cuts
there carried up to 1.1 mA each, about 13 mV at 11.8 ohm a cut. The array
grid now has M5 straps of its own at 1.35 um, and every crossing of an M6
strap with a 0.12 um M5 strap has two cuts. The second run then read 0.71%
and 0.75%, at the clock buffer of bank 3:

::

   fail drop/VDD: 0.711 % (at most 0.7), 4.98 mV at bank_clock_buffer35258 (40.554, 104.49)

That buffer stood at the start of a row beside the east escape channel,
about 4 um of M1 and M2 rail from the next M5 strap, while the rest of the
partition read at most 0.39%. The bank clock buffers now stand on the first
core strap past the channel, and the third run passes:

::

   drop/VDD pass 0.38843 % (at most 0.7), 2.72 mV at u_rob.u_ram.g_bank[5].u_macro (29.838, 123.024)
   drop/VSS pass 0.37443 % (at most 0.7), 2.62 mV at u_rob.u_ram.g_bank[0].u_macro (21.55, 55.44)

The macro power figures rest on the macro's typical-only view and the
configured 3 mW, so the drop is an estimate.

Results
-------

============================== ============== ============== ==============
figure                         first run      second run     third run
============================== ============== ============== ==============
setup slack, SS (ps)           +75.1          +53.7          +63.1
hold slack, FF (ps)            +9.4           +8.9           +8.3
port register skew, SS (ps)    41.7           --             22.0
clock slew at TT (ps)          37.0           --             28.3
IR drop VDD / VSS              2.35% / 2.33%  0.71% / 0.75%  0.39% / 0.37%
DRC beyond stock rules         0              0              0
router violations              0              0              0
power (mW)                     78.0           78.1           78.1
verdict                        FAIL           FAIL           FAIL
failed checks                  ir, gatesim,   ir, gatesim,   gatesim,
                               mutants,       mutants        mutants
                               record
============================== ============== ============== ==============

The third run passed lock, placement, grid, macros, size, structure, design,
equiv, parasitics, electrical, corners, slack (setup and hold in ``func`` and
``shift`` at SS, TT and FF), lvs, routing, crossings, bench, coverage,
power, rtl, drc, ir, exceptions, constrained, clocks and sdc. The port
register skew of the first run, 41.7 ps at ``write_valid``, met sign-off's
5% of the period (45.5 ps) but not 30 ps. The third run's 22.0 ps meets both.

Open
----

The gate-level runs of the top-level bench fail all 24 items, on the
synthesized and on the routed netlist alike:

::

   fail synth/test=workload: fails from seed2, seed3, ones: %Error: tlsu_tile_ctrl.sv:659: Assertion failed in tlsu_tb.dut.u_tile.credit_for_live_row: 'assert' failed.

The top's assertion fails at 0 ns from random and all-ones register states,
before any reset, because it waits only for its reset copy to read 1. The
RTL runs of the same bench pass. The mutants check caught 22 of 30 mutants of
the partition (73.3%, at least 85% asked). Most survivors lie in reorder
entries 12 to 61, which the top's four tile slots never allocate (run 20),
and the others in the reset of ``done_valid`` and the row-write hold. Both
misses belong to the top-level bench and the top's RTL, which this work did
not change.

Not run here: flat timing of the partition inside the top, and a scan shift
simulation through the chains.
