TLSU design specification
=========================

The tile load/store and transpose unit (TLSU) moves tiles of up to 16 rows of
up to 64 bytes between L1D and the tile register file (TRF) of one core's
matrix extension. It is built as the top ``tlsu`` over eight copies of one
hardened partition ``tlsu_part`` (``u_part0`` to ``u_part7``) on ASAP7, with
the core clock at 1.1 GHz. The top takes descriptors from the core, turns them
into line requests on two lanes, holds each request while an older store to
the same line sits in the core's store buffer, and steers the returned lines to
the partitions. A partition keeps the lines of its rows in a reorder buffer of
eight ``fakeregfile_128x64`` macros, joins the one or two lines of a row into
one 64-byte row and writes it to the TRF as a row or, for a transposed load, as
a column. Stores take the opposite path, from TRF reads through the partition's
store aligner to the store merge at the top and out to L1D. The engine moves
two lines per cycle, and every TRF write follows its last line by a fixed 8
cycles.

The ports and registers of the top, the ordering rules and the reset
behaviour seen from outside are given in the TLSU interface. This page gives
the structure behind them.

Row mapping
-----------

Tile row ``r`` belongs to lane ``L = r[0]``, partition column ``c = r[2:1]``
and slot ``k = r[3]``. Partition ``p = 4L + c`` owns rows ``2c + L`` and
``2c + L + 8``. Lane 0 serves partitions 0 to 3 (north row), lane 1 partitions
4 to 7 (south row). A tile of two or more rows splits evenly between the lanes.
Every returned line belongs to one row, so each lane completes at most one row
per cycle.

Top units
---------

================== ============================================================
module             function
================== ============================================================
tlsu_reset_ctrl    core reset stretch and pipeline, partition reset copies
tlsu_desc_queue    four-entry descriptor queue with the rule checks
tlsu_order_check   snoop sets and the one-cycle line compare for both lanes
tlsu_addr_gen      two lanes of row and line loops, free lists of reorder
                   entries, row commands, ``l1d_req`` output stage
tlsu_free_list     free list of one partition's reorder entries, inside
                   ``tlsu_addr_gen``
tlsu_tile_ctrl     tile slots, fence, completion, fault record and replay,
                   counters
tlsu_ret_router    ``l1d_ret`` input register, per-partition valid from the tag
tlsu_wr_chain      row-write chain of each lane, mask, ``trf_wr`` register
tlsu_store_merge   store slice assembly per partition, ``l1d_st`` output
tlsu_trf_read      ``trf_rd`` slice requests and data forwarding
tlsu_apb_regs      APB register file in the ``pclk`` domain and its crossings
tlsu_sync          two-flop synchronizer wrapper
tlsu_clock_gate    wrapper around the kit's integrated clock gate
tlsu_rob_ram       eight ``fakeregfile_128x64`` macros as one 128 x 512 array
================== ============================================================

The address generator runs the base, stride and count loop of a strided copy
engine, cut to two levels for each lane. The outer loop steps over the lane's
rows with the stride doubled, and the inner loop over the one or two lines of a
row. The row-write chain of each lane passes through the channel east of each
partition, where that partition's write is merged in, and the east strip
registers it onto ``trf_wr``.

Signals between the control units and the datapath units of the top:

================= ========= ================================================
signal            width     description
================= ========= ================================================
stq_push          2         per lane: a store row command was sent
stq_part          4         per lane: partition column ``c`` of that row
stq_line          84        per lane: address of the row's line A
stq_two           2         per lane: the row needs line B too
stq_tile          8         per lane: tile slot
stq_row           8         per lane: row number
st_room           8         per partition: the store merge has room for two
                            lines of that partition
trd_start         8         per partition: issue the four TRF slice reads of a
                            store row
trd_treg          24        per partition: tile register
trd_row           32        per partition: row
================= ========= ================================================

Partition units
---------------

===================== =========================================================
module                function
===================== =========================================================
tlsu_reorder_buffer   state of each reorder entry (command fields, lines
                      needed and lines arrived), write of each arriving line
                      into the array, ``ret_stray`` and ``done_*``
tlsu_row_sequencer    starts a row in the cycle its last line arrives, reads
                      the partner line while the arriving line bypasses the
                      array, forms lines A and B
tlsu_byte_aligner     joins bytes ``o`` to 63 of line A and bytes 0 to ``o-1``
                      of line B into one 64-byte row, two stages
tlsu_element_selector row write, or for a transposed load a column write of up
                      to 16 elements, and the partition output register
tlsu_store_aligner    rotates the four TRF slices of a store row to the row's
                      line offset, forms byte enables and emits ``st_*``
===================== =========================================================

The partition also holds ``tlsu_rob_ram`` and uses ``tlsu_clock_gate``. It
registers its copy of the core reset at its input.

Tile slots and issue
--------------------

The top holds 16 tile slots (``tile[3:0]``). A descriptor leaves the
descriptor queue (four entries) into the slot after the one taken last, in
ring order, and waits while that slot is still held. Tiles therefore start in
ring order, which gives the age order of the fault report and of the restart
after a replay. The address generator issues the rows of one slot at a time,
two lanes in parallel, and starts the next descriptor in the cycle after the
last line request of the previous one, so load tiles follow each other
without a gap.

Start rules, which make the tile-store fence:

* a load or transposed load starts only when no slot holds a store tile;
* a store starts only when every slot is free;
* no descriptor starts while a tile is faulted and not yet answered, or
  answered with a replay that has not been issued again.

A slot is freed when every row of its tile has finished without a fault, or
when the core cancels it. Store tiles whose rows overlap
(``abs(stride) < bytes``) issue one row at a time, each after every line of
the previous row is acknowledged.

A load tile completes at the earliest in the cycle after its last TRF write,
because the partition reports a row on ``done_*`` in the cycle its write
leaves the partition. A store tile completes after its last acknowledgement.

Tags
----

The load request tag is ``{c[1:0], entry[5:0], half}`` (9 bits), where
``entry`` is the reorder entry given to the row by the partition's free list
and ``half`` is 0 for the row's first line (A) and 1 for its second (B). The
line's place in the partition's array is ``{entry, half}``. The store tag is
``{tile[3:0], row[3:0], half}`` (9 bits).

The return router picks the partition from the lane and ``c``, and passes
``{entry, half}`` on as ``ret_slot``. A store acknowledgement names its slot,
row and line through the store tag, and the faulting row of a store tile is
taken from it. An acknowledgement that names no waiting store line is dropped.

Load pipeline
-------------

Cycles are counted from the cycle in which the last line that a write needs is
accepted on ``l1d_ret`` (cycle 0).

===== ========================================================================
cycle stage
===== ========================================================================
1     top input register at the west edge
2     partition input register; the line is written to the array, and the
      partner line of a completed two-line row is addressed for reading
3     array read of the partner line while the arriving line bypasses
4     read register with bank select (lines A and B)
5     byte aligner, first stage
6     byte aligner, second stage
7     element selector into the partition output register
8     row-write chain and ``trf_wr`` port register
===== ========================================================================

No stage waits for a shared resource, so every write comes 8 cycles after its
last line, against the limit of 12. A transposed load row takes the same
stages, and the element selector forms its column write in cycle 7. A row that
needs one line skips the array read and takes the same 8 cycles.

The requirement bounds the time from line return to tile-register write at 12
cycles. The specification reads it as counted from the last line that a write
needs, which for an unaligned row is the later of its two lines. Counting from
each line would make the figure depend on when L1D returns the partner line,
which the engine does not control. Counted from the last line, the figure is
fixed by the pipeline above for every row and column write, whatever the
traffic. The four spare cycles are kept for timing repair, and the rebank onto
the new macros adds no stage.

Store path
----------

Cycles are counted from the cycle in which the address generator sends a store
row command (cycle 0). The command goes to the owning partition, ``trd_start``
to the TRF read unit and ``stq_*`` to the store merge.

===== ========================================================================
cycle stage
===== ========================================================================
1     partition input register holds the command, and the TRF read port
      register drives slice 0 on ``trf_rd`` (slices 1 to 3 in cycles 2 to 4)
3     TRF drives slice 0 on ``trf_rd_data``
4     TRF read input register in the east strip
5     partition input register (``trf_valid``, ``trf_data``)
6     store aligner rotates the slice and forms its byte enables
7     partition output register, slice 0 of line A on ``st_*``
8     store merge fill register in the west strip
11    slice 3 of line A in the fill register
12    line A in the head register, offered to its lane
13    line A on ``l1d_st``
17    line B on ``l1d_st``, for a row that needs two lines
===== ========================================================================

Slice ``s`` of line A needs only TRF slices ``s - 1`` and ``s``, so the
aligner emits it in the cycle after TRF slice ``s`` arrives. Line B follows
line A without a gap, because all four TRF slices are in by then. The figures
are the earliest. A line waits in the head register while ``l1d_st_ready`` is
low or while another partition of the lane is granted, and the four partitions
of a lane take turns.

Order check
-----------

The store-buffer snoop is registered at the north edge, and the compare takes
one cycle. Cycles are counted from the cycle in which the entries are on
``sb_*`` (cycle 0).

===== ========================================================================
cycle stage
===== ========================================================================
1     snoop input register; the line in each lane's check register is
      compared with the 16 entries, of which only those in the tile's snoop
      set count
2     the line and the entries it matched move to the issue register, and a
      line with no match left goes on
3     a load line is on ``l1d_req``, and a store row has its row command on
      the partition's pins (store path, cycle 0)
===== ========================================================================

The snoop set of a descriptor accepted in cycle ``a`` is written from the
snoop input register in cycle ``a + 1``, so it holds the entries that were
valid on the port in cycle ``a``. The descriptor cannot have a line compared
before then. An entry is cleared from every set in the cycle its registered
valid is low. A line that matches waits in the issue register on the entries
it matched, each of which drops out in the same way. When the last of them is
first low on the port in cycle ``t``, the line can be on ``l1d_req`` in cycle
``t + 3`` at the earliest. A line also waits while earlier lines of its lane
wait for ``l1d_req_ready``.

A store row is compared line by line on its lane before its command is sent,
one line per cycle, line B first. A set can only lose entries between
acceptance and replay, so a line that was clear when its command was sent is
still clear when it leaves on ``l1d_st`` 13 or more cycles later.

The compare fans the two lanes' 42-bit line addresses out to 16 comparators
each. In LVT or SLVT cells it meets the cycle with about 20 ps to spare
(estimate).

Throughput
----------

Each lane issues one line request per cycle, so the engine moves two lines per
cycle. A 16-row load tile is issued in 8 cycles when every row needs one line
and in 16 otherwise, and load tiles follow each other without a gap while L1D
is ready.

Store rows are paced by the store merge, which holds two lines per partition
(a fill register and a head register) and takes one row of a partition at a
time. A partition's next store row command follows the previous one by 14
cycles when that row needs one line and by 18 when it needs two, because the
merge has room again only once the last line has moved to ``l1d_st``. A
16-row store tile therefore sends its row commands in about 18 cycles when
aligned and 25 otherwise, against 8 and 16 for a load tile. Because a store starts only when every slot is free,
and a load only when no slot holds a store, a store tile never overlaps
another tile.

The load rate holds only while reorder entries are free. An entry is held
from its row command until the row's write, and a partition receives at most one row
every four cycles (aligned rows of back-to-back tiles). ``ROB_ENTRIES``
entries therefore cover an L1D round trip of up to ``4 x ROB_ENTRIES`` cycles
at full rate. Each entry owns two of the 128 lines in the array, so
``ROB_ENTRIES`` may be 32 to 64 with these macros. It is 32, and the value is
read in ``CONFIG``. A tile gives each partition two rows, so the 16 tile slots
hold up to 32 rows of a partition and every entry can be taken. The 32 entries
cover a round trip of 128 cycles. Tiles whose misses take longer sustain a
rate lower in proportion, about half the full rate at a round trip of 256
cycles.

Faults and replay
-----------------

A load line that faults is marked in its reorder entry. The row is not written
and is reported with ``done_fault`` once its lines have all returned. A
faulting store line is known from its acknowledgement. The tile control unit
keeps the lowest faulting row of each slot and reports the fault when no
issued row of the tile is unfinished. Faulted tiles are reported one at a
time, oldest first.

On a replay the address generator issues the tile again from the recorded row
to its last row. The snoop sets of the replayed tile and of every queued
descriptor are taken again, so that stores made by the fault handler are
ordered ahead of the replay. As for a new descriptor, the sets are written from
the snoop input register in the cycle after the replay command is accepted,
and so hold the entries valid on the port in the cycle of acceptance. A
faulted store tile keeps its slot until its replayed rows are acknowledged
without a fault, and no load starts while it does. On a cancel the slot is
freed and the tile completes with status 2.

Partition ports
---------------

================ ==== ===== ===================================================
port             dir  width description
================ ==== ===== ===================================================
clk_core         in   1     core clock
rst_core_n       in   1     core reset from the top's reset pipeline, registered
                            again inside
scan_en          in   1     scan shift enable
scan_in          in   4     scan chain inputs
scan_out         out  4     scan chain outputs
ret_valid        in   1     returned line for this partition
ret_slot         in   7     ``{entry, half}``
ret_fault        in   1     line faulted
ret_data         in   512   line data
ret_stray        out  1     a return named no waiting line and was dropped
cmd_valid        in   1     row command
cmd_entry        in   6     reorder entry (loads); unused for stores
cmd_store        in   1     store row
cmd_transpose    in   1     transposed load row
cmd_tile         in   4     tile slot
cmd_row          in   4     tile row ``r``
cmd_treg         in   3     tile register
cmd_esize        in   2     element size
cmd_offset       in   6     ``a[5:0]``
cmd_bytes        in   7     bytes in the row, 1 to 64
done_valid       out  1     a load row has finished and its entry is free
done_entry       out  6     entry freed
done_tile        out  4     tile slot of the row
done_row         out  4     row number
done_fault       out  1     a line of the row faulted; no write was made
wr_valid         out  1     row or column write. The other ``wr_*`` outputs
                            are 0 while it is low.
wr_treg          out  3     tile register
wr_col           out  1     column write
wr_index         out  4     row or column number
wr_esize         out  2     element size
wr_count         out  7     bytes of the source row; the top forms the mask
wr_data          out  512   write data, laid out as on ``trf_wr_data``
trf_valid        in   1     TRF read slice for this partition
trf_data         in   128   slice data
st_valid         out  1     store slice
st_data          out  128   slice data
st_be            out  16    slice byte enables
st_slice         out  2     slice within the line
st_half          out  1     0 line A, 1 line B
st_last          out  1     last slice of the row
================ ==== ===== ===================================================

A load row command comes before any line of its row can return. A store row
command is followed by four TRF read slices (0 to 3) of that row, in order,
and rows of one partition are served in command order. For each store row the
partition emits four slices of line A and, when the row needs two lines, four
of line B, in slice order, one per cycle. The top never sends a store row
command unless the store merge has room for both lines of the row.

The ``ret_*`` pins lie on the west edge and the ``wr_*`` pins on the east edge,
on the reserved M6 tracks. The other signal pins lie on the partition's outer
edge on M5, facing the strip.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The budgets of the partition ports are derived from the top's port budgets in
the constraints.

Memories
--------

Each partition holds eight ``fakeregfile_128x64`` macros side by side behind
``tlsu_rob_ram``, one 512-bit line per address, 128 lines in all, and 64 macros
in the block. The macro is a register file of 128 words of 64 bits with one
read and one write port, each with its own clock pin (8.36 x 33.6 um, every
signal pin on the left edge on M4, M1 to M4 blocked over the body). Both clock
pins are driven from the ``clk_core`` register tree. ``wmask_in`` is tied high.

The array was first planned on two single-port 64x256 macros
(``fakeram7_64x256``) per partition, holding 64 lines. The new memory release
withdraws that shape, and the array is rebanked onto the eight 1R1W macros.
This doubles the lines to 128 and gives the separate write and read port that
the row sequencer needs to write an arriving line and read its partner in one
cycle. No ``fakeram7_64x256`` instance appears at either level. The macro list
is built from the installed platform without it, and a check of both levels'
netlists and layouts fails on any instance.

The project writes its own simulation model of the macro, with the LEF's pin
names and one read and one write port. The kit's model is single-port, has
other pin names and ORs each write into the old word, and is not used. The
model returns the old line when a read and a write meet on one address in one
cycle. The pipeline never reads a line in the cycle that writes it, because
the partner read in cycle 2 addresses the other half of the entry that is
being written.

The layout reads a copy of the kit's abstract of the macro. The kit's
abstract starts the M4 supply rails 0.024 um from the pin column, inside the
end-of-line keep-out of half the pins, so the router cannot reach those pins
within the rules. The copy starts the rails 0.12 um from the pin edge and keeps
the kit's pins, size and obstructions. A real register file's abstract must
leave its pins the same room.

The macro's timing view is typical only (TT, 0.7 V, 25 C), and it stands for
every corner. Every figure that rests on it carries a 10% derate and is an
estimate.

=============================== ============= ==================
figure                          timing view   with 10% derate
=============================== ============= ==================
read clock to data              218 ps        240 ps
setup and hold at every input   50 ps         55 ps
=============================== ============= ==================

The array read in cycle 3 of the load pipeline leaves about 640 ps of the
cycle, after the read and the 30 ps setup uncertainty, for the wire from the
macro pins and the bank select into the read register (estimate). Hold at the
macro inputs is met with the macro clock pins on the register tree and, where
the clock skew does not cover it, about five buffers per input. These buffers
are counted in the cell estimate.

Clocks and resets
-----------------

========== ======== ======== ========== ==================================
clock      rate     period   enters at  clocks
========== ======== ======== ========== ==================================
clk_core   1.1 GHz  0.909 ns north edge every register of the engine, the
                                        partitions and the macros
pclk       100 MHz  10 ns    south edge the APB register file and its side
                                        of the synchronizers
========== ======== ======== ========== ==================================

``pclk`` is asynchronous to ``clk_core``. Two modes are timed. In ``func``
``scan_en`` is 0 and the clocks run as in the table. In ``shift`` ``scan_en``
is 1 and both clocks run at 10 ns.

``clk_core`` enters at the north edge near the middle and runs as a trunk down
the middle column channel and along the central channel. Every partition has
its clock pin on the edge that faces the central channel. The top's tree is
balanced to the partitions' measured insertion delay.

Internal resets are active low and synchronous, because no ASAP7 scan flop has
an asynchronous reset. The core reset is stretched to at least 48 cycles and
registered (``tlsu_reset_ctrl``). Each partition registers its copy again,
because ``rst_core_n`` cannot reach the far partition in one cycle. No port
accepts a transfer while the logic behind it is in reset. The ready outputs
stay low, the engine raises no valid, and returns, acknowledgements, snoop
entries and TRF read data that arrive in a core reset are ignored.

Core reset
~~~~~~~~~~

A core reset ends every tile in flight without a completion. It clears the
descriptor queue, the tile slots and their snoop sets, the reorder entries and
free lists, the fault record, ``STATUS``, the counters and the core-side copy
of ``CTRL``. The ``pclk`` registers keep their values. The reset lasts inside
the block until 48 cycles after ``rst_core_n`` is sampled high, however short
the pulse, and the ports stay not ready until the last registered copy has
released (TLSU interface, Core reset).

The ``pclk`` side samples the stretched reset through ``tlsu_sync``. A level
is caught for certain only when it spans two rising edges of ``pclk``, which
takes up to 20 ns (22 cycles). The 48 cycles (43.6 ns) span at least four, so
a core reset of any length is seen in the ``pclk`` domain, with two edges to
spare. A missed reset would leave the ``pclk`` side holding an open core-side
read that the core side no longer answers, and accepting accesses to
registers in reset.

The ``pclk`` side treats the core as in reset from the edge at which it sees
the synchronized reset start until the edge at which it sees it end. In that
time it answers every access to a core-side register, and every write to
``CTRL``, at once with PSLVERR and no effect, and it drops any read request it
has open. A read of ``CTRL`` is served from the ``pclk`` side. Both edges come
at most three ``pclk`` periods after the matching edge of the reset inside the
block. After a core reset the core side answers a read request only once it
has seen the request low, because a request still high at that point was
given up by the ``pclk`` side.

L1D resets with the same ``rst_core_n`` and drops every outstanding request
and store of the engine. The engine cannot tell a stale return that names a
reused entry from a real one, so it relies on this. A return whose tag names
no waiting line is dropped by the partition, which raises ``ret_stray``, and
sets ``STATUS.STRAY``.

The core-side copy of ``CTRL.ENABLE`` follows the ``pclk`` register as a level
through ``tlsu_sync``. Its synchronizer is held in the core reset and samples
``CTRL`` again when the reset ends, so the copy is back within the 4 cycles of
drain, in time for the first descriptor after the reset.

APB reset
~~~~~~~~~

An APB reset clears ``CTRL``, ``SCRATCH`` and the ``pclk`` half of the read
handshake, and no APB transfer is taken while it lasts. The engine goes on.
Accepted tiles complete and the core-side registers keep their values. The
core side sees the read request fall and lowers its answer within 3 cycles,
well inside the reset, which lasts at least one ``pclk`` period (11
``clk_core`` cycles). The APB reset therefore needs no stretch.

The APB reset is carried into ``clk_core`` through ``tlsu_sync``, where it
holds the core-side copy of ``CTRL``. When the reset ends, the copy takes the
reset value of ``ENABLE`` (0), and the engine stops accepting descriptors. The
reset sent to the core side is taken from the first register of the ``pclk``
reset, and ``CTRL`` is cleared from the second, one ``pclk`` period later. The
core side therefore holds its copy before the cleared value can reach it.

Crossings
~~~~~~~~~

============================ ============ ===================================
signal                       direction    method
============================ ============ ===================================
``CTRL.ENABLE``              to core      level through a two-flop
                                          synchronizer reset by the core
                                          reset, copy held while the APB
                                          reset is seen
core reset, stretched        to ``pclk``  two-flop synchronizer, not reset by
                                          the APB reset
APB reset, registered        to core      two-flop synchronizer
core-side read request       to core      level through a two-flop
                                          synchronizer, register select held
                                          until the request falls
core-side read answer        to ``pclk``  level through a two-flop
                                          synchronizer, read data held until
                                          the next request
============================ ============ ===================================

No other signal crosses between the clocks. The read request and answer form
a four-phase handshake. A core-side read takes about five ``pclk`` cycles with
its setup phase, and about six when it follows another core-side read whose
handshake is still returning to idle, within the 8 that the TLSU interface
allows.

Clock gates and synchronizers sit behind wrappers. ``tlsu_clock_gate`` wraps
the kit's ``ICGx1``. Its test enable is tied to ``scan_en`` so that every gated
register shifts, and its enable is forced on during reset. A register behind a
closed gate would otherwise keep its power-up value through a synchronous
reset. The wide data registers of the load and store paths are gated by the
valid of their stage. ``tlsu_sync`` is a two-flop synchronizer and carries
every crossing in the table.

Scan
----

Each partition has four scan chains (``scan_in[3:0]``, ``scan_out[3:0]`` and
``scan_en``). The top brings the 32 partition chains to its ports as chains 0
to 31 (partition ``p`` holds chains ``4p`` to ``4p+3``), and the inputs of
chains 0 to 15, which cross the die from the south edge to the north
partitions, each pass one ``clk_core`` flop at the south edge, so these
chains are one flop longer than the partition's. It adds
eight chains of its own ``clk_core`` registers (32 to 39) and one of its
``pclk`` registers (40), 41 in all. No chain mixes the two clocks. The scan
ports are declared in the RTL, so that LEF and RTL agree. Each scan output is
gated with ``scan_en`` at the top and is 0 in functional mode.

A partition has about 5,500 scan flops, about 1,400 to a chain. The top's
chains are kept no longer, so one load of every chain takes about 14 us at
10 ns.

Floorplan
---------

The top is a rectangle with the partitions in two rows of four. From north to
south it holds the north strip, partition row 0 (``u_part0`` to ``u_part3``,
placed R0), the central channel, partition row 1 (``u_part4`` to ``u_part7``,
placed MX) and the south strip. The west and east strips run the full height.

=================== ==========================================================
region              content
=================== ==========================================================
north strip         core and store-buffer pins, the descriptor queue, address
                    generator, order check and tile control near the
                    north-west corner, lane 0's store and TRF-read slice buses
south strip         APB and scan pins, APB register file, lane 1's slice buses
west strip          L1D pins, return router, store merge
east strip          TRF pins, the ends of the row-write chains, TRF read
column channels     routing, repeaters, the row-write chain merges and, in the
                    middle one, the clock trunk
central channel     routing and the clock trunk
=================== ==========================================================

Data flows from west to east through each partition row. Each lane's return
bus (521 wires, the ``ret_*`` inputs) runs on reserved M6 tracks over its
partition row and lands on each partition's west edge on those tracks, so one
straight M6 wire per bit serves all four partitions. Each lane's row-write
chain (530 wires once the top has formed the mask, the ``wr_*`` outputs) runs
east on other reserved tracks. The command, done, store and TRF-read pins
(about 350) face the strip. Partition height and track pattern are chosen so
that the MX copies keep every pin and reserved track on the top's grid.

The macros sit in the middle of each partition in two columns of four, back to
back, with their pins facing outward (R0 and MY) and a 5 um escape channel on
each pin face. Escapes may also use M5 and M6 over the macro bodies.

===================== ================================================= ==========
item                  derivation                                        result
===================== ================================================= ==========
reserved M6 pitch     every third M6 track, 3 x 0.064 um                0.192 um
partition height      (521 + 530) wires x 0.192 um = 202 um, with       about
                      margin (1,119 reserved tracks for 1,051 wires)    215 um
partition core area   2,000 um2 of flops and 1,500 um2 of other cells   about
                      for 24,000 cells, and 2,250 um2 of macros, at     11,500 um2
                      50% utilization (cells and macros over core
                      area)
partition width       11,500 um2 / 215 um = 53.5 um                     about
                                                                        55 um
macro block           2 x 8.36 um + 2 x 5 um wide, 4 x 33.6 um tall     about
                                                                        27 x 135 um
north and south strip about 600 slice wires at the worst cut, 23 usable about
                      tracks per um (26 um), plus logic                 30 um
west and east strip   L1D and TRF pins and their registers              about
                                                                        30 um
top width             30 + 4 x 55 + 3 x 12 + 30                         316 um
top height            30 + 215 + 12 + 215 + 30                          502 um
===================== ================================================= ==========

At 55 x 215 um a partition comes to 48.6% utilization, and its cells fill
about 43% of the area left beside the macro block.

======== ================================== ===================================
layer    partition                          top
======== ================================== ===================================
M1 to M4 cells, macro pins and rails        cells in the strips and channels
M5       routing, straps, outer-edge pins   routing
M6       routing and narrow straps off the  return buses and row-write chains
         reserved tracks, west and east     on every third track over each
         pins on reserved tracks            partition
M7       not used                           routing, joins partition power
M8, M9   not used                           power, bumps on M9
======== ================================== ===================================

Power and IR drop
-----------------

Static IR drop is limited to 2.5% of the supply per rail, analyzed at TT
(0.7 V). The drops of the two levels add, so the limit is split into 0.7%
(4.9 mV) inside a partition and 1.8% (12.6 mV) at the top. The top takes the
larger share because its current, about 375 mW over about 0.16 mm2
(2.4 W/mm2), crosses M9 and M8 from the bumps over the whole block. A
partition's current runs only from the top's M7 through its own short M6 and
M5 straps.

The top is fed from C4 bumps at 40 um pitch, VDD and VSS alternating, each
modelled by the M9 points under its pad. About 8 x 12 bump sites lie over the
top, half of them VDD, which puts about 11 mA on each VDD bump. Partition
power comes from narrow M6 straps that keep off the reserved tracks, over M5
straps and dense vias down to the macros' M4 rails. The top joins them from
M7 and carries power on M8 and M9.

Each ``fakeregfile_128x64`` counts 3 mW at full rate, 24 mW per partition and
192 mW for the 64 macros. With the macros in the middle of each partition,
their power is spread over the block instead of along one channel. The power
and drop figures are estimates until the IR analysis runs on the placed design
with activity from the sustained workload run.

Sign-off adds the configured 3 mW to the power that the macro's Liberty gives
its clock and data pins, about 6 mW more in the workload. Each bank then
counts 9.05 mW and a partition about 78 mW (estimate), while the top's figure
of 375 mW counts 3 mW a bank. Over the array the partition's M5 straps stand
1.35 um apart, a quarter of the core pitch, and every M6 strap drops two cuts
onto each 0.12 um M5 strap that it crosses. With a single cut at the few
core straps over a bank, those cuts carried over 1 mA each and the drop was
2.35%.

Sizes
-----

================= ============ ==============================================
level             cells        notes
================= ============ ==============================================
``tlsu_part``     24,000       about 5,500 scan flops, hold buffers at the
                               macro inputs included, 8 macros
``tlsu``          18,000       logic of the top alone
unique            42,000
placed in all     210,000      eight partitions and the top, 64 macros
================= ============ ==============================================

Every figure in the table is an estimate.

Targets
-------

================================ =============================================
target                           value
================================ =============================================
setup                            met at SS (0.63 V, 100 C) in ``func`` and
                                 ``shift``, 30 ps uncertainty
hold                             met at SS and FF in ``func`` and ``shift``,
                                 8 ps uncertainty
SLVT cells                       at most 32% of the cells at each level, LVT
                                 unrestricted
port budgets                     the top's in the table below, the
                                 partition's derived from them
partition starting utilization   50%
plain channels at the top        at most 12 um
static IR drop per rail          2.5%, split 0.7% partition and 1.8% top
return latency                   at most 12 cycles
16-row load tile                 8 cycles aligned, 16 unaligned
store-order check                one cycle
routing layers                   partition M1 to M6, top M1 to M7, power on
                                 M8 and M9
withdrawn macro                  no ``fakeram7_64x256`` at either level
================================ =============================================

Top port budgets in ``func``. In ``shift`` every port takes 4.0 ns each way.
Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF.

================================ ============ ============
ports                            input delay  output delay
================================ ============ ============
``l1d_ret_*``                    360 ps
``l1d_req_*``, ``l1d_st_*``      450 ps       400 ps
``trf_wr_*``                                  360 ps
``trf_rd_*``                     450 ps       400 ps
``core_*``                       450 ps       400 ps
``sb_*``                         450 ps
``apb_*``                        4.0 ns       4.0 ns
other ports                      450 ps       400 ps
================================ ============ ============

Inside the block a 450 ps input leaves 429 ps to the first register after the
30 ps setup uncertainty, a 360 ps input 519 ps, a 400 ps output 479 ps and a
360 ps output 519 ps.
