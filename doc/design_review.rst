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
one has a local fix. Runs named ``test=...`` are runs of the top-level
testbench, and the others are runs of the flow.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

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
       per lane per cycle. The pipeline is a fixed 8 cycles with no shared
       resource.
     - latency assertion on every TRF write in every run, ``test=transpose``
       (short and back-to-back tiles, the three element sizes, random return
       order), ``test=workload``
   * - 2
     - A load tile overtook an older store tile of the engine. After a 16-row
       store to X, the load of X sent its request in cycle 8, while the store
       lines reached ``l1d_st`` in cycles 9 to 11, and the load read stale
       data.
     - serious
     - Tile-store fence. A load starts only when no slot holds a store tile,
       and a store slot is freed only when every line is acknowledged without
       a fault.
     - ``test=order`` (store, then load of the same lines with
       ``l1d_st_ready`` held low)
   * - 3
     - Overlapping rows of one store tile had no order. With stride 32 and
       64-byte rows, rows ``r`` and ``r+1`` share 32 bytes on different lanes,
       and one cycle of low ready on lane 0 let row ``r`` overwrite row
       ``r+1``. Stride 0 fails the same way.
     - moderate
     - A tile with ``abs(stride) < bytes`` issues one row at a time in row
       order, each after every line of the previous row is acknowledged.
     - ``test=stores`` (stride 0 and 32 with random ``l1d_st_ready``)
   * - 4
     - The store-order check waited on younger stores. A younger scalar store
       to line X entered the store buffer while a tile load of X waited for
       ``l1d_req_ready``. The load deadlocked if that store committed after
       it, or read wrong data if the store drained first.
     - serious
     - Only entries valid when the descriptor is accepted count, an entry
       leaves the set in the first cycle its valid is low, and an entry's
       valid is low for a cycle between two stores.
     - ``test=order`` (younger matching store while the load waits), protocol
       model (order and deadlock)
   * - 5
     - A reset of one clock domain alone left the APB side and the engine
       disagreeing. After ``rst_core_n`` alone the core copy of a control
       field was 0 while APB read 1. An APB write during a core reset either
       hung the bus or was posted into a domain in reset.
     - serious
     - Each reset is carried into the other domain. Core-side APB accesses
       during a core reset end at once with PSLVERR, and ``CTRL`` is sent
       again after either reset.
     - ``test=reset_core`` and ``test=reset_apb`` (each reset alone in
       mid-traffic, and an access in the first cycle after it ends)
   * - 6
     - Registers behind a clock gate kept their power-up values through a
       synchronous reset, because the gate's enable was low, and gave a
       spurious write in the first cycle after reset.
     - moderate
     - ``tlsu_clock_gate`` forces its enable on during reset.
     - four-state simulation after reset (no control output unknown),
       ``test=random,seed=N`` on the netlist from random and all-ones start
       states
   * - 7
     - ``rst_core_n`` could not reach the far partition in one cycle. About
       520 um at about 70 ps per 100 um, with the fan-out, gave about 490 ps
       against the 429 ps left after the input budget.
     - moderate
     - The reset is registered at the top and again at each partition, and
       the ports stay not ready until the copies have released.
     - placed timing of the reset paths, ``test=reset_core`` (access in the
       first cycle after the reset)
   * - 8
     - The kit's Verilog model of ``fakeregfile_128x64`` is single-port, has
       other pin names and ORs each write into the old word, so a reused entry
       read X OR Y.
     - moderate
     - The project writes its own 1R1W model with the LEF's pins, and states
       and keeps its same-address rule.
     - macro check of the partition at sign-off, ``test=workload`` (every
       entry reused)
   * - 9
     - The floorplan did not add up. The macro figure left out the escape
       channels, the row of eight macros (98.9 um) was wider than the
       partition, and the top (460 um) was too narrow.
     - serious
     - Tall partitions of about 55 x 215 um with the macros in two
       back-to-back columns, and a top of about 316 x 502 um.
     - floorplan run, floorplan check in CI
   * - 10
     - All 64 macros lined the central channel, 192 mW in about 0.038 mm2
       (5.1 W/mm2), which scaled to 2.6 to 5.3% of drop against the top's
       share of 1.5%.
     - serious
     - The macros sit in the middle of each partition, and the limit is split
       into 0.7% for a partition and 1.8% for the top.
     - IR analysis of the top on its bump map with the partitions' power,
       before routing
   * - 11
     - The north and south strips were short of tracks. About 1,160 slice
       wires at the east cut needed 50 um against 45 um.
     - moderate
     - Row writes moved onto the reserved M6 chain, and the strips carry only
       store and TRF-read slices (about 600 wires, 30 um).
     - global route of the top without overflow
   * - 12
     - Macro pin escape. 210 pins met 194 vertical tracks in a 4 um channel,
       and a 50 ps hold on every input asked for about 720 buffers per macro.
     - moderate
     - ``wmask_in`` tied high, 5 um channels, escapes also on M5 and M6 over
       the macro bodies, macro clock pins on the register tree, and hold
       buffers counted in the cell estimate.
     - global route of the partition, placed timing for hold at FF after the
       clock tree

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
   :widths: 4 38 9 27 22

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
     - ``test=order`` (load or store on one lane with L1D held, then a store
       of the same lines on the other lane), protocol model
   * - 14
     - Store acknowledgements carried no tag. With acknowledgements in any
       order, a faulting one could not be tied to its row, and the wrong row
       was reported and replayed.
     - serious
     - ``l1d_st`` carries a tag that comes back with the acknowledgement, and
       the faulting row is taken from it.
     - ``test=fault`` (store faults on chosen rows with acknowledgements
       reordered)
   * - 15
     - A faulting acknowledgement counted as an acknowledgement and opened the
       fence. A younger load of the faulted lines started and read the old
       data before the replay wrote it.
     - serious
     - A faulted store tile keeps its slot until it is replayed and
       acknowledged without a fault, and a load starts only when no slot holds
       a store.
     - ``test=fault`` (younger load of the faulted lines waits for the
       replay), protocol model
   * - 16
     - The replay kept the snoop set taken when the tile was accepted. A store
       of the fault handler to a replayed line was younger than that set, so
       the replay read the line ahead of the store.
     - serious
     - The snoop set is taken again when the replay command is accepted, for
       the replayed tile and every queued descriptor.
     - ``test=fault`` (handler store to a replayed line in the store buffer
       when the replay is accepted), ``test=order``
   * - 17
     - A core reset shorter than a ``pclk`` period could pass unseen by the
       ``pclk`` domain. The ``pclk`` side then kept waiting on a core-side read
       that the reset had dropped, which hung the APB bus, and went on serving
       core-side registers that were in reset.
     - serious
     - The core reset is stretched inside the block to at least 48
       ``clk_core`` cycles. They span at least four ``pclk`` edges, twice what
       the synchronizer needs to catch the reset for certain.
     - ``test=reset_core`` (one-cycle pulse on ``rst_core_n`` with a
       core-side access open)
   * - 18
     - L1D could return lines requested before a core reset. A late return
       naming a reused entry would land in a row of a new tile.
     - serious
     - The engine cannot tell such a return from a real one. The interface
       requires L1D to reset with ``rst_core_n`` and drop outstanding work, and
       a return that names no waiting line is dropped and sets
       ``STATUS.STRAY``.
     - ``test=reset_core`` (reset in mid-traffic, then a return with no
       waiting line, ``STATUS.STRAY`` read back)
