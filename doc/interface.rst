TLSU interface
==============

The TLSU moves tiles between L1D and the tile register file (TRF) of one
core's matrix extension. This page specifies what is seen at the ports and
registers of the top level ``tlsu``, fully enough to verify the block from its
ports alone. The partition ``tlsu_part`` faces only the top and is specified in
the design specification.

Every port is sampled and driven on the rising edge of its clock. A transfer
on a valid/ready pair takes place in a cycle in which both are high. Once
valid is raised, the payload and valid hold until the transfer. Ports without
a ready always accept.

Clocks and resets
-----------------

============== === ======================================================
port           dir description
============== === ======================================================
clk_core       in  core clock, 1.1 GHz (0.909 ns)
rst_core_n     in  core reset, active low, synchronous to ``clk_core``
pclk           in  APB clock, 100 MHz, asynchronous to ``clk_core``
apb_presetn    in  APB reset, active low, synchronous to ``pclk``
scan_en        in  scan shift enable, 0 in functional mode
scan_in[40:0]  in  scan chain inputs
scan_out[40:0] out scan chain outputs, 0 in functional mode
============== === ======================================================

Chains 0 to 31 run through the partitions (partition ``p`` holds chains
``4p`` to ``4p+3``), chains 32 to 39 hold the top's ``clk_core`` registers and
chain 40 its ``pclk`` registers. In shift mode both clocks run at 10 ns.

Core reset
~~~~~~~~~~

A core reset is seen inside the block for at least 48 ``clk_core`` cycles,
however short the pulse on ``rst_core_n``, so that the ``pclk`` domain always
samples it. The internal reset ends 48 cycles after ``rst_core_n`` is sampled
high, and the ports stay not ready for 4 further cycles while the reset
pipeline drains. ``core_desc_ready`` then rises, if ``CTRL.ENABLE`` is set,
once the ports are open and at most 8 ``pclk`` periods after the internal
reset ends. The ``pclk`` side sees the start and the end of a core reset up to
three ``pclk`` periods late; an APB access to a core-side register in that
window is either served or ends with PSLVERR.

A core reset ends every tile in flight without a completion. It clears the
descriptor queue, the tile slots, the counters and the core-side copy of
``CTRL``. From the cycle after ``rst_core_n`` is sampled low until the ports
open, 4 cycles after the internal reset ends, ``core_desc_ready``,
``core_replay_ready`` and ``l1d_st_valid``, ``l1d_req_valid``,
``trf_wr_valid``, ``trf_rd_valid``, ``core_done_valid`` and
``core_fault_valid`` are low. Returns, acknowledgements, snoop entries and TRF
read data that arrive in a core reset are ignored. L1D must reset with the
same ``rst_core_n``: it drops every outstanding request and store of this
engine, and sends no return or acknowledgement for them after the reset. A
return whose tag names no waiting line, and a store acknowledgement whose tag
names no outstanding store line, is dropped and sets ``STATUS.STRAY``.
When the core reset ends, the ``pclk`` side sends ``CTRL`` again.

APB reset
~~~~~~~~~

An APB reset clears the ``pclk`` registers (``CTRL`` and ``SCRATCH``). The core
side goes on with its copy of ``CTRL`` while the reset lasts, and receives the
reset value of ``CTRL`` when it ends, so the engine stops accepting descriptors
(``ENABLE`` = 0). Tiles already accepted complete. No APB transfer is taken
during the reset.

Core descriptor port (north)
----------------------------

====================== === ====================================================
port                   dir description
====================== === ====================================================
core_desc_valid        in  descriptor valid
core_desc_ready        out high when the queue has space, ``CTRL.ENABLE`` is 1
                           and no core reset is active
core_desc_op[1:0]      in  0 load, 1 store, 2 transposed load, 3 reserved
core_desc_base[47:0]   in  byte address of row 0
core_desc_stride[31:0] in  signed byte distance between rows
core_desc_rows[4:0]    in  rows, 1 to 16
core_desc_bytes[6:0]   in  bytes per row, 1 to 64
core_desc_esize[1:0]   in  element size: 0 8-bit, 1 16-bit, 2 32-bit, 3 reserved
core_desc_treg[2:0]    in  tile register
core_desc_tag[5:0]     in  returned with the completion or fault
core_done_valid        out one-cycle completion, no ready
core_done_tag[5:0]     out tag of the completed descriptor
core_done_status[1:0]  out 0 done, 1 descriptor error, 2 cancelled after a fault
core_fault_valid       out one-cycle fault report, no ready
core_fault_tag[5:0]    out tag of the faulted tile
core_fault_row[3:0]    out lowest faulting row
core_fault_store       out 1 for a store tile
core_replay_valid      in  answer to the reported fault
core_replay_ready      out high while a fault is reported and not answered
core_replay_cancel     in  0 replay from the faulting row, 1 drop the tile
====================== === ====================================================

Row ``r`` (0 to rows-1) starts at byte address ``base + r * stride`` (48-bit
arithmetic, wrapping). A row at address ``a`` with ``n`` bytes needs line
``a >> 6`` and, when ``a[5:0] + n > 64``, also the next line.

A descriptor is an error, and completes with status 1 without any access,
when ``op`` is 3, ``esize`` is 3, ``rows`` is 0 or above 16, ``bytes`` is 0 or
above 64, or ``op`` is 2 and ``bytes`` is above 16 elements
(16 x 2\ :sup:`esize` bytes).

A load writes TRF row ``r`` of tile register ``treg``. A transposed load writes
memory row ``r`` as TRF column ``r``. A store reads TRF row ``r`` and writes its
first ``n`` bytes to memory at the row's address.

Completions may come in any order; the tag tells them apart. Two completions
are never given in one cycle. A load tile completes after its last
``trf_wr`` write, and a store tile after its last acknowledgement. The core must not reuse a tag before its
completion.

Throughput
~~~~~~~~~~

A load tile of 16 rows is issued in 8 cycles when every row needs one line
(aligned), and in 16 cycles otherwise, because each lane issues one line
request per cycle. Back-to-back load tiles of four rows or more follow each
other without a gap when L1D is always ready. A tile starts at most every
second cycle, so aligned tiles of one to three rows leave idle request
cycles between them.

Store tiles move at the same rate, one store line per cycle and lane, so a
16-row store tile puts its lines on ``l1d_st`` in 8 cycles when aligned and
in 16 otherwise. Back-to-back store tiles of disjoint ranges follow each other
without a gap while ``l1d_st_ready`` is high.

Return latency
~~~~~~~~~~~~~~

For every row and column write, ``trf_wr_valid`` rises 9 cycles after the cycle
in which the last line that the write needs was accepted on ``l1d_ret``. The
requirement bounds this at 12 cycles; the pipeline holds no shared resource,
so the figure does not depend on traffic.

Store-buffer snoop (north)
--------------------------

=================== === ==================================================
port                dir description
=================== === ==================================================
sb_valid[15:0]      in  entry valid; low for at least one cycle between two
                        stores in one entry
sb_line[671:0]      in  entry ``i`` holds line address ``sb_line[42i +: 42]``
=================== === ==================================================

Each descriptor takes, in the cycle it is accepted, the set of valid entries.
An entry leaves that set in the first cycle its valid is low. No line request
or store line of the tile is issued while its line address equals the address
of an entry in the set. Entries that become valid later never hold the tile.
When a replay command is accepted, the set is taken again from the valid
entries, for the replayed tile, for every younger tile that has not started
and for every queued descriptor. At that moment every store in the store
buffer must be in the faulted tile's snoop set or come from the fault handler;
otherwise the core cancels.

The core keeps two rules that the check relies on. A store younger than a
descriptor is not written to L1D before that descriptor completes, and stores
to one line drain from the store buffer in program order. A store is younger
than a descriptor when it is not in the descriptor's snoop set, which a replay
takes again.

L1D request and return (west)
-----------------------------

=========================== === ===========================================
port                        dir description
=========================== === ===========================================
l1d_req_valid[1:0]          out line request valid, per lane
l1d_req_ready[1:0]          in  request accepted
l1d_req_line[83:0]          out lane ``L`` line address ``[42L +: 42]``
l1d_req_tag[17:0]           out lane ``L`` tag ``[9L +: 9]``
l1d_ret_valid[1:0]          in  returned line, per lane, no ready
l1d_ret_tag[17:0]           in  tag of the request
l1d_ret_fault[1:0]          in  the request faulted; data is ignored
l1d_ret_data[1023:0]        in  lane ``L`` line ``[512L +: 512]``, byte ``j`` in
                                bits ``[8j +: 8]``
=========================== === ===========================================

Lane ``L`` carries tile rows with ``r[0] = L``. L1D returns each line on the
lane that requested it, exactly once, after any number of cycles and in any
order. The tag is opaque to L1D. Two lanes may request the same line in one
cycle; both are served, in any order.

L1D store (west)
----------------

=========================== === ===========================================
port                        dir description
=========================== === ===========================================
l1d_st_valid[1:0]           out store line valid, per lane
l1d_st_ready[1:0]           in  store accepted
l1d_st_line[83:0]           out line address
l1d_st_tag[17:0]            out returned with the acknowledgement
l1d_st_be[127:0]            out lane ``L`` byte enables ``[64L +: 64]``
l1d_st_data[1023:0]         out line data, bytes as for returns
l1d_st_ack_valid[1:0]       in  acknowledgement, per lane, no ready
l1d_st_ack_tag[17:0]        in  tag of the acknowledged store
l1d_st_ack_fault[1:0]       in  the store faulted and wrote nothing
=========================== === ===========================================

A store line is acknowledged once, on its lane, after it is globally written
or has faulted. Acknowledgements may come in any order. Byte enables are never
all zero.

TRF write (east)
----------------

=========================== === ===========================================
port                        dir description
=========================== === ===========================================
trf_wr_valid[1:0]           out write valid, per lane, no ready
trf_wr_treg[5:0]            out tile register ``[3L +: 3]``
trf_wr_col[1:0]             out 0 row write, 1 column write
trf_wr_index[7:0]           out row or column number ``[4L +: 4]``
trf_wr_esize[3:0]           out element size of the descriptor
trf_wr_mask[127:0]          out byte mask ``[64L +: 64]``
trf_wr_data[1023:0]         out data ``[512L +: 512]``
=========================== === ===========================================

A row write puts data byte ``j`` into byte ``j`` of the row where mask bit
``j`` is set (``j`` below the row's byte count). A column write carries element
``i`` (``i`` = 0 to 15) in bytes ``4i`` to ``4i + 2^esize - 1``, and writes it
into row ``i`` of the column. Its mask covers the bytes of the row: byte ``b``
of element ``i`` is written when ``i x 2^esize + b`` is below the row's byte
count.
Lane ``L`` carries the writes of rows with ``r[0] = L``, so the two lanes never
write the same row or column of one tile in one cycle.

TRF read (east)
---------------

=========================== === ===========================================
port                        dir description
=========================== === ===========================================
trf_rd_valid[7:0]           out slice read, one lane per partition, no ready
trf_rd_treg[23:0]           out tile register ``[3p +: 3]``
trf_rd_row[31:0]            out row ``[4p +: 4]``
trf_rd_slice[15:0]          out 16-byte slice ``[2p +: 2]`` of the row
trf_rd_data[1023:0]         in  slice data ``[128p +: 128]``
=========================== === ===========================================

The data of a read sampled at edge ``E`` is sampled by the block at edge
``E + 2``. Lane ``p`` serves the store rows of partition ``p``. Outside a core
reset, a lane's ``trf_rd_treg`` and ``trf_rd_row`` change only in a cycle that
reads slice 0 of a row, and hold their values through the other slices and
while the lane is idle.

Ordering
--------

=========================================== =============================================
case                                        outcome
=========================================== =============================================
two lanes request one line                  both served, order free
load tile after an older store tile whose   no line of the load is requested until every
range overlaps its own                      line of that store tile is acknowledged
                                            without a fault
store tile after an older tile whose range  no TRF read or line of the store is issued
overlaps its own                            until that tile has completed (all load lines
                                            returned and written, all store lines
                                            acknowledged)
load tile after an older store tile of its  no line of the load is requested until the
tile register                               store has completed
store tile after an older load tile of its  no TRF read of the store is issued until the
tile register                               load has completed
tiles of disjoint ranges and other tile     no order; rows of both may be in flight
registers
load tile after an older load tile          no order; rows of both may be in flight
two store tiles of one tile register        no order; their TRF reads may come in either
                                            order
overlapping rows in one store tile          rows are issued one at a time in row order,
(``abs(stride) < bytes``)                   each after every line of the previous row is
                                            acknowledged, so the later row's bytes win;
                                            younger tiles of disjoint ranges may pass it
two store tiles of overlapping rows         the younger starts once the older has
                                            completed
snoop match                                 the line waits until the matching entry leaves
                                            the descriptor's set
younger store enters the store buffer       ignored by older descriptors
fault on a line                             the row is not written; other rows finish; the
                                            fault is reported after every issued row of the
                                            tile has finished
fault during a replay                       reported again, with the new lowest row
APB access during a core reset              core-side registers: PSLVERR at once, no effect
APB access in the cycle after an APB reset  served normally
=========================================== =============================================

Where a store and a load of disjoint ranges use one partition, the store's
row to that partition waits until the load's requested lines for that
partition have returned, and the load's next line request to it waits until
the store's row has left the partition's store aligner. This orders nothing
at the ports, but a store can wait up to one L1D round trip behind a load of
another range.

A tile's range is the set of lines from the line of its lowest byte to the
line of its highest. For a stride of 0 or more these bytes are ``base`` and
``base + (rows-1) * stride + bytes - 1``, for a negative stride
``base + (rows-1) * stride`` and ``base + bytes - 1``, in 48-bit arithmetic,
and a range that runs past either end of the address space wraps. Two ranges
overlap when they share at least one line. Transposed loads order as loads.

A store tile whose line faulted stays incomplete until its replay is
acknowledged without a fault, so a younger load of the same lines waits for
the replayed data.

Faults and replay
-----------------

A fault on a load line (``l1d_ret_fault``) or a store acknowledgement
(``l1d_st_ack_fault``) marks its row faulted. The tile's other rows finish.
When every issued row of the tile has finished, the fault is reported on
``core_fault_*`` with the lowest faulting row, and ``core_replay_ready`` rises.
A faulted tile whose rows have all finished when the last older tile completes
is reported 3 cycles after that completion, so ``core_fault_valid`` is high in
the third cycle after the cycle of the older tile's ``core_done_valid``. This
holds while no earlier fault is unanswered and no replay is being issued. A
faulted tile that is the oldest live tile is reported at most 12 cycles after
the last return or acknowledgement of its rows, under the same conditions.
No tile starts from the cycle after the first faulting return or store
acknowledgement until the fault is answered and the replayed rows are issued;
a tile that had already been loaded for issue may still start up to two
cycles after a faulting return and three after a faulting acknowledgement. A
tile that has started goes on, also ahead of a later replay in its lanes. Its
first line request or TRF read can come several cycles after its start, and
later still while ``l1d_req_ready`` or ``l1d_st_ready`` holds earlier lines
back, or while the other kind of row is in flight in its partition.
On a replay (``cancel`` = 0) the tile is issued again from the faulting row to
its last row; rows after the faulting row may already be written and are
written again. On a cancel the tile completes with status 2. When several
tiles fault, they are reported one at a time, oldest first; a younger
faulted tile is reported once every older tile has completed.

APB (south)
-----------

APB3 slave: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out. Registers on the ``pclk`` side complete
with no wait state. A core-side register completes once the core side answers,
through a request and acknowledge handshake, within 8 ``pclk`` cycles
counted from its setup phase.

====== ========== ==== ====== ================================================
offset register   side access fields
====== ========== ==== ====== ================================================
0x000  CTRL       pclk RW     [0] ENABLE, reset 0, copied to the core side,
                              [31:1] read 0, writes ignored
0x004  STATUS     core RO     [0] BUSY, [1] FAULT, [2] STRAY
0x008  FAULT_INFO core RO     [5:0] tag, [11:8] row, [12] store, [31] valid
0x00C  TILES      core RO     descriptors completed with status 0, wrapping
0x010  LINES      core RO     lines returned plus store lines acknowledged,
                              faulted returns and acknowledgements included,
                              dropped returns and stray acknowledgements left out
0x014  CONFIG     pclk RO     [7:0] ROB_ENTRIES
0x018  SCRATCH    pclk RW     32 bits, reset 0
====== ========== ==== ====== ================================================

``BUSY`` is set while a descriptor is queued or in flight, ``FAULT`` while a
fault is reported and not answered, and ``STRAY`` once a return has been
dropped, until the next core reset. ``FAULT_INFO`` holds the last reported
fault. A write to a read-only register is ignored. An unmapped offset gives
PSLVERR. A write to ``CTRL`` during a core reset gives PSLVERR and leaves
``CTRL`` unchanged; a read of ``CTRL`` is served from the ``pclk`` side.
Outside a core reset and the three ``pclk`` periods after it, a written
``ENABLE`` reaches ``core_desc_ready`` at most one ``pclk`` period after the
write completes.
