TLSU design specification
=========================

The tile load/store and transpose unit (TLSU) moves tiles of up to 16 rows of
up to 64 bytes between L1D and the tile register file of one core. It is built
as the top ``tlsu`` over eight copies of one hardened partition ``tlsu_part``
(``u_part0`` to ``u_part7``). The ports and registers of the top, the ordering
rules and the reset behaviour seen from outside are given in the interface
specification (doc/interface.rst). This page gives the structure behind them.

Row mapping
-----------

Tile row ``r`` belongs to lane ``L = r[0]``, partition column ``c = r[2:1]``
and slot ``k = r[3]``. Partition ``p = 4L + c`` owns rows ``2c + L`` and
``2c + L + 8``. Lane 0 serves partitions 0 to 3 (north row), lane 1 partitions
4 to 7 (south row).

Tile slots and issue
--------------------

The top holds four tile slots (``tile[1:0]``). A descriptor leaves the
descriptor queue (four entries) into a free slot. The address generator issues
the rows of one slot at a time, two lanes in parallel, and starts the next
descriptor in the cycle after the last line request of the previous one, so
load tiles follow each other without a gap.

Start rules, which make the tile-store fence:

* a load or transposed load starts only when no slot holds a store tile;
* a store starts only when every slot is free;
* no descriptor starts while a tile is faulted and not yet answered, or
  answered with a replay that has not been issued again.

A slot is freed when every row of its tile has finished without a fault, or
when the core cancels it. Store tiles whose rows overlap
(``abs(stride) < bytes``) issue one row at a time, each after every line of
the previous row is acknowledged.

Tags
----

The load request tag is ``{c[1:0], entry[5:0], half}`` (9 bits), where
``entry`` is the reorder entry given to the row by the partition's free list
and ``half`` is 0 for the row's first line (A) and 1 for its second (B). The
line's place in the partition's array is ``{entry, half}``. The store tag is
``{tile[1:0], row[3:0], half, 2'b00}``.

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
cmd_tile         in   2     tile slot
cmd_row          in   4     tile row ``r``
cmd_treg         in   3     tile register
cmd_esize        in   2     element size
cmd_offset       in   6     ``a[5:0]``
cmd_bytes        in   7     bytes in the row, 1 to 64
done_valid       out  1     a load row has finished and its entry is free
done_entry       out  6     entry freed
done_tile        out  2     tile slot of the row
done_row         out  4     row number
done_fault       out  1     a line of the row faulted; no write was made
wr_valid         out  1     row or column write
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
last line, against the limit of 12.

Memories
--------

Each partition holds eight ``fakeregfile_128x64`` macros side by side behind
``tlsu_rob_ram``, one 512-bit line per address, 128 lines in all. Each reorder
entry owns two lines, so ``ROB_ENTRIES`` may be 32 to 64 with these macros.
``wmask_in`` is tied high. The macro model returns the old line when a read
and a write meet on one address in one cycle; the pipeline never reads a line
in the cycle that writes it.

Top units
---------

Internal resets are active low and synchronous. The core reset is stretched
to at least 48 cycles and registered (``tlsu_reset_ctrl``); each partition
registers its copy again.

================== ============================================================
module             function
================== ============================================================
tlsu_reset_ctrl    core reset stretch and pipeline, partition reset copies
tlsu_desc_queue    four-entry descriptor queue with the rule checks
tlsu_order_check   snoop sets and the one-cycle line compare for both lanes
tlsu_addr_gen      two lanes of row and line loops, free lists of reorder
                   entries, row commands, ``l1d_req`` output stage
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

Signals between the control units and the datapath units of the top:

================= ========= ================================================
signal            width     description
================= ========= ================================================
stq_push          2         per lane: a store row command was sent
stq_part          4         per lane: partition column ``c`` of that row
stq_line          84        per lane: address of the row's line A
stq_two           2         per lane: the row needs line B too
stq_tile          4         per lane: tile slot
stq_row           8         per lane: row number
st_room           8         per partition: the store merge has room for two
                            lines of that partition
trd_start         8         per partition: issue the four TRF slice reads of a
                            store row
trd_treg          24        per partition: tile register
trd_row           32        per partition: row
================= ========= ================================================
