Design review
=============

The plan of the TLSU was reviewed before design work began, against the
requirements and the plan alone. Concrete cases were worked through it step by
step: area and pin counts against the floorplan, timing budgets across the
partition boundary and the corners, the clock and power plans, and the
design's own hazards. The budgets were recomputed, and only faults that a
failing case shows were kept. A second review then took the ordering, fault
and reset rules of the corrected plan through further cases. The fixes stand
in the design specification and the TLSU interface.

A serious fault gives wrong data, a deadlock or a missed target. A moderate
one has a local fix. Testbench runs are named as in the testbench's run list
(``workload``, ``transpose``, ``misses``, ``order``, ``stores``, ``fault``,
``reset_core``, ``reset_apb``, ``errors``, ``random`` with seeds 1 and 2, and
``protocol``), and flow runs by the number of their run record. The protocol
models are those of the design specification, Protocol models.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Return latency counted from each line to the last write that carries
       its bytes. A 16-row transposed load of 8-bit elements could write
       nothing before row 15 arrived in cycle 7, so row 0 waited 15 to 16
       cycles. An unaligned row whose line B came two cycles after line A took
       13. With 16-byte partition outputs, rows 0 and 8 of back-to-back tiles
       queued on ``u_part0`` (13 cycles) and 4-row tiles fell to one line per
       cycle. The column gather needed ten writes on eight lanes in one cycle.
     - serious
     - Latency is counted from the last line that a write needs. Each
       partition emits one full 64-byte row or column write per cycle into the
       row-write chain of its lane, and the TRF takes one row or column write
       per lane per cycle. The pipeline is a fixed 9 cycles with no shared
       resource.
     - latency check on every TRF write in every testbench run, ``transpose``
       (short and back-to-back tiles, every byte count of every element size,
       both lines of a row back within a few cycles, returns out of order),
       ``workload`` (16 and 8 cycles a tile and a latency of 8 among the
       bench figures recorded with run 16)
   * - 2
     - A load tile overtook an older store tile of the engine. After a 16-row
       store to X, the load of X sent its request in cycle 8, while the store
       lines reached ``l1d_st`` in cycles 9 to 11, and the load read stale
       data.
     - serious
     - Tile-store fence. A load starts only when no slot holds a store tile,
       and a store slot is freed only when every line is acknowledged without
       a fault.
     - ``order`` (store, then load of the same lines with ``l1d_st_ready``
       held low), ``protocol`` (store tile and a load of its lines, both with
       two-line rows, on random ready)
   * - 3
     - Overlapping rows of one store tile had no order. With stride 32 and
       64-byte rows, rows ``r`` and ``r+1`` share 32 bytes on different lanes,
       and one cycle of low ready on lane 0 let row ``r`` overwrite row
       ``r+1``. Stride 0 fails the same way.
     - moderate
     - A tile with ``abs(stride) < bytes`` issues one row at a time in row
       order, each after every line of the previous row is acknowledged.
     - ``stores`` (strides 0, 32, -32, 16 and 1 with random ``l1d_st_ready``
       and acknowledgements out of order), ``fault`` (overlapping rows with a
       fault in the middle)
   * - 4
     - The store-order check waited on younger stores. A younger scalar store
       to line X entered the store buffer while a tile load of X waited for
       ``l1d_req_ready``. The load deadlocked if that store committed after
       it, or read wrong data if the store drained first.
     - serious
     - Only entries valid when the descriptor is accepted count, an entry
       leaves the set in the first cycle its valid is low, and an entry's
       valid is low for a cycle between two stores.
     - ``order`` (a younger entry on the lines of a waiting load, younger
       entries over every tile in the slots and the queue, an entry that
       drains and takes a new store), ``protocol`` (an entry that rises in the
       accepting cycle), protocol models
   * - 5
     - A reset of one clock domain alone left the APB side and the engine
       disagreeing. After ``rst_core_n`` alone the core copy of a control
       field was 0 while APB read 1. An APB write during a core reset either
       hung the bus or was posted into a domain in reset.
     - serious
     - Each reset is carried into the other domain. Core-side APB accesses
       during a core reset end at once with PSLVERR, and ``CTRL`` is sent
       again after either reset.
     - ``reset_core`` (reset in mid-traffic, APB accesses during a long core
       reset and in the first cycle after it, descriptors taken again within
       8 ``pclk`` periods), ``reset_apb`` (APB reset in mid-traffic, accepted
       tiles complete and ``ENABLE`` reads 0 on the core side)
   * - 6
     - Registers behind a clock gate kept their power-up values through a
       synchronous reset, because the gate's enable was low, and gave a
       spurious write in the first cycle after reset.
     - moderate
     - ``tlsu_clock_gate`` forces its enable on during reset.
     - four-state runs of the testbench under the simulator, gate-level
       testbench runs of sign-off from random and all-ones register states
       (open after run 16, which failed them at 0 ns on a top assertion that
       fired before the reset)
   * - 7
     - ``rst_core_n`` could not reach the far partition in one cycle. About
       520 um at about 70 ps per 100 um, with the fan-out, gave about 490 ps
       against the 429 ps left after the input budget.
     - moderate
     - The reset is registered at the top and again at each partition, and
       the ports stay not ready until the copies have released.
     - placement of the top in run 13 (setup met at SS on every path, reset
       copies included), ``reset_core`` (access in the first cycle after the
       reset)
   * - 8
     - The kit's Verilog model of ``fakeregfile_128x64`` is single-port, has
       other pin names and ORs each write into the old word, so a reused entry
       read X OR Y.
     - moderate
     - The project writes its own 1R1W model with the LEF's pins, and states
       and keeps its same-address rule.
     - macro check of the partition's sign-off (passed in run 16),
       ``workload`` and ``transpose`` (entries reused, a partition's stored
       first lines read back in consecutive cycles)
   * - 9
     - The floorplan did not add up. The macro figure left out the escape
       channels, the row of eight macros (98.9 um) was wider than the
       partition, and the top (460 um) was too narrow.
     - serious
     - Tall partitions with the macros in two back-to-back columns, now
       51.408 x 211.680 um (run 15), and a top of 301.6 x 515.4 um.
     - runs 05 and 09 (the floorplan checks of both levels, each seen failing
       on an edited layout), partition floorplan check in CI
   * - 10
     - All 64 macros lined the central channel, 192 mW in about 0.038 mm2
       (5.1 W/mm2), which scaled to 2.6 to 5.3% of drop against the top's
       share of 1.5%.
     - serious
     - The macros sit in the middle of each partition, and the limit is split
       into 0.7% for a partition and 1.8% for the top.
     - run 16 (partition drop 0.39% on VDD and 0.37% on VSS, estimates). The
       top's IR analysis has not run.
   * - 11
     - The north and south strips were short of tracks. About 1,160 slice
       wires at the east cut needed 50 um against 45 um.
     - moderate
     - Row writes moved onto the reserved M6 chain, and the strips carry only
       store and TRF-read slices (about 600 wires, 30 um). Global routing of
       the top later raised the strips to 40 um.
     - global route trials of runs 12 and 13 and of commit cfd0921. Detailed
       routing of the top has not closed (run 17).
   * - 12
     - Macro pin escape. 210 pins met 194 vertical tracks in a 4 um channel,
       and a 50 ps hold on every input asked for about 720 buffers per macro.
     - moderate
     - ``wmask_in`` tied high, 5 um channels, escapes also on M5 and M6 over
       the macro bodies, macro clock pins on the register tree, and hold
       buffers counted in the cell estimate.
     - run 15 (no gcell edge over capacity, no router violation with the
       copy of the macro abstract, hold +7.9 ps after the tree), run 16 (hold
       +8.3 ps at FF in sign-off)

The same review found sound the row-to-partition and lane map, 8 and 16
cycles per 16-row tile, 128 lines for any ``ROB_ENTRIES``, ``l1d_ret`` without
a ready (entries are allocated before a request is sent), the SRAM read cycle
(240 ps with derate in 909 ps, an estimate), the return bus on every third M6
track, the pin counts of each edge, and the one-cycle order check (about 20 ps
of margin in LVT or SLVT, an estimate).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A store tile overtook an older tile on the other lane. An older load or
       store of line X still had a line in flight on lane 1 when a younger
       store to X started on lane 0, so the load could read the new data or
       the older store could land last.
     - serious
     - A store starts only when every tile slot is free.
     - ``order`` (load or store on one lane with L1D held, then a store of
       the same lines on the other lane), protocol models
   * - 14
     - Store acknowledgements carried no tag. With acknowledgements in any
       order, a faulting one could not be tied to its row, and the wrong row
       was reported and replayed.
     - serious
     - ``l1d_st`` carries a tag that comes back with the acknowledgement, and
       the faulting row is taken from it.
     - ``fault`` (store faults on chosen rows with acknowledgements
       reordered), cycle model
   * - 15
     - A faulting acknowledgement counted as an acknowledgement and opened the
       fence. A younger load of the faulted lines started and read the old
       data before the replay wrote it.
     - serious
     - A faulted store tile keeps its slot until it is replayed and
       acknowledged without a fault, and a load starts only when no slot holds
       a store.
     - ``fault`` (younger load of the faulted lines waits for the replay),
       message model
   * - 16
     - The replay kept the snoop set taken when the tile was accepted. A store
       of the fault handler to a replayed line was younger than that set, so
       the replay read the line ahead of the store.
     - serious
     - The snoop set is taken again when the replay command is accepted, for
       the replayed tile, every tile not yet started and every queued
       descriptor.
     - ``fault`` (handler store to a replayed line in the store buffer when
       the replay is accepted), ``protocol`` (two faulted tiles and the
       handler stores of each), message model
   * - 17
     - A core reset shorter than a ``pclk`` period could pass unseen by the
       ``pclk`` domain. The ``pclk`` side then kept waiting on a core-side read
       that the reset had dropped, which hung the APB bus, and went on serving
       core-side registers that were in reset.
     - serious
     - The core reset is stretched inside the block to at least 48
       ``clk_core`` cycles. They span at least four ``pclk`` edges, twice what
       the synchronizer needs to catch the reset for certain.
     - ``reset_core`` (one-cycle pulse with a core-side read open, and a
       pulse of eight cycles between ``pclk`` edges in mid-traffic)
   * - 18
     - L1D could return lines requested before a core reset. A late return
       naming a reused entry would land in a row of a new tile.
     - serious
     - The engine cannot tell such a return from a real one. The interface
       requires L1D to reset with ``rst_core_n`` and drop outstanding work, and
       a return that names no waiting line is dropped and sets
       ``STATUS.STRAY``.
     - ``reset_core`` (reset in mid-traffic, then a return and a store
       acknowledgement that name no waiting line, ``STATUS.STRAY`` read back),
       message model

Found after the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 26 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Four tile slots left reorder entries 8 to 63 unused. A 16-row tile
       gives each partition two rows, so no more than 8 rows of a partition
       were in flight. Tiles that miss L1D ran at what eight entries give
       (0.79 lines a cycle at 60-cycle misses in the ``misses`` run), and
       mutants in the unused entries survived (run 16).
     - serious
     - 16 tile slots taken in ring order, 4-bit tile numbers on ``cmd_tile``
       and ``done_tile``, the store tag ``{tile, row, half}``, and
       ``ROB_ENTRIES`` of 32, all of which the slots can fill.
     - run 20 (13,909 cells synthesized at 32 entries), ``misses`` (2.00
       lines a cycle at 60-cycle misses, and entry 31 used at 244-cycle
       misses, at commit 91e7a90)
   * - 20
     - The row-write chain, the byte mask and the ``trf_wr`` port register's
       clock gate shared one cycle. A partition's write leaves about 450 ps
       after its clock pin, and the chain runs beside the partition row to the
       east strip, so the cycle missed setup by 137 to 157 ps on global routes
       (``wr_valid`` to the port register's clock gate, ``wr_count`` to
       ``write_mask``).
     - serious
     - A chain register in the east strip, which takes the chain in every
       cycle, ahead of the byte mask and the port register. The return latency
       is 9 cycles of the 12 allowed.
     - top run 19 (the failing paths), the testbench's return-latency
       assertion in every run (9 cycles exactly)
   * - 21
     - The row-write chain was merged by OR gates in the column channels, so
       its wires crossed each partition on the reserved M6 tracks and met the
       partition's own ``wr_*`` pins at its east edge. Detailed routing of the
       top left about 1,100 violations at the second partition's east edge
       alone.
     - serious
     - Each partition takes the chain of the partitions west of it on
       ``wr_in_*`` at its west edge, ORs its own write into it and drives
       ``wr_*`` at its east edge on the same tracks, without a register. The
       channels hold no logic of the chain, and the return latency stays 9
       cycles.
     - top run 22 (the violations), the testbench's return-latency assertion
       in every run (9 cycles exactly), top run 24 (a clean detailed route)
   * - 22
     - Back-to-back 16-row store tiles of disjoint ranges took 43.58 cycles
       each aligned and 56.42 unaligned in the ``workload`` run, against goals
       of 8 and 16. The store merge took a partition's next row only once it
       held no line of that partition, 13 to 17 cycles apart, and a store
       started only when every tile slot was free, so an L1D round trip lay
       between store tiles (commit fd82c83).
     - serious
     - The fence holds a tile only behind older tiles whose line ranges
       overlap its own, and loads and stores of one tile register behind each
       other. A partition's store rows wait for its requested load lines and
       its load lines for its store rows, because both use its bypass
       register, and a row buffer of its own would take the partition past
       its die-area goal. A lane
       times a partition's store rows 4 or 8 cycles apart, gives each row free
       completion cycles by starting its TRF read up to 3 cycles late, and
       counts 18 lines of credit against a line buffer per lane. Rows of a
       store with overlapping rows wait in a row table, which younger tiles
       pass.
     - ``workload`` (8.00 and 16.00 cycles a tile at commit b18fb6e), the
       ordering cases and their twins of disjoint ranges in ``order``,
       ``stores``, ``fault`` and ``protocol``, and the protocol models of
       commit 24466fa
   * - 23
     - The store path at two lines a cycle (commit 1134fa2) lets tiles of
       disjoint ranges run side by side, but a partition's bypass register is
       also its store aligner's row buffer, and the lane sent a store row to a
       partition whatever its load rows were doing. A one-row store tile
       whose row 0 needs two lines is followed by a one-row load tile of
       another range and tile register, and both rows go to ``u_part0``. The
       load's line is on ``l1d_req`` in cycle 3, counted from the store row's
       command on the partition's pins. An L1D hit that returns it in cycle 7
       loads it into the bypass register at the end of cycle 9, and slices 1
       to 3 of the store's line B then leave for L1D with the load's bytes. A
       younger store row behind an older load row whose line misses fails in
       the same way.
     - serious
     - A store row is sent to a partition only while none of that partition's
       requested load lines is still to return, and a load line is requested
       only while none of the partition's store rows is in flight, from its
       send until the store merge has completed its last line (commit
       b18fb6e). Both waits end on L1D returns or on the partition's own
       pipeline. A row buffer of its own would take the partition past its
       die-area goal.
     - the partition's assertion ``a_load_store_apart``, which stops
       ``order``, ``random`` (seed 1) and ``protocol`` at commit 1134fa2 on
       the current partition and passes in them at commit b18fb6e. A
       directed case of a load behind a store row with a short L1D return is
       open.
   * - 24
     - The hold of row 23 deadlocks through the row table. A row of the table
       waits while the lane's issue register holds a load line of its
       partition, even a line that the order check holds there. A store tile
       of overlapping rows (stride 32, 64-byte rows, six rows) sends its rows
       from the table, and a younger load tile of another range and tile
       register passes them. A program store X entered the store buffer
       between the two descriptors, so it is in the load's snoop set, and the
       core holds it until the store tile completes. Row 4 of the load is one
       line on X's line, goes to ``u_part2`` and waits in the issue register
       on X. Row 4 of the store, also for ``u_part2``, then waits on that
       line, the store tile never completes and X never drains.
     - serious
     - The table row goes first. A load line in the issue register waits in
       the cycle that the table sends a row to its partition and then for
       that row like any other store row, so the table no longer waits on
       the issue register (commit 840b5e2). The protocol models leave the
       partition's hold out, so they cannot find this case.
     - the case of this row in ``stores``, in which the core drains X only
       once the store tile completes. At commit 14f66cc the store tile had
       not completed after 1,500 cycles, and at commit 840b5e2 it completes
       and the load passes it
   * - 25
     - With the chain through the partitions each chain track carries pins at
       both edges, so no top wire can cross a partition on it, and with every
       third M6 track reserved and 4% spare a partition offered the top about
       50 east-west tracks. The top's clock branches that joined registers on
       either side of a partition ran round through the strips on the global
       routes, up to 300 um further, and its tree spread by 350 ps (top run 24,
       t24d and t24f).
     - serious
     - Every other M6 track over a partition is the top's, taken in threes (a
       return bit, a free track, a chain bit), with the spare threes spread
       over the height: about 660 free east-west tracks at the same outline.
       The requirements name every third track, so this is a change of the
       plan, listed in ``signoff/pending``. A taller partition on every third
       track with more spare was too narrow beside its macros to route.
     - top run 24 (t24g: a clean detailed route), the partition's clean route
       and sign-off timing (run 24)
   * - 26
     - The store line gate of each lane takes ``l1d_st_ready`` into its
       enable. The gate sits at the root of the line registers' clock branch
       and is clocked about 260 ps before the port reference, so the 450 ps
       input budget leaves its enable logic 96 ps where it takes 128 ps
       (-32.3 ps in the sign-off's slack check, run 28b).
     - moderate
     - Met on the layout of run 35, where the gates are split by slices of
       64 registers (row 28) and no store line gate is among the failing
       endpoints; open in run 34 (-103.3 ps on the mended RTL of row 27);
       closed in the layout for the RTL before those mends (run 33). The RTL change
       tried first was withdrawn. The gate opened on a line to load, from registers
       alone, and the ready held the 627 registers behind it by their data
       enables (commits 591d7f0 and 906a051). A review of that change worked
       a stall with lines arriving, an empty buffer taking a line with the
       ready, a ready with nothing to load, a reset in mid-traffic, scan
       shift and random start states. It found no difference in a transfer,
       only ``l1d_st_data`` in the first cycle of a reset while
       ``l1d_st_valid`` is low, and the registers with ``scan_en`` high. On
       two full layouts the ready's tree to the registers behind the same
       early gate missed by up to 91.8 ps, so the RTL is again that of the
       freeze (commit 82351d4). The miss was then closed in the layout, with
       the RTL unchanged: the routed repair puts the gate on the
       low-threshold cell (run 31, -13.2 ps) and the cells of the last
       failing paths on the super-low-threshold cell of the same footprint
       (run 33), and the sign-off's slack check reads +0.1 ps at SS in
       ``func``. The path kept no margin; a skid register ahead of the
       output register would give it one, at the price of a change of the
       store port's timing.
     - the testbench's 12 runs on both commits, the review's lockstep
       simulation of the old and new store merge on random inputs (not kept
       in the repository), top runs 29 and 30, the sign-off's slack check on
       runs 28b, 31 and 33
   * - 27
     - Five defects of the frozen RTL at the ports, each with legal input:
       the port valids and readies fell one or two edges after
       ``rst_core_n`` was sampled low and returns in a core reset reached the
       partitions; an error descriptor's line range stayed in its freed queue
       entry; a partial last element of a column was written whole; a fault
       report after a replay waited for a younger store of overlapping rows;
       ``LINES`` counted a dropped return for a few cycles.
     - serious
     - Mended at commits 653f8bd to 9038800, and both levels laid out again
       (run 34). The listed outputs and the input valids are cleared from
       the pin in the cycle that samples it low, so the pin must reach
       registers at both ends of the east strip in one cycle. On the layout
       of run 34 that misses by up to 83.7 ps, and the top misses setup by
       103.3 ps in all (open, ``signoff/pending``).
     - the testbench's ``reset_core``, ``errors``, ``transpose`` and
       ``fault`` runs, each failing on the frozen RTL; the unit tests of the
       changed units; the sign-off's checks on run 34
   * - 28
     - The mended RTL of row 27 misses setup on the layout of run 34 by
       103.3 ps, from three causes: the pin reaches port registers up to
       742 um away in the cycle that samples it; the clock gates of about
       600 registers (three quarters of the top's registers) made the tree
       some 85 ps deeper than it need be, which the 5% derate charges to every
       port path; and the descriptor queue's push enabled 424 entry registers
       straight from ``core_desc_valid``.
     - moderate
     - A timing change of the top's RTL at commit 1e046ce, with no change in
       what any port shows in any cycle: the port valids and readies are
       their registers ANDed with ``port_open``, a register beside the pin,
       and every use behind a port reads the ANDed value; the large clock
       gates are copies of one enable for slices of about 64 registers; the
       queue's free tail entry takes the port's descriptor every cycle, and
       push selects between the two counts formed ahead. The pin moves to
       the middle of the west edge. No test can fail on the RTL before it,
       since the ports behave alike.
     - the testbench's 12 runs, with the same cycle counts before and after
       (every figure equal); lint; the unit tests of the changed units; top
       run 35, whose sign-off checks read setup -45.6 ps at SS (open) against
       -103.3 ps in run 34, with the port reference 69 ps earlier
   * - 29
     - After a replay, the next fault report waited for lines of a younger
       tile that had started before the replay and that L1D held back: each
       lane counted as busy while any line waited for ``l1d_req_ready`` in
       its skid or output register, or for ``l1d_st_ready`` in the store
       merge. With ``l1d_st_ready[0]`` or ``l1d_req_ready[0]`` low for 1,500
       cycles, the report after the replay came about 1,400 cycles after the
       replayed tile's last return, against at most 12, and no tile started
       in that time. Row 27's mend of the row table was one case of this.
     - serious
     - Mended at commit ea0d797: each lane counts only the replayed tile's
       own work, marking its rows from the next-tile register on and
       counting its store lines by tile slot until ``l1d_st`` takes them;
       the row table term of row 27 stays.
     - the ``fault`` run's cases of a held store line and a held load
       request, failing on the RTL before the mend (1,420 and 1,439 cycles)
       and passing after it; the other eleven runs with the same figures
       before and after; lint; the tile gap unit test
   * - 30
     - The RTL of row 29 misses setup on the layout of run 37 by 112.3 ps at
       SS on three kinds of path, each a register-to-register cycle that
       holds a wide lookup: the start rule's two 42-bit line compares of
       each slot, which synthesis built as a chain of 15 gates, into the
       registered judgement; the wait bits of the acknowledged row, a
       256-way lookup, into ``serial_busy``; and ``l1d_st_ready`` through
       the store merge's count adder.
     - moderate
     - A timing change of the top's RTL at commit ae5c2fe, with no change in
       what any port shows in any cycle. The compares are formed a cycle
       ahead from the queue entries at the head and after it, and the pop
       selects one; the row's finish and whether its slot is the serial
       tile are formed a cycle ahead from the acknowledgement register and
       the next values of the wait bits; the merge's count is formed for
       both values of ``out_load``, which selects one. Assertions
       ``start_compares_current`` and ``finish_current`` check in every
       cycle of the testbench that each value formed ahead equals the one it
       replaces; each fails on a copy of the RTL with its value formed
       wrongly (the pop left out of the compares: 12 of 12 runs fail; the
       current wait bits in place of their next values: 10 of 12). No test
       can fail on the RTL before the change, since the ports behave alike.
     - the testbench's 12 runs, with the same cycle counts before and after
       (every figure equal) and no assertion failing; lint; the nine unit
       tests of the top's units; top run 38

The same review found sound the slices and tie-offs of the row-write chain,
and its budget at SS. From the first partition's own register, 250 ps, three
pass-throughs of 150 ps, 0.8 ps for the three 12 um hops, 7.5 ps in the east
strip, 30 ps of skew and 40 ps of setup come to 778.3 ps of the 879 ps. The
derivation leaves out the 5% derate on the top's own clock paths, about
290 ps to a partition's clock pin and 620 ps to the chain register (run 19),
which can take up to 46 ps of the 101 ps left. In the store path it found
sound the line ranges and their overlap compare (ranges that share one line,
negative strides, ranges that wrap at 2^48), the resets of the new registers,
a store behind a faulted tile, the reload after a replay and a core reset with
ranges in the queue and the slots. The store merge holds every line that the
18-line credit lets a lane send while ``l1d_st_ready`` is low, in its 17-line
buffer and output register, and the credit returns a line two cycles after
``l1d_st`` takes it.
