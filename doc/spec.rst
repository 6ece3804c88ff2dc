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
two lines per cycle, and every TRF write follows its last line by a fixed 9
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
tlsu_reset_ctrl    core reset stretch and its registered copies for each
                   region and partition, port drain
tlsu_desc_queue    four-entry descriptor queue with the rule checks, snoop sets
                   of queued descriptors, the overlap flag and the line range
                   of each descriptor
tlsu_order_check   snoop input registers, the snoop set of each tile slot and
                   the one-cycle line compare for both lanes
tlsu_addr_gen      next-tile register, start order, row table of a store with
                   overlapping rows, free lists and the two lanes
tlsu_addr_lane     one lane's row loop, row queue, check and issue registers,
                   store row pacing and line credit, row commands and
                   ``l1d_req`` output stage
tlsu_free_list     free list of one partition's reorder entries, inside
                   ``tlsu_addr_gen``
tlsu_tile_ctrl     16 tile slots, start rules, completion, store
                   acknowledgements, fault record and report, replay and
                   reload, counters
tlsu_ret_router    ``l1d_ret`` input register, per-partition valid from the tag
tlsu_wr_chain      chain register at the east end of each lane, byte mask,
                   ``trf_wr`` register
tlsu_store_merge   fill register and row queue per partition, line buffer and
                   output register per lane, ``l1d_st`` output
tlsu_trf_read      ``trf_rd`` slice requests and data forwarding
tlsu_apb_regs      APB register file in the ``pclk`` domain and its crossings
tlsu_sync          two-flop synchronizer wrapper
tlsu_clock_gate    wrapper around the kit's integrated clock gate
tlsu_rob_ram       eight ``fakeregfile_128x64`` macros as one 128 x 512 array
================== ============================================================

The address generator runs the base, stride and count address loop of a
strided copy engine (A DMA Engine for On-Board Real-Time Imaging Processing of
Spaceborne SAR Based on a Dedicated Instruction Set, Section 3.1), cut to two
levels for each lane. The outer loop is the lane's row loop, which steps over
the lane's rows with the stride doubled, lane 1 starting one stride on. The
48-bit row address is held as two 24-bit halves, and the high half takes the
low half's carry one step late. The inner loop runs in the check register,
where line B of a two-line row follows line A as line A plus one.

The row-write chain of a lane runs from west to east through its four
partitions. Each partition ORs its own write into the chain that arrives on
its ``wr_in_*`` pins and drives the result on its ``wr_*`` pins, and the first
partition of a lane takes zeros. A plain OR is enough, because a partition
holds its own write at 0 between writes and the partitions of a lane never
write in the same cycle. The write chain registers the ``wr_*`` outputs of the
last partition of each lane (``u_part3`` and ``u_part7``) in the east strip,
forms the 64-bit byte mask from ``wr_count`` in the next cycle and registers
the write onto ``trf_wr``.

Signals between the control units and the datapath units of the top:

================= ========= ================================================
signal            width     description
================= ========= ================================================
stq_push          2         per lane: a store row command was sent to its
                            partition
stq_part          4         per lane: partition column ``c`` of that row
stq_line          84        per lane: address of the row's line A
stq_two           2         per lane: the row needs line B too
stq_tile          8         per lane: tile slot
stq_row           8         per lane: row number
st_accepted       2         per lane: a store line was accepted on
                            ``l1d_st`` in the last cycle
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
tlsu_part_rob         reorder entries (command fields, lines awaited, fault),
                      the array and the row sequencer, which starts a row in
                      the cycle its last line arrives, writes the earlier line
                      of a two-line row to the array and reads it back while
                      the arriving line waits in the bypass register, and
                      drives ``ret_stray`` and ``done_*``
tlsu_byte_align       rotates one 512-bit line by the row's offset in two
                      stages
tlsu_elem_select      row write, or for a transposed load a column write of up
                      to 16 elements, and the partition output register
tlsu_store_align      rotates the four TRF slices of a store row to the row's
                      line offset, forms byte enables and emits ``st_*``
===================== =========================================================

The partition also holds ``tlsu_rob_ram`` and uses ``tlsu_clock_gate``. It
registers its copy of the core reset and every ``cmd_*`` input at its pins.
Between its ``wr_in_*`` and ``wr_*`` pins it ORs its own write into the
row-write chain, without a register.
The bypass register doubles as the row buffer of the store aligner, which is
safe because the top keeps a partition's load lines and store rows apart in
time (Store path). A row buffer of its own would take the partition's outline
past its die-area goal at the starting utilization of 50%.

Tile slots and start
--------------------

The top holds 16 tile slots (``tile[3:0]``). A descriptor leaves the
descriptor queue (four entries) into the slot after the one taken last, in
ring order. The oldest live slot is held in a register, and the ring counts as
full while the slot to be taken next is that oldest one, so a slot freed out
of order is taken again only once every older slot is free. Tiles start in
ring order, which gives the age order of the fault report and of the reload
after a replay.

A descriptor is judged one cycle ahead from registers and is then loaded into
the address generator's next-tile register, at most every second cycle. It is
loaded only when these start rules hold, which make the tile-store fence:

* a load or transposed load waits while a live store tile has a line range
  that overlaps its own, or reads its tile register;
* a store waits while a live tile of any kind has a line range that overlaps
  its own, and while a live load or transposed load writes its tile register;
* a store whose rows overlap waits while another such store is live;
* no descriptor is loaded while a tile is faulted and not yet answered, from a
  faulting return until every started tile has finished its rows, while an
  answered replay waits to be issued or is being issued, and while unstarted
  tiles are being loaded again after a replay.

Every live tile is older than the descriptor, and it keeps its slot until it
completes, so a load waits until the line stores of the overlapping store
tiles are acknowledged without a fault, and a store until the overlapping
tiles have returned their lines and written their rows, or had their line
stores acknowledged without a fault. Tiles of disjoint ranges and of other
tile registers start at the full rate. A store row to a partition still waits
for the load lines of that partition (Store path), which holds a store behind
a load of another range by up to one L1D round trip where both use one
partition. The tile-register rule keeps the TRF
reads of a store after the writes of older loads of its register and ahead of
those of younger ones. Two stores of one tile register only read the TRF and
are not ordered.

A tile's line range runs from the line of its lowest byte to the line of its
highest, in 48-bit addresses:

===================== ====================================== ==================
stride                lowest byte                            highest byte
===================== ====================================== ==================
0 or positive         ``base``                               ``base + (rows-1)
                                                             x stride + bytes
                                                             - 1``
negative              ``base + (rows-1) x stride``           ``base + bytes -
                                                             1``
===================== ====================================== ==================

Two ranges overlap when they share a line, so ranges that meet in one line
overlap. The range covers the gaps between rows of a wide stride. A range
that runs past either end of the address space wraps, and ends on a line
below its first. Two such ranges always overlap, as both hold the top line.

The queue forms the range of a descriptor in two cycles after its write, the
span ``(rows-1) x stride`` first and then the two line addresses, and keeps
the head's range in a register. A tile's range is copied into its slot when it
is loaded. The start rules compare the head's range with the ranges of the 16
slots, two 42-bit compares each. The compares are formed a cycle ahead and
registered: for each slot, against the range of the queue entry at the head
and of the entry after it, and the pop selects one; the slot that a start
takes is compared with the started range instead. The registered compares then
equal those of the head's range and the slots' ranges in every cycle. A
descriptor that enters an empty queue can be loaded in the fifth cycle after
it is accepted.

Each lane takes the next tile from the next-tile register as its row loop
reaches its last row, so the two lanes can work on different tiles. The row
loop only queues row addresses. A tile starts when its first row enters the
check register of a lane, and only there does a row take its reorder entry and
send its load command. Tiles start in load order, and none starts while the
last start rule holds new descriptors back, so a tile loaded ahead of time has
no effect until it starts. The rows of a lane pass its check and issue
registers in order, whatever their tile.

A slot is freed when every row of its tile has finished without a fault, or
when the core cancels it. Store tiles whose rows overlap
(``abs(stride) < bytes``) issue one row at a time, each after every line of
the previous row is acknowledged. The tile control learns that a row has finished from the
acknowledgement's register; the finish, and whether the row belongs to that
tile, are formed from the next values of the wait bits a cycle ahead. Such a
row leaves its lane's issue register for a row table of 16 rows once its lines
are clear of the snoop set, and the table sends the rows in row order, each on
its own lane ahead of that lane's other rows. Younger tiles of other ranges
therefore pass the waiting rows. The overlap flag is formed in the queue in
the cycle after the descriptor is written, and only one such store is live at
a time because the table and its row count serve one tile.

A load tile completes at the earliest one cycle after its last TRF write.
The partition reports a row on ``done_*`` in the cycle its write leaves the
partition, and the tile control registers the report and then the slot's
summary. A store tile completes after its last acknowledgement.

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
taken from it. An acknowledgement is checked in one cycle and applied in the
next. One that names no waiting store line is dropped and sets
``STATUS.STRAY``.

Load pipeline
-------------

Cycles are counted from the cycle in which the last line that a write needs is
accepted on ``l1d_ret`` (cycle 0). Each row names the register that holds the
line in that cycle and the work that follows it.

===== ========================================================================
cycle stage
===== ========================================================================
1     top input register at the west edge, valid decoded for one partition
2     partition input register. The line is checked against its reorder
      entry. A line whose partner is still awaited is written to the array.
      A line that completes its row addresses the partner line for reading,
      and the byte selects of the row are decoded.
3     the arriving line in the bypass register and the byte selects in one
      register beside each bank, while the array reads the partner line. Each
      byte of the read register's input comes from the array or the bypass
      register.
4     read register, one 512-bit line, and the aligner's rotation by 32, 16
      and 8 bytes
5     aligner's first register and its rotation by 4, 2 and 1 bytes
6     aligner's output register and the element selector
7     partition output register (``wr_*`` and ``done_*``) and the row-write
      chain through the partitions east of it
8     chain register in the east strip, and the byte mask
9     ``trf_wr`` port register
===== ========================================================================

Byte ``k`` of the joined line comes from line A when ``k`` is at or above the
row's offset ``o`` and from line B below it, so one rotation by ``o`` bytes
aligns the row. Only the line that arrives first of a two-line row is written
to the array. The line that completes the row passes the bypass register, and
a one-line row does not use the array. No stage waits for a shared resource,
so every write comes 9 cycles after its last line, against the limit of 12. A
transposed load row takes the same stages, and the element selector forms its
column write in cycle 6.

The requirement bounds the time from line return to tile-register write at 12
cycles. The specification reads it as counted from the last line that a write
needs, which for an unaligned row is the later of its two lines. Counting from
each line would make the figure depend on when L1D returns the partner line,
which the engine does not control. Counted from the last line, the figure is
fixed by the pipeline above for every row and column write, whatever the
traffic. The plan had 8 cycles, with the chain and the byte mask in the
cycle of the port register. On the top's layout that cycle missed setup by
up to 157 ps, so one of the four spare cycles went to the chain register
(review row 20). Three cycles remain, and the rebank onto the new macros adds
no stage.

Store path
----------

A store row is sent from its lane's issue register, or from the row table,
and its row command, its entry in the store merge and its TRF read start then
leave together, in the next cycle or up to 3 cycles later. Cycles are counted
from the cycle in which the row command is on the partition's pins (cycle 0).
In the same cycle ``trd_start`` reaches the TRF read unit and ``stq_*`` the
store merge.

===== ========================================================================
cycle stage
===== ========================================================================
1     partition command register, which the store aligner queues, and slice 0
      on ``trf_rd`` (slices 1 to 3 in cycles 2 to 4)
3     TRF drives slice 0 on ``trf_rd_data``
4     TRF read input register in the east strip, slice 0 on the partition's
      ``trf_*`` pins
5     partition input register. The aligner rotates the slice into its row
      buffer and emits slice 0 of line A with its byte enables.
6     partition output register, slice 0 of line A on ``st_*``
7     slice 0 in the store merge's fill register
10    slice 3 of line A in the fill register. The line enters the lane's line
      buffer, or the output register when the buffer is empty.
11    line A on ``l1d_st``
15    line B on ``l1d_st``, for a row that needs two lines
===== ========================================================================

Each TRF slice enters the row buffer rotated by ``o[3:0]``. Slice ``s`` of
line A then needs the rotated TRF slice ``s - o[5:4]`` and the one before it,
and a slice still in the input register is taken from there, so line A
follows the TRF slices without a wait. Line B follows line A without a gap,
because all four TRF slices are in by then. The partition cannot hold a line
back, and its aligner keeps a single row buffer, so the lane times every row
of a partition:

* a row's TRF read starts at least 4 cycles after that of the partition's
  previous row when that row needs one line, and at least 8 when it needs two,
  so that no slice of the next row overwrites the row buffer while line B
  still reads it. The partition then emits each row at the time of the
  table above, and its lines stream without a gap;
* the fill register holds a complete line for one cycle only, because the
  next line's first slice follows it. The line buffer takes one line a cycle,
  so the lane keeps a register of the completion cycles that it has given
  out, 18 cycles ahead, and gives each row a free cycle for line A and for
  line B by starting its TRF read up to 3 cycles late. A two-line row takes
  the cycle right after one already given, or else the latest of the four, so
  that four rows complete their line A in four cycles and their line B in the
  next four. Rows that leave every second cycle then keep ``l1d_st`` busy
  from the first line of a burst to its last. A one-line row takes the
  earliest free cycle;
* a row is sent only when the lane's line buffer and output register have
  room for its lines. The lane counts a line from its row's send until the
  store merge reports, a cycle late, that ``l1d_st`` accepted it, against 18
  lines a lane.

The credit covers every line that can reach the merge while ``l1d_st_ready``
stays low, so no line is lost. At full rate a line holds its credit for 14
cycles plus its row's delay of up to 3 cycles, and the 18 lines keep one line
a cycle moving. With 17 lines the unaligned store tiles of the workload run
took 17.17 cycles each (RTL of commit 1134fa2 with 17 lines). The line buffer holds 17 lines of 512 data bits, 64
byte enables, the 42-bit line address and the 9-bit tag, and the output
register one more.

The merge keeps a row queue of four rows for each partition, filled as the row
commands leave and emptied as the row's last line completes, which names the
line and tag of each completed line. ``l1d_st_ready`` comes late from the west
edge, so it steers only the output register, the buffer's read index and its
count, which is formed for both outcomes ahead of it. The buffer writes every
completed line, and when the output register takes the line directly its read
index moves on in the same cycle.

Load and store rows share a lane's command bus. A load row starts only while
no store line is in the lane's check, issue or spare register, no row of the
row table waits for the lane and no delayed store row leaves.

The store aligner's row buffer is the partition's bypass register, which a
returning load line also writes. The lane therefore keeps each partition's
load lines and store rows apart:

* a store row is sent to a partition only while none of the partition's
  requested load lines is still to return. The lane keeps a bit for each
  ``{entry, half}`` of the partition, set when the line is requested and
  cleared when it returns into the return router's input register;
* a load line of a partition is requested only while none of the partition's
  store rows is in flight, from the row's send until the store merge has
  completed its last line;
* a load line in the lane's issue register is not requested in the cycle in
  which the row table sends a row to its partition, and it then waits for
  that row as for any other store row.

The row table never waits on the issue register. A load line held there at
the order check can wait on a program store that the core holds until an
older store tile completes, and a row of that tile to the same partition
would otherwise wait on the load line for ever. For the same reason a load
row is counted from its line request and not from its reorder entry.

Order check
-----------

The store-buffer snoop is registered at the north edge, and the compare takes
one cycle. Cycles are counted from the cycle in which the entries are on
``sb_*`` (cycle 0).

===== ========================================================================
cycle stage
===== ========================================================================
1     snoop input register. The line in each lane's check register is
      compared with the 16 entries, of which only those in the tile's snoop
      set count.
2     the line and the entries it matched move to the issue register, and a
      line with no match left goes on
3     a load line is on ``l1d_req``, and a store row that was sent with its
      last line has its row command on the partition's pins (store path,
      cycle 0), or up to 3 cycles later
===== ========================================================================

The snoop set of a descriptor accepted in cycle ``a`` is written from the
snoop input register in cycle ``a + 1``, so it holds the entries that were
valid on the port in cycle ``a``. The descriptor cannot have a line compared
before then. An entry is cleared from every set in the cycle its registered
valid is low. A line that matches waits in the issue register on the entries
it matched, each of which drops out in the same way. When the last of them is
first low on the port in cycle ``t``, the line can be on ``l1d_req`` in cycle
``t + 2`` at the earliest. A line held in the issue register passes the next
line of its lane into a spare register, so the check register moves on a
registered flag. A line also waits while earlier lines of its lane wait for
``l1d_req_ready``, behind a skid register that ``l1d_req_ready`` steers alone.

A store row is compared line by line on its lane, one line per cycle, line A
first, and it is sent with its last line, or later from the row table. A set
can only lose entries between acceptance and replay, and a replay takes the
sets of started tiles only for the replayed tile, which has no row waiting
then. A line that was clear when its last line passed the compare is therefore
still clear when it leaves on ``l1d_st`` 11 or more cycles later.

The compare fans the two lanes' 42-bit line addresses out to 16 comparators
each. In LVT or SLVT cells it meets the cycle with about 20 ps to spare
(estimate).

Throughput
----------

Each lane issues one line request per cycle, so the engine moves two lines per
cycle. A 16-row load tile is issued in 8 cycles when every row needs one line
and in 16 otherwise. Because a tile is loaded at most every second cycle, load
tiles follow each other without a gap while L1D is ready and each lane has at
least two line requests in every tile. Aligned tiles of one to three rows
leave idle request cycles.

Store rows are sent at the same rate, one line per cycle and lane. A
partition takes a row of one line every 4 cycles and a row of two lines every
8, which is the rate of a lane of four partitions, and the lane gives each row
completion cycles so that the store lines leave on ``l1d_st`` without a gap
while L1D is ready. Store tiles of disjoint ranges follow each other as load
tiles do. The workload run of ``make bench`` on commit b18fb6e streams 64
aligned and 48 unaligned 16-row store tiles of disjoint ranges with
``l1d_st_ready`` high and counts the cycles from the first store line on
``l1d_st`` to the last:

========================= ============== ==============
figure (cycles a tile)    commit fd82c83 commit b18fb6e
========================= ============== ==============
store tile, aligned       43.58          8.00
store tile, unaligned     56.42          16.00
load tile, aligned        8.00           8.00
load tile, unaligned      16.00          16.00
return latency (cycles)   9              9
========================= ============== ==============

Before the change a partition took its next store row only once the merge
held no line of it, 13 to 17 cycles apart, and a store started only when every
slot was free, so an L1D round trip lay between store tiles. The first line of
a burst of two-line rows leaves up to 3 cycles later than it could, so that
the lines that follow leave without a gap. A load row that follows store rows
in a lane waits until the last of them has left the lane's check, issue and
spare registers.

Loads and stores of one partition do not overlap, because the partition's
bypass register is also the store aligner's row buffer and the die-area goal
leaves no room for a second one. A store row waits until the partition's
requested load lines have returned, at most one L1D round trip, and a load
line waits until the partition's store rows have left the store aligner,
about 20 cycles after their send. This costs time only where a stream turns
from loads to stores or back in one partition. A stream of store tiles, or
of load tiles, keeps the full rate.

The load rate holds only while reorder entries are free. An entry is held
from its row command until the row's write, and a partition receives at most
one row every four cycles (aligned rows of back-to-back tiles).
``ROB_ENTRIES`` entries therefore cover an L1D round trip of up to
``4 x ROB_ENTRIES`` cycles at full rate. Each entry owns two of the 128 lines
in the array, so ``ROB_ENTRIES`` may be 32 to 64 with these macros. It is 32,
and the value is read in ``CONFIG``. A tile gives each partition two rows, so
the 16 tile slots hold up to 32 rows of a partition and every entry can be
taken. The 32 entries cover a round trip of 128 cycles. Tiles whose misses
take longer sustain a rate lower in proportion, about half the full rate at a
round trip of 256 cycles.

Faults and replay
-----------------

A load line that faults is marked in its reorder entry and is not written to
the array. The row is not written and is reported with ``done_fault`` once its
lines have all returned. A faulting store line is known from its
acknowledgement. The tile control unit keeps the faulting rows of each slot
and reads out the lowest when it reports.

A faulted tile is reported once it is the oldest live slot and every one of
its rows has finished. Every older tile has then completed, and no older
faulting row can still be on its way through a partition. One fault is
reported at a time, and the next report waits until the replay of the last one
has been issued in full, so replays are issued oldest first. A replay counts
as issued once the replayed tile has been issued. The replayed tile counts as
issued once no row of it is left in the address generator and L1D has taken
every line of it, on ``l1d_req`` or ``l1d_st``. Each lane marks the replayed
rows from the next-tile register on, and counts the replayed tile's store
lines until ``l1d_st`` takes them. Lines of a tile that started before the
replay go on beside it and are not waited for, however long L1D holds them
back.

On a replay the address generator first drops every tile that was loaded but
has not started, then issues the replayed tile again from the recorded row to
its last row. The dropped tiles lie in ring order from the next tile to start
up to the newest slot, and they are loaded again from their slots in that
order, before any new descriptor. The snoop sets are taken again for the
replayed tile, every tile not yet started and every queued descriptor, so that
stores made by the fault handler are ordered ahead of all of them. As for a
new descriptor, the sets are written from the snoop input register in the
cycle after the replay command is accepted, and so hold the entries valid on
the port in the cycle of acceptance. Because a fault is reported only while no
replay waits or is being issued, no other replay is pending at that point.

A faulted store tile keeps its slot until its replayed rows are acknowledged
without a fault, and no load of an overlapping range starts while it does. On a cancel the slot is
freed and the tile completes with status 2.

Protocol models
---------------

The ordering, fence, tag, replay and core reset rules were model-checked in
Murphi before the RTL of the control units was written, and again before the
fence was changed to compare address ranges. ``make model`` checks two models,
and ``make model-variants`` brings back each rule that was rejected and
expects it to fail.

The message model has two descriptors of two rows, three lines, two
store-buffer entries, two reorder entries per partition, one program store,
one fault handler store, two faults and one core reset. Every row needs one
whole line, and row ``r`` of a tile lies in line ``base + r x step``. A tile
takes line 0 or line 2 alone, lines 0 and 1 upwards, or lines 2 and 1
downwards as a negative stride does, so two ranges can be disjoint, equal,
nested or meet in line 1. A store tile whose rows share a line stands for
overlapping rows. Each row has a lane and a partition of its own, each
descriptor a tile slot of its own, and the queue and slots never fill. L1D
returns lines and acknowledges store lines in any order after any delay. After
a core reset the core runs its program again, so a hang before the reset is
still found. Transposed loads, which order as loads, APB and all timing are
left out. A run with two program stores was stopped after 200 s at more than
10 million states with over a million still queued, so the model has one. The
cases of two buffered stores remain through the fault handler's store.

The cycle model follows the address generator, order check, free lists, store
merge and replay clock by clock. Addresses count 32-byte halves of three
lines, so a row can need line B or overlap the next row by half a line. The
program is two descriptors, one of aligned rows in lines 0 and 1, and one of
eight shapes:

* aligned rows in lines 0 and 1, one two-line row, stride 0, stride 32 with
  64-byte rows, and three 32-byte rows of which rows 0 and 2 share lane 0, all
  of which overlap the aligned tile;
* two 32-byte rows of stride -32 in line 2 alone, which are disjoint from it;
* aligned rows in lines 1 and 2, and aligned rows of stride -64 from line 2
  down to line 1, which meet it in line 1.

The last three shapes come only in programs with a store, because a load never
waits on a load.

The model has one store-buffer entry, two program stores, two reorder entries,
one fault, and at most one L1D event and one core event a cycle. A row sees its
returns and acknowledgements a cycle later, and its entry is free the cycle
after that. A store row command puts its lines into the store merge at once,
so the TRF read latency is left out. The merge holds two lines a lane and
takes a row once its lines fit, so a one-line row can follow a line that waits
for L1D. Core reset, fault handler stores and APB are left to the message
model.

Neither model holds the tile registers or a partition's hold between its load
rows and store rows. The tile-register rule holds a tile until an older one
completes, and the older tile does not wait on it. The partition's hold can be
left out only because it counts a load row from its line request, after the
order check, to its last return. A load row counted from its reorder entry can
wait at the order check on a program store that is younger than an older store
tile. The core holds that store until the tile completes, while the tile's row
to that partition waits for the load row, which is a deadlock.

Both models check that a reorder entry and a tag have one owner at a time,
that load data is the newest older store, that a store line lands after every
older store to its line, that memory follows program order when the engine is
idle, and that every descriptor completes, which is how they find a deadlock.
Their covers show that a tile of a disjoint range starts while an older tile is
in flight, for a store behind a load, a store behind a store, a load behind a
store and a tile behind a store of negative stride. The message model also
shows a load in flight beside an older store tile with a faulted line. Both
show a tile held by an older range that meets its own in one line, and one
held by a store of negative stride. The cycle model shows two rows, and lines
of two store tiles, waiting in one lane's store merge.

A fault handler's store is not in the set of a younger tile that started
before the fault was reported, so the core holds the store until that tile
completes. The message model orders such a store after every tile that had
started, younger ones included, and ahead of the replayed rows and every
queued descriptor. Memory matched that order whenever the engine was idle.

The run of ``make model`` on the models of commit 24466fa found no error:

=============== ========== ============ ======
model           states     rules fired  time
=============== ========== ============ ======
message model   3,551,076  12,442,054   160 s
cycle model     833,397    3,063,510    212 s
=============== ========== ============ ======

The run of ``make model-variants`` on the same models saw each rejected rule
fail. These are the rules that the models forced:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - rejected rule (model)
     - failure
     - rule kept
   * - a store starts while an older tile of an overlapping range is in
       flight (both)
     - load data is not the newest older store (message), a store line is
       written before an older tile store (cycle)
     - a store waits on every older tile whose range overlaps its own
   * - a load starts while an older store tile of an overlapping range is in
       flight (cycle)
     - load data is not the newest older store
     - a load waits on every older store tile whose range overlaps its own
   * - a faulted acknowledgement counts for the fence (message)
     - load data is not the newest older store
     - a faulted store tile keeps its slot until its replay is acknowledged
   * - the fence compares the lines of row 0 only (both)
     - load data is not the newest older store
     - the fence compares ranges from the lowest row to the end of the highest
   * - the range of a negative stride is taken upwards from row 0 (both)
     - load data is not the newest older store
     - a negative stride's range runs down from row 0 to the last row
   * - ranges that meet in one line count as disjoint (both)
     - load data is not the newest older store
     - ranges that share a line overlap
   * - the fence ignores ranges, as before the change (both)
     - no tile of a disjoint range starts while an older tile is in flight
     - a tile waits only on older tiles whose ranges overlap its own
   * - a replay keeps the set of acceptance (message)
     - load data is not the newest older store
     - the set is taken again at the replay
   * - a replay retakes the sets of queued descriptors only (message)
     - deadlock
     - younger tiles whose replay waits are retaken too
   * - replays issued in any order (message)
     - deadlock
     - replays are issued oldest first
   * - L1D keeps its work across a core reset (message)
     - a return names no waiting line
     - L1D resets with ``rst_core_n`` and drops its work
   * - the core drains younger stores (both)
     - a program store drains before an older tile store to its line
     - the core holds younger stores until the descriptor completes
   * - "younger" read by acceptance order (message)
     - deadlock
     - "younger" read against the descriptor's current set
   * - untagged acknowledgements (cycle)
     - a completed tile still has a store line in flight
     - acknowledgements carry the store tag
   * - the set is loaded from the snoop input register (cycle)
     - a line is requested while it matches an entry of its set
     - the set holds the port's entries of the accepting cycle
   * - a store row is compared on line A only (cycle)
     - a store line leaves while it matches an entry of its set
     - every line of a store row is compared, and the command follows the last

The three wrong range rules fail on a store and a load whose ranges meet in
line 1, one in lines 0 and 1 and the other running down from line 2 to line 1.
The cycle model finds the rule of row 0's lines with aligned rows in lines 1
and 2 instead.

The RTL keeps these rules and narrows one of them. Because it reports a fault
only from the oldest live slot and not while a replay waits or is being
issued, no younger replay is waiting when a replay is accepted. Each failure
that the models found is also a case of the testbench, in its protocol, order,
fault and reset_core runs. Each ordering case of the testbench has a twin of
a disjoint range that must start while the older tile is in flight, and the
order run holds tiles whose ranges share one line or run downwards.

Open points
~~~~~~~~~~~

Two points that the models raised are open with the core team.

A fault reported while a program store younger than the faulted tile is in
the store buffer can only be cancelled. The core may not write that store
before the tile completes, and it may not answer with a replay while it holds
the store (TLSU interface, Store-buffer snoop), because the retaken set would
hold the replay behind a store that waits on the tile. Both models allow a
replay only when every buffered store is in the tile's set or comes from the
fault handler.

The core's rule that a store younger than a descriptor is not written to L1D
before the descriptor completes must read "younger" against the descriptor's
current snoop set, which a replay takes again. A store that was in the store
buffer when the replay was accepted then counts as older. Read by the order of
acceptance, the rule deadlocks a replay behind a store that entered after the
tile was accepted. The TLSU interface states the rule in this reading, which
the core team has not yet confirmed.

Partition ports
---------------

================ ==== ===== ===================================================
port             dir  width description
================ ==== ===== ===================================================
clk_core         in   1     core clock
rst_core_n       in   1     core reset from the top's reset pipeline, registered
                            again inside, held low for at least 48 cycles, as
                            the top's stretch gives
scan_en          in   1     scan shift enable
scan_in          in   4     scan chain inputs
scan_out         out  4     scan chain outputs, driven by the last flop of
                            each chain
ret_valid        in   1     returned line for this partition
ret_slot         in   7     ``{entry, half}``
ret_fault        in   1     line faulted
ret_data         in   512   line data
ret_stray        out  1     a return named no waiting line and was dropped
cmd_valid        in   1     row command
cmd_entry        in   6     reorder entry (loads), 0 for stores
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
done_fault       out  1     a line of the row faulted, and no write was made
wr_in_valid      in   1     row or column write of a partition to the west,
                            0 at the first partition of a lane
wr_in_treg       in   3     its tile register
wr_in_col        in   1     its column write
wr_in_index      in   4     its row or column number
wr_in_esize      in   2     its element size
wr_in_count      in   7     its byte count
wr_in_data       in   512   its write data
wr_valid         out  1     row or column write, this partition's own or the
                            one on ``wr_in_*``. The other ``wr_*`` outputs
                            are 0 while it is low.
wr_treg          out  3     tile register
wr_col           out  1     column write
wr_index         out  4     row or column number
wr_esize         out  2     element size
wr_count         out  7     bytes of the source row, from which the top forms
                            the mask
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

Every ``cmd_*`` input goes straight into a register at the pins. A load row
command still reaches its reorder entry before any line of its row. The
command is on the pins in cycle ``c`` while the row's first line is in the
check register, and that line is on ``l1d_req`` in cycle ``c + 2`` at the
earliest. Even when L1D returns it at once, it reaches the partition's input
register in cycle ``c + 4``, while the registered command sets the entry at
the end of cycle ``c + 1``. An assertion at the partition's input fails when a
line arrives with the load command of its entry still on the pins. A row with
a faulted line is reported on ``done_*`` in the cycle its write would have
left the partition.

A store row command is followed by four TRF read slices (0 to 3) of that row,
in order, and rows of one partition are served in command order. For each
store row the partition emits four slices of line A and, when the row needs
two lines, four of line B, in slice order, one per cycle. The top sends a
store row command only when the store merge has room for both lines of the
row.

Each ``wr_*`` output is the OR of the ``wr_in_*`` input of the same name and
the partition's own write register, with no register between the pins. The
partition holds its own write at 0 between writes by loading the register with
zeros in the cycle after a write. Three assertions guard the OR outside the
partition's reset: the own write is 0 while its valid is low, every ``wr_in_*``
input is 0 while ``wr_in_valid`` is low, and ``wr_in_valid`` and the own valid
are never high in the same cycle.

The ``ret_*`` and ``wr_in_*`` pins lie on the west edge and the ``wr_*`` pins
on the east edge, on the reserved M6 tracks. Each ``wr_in_*`` pin takes the
track of the ``wr_*`` pin of the same bit. The other signal pins lie on the
partition's outer edge on M5, facing the strip, and ``clk_core`` on the edge
that faces the central channel.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

==================== ============ ============
ports                input delay  output delay
==================== ============ ============
``wr_in_*``          100 ps
``wr_*``                          629 ps
other ports          300 ps       300 ps
every port, shift    4.0 ns       4.0 ns
==================== ============ ============

Every other partition port faces a register of the top across up to about
270 um of wire. The top register's clock to output takes about 65 ps, and
270 um of repeated wire at about 70 ps per 100 um takes 189 ps, 254 ps in
all. The 5% derate raises this to 267 ps, and 30 ps are added for the skew
that sign-off allows among port registers, which gives 297 ps and a budget of
300 ps. Inside the partition a 300 ps input leaves 579 ps to the first
register after the setup uncertainty, and a 300 ps output leaves 579 ps from
the clock to the pin. Drivers and loads are those of the top's ports.

The row-write chain of a lane crosses its four partitions in one cycle, from
the own write register of the first partition to the chain register in the east
strip. One constraint file serves the partition in every column, so each
partition's share of the chain is set by its port delays alone. After the 30 ps
setup uncertainty the cycle holds 879 ps. The output delay of 629 ps leaves 250
ps from the clock to a ``wr_*`` pin, and with the input delay of 100 ps it
leaves 150 ps from a ``wr_in_*`` pin to the ``wr_*`` pin of the same bit. No
register takes ``wr_in_*``, so the input delay bounds that path alone.

The whole chain at SS, with the 5% derates, counted from the mean clock
arrival:

======================== ============================================== ========
step                     derivation                                     time
======================== ============================================== ========
own register to east pin first partition, partition budget              250.0 ps
three channel hops       12 um of M6 each, 142 ohm and 2.11 fF at the   0.8 ps
                         kit's 11.86 ohm/um and 0.176 fF/um, into a
                         0.66 fF pin, 0.25 ps each before the derate
three pass-throughs      partition budget                               450.0 ps
east strip wire          up to 30 um of M6 (356 ohm, 5.28 fF) into a    7.5 ps
                         0.51 fF flop input, 1.2 ps, and 6.3 ps at the
                         output buffer (``BUFx2``, 3.4 ps/fF) for the
                         1.8 fF above the partition's 4 fF load
clock skew               partitions against the chain register, as      30.0 ps
                         sign-off allows among port registers
chain register setup     ``SDFHx1`` at 20 ps data slew                  40.0 ps
total                                                                   778.3 ps
======================== ============================================== ========

The chain arrives 101 ps ahead of the 879 ps, and this margin stays with the
top. A hop loads the partition's output with 2.77 fF, less than the 4 fF that
its budget is timed with, so it adds no driver delay. The pin capacitance is
estimated from the ``ret_data`` inputs of the partition's slow timing view
(run 21), which has no ``wr_in_*`` pins. The first split gave 200 ps to the
own register and 50 ps to the input, and the first layout with the chain
missed the 200 ps by 33 ps at global route (run 24), so 50 ps of the margin
moved to the own register. The partition times ``wr_in_*``
with the top's ``BUFx4`` driver, while the real driver is the output buffer
of the partition to the west, so the flat timing of the top checks the chain
as a whole.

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
the row sequencer needs. No ``fakeram7_64x256`` instance appears at either
level. The macro list is built from the installed platform without it, and a
check of both levels' netlists and layouts fails on any instance.

The project writes its own simulation model of the macro, with the LEF's pin
names and one read and one write port. The kit's model is single-port, has
other pin names and ORs each write into the old word, and is not used. The
model returns the old line when a read and a write meet on one address in one
cycle. The pipeline does not need that case, because the array is written only
while the partner line is still awaited and read only when the row is
complete, so a write and a read do not fall in one cycle.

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
macro pins and one multiplexer into the read register (estimate). Each bank
is clocked through a buffer of its own, fed from the net above the nearest
leaf buffer of the register tree, and hold at the macro inputs is met with
buffers (4,978 hold buffers after the partition's clock tree in run 15).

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

``clk_core`` enters at the north edge near the middle. The top's registers
hang on one tree, and the partitions' clock pins, on the edge of each
partition that faces the central channel, are fed from a branch of their own
down the middle column channel. The partitions' own trees add about 330 ps
at SS behind the pin (the partition's sign-off clock report), and both levels'
port budgets count from the mean arrival at their own registers, so the branch
is aligned twice: after the top's tree is built, and again on the global
routes, where the top's tree is slower than the placement estimates. Each time
buffers are added at the root of the branch until the pins arrive within one
buffer's delay of the registers' mean less 330 ps. The first alignment took the
hold cells at global route from 19,034 to 9,768 (run 24).

The top has no horizontal layer over a partition but the free M6 tracks, so the
tree, balanced on placement estimates, can send a branch round a partition on
the global routes. The flow evens out the tree on the global routes before any
repair, and soft placement blockages keep registers out of the column and
central channels, which would otherwise be joined across the partitions.

Internal resets are active low and synchronous, because no ASAP7 scan flop has
an asynchronous reset. ``tlsu_reset_ctrl`` samples ``rst_core_n``, stretches
the core reset and registers one copy for each region (control units, west
strip, east strip, APB side) and one for each partition, all from the same
input, so that synthesis keeps them apart. Each partition registers its copy
again, because ``rst_core_n`` cannot reach the far partition in one cycle.
``port_open``, a register beside the pin, falls at the edge that samples the
pin low and rises 4 cycles after the copies release. Each port valid and ready
that the TLSU interface lists under Core reset is its register ANDed with
``port_open``, so it is low from that edge until the ports open, and the logic
behind the port reads the same ANDed value; the long wire to the far ports
runs from ``port_open`` under the output budget. The input valids behind the
ports (the return router's valid, the acknowledgement, return and fault flags
of the tile control, the order check's snoop valid and the TRF read's arrival
flags) are cleared from the pin itself at the edge that samples it low, a cycle
ahead of the region copies, and held low with ``port_open`` until the ports
open. The pin sits in the middle of the west edge, nearest those registers.
No port accepts a transfer while the
logic behind it is in reset. The ready outputs stay low, the engine raises no
valid, and returns, acknowledgements, snoop entries and TRF read data that
arrive in a core reset are ignored.

Core reset
~~~~~~~~~~

A core reset ends every tile in flight without a completion. It clears the
descriptor queue, the tile slots and their snoop sets, the reorder entries and
free lists, the fault record, ``STATUS``, the counters and the core-side copy
of ``CTRL``. The ``pclk`` registers keep their values. A counter restarts at
every cycle in which the sampled ``rst_core_n`` is low, and the reset copies
release 48 cycles after ``rst_core_n`` is sampled high, however short the
pulse. The partitions' copies release one cycle later, and the ports open 4
cycles after the copies (TLSU interface, Core reset).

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
block. The stretch outlasts those three periods, so the read request is low
again before the core side leaves its reset.

L1D resets with the same ``rst_core_n`` and drops every outstanding request
and store of the engine. The engine cannot tell a stale return that names a
reused entry from a real one, so it relies on this. A return whose tag names
no waiting line is dropped by the partition, which raises ``ret_stray``, and
sets ``STATUS.STRAY``.

``CTRL`` reaches the core side as a value and a toggle. The ``pclk`` side
flips the toggle each time it sends ``CTRL``, and the core side, on seeing the
synchronized toggle change, copies ``ENABLE`` from the ``pclk`` register, which
has held still since the flip. The ``pclk`` side sends ``CTRL`` after every
write and whenever it has seen a core reset end. The APB unit test (commit
9b1ef0e) finds the copy set again at most 3 ``pclk`` periods after the
internal reset ends, within the 8 that the TLSU interface allows.
``core_desc_ready`` rises once the ports are open and the copy is set. The
core side's synchronizer restarts at 0 in the reset and copies ``ENABLE`` from
the ``pclk`` register, which holds still then, so in about half the resets the
copy is set before the ``pclk`` side has seen the reset end.

APB reset
~~~~~~~~~

An APB reset clears ``CTRL``, ``SCRATCH`` and the ``pclk`` half of the read
handshake, and no APB transfer is taken while it lasts. The engine goes on.
Accepted tiles complete and the core-side registers keep their values. The
core side sees the read request fall and lowers its answer within 3 cycles,
well inside the reset, which lasts at least one ``pclk`` period (11
``clk_core`` cycles). The APB reset therefore needs no stretch.

The APB reset is registered once on the ``pclk`` side and carried into
``clk_core`` through ``tlsu_sync``. While the core side sees it, a toggle
change is ignored, and the core-side copy of ``CTRL`` holds. The ``pclk`` side
clears its toggle only in the second cycle of the reset, after the core side
has seen the registered reset, and sends ``CTRL`` again one cycle after the
reset ends. The copy then takes the reset value of ``ENABLE`` (0), and the
engine stops accepting descriptors.

Crossings
~~~~~~~~~

============================ ============ ===================================
signal                       direction    method
============================ ============ ===================================
``CTRL`` toggle              to core      two-flop synchronizer reset by the
                                          core reset. ``ENABLE`` is read from
                                          the ``pclk`` register on a toggle
                                          change, and not while the APB reset
                                          is seen.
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

No other signal crosses between the clocks. The constraints bound each
crossing at one ``clk_core`` period, so that a toggle or request and the data
it qualifies stay within one core cycle of each other. The read request and
answer form a four-phase handshake. A core-side read takes about five
``pclk`` cycles with its setup phase, and about six when it follows another
core-side read whose handshake is still returning to idle, within the 8 that
the TLSU interface allows.

Clock gates and synchronizers sit behind wrappers. ``tlsu_clock_gate`` wraps
the kit's ``ICGx1``. Its test enable is tied to ``scan_en`` so that every gated
register shifts, and its enable is forced on during reset. A register behind a
closed gate would otherwise keep its power-up value through a synchronous
reset. The wide data registers of the load and store paths are gated by the
valid of their stage. A stage of more than about 64 such registers (a store
merge buffer entry and output register, a write chain write register, a
return router line register) takes copies of one gate, one for each slice of
about 64 registers, so that each gate drives one leaf of the clock tree. One
gate for about 600 registers sat some 230 ps ahead of them in the tree, and
three quarters of the top's registers were behind such gates, so the whole
tree was built deeper around them (run 34). ``tlsu_sync`` is a two-flop synchronizer whose first
stage has no reset, and it carries every crossing in the table.

Scan
----

Each partition has four scan chains (``scan_in[3:0]``, ``scan_out[3:0]`` and
``scan_en``), stitched by place after the first global placement. The scan
flops (``SDFHx``) have an inverting output, so a chain of odd length inverts
what it shifts. The top brings the 32 partition chains to its ports as chains
0 to 31 (partition ``p`` holds chains ``4p`` to ``4p+3``). The inputs of chains
0 to 15, which cross the die from the south edge to the north partitions, each
pass one ``clk_core`` flop beside their pins, so that the wire has a cycle of
its own, and these chains are one flop longer than the partition's. The top's
own ``clk_core`` registers form chains 32 to 39 and its ``pclk`` registers
(the APB register file and the ``pclk`` halves of the synchronizers) chain 40,
41 chains in all, and no chain mixes the two clocks. A register behind a clock
gate belongs to the gate's clock, and the gate is held open by ``scan_en``, so
no chain needs a lockup latch. The scan ports are declared in the RTL, so that
LEF and RTL agree.

The top ANDs each partition chain's output with ``scan_en``, so that
``scan_out[31:0]`` is 0 in functional mode, since a partition drives its scan
outputs from the last flop of each chain. The RTL ties ``scan_out[40:32]`` to
0, and the layout gates them in the same way when it stitches chains 32 to 40.
After the floorplan every top register becomes a scan flop, except the sixteen
south-edge flops, which take ``scan_in`` at D and stay plain flops. After the
first global placement the flops of each clock are cut by x into two strips per
chain, and a chain runs up one strip and down the next, so that both of its
ends lie at the south edge. Each of these chains then takes its scan ports on
the free M5 track of the south edge nearest its first and last flop, and the
partition chains' ports stand under their partition's scan pins. No chain ends
on the first stage of a synchronizer, which would then be read outside it.

After the clock tree each top chain keeps its flops and its two ends, and the
flops between are ordered leaf by leaf, nearest first, so that a shift link
mostly joins two flops of one leaf buffer, where the 5% derate applies to a
short unshared path. Stitched by place alone, most shift links needed a hold
cell: the order by leaves took the hold cells after the tree from 18,768 to
9,280, and those at the scan inputs from about 16,000 to 793 (run 24).

The placement of the partition on the RTL of commit f3702e9, at 32 reorder
entries, has 4,630 scan flops, and its stitch log gives chains of 1,157,
1,158, 1,157 and 1,158 flops. The top's placement on the RTL of commit
0d963f2 has 22,319 scan flops of its own, in chains 32 to 39 of 2,779 to 2,780
flops and chain 40 of 80. These are the longest chains, so one load of all
chains takes about 2,780 shifts, 27.8 us at 10 ns.

Floorplan
---------

The top is a rectangle with the partitions in two rows of four. From north to
south it holds the north strip, partition row 0 (``u_part0`` to ``u_part3``,
placed R0), the central channel, partition row 1 (``u_part4`` to ``u_part7``,
placed MX) and the south strip. The west and east strips run the full height.

=================== ==========================================================
region              content
=================== ==========================================================
north strip         core and store-buffer pins over the north-west corner,
                    the clock pin near the middle, lane 0's store and
                    TRF-read slice buses
south strip         APB, ``pclk`` and scan pins (the partitions' under their
                    own scan pins, the top's at its chain ends), lane 1's
                    slice buses
west strip          L1D pins, return router, store merge
east strip          TRF pins, the row-write chain registers and byte masks,
                    TRF read
column channels     the row-write chain hops and routing; soft placement
                    blockages keep logic out, repair and clock cells may
                    stand there
central channel     the partitions' clock branch and routing, under a soft
                    placement blockage
=================== ==========================================================

Placement is free to put the control units where their paths lead. Holding
them, or the return router and store merge, in their strips made the paths
across the die longer (run 10) or raised the overflow of the route trial many
times over (run 13).

Data flows from west to east through each partition row. Each lane's return
bus (521 wires, the ``ret_*`` inputs) runs on reserved M6 tracks over its
partition row and lands on each partition's west edge on those tracks. Each
bit is driven from the west strip and repeated by a ``BUFx12f`` in each column
channel on the bit's track, so that every segment is one straight M6 wire over
one partition. One wire over the whole row left the far pins at up to 452 ps of
slew at SS (run 24), and one repeater west of the third partition left 569 ps
at its own input on the extracted wires (run 25). The row-write chain
(530 wires) enters each partition's west edge on ``wr_in_*`` and leaves its
east edge on ``wr_*``, on the same reserved tracks, which the return bus does
not use. Between two partitions each chain wire is one straight M6 hop across
the 12 um column channel, and the channels hold no logic of the chain. When
the chain was merged in the channels instead, its wires crossed each partition
on the reserved tracks and met the partition's own ``wr_*`` pins at its east
edge, which left about 1,100 router violations at the east edge of the
second partition alone (run 22). The command, done, store and TRF-read pins
(about 340) face the strip.

The macros sit in the middle of each partition in two columns of four, back to
back, with their pins facing outward (R0 and MY) and a 5 um escape channel on
each pin face. Escapes may also use M5 and M6 over the macro bodies.

The partition's outline follows from the top's buses and the starting
utilization:

===================== ================================================= ===========
item                  derivation                                        result
===================== ================================================= ===========
reserved M6 tracks    every other M6 track, 2 x 0.064 um, the first     0.128 um
                      and last among them
bus wires             521 ``ret_*`` inputs and 530 ``wr_*`` outputs,    1,051
                      the chain's ``wr_in_*`` on the tracks of
                      ``wr_*``
reserved tracks       threes of a return track, a free track and a      1,718
                      chain track for the 530 bits of the wider bus,
                      and 8% spare
partition height      whole rows of 0.27 um with an odd number of M6    220.320 um
                      tracks, 0.032 um past a multiple of the M6        (816 rows,
                      pitch, so that the MX copies keep the M6 grid     3,443 tracks,
                      and the reserved set                              1,722
                                                                        reserved)
partition width       cells 2,687.7 um2 (flops at the area of their     45.792 um
                      scan twins), macros 2,247.2 um2 and taps
                      95.2 um2 at 50% utilization over the height, on
                      a 0.432 um grid (run 24)
partition area        45.792 x 220.320 um                               10,089 um2
macro block           2 x 8.36 + 2 x 5 um wide, 4 x 33.6 um tall        26.7 x
                                                                        134.4 um
===================== ================================================= ===========

The ``wr_in_*`` inputs share the chain tracks of the ``wr_*`` outputs on the
opposite edge. A chain track holds pins at both edges, so the abstract closes
it between them, and the top's only way east or west over a partition is a
free reserved track. With every third track reserved and 8% spare, the top's
clock branches and signals that crossed a partition's rows ran round through
the strips, and its tree spread by 350 ps on the global routes (run 24). With
every other track reserved, each partition offers the top about 660 free tracks
(the middle track of each three and the 44 spare threes), spread evenly over
its height. The partition's own routing keeps the other half of M6, of which
it used a third in global routing (run 24). Taller partitions with more spare
tracks were narrower than the macro block allows, and failed global routing
by 184,000 tracks (run 24).

The top's outline follows from the partition's:

===================== ================================================= ===========
item                  derivation                                        result
===================== ================================================= ===========
column pitch          45.792 um and a 12 um channel, on the M5 pitch    57.792 um
west and east strips  L1D and TRF pins and their registers              30 um
north, south strips   the store, command and TRF-read traffic across    60 um
                      the partition columns
central channel       12 um, on the M6 pitch                            12.000 um
top width             30 + 3 x 57.792 + 45.792 + 30, on the site grid   279.180 um
top height            60 + 220.32 + 12 + 220.32 + 60, on the row grid   572.940 um
===================== ================================================= ===========

The south row is placed MX at y = 60.032 um, where the partition's M6 tracks
fall on the top's tracks after the flip, and the north row R0 at
y = 292.352 um. The columns start at x = 30.000, 87.792, 145.584 and
203.376 um.

======== ================================== ===================================
layer    partition                          top
======== ================================== ===================================
M1 to M4 cells, macro pins and rails        cells in the strips and channels,
                                            west and east pins
M5       routing, straps, outer-edge pins   routing, north and south pins
M6       routing and narrow straps off the  return buses and free tracks on
         reserved tracks, west and east     every other track over each
         pins on reserved tracks            partition, routing in the strips
                                            and channels, west and east pins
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

The drop analysis of the top draws a hardened block's current from the centre
of each of its supply pin shapes. With one pin shape for each of the
partition's full-width M6 straps, it drew the current from the straps'
midpoints, and run 23 read 7.06% at the partitions while the top's own cells
saw 1.36%. The partition's abstract now gives each strap a short pin over every
pair of its M5 cuts (about 1,400 a net), which is where the current leaves the
strap in the layout. A rerun of the analysis on run 23's layout with such pins
read 1.42% VDD and 1.32% VSS (an estimate, outside sign-off).

The top is fed from C4 bumps at 40 um pitch, VDD and VSS alternating, each
modelled by the M9 points under its pad. At 301.6 x 515.4 um the bump rule
places 8 x 13 bumps, 52 of them VDD, which puts about 10 mA on each VDD bump
(estimate). Partition power comes from narrow M6 straps that keep off the
reserved tracks, over M5 straps and dense vias down to the macros' M4 rails.
The top joins them from M7 and carries power on M8 and M9.

Each ``fakeregfile_128x64`` counts 3 mW at full rate, 24 mW per partition and
192 mW for the 64 macros. With the macros in the middle of each partition,
their power is spread over the block instead of along one channel. The top's
power and drop figures are estimates until the IR analysis runs on the placed
design with activity from the sustained workload run.

Sign-off adds the configured 3 mW to the power that the macro's Liberty gives
its clock and data pins, about 6 mW more in the workload. Each bank then
counts 9.05 mW and a partition 78.1 mW (run 16, estimate), while the top's
figure of 375 mW counts 3 mW a bank. Over the array the partition's M5 straps
stand 1.35 um apart, a quarter of the core pitch, and every M6 strap drops two
cuts onto each 0.12 um M5 strap that it crosses. With a single cut at the few
core straps over a bank, those cuts carried over 1 mA each and the drop was
2.35% (run 16). The routed partition drops 0.39% on VDD and 0.37% on VSS (run 16,
estimate).

Sizes
-----

The requirements estimate 24,000 cells for a partition and 18,000 for the top.
The top's function sets a larger size, because it holds the wide registers of
the return, row-write, TRF-read and store paths, the store merge's line
buffers and the 16 tile slots. Its netlist at the RTL freeze has
55,450 cells besides the eight partitions, so the top is planned at 110,000
cells, about twice that netlist. Sign-off holds each level's synthesized
netlist to 1.5 times its planned size, with buffers and tie cells left out.

================= ========= ========= ==========================================
level             estimate  planned   recorded
================= ========= ========= ==========================================
``tlsu_part``     24,000    48,000    13,951 synthesized, 25,753 placed and
                                      routed (run 21)
``tlsu``          18,000    110,000   55,450 synthesized (RTL 33500ab), 113,955
                                      placed and routed (run 22)
unique            42,000    158,000   69,401 synthesized, 139,708 placed
placed in all     210,000   494,000   319,979
================= ========= ========= ==========================================

Placed counts leave out the partitions, taps, endcaps, fillers and decaps. The
placed top is 3.6% over its planned size. The size check reads only the
synthesized netlist, so this is not checked.

The store path at two lines a cycle (review row 22) doubles the top's netlist.
At commit 5c60052 synthesis gives 106,928 cells, 44,251 of them registers,
against 55,458 and 23,395 at the RTL freeze. Most of the growth is the store
merge's line buffer of 17 lines a lane with its byte enables, and the per-slot
and per-row store state of the tile control. The netlist stays under the
165,000 cells that sign-off allows at the planned 110,000, and the tables below
the next one are those of the first RTL freeze.

The routed top of run 25, attempt 4 (commit 6a33af4, ``make top-cells``) holds
164,340 standard cells besides the partitions, taps, endcaps and fillers:

=================================== ========= ==========================================
kind                                cells     cause
=================================== ========= ==========================================
synthesized logic                   105,178   the RTL at 840b5e2
tie cells                           1,060     the first partitions' chain inputs
port buffers                        5,452     placement's 4,349, the scan step's
                                              1,103
return bus repeaters                3,081     one a bit in each column channel
scan ports and ``scan_en`` tree     517
clock tree                          3,881
repair buffers, placement           11,848    timing, slew and long wires
repair, after the tree and on       5,455     timing, slew
global routes
repair on extracted wires           167       slew
hold cells after the tree           10,052    input ports 5,966, scan links 2,839
hold cells on global routes         15,969    register to register 8,877, scan links
                                              3,488, partition outputs 1,711, output
                                              ports 1,540
hold cells on extracted wires       1,680
=================================== ========= ==========================================

The hold cells on global routes follow the tree's spread there: the tree is
balanced on placement estimates, and branches that the global routes lead round
a partition arrive up to 200 ps late (run 24). Ordering the scan chains by clock
leaf took the scan links from about 16,000 hold cells to 6,207. The input ports'
hold cells follow from their minimum delay of 0 against registers behind clock
gates, which capture after the mean arrival that the budgets count from.

The layout of run 33 (commit 876eb78) holds 163,380 standard cells. Its routed
repair on the release run's router database takes back 1,788 hold cells on
paths near a setup miss, delays the clocks of 308 capturing registers and gates
with 568 buffers, ends with 887 cells more than the router left, and puts 24
clock gates on the low-threshold cell and the 557 cells of the last failing
paths on the super-low-threshold cell of the same footprint (0.3% of the
cells).

Top cells by unit
~~~~~~~~~~~~~~~~~

The table gives the RTL of 33500ab synthesized with every module kept as
written (``make top-units``). Kept apart, the units add up to 56,283 cells,
833 more than the flat netlist, which synthesis optimizes across the unit
borders. The store merge holds over a third of the cells and half of the
flops, 8,192 of them in the fill and head registers of the eight partitions.

============================================== ====== ====== ===========
unit                                           cells  flops  clock gates
============================================== ====== ====== ===========
store merge (``u_store``)                      19,997 12,188 44
tile control (``u_tile``)                      8,018  2,732  16
address lanes (two ``u_lane`` in ``u_gen``)    7,800  1,919  0
row-write chain (``u_wr``)                     5,914  2,234  2
order check (``u_order``)                      4,305  944    0
free lists (eight ``u_free`` in ``u_gen``)     2,521  392    0
TRF read (``u_trd``)                           2,394  1,128  8
return router (``u_ret``)                      2,130  1,048  2
descriptor queue (``u_queue``)                 1,984  504    0
address generator without lanes and free lists 645    190    0
APB registers (``u_apb``)                      456    121    0
top level, outside the units                   80     16     0
reset control (``u_reset``)                    39     10     0
total                                          56,283 23,426 72
============================================== ====== ====== ===========

The 16 flops outside the units are the input registers of scan chains 0 to 15.

Placed top cells
~~~~~~~~~~~~~~~~

The routed top of run 22 (layout b24) has 134,897 instances. Without the eight
partitions, 4,210 taps, 16,724 endcaps and 268,689 fillers and decaps, 113,955
standard cells remain. Each is counted at the step whose saved database first
holds its instance name (``make top-cells``).

============================================ ===================== ========
cells                                        added by              count
============================================ ===================== ========
synthesized logic                            synthesis             53,587
row-write chain pin buffers and OR2 cells    bus placement         7,420
port buffers                                 global placement      4,509
timing buffers                               global placement      4,902
scan chain ends (AND gates and buffers)      scan stitch           25
``scan_en`` tree                             scan stitch           164
slew, load and long-wire buffers             placement repair      1,145
timing buffers and rebuilt logic             placement repair      1,600
clock tree buffers                           clock tree            1,453
timing buffers and rebuilt logic             post-CTS repair       1,830
hold cells                                   post-CTS repair       18,768
slew, load and long-wire buffers             global-route repair   1,238
hold cells                                   global-route repair   17,314
tie cells                                                          0
total                                                              113,955
============================================ ===================== ========

After the floorplan 23,379 of the 23,395 synthesized flops are swapped for
scan flops, which changes no count. Of the 55,450 synthesized cells, 1,863 are
gone from the layout. The bus placement replaces 1,060 OR4 cells of the
row-write chain, and the repairs remove or rebuild 802 buffers, inverters and
gates. The floorplan replaces the synthesized tie cell with nine of its own,
which the scan stitch takes away when it drives the scan outputs. Sign-off
counts 55,391 cells of logic, without the synthesized buffers and tie cell, so
the layout adds 58,564 cells, of which 36,082 are hold cells.

Hold cells
~~~~~~~~~~

The hold cells of run 22 are counted below by the paths that they delay,
traced through buffers to the driver and through further hold cells to the
endpoints.

================================ ============ ============= ========
paths                            post-CTS     global route  total
================================ ============ ============= ========
scan shift only (QN to next SI)  9,716        6,319         16,035
register to register             3,309        4,783         8,092
from input ports                 4,868        1,129         5,997
scan and functional              814          1,572         2,386
to output ports                  29           2,096         2,125
from partition outputs           32           1,415         1,447
total                            18,768       17,314        36,082
================================ ============ ============= ========

At the fast corner the clock reaches the top's registers 310 to 370 ps after
the port, through seven or eight buffer levels, a clock gate and two or three
more levels. The constraints derate cells and wires by 5% early and late,
and the repair's path reports take no credit for the clock path that launch
and capture share. One register's clock pin
(``u_store.g_part[1].data_inverted[384]``) is therefore 52.7 ps later as
capture than as launch. With the 8 ps uncertainty and the repair's 10 ps
margin, a flop that drives the next flop directly misses hold by some 20 ps.
Every scan chain link is such a path, which gives the 16,035 cells on scan
shift paths and many of those between registers.

The ports have a minimum delay of 0 from the mean clock arrival, while
registers behind a clock gate capture later than the mean. The return
registers' clock arrives 63 ps after the reference pin's early arrival, so the
1,024 ``l1d_ret_data`` bits take 2,943 hold cells, and the worst of them
missed hold by 101.0 ps before the repair. ``sb_line`` takes 1,623 and
``trf_rd_data`` 1,272. On the outputs, ``trf_wr_data`` and ``trf_wr_mask``
take 1,661, because their registers launch early against the reference pin's
late arrival. The partitions' clock runs on a branch of its own ahead of the
top's registers (127 ps at the partition pin against about 370 ps at the store
merge's registers), so ``st_data`` and ``st_be`` into the store merge take
1,220. After the clock tree, hold was met with 10.0 ps to spare. On global
routes 6,320 endpoints missed hold again (worst -71.1 ps, a ``skid_data`` scan
input), and the global-route repair added 17,314 cells. These figures come from
path reports at the fast corner on the clock-tree database and from the repair
logs of run 22.

Repair buffers
~~~~~~~~~~~~~~

All 339 long-wire buffers sit on the partitions' ``wr_data`` outputs, between
the partitions' east edges and the row-write chain cells. Of the 2,044 slew
and load buffers, 838 drive ``st_data`` and ``st_be`` from the partitions' outer
edges to the store merge in the strips, and 706 the TRF read data, from the
``trf_rd_data`` ports and the ``u_trd`` registers. The 7,388 timing buffers
are spread over the design. The largest groups are on logic outputs (1,697),
on the address generator's registers (1,398), on ``scan_en`` (986) and on
``st_data`` (921). Functional timing holds ``scan_en`` constant, and the
cause of its timing buffers was not traced.

The following changes could remove cells, none of them tried. A row-write
chain that the partitions carry from west to east would leave none of the
7,420 chain cells and 339 long-wire buffers at the top. Stitching each scan
chain along the built clock tree, so that neighbours share a branch, could
remove most of the 16,035 scan hold cells, and it is a flow change. A minimum
delay in the port budgets from the neighbouring units, or the port registers
on an early branch of the tree, could remove most of the 8,122 port hold
cells. The 1,447 cells on the partitions' outputs depend on how the branch
that starts the partitions' own trees early balances against the top's tree.
The 4,509 port buffers are the flow's default buffering of the ports.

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

Where each requirement is met
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target, hand-over item and known risk of the customer's requirements,
with the place where it is met or missed. The release run is attempt 5 of run
25, a ``make signoff`` from a clean checkout, and its figures are the sign-off
command's unless a project check is named.

======================================= ============================================ ==============================
requirement                             result                                       where, run
======================================= ============================================ ==============================
setup in both modes at SS, 30 ps        partition +32.4 ps; top -66.6 ps in          sign-off ``slack``, release
uncertainty                             ``func`` on 485 of 94,102 endpoints in the   run; runs 33 and 34
                                        release run, met by +0.1 ps in run 33,       (``--only``)
                                        -103.3 ps on 110 endpoints in run 34 (the
                                        mended RTL, open)
hold in both modes at SS and FF, 8 ps   met at both levels; partition +5.8 ps at FF  sign-off ``slack``, release
uncertainty                                                                          run
return latency at most 12 cycles,       9 cycles at both levels                      bench ``workload``, release
unchanged by the rebank                                                              run
store-order check in one cycle          one cycle by design (Order check), and the   bench ``order``, release run;
                                        order check's registers are not among the    run 27
                                        top's setup misses by the flow's timing
SLVT at most 32% at each level          partition 11.0%, top 0.0% (0.3% in run 33)   ``vt-share``, release run
input delays: L1D return 360 ps, core   constrained as given (Top port budgets);     sign-off ``slack``, release
descriptor and snoop 450 ps             the top's miss includes paths from           run; run 27
                                        ``core_desc_bytes`` by the flow's reading
output delays: L1D store data 400 ps,   constrained as given; the top's miss         sign-off ``slack``, release
TRF write 360 ps                        includes a few ``l1d_st_data`` bits by the   run; run 27
                                        flow's reading
partition starting utilization 50%      50%, outline 10,089 um2 (goal 10,200 um2)    ``make part-check`` in CI,
                                                                                     sign-off goals
plain channels at most 12 um            12.0 um                                      Floorplan, ``make top-check``
static IR drop 2.5% per rail            partition 0.38%, top 1.37% VDD and 1.35%     sign-off ``ir``, release run
                                        VSS, 1.75% in all against 2.5%
no instance of the withdrawn shape      none at either level                         sign-off ``macros``, withdrawn
                                                                                     check, macro map, release run
two lines a cycle; a 16-row tile in 16  16 and 8 cycles for loads and for stores     bench ``workload``, sign-off
cycles unaligned, 8 aligned                                                          goals, release run
reorder entries 64 planned, 32 to 128   32 entries, with 2.0 lines a cycle held      bench ``misses``, release run
accepted                                over long misses
at least 64 lines per partition, eight  eight ``fakeregfile_128x64`` per partition,  macro map, release run
128x64 1R1W macros                      128 lines
3 mW per 128x64 for IR                  3.0 mW per macro on top of its Liberty       sign-off ``power`` and ``ir``
                                        power (about 9 mW in all)
clk_core 1.1 GHz at SS; pclk 100 MHz    both constrained; the crossings pass         sign-off ``crossings``,
asynchronous                                                                         release run
scan shift at 100 MHz, full scan, clock shift mode timed at both levels; 4 partition sign-off ``slack``,
gating                                  chains and 41 top chains shift               ``scan-shift``, release run
top a rectangle, partitions in two rows 279.180 x 572.940 um, rows of four           Floorplan, macro map
of four
edges: L1D west, TRF east, core north,  as required                                  integration notes, Placement
APB and scan south                                                                   and pins, release run
layers: partitions M1 to M6, top M1 to  as required; the top's routing check found   sign-off ``routing``,
M7, power on M8 and M9                  2,919 M5 violations at the partitions' edges release run; run 28
                                        in the release run and none in run 28        (``--only``)
every third M6 track over a partition   every other track is reserved (open)         pending ``reserved-tracks``,
reserved for the top                                                                 run 24
risk: aligners and macro pin fields     the partition routes with no violation and   sign-off ``drc``,
congest the partition                   passes DRC                                   ``routing``, release run
risk: the SRAM read, its wire and bank  partition setup met (+32.4 ps)               sign-off ``slack``, release
select in one cycle                                                                  run
risk: two addresses fan out to 16       one cycle, registers not among the top's     bench ``order``, release run;
comparators                             setup misses by the flow's timing            run 27
hand-over: GDS, LEF and timing model at built at both levels, with netlist, SPEF     ``make handoff`` by hand on
both levels, macro map, limits          and SDC                                      the release run's build
done when both levels sign off          partition SIGNOFF PASS; top not signed off   release run; Open items in
                                        (SIGNOFF FAIL)                               the release note
======================================= ============================================ ==============================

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
``apb_*``, chain 40              4.0 ns       4.0 ns
other ports                      450 ps       400 ps
================================ ============ ============

Inside the block a 450 ps input leaves 429 ps to the first register after the
30 ps setup uncertainty, a 360 ps input 519 ps, a 400 ps output 479 ps and a
360 ps output 519 ps.

RTL freeze
----------

The RTL is frozen again at commit 840b5e2. The changes since the first freeze
at 33500ab are the row-write chain through the partitions (review row 21), the
store path at two lines a cycle with the range fence (row 22), the hold
between a partition's store rows and load lines (row 23) and the row table's
precedence over a waiting load line (row 24). From that commit on, an RTL
change needs a reason from a sign-off report, a review or a failing test, and
names it in its commit message and in the review table. The testbench, the
models and the documents are not frozen. Five defects that the testbench
showed at the top's ports with legal input were mended after the freeze, at
commits 653f8bd to 9038800 (review row 27), and both levels were laid out
again from that RTL (run 34).

The top's gate-level runs from random start states stopped on the partition's
assertion ``a_slice_row`` before the top's reset reached the partition (run
23). The testbench now turns every assertion off at time 0 with ``$assertoff``
and on with ``$asserton`` once the first core reset of eight cycles or more is
released, which both simulators honour and which leaves the design's logic and
RTL as they are.
