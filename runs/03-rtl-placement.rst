Partition RTL placed: long select paths in the reorder buffer
=============================================================

The partition RTL was synthesized and placed through the same flow as soon as
it landed. The netlist has 15,615 cells and 5,355 flops; the outline came out
at 50.544 x 211.680 um for 50.0% at the floorplan, and the partition reached
detailed placement at 52.6% with four chains of 1,338 to 1,339 flops.

Setup at the slow corner, with derates and uncertainty and ideal clocks, ends
48 ps short of the 909 ps period, 3 ps beyond the target of -45 ps. All 16
failing endpoints are bits of ``u_rob.row_data``, and every one starts at
``u_rob.bypass_offset`` or ``u_rob.bypass_two``:

::

   placed: setup_wns_ps -48.1 setup_tns_ps -273.5 hold_wns_ps 14.5
   u_rob.bypass_offset[4]$_DFF_P_/QN  134.4
   ...                                 (shift mask and byte selects, 9 cells)
   u_rob.row_data[488]$_DFF_P_/D      861.5   required 813.3   slack -48.1
   10 u_rob.bypass_offset[*]$_DFF_P_/QN -> u_rob.row_data[*]$_DFF_P_/D
   6 u_rob.bypass_two$_DFF_P_/QN -> u_rob.row_data[*]$_DFF_P_/D

In the read stage of the reorder buffer, six offset bits and two flags are
decoded in the same cycle into the 64 byte selects (``line_a_bytes``,
``from_bypass``), and each select drives eight multiplexer bits of
``read_next``. The 512 bits sit along the whole array, 134 um high, so the
decode and its fan-out cross the partition before the array data can be
chosen. The fix belongs in the RTL: register ``from_bypass`` one stage
earlier, one copy for each bank, so that the select of each row data bit comes
from a flop beside it. The layout was not tuned around the path.

========================== ===========
figure                     placed
========================== ===========
setup WNS at SS (ps)       -48.1
setup TNS (ps)             -273.5
hold WNS, ideal clock (ps) +14.5
placement overflow         0.099
cells                      19,611
cell area (um2)            3,297.0
utilization                52.6%
SLVT share of cells        1.9%
========================== ===========

The first placement of this netlist, before the scan enable tree was built by
the stitch hook, read -49.0 ps on the same endpoints.

Placement adds 511 buffers behind the one tie cell of the 512 tied write mask
pins, one for each pin. Giving the tie cell a buffer for every eight pins in
synthesis did not change that (run 04).

The synthesized and the placed netlists are both proved equal to the RTL,
with ``scan_en`` held low and ``scan_out`` taken off both sides of the placed
one. Not run yet: the clock tree, routing, hold at the fast corner and the
shift mode after layout.
