Reorder buffer: bank selects a stage early
==========================================

Every failing path of the placed partition in run 03 ended at a bit of
``u_rob.row_data`` and started at ``u_rob.bypass_offset`` or
``u_rob.bypass_two``. The read stage decoded the six offset bits and the two
line flags into the 64 byte selects and drove each select to eight of the 512
bank multiplexers, all in the array read cycle and along the 134 um of the
array.

The selects are now decoded in the row start cycle, from the row fields that
already fed ``bypass_offset``, and registered in eight groups of eight, one
group beside each bank. The read cycle keeps the array read and a single
multiplexer. ``bypass_two`` and ``bypass_half`` are gone, and the row still
reaches ``wr_valid`` 6 cycles after ``ret_valid``. The partition unit test
passed with seeds 1 to 4 (8,723 to 8,814 checks each, no failure), and both
equivalence proofs passed on the new netlists.

::

   placed: stage 3_place cells 20437 area_um2 3363.6 utilization_pct 52.8 slvt_pct 3.8
   placed: setup_wns_ps 8.4 setup_tns_ps 0.0 hold_wns_ps 15.9

======================== ========== ==========
figure                   run 03     this run
======================== ========== ==========
setup WNS at SS (ps)     -48.1      +8.4
setup TNS (ps)           -273.5     0.0
hold WNS, ideal (ps)     +14.5      +15.9
synthesized cells        15,615     15,856
registers                5,355      5,417
cells after placement    19,611     20,437
outline width (um)       50.544     50.976
SLVT share of cells      1.9%       3.8%
======================== ========== ==========

The 62 new registers widen the outline by one 0.432 um step at the same 50%
starting utilization. The unit test starts from zeroed registers. Started
from random register values it fails in the first cycle, before its reset,
on the old RTL as on the new, so that mode was not used.
