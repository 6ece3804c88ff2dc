TLSU integration notes
======================

The TLSU is delivered as one hard block, the top ``tlsu``, which holds eight
placed copies of the hardened partition ``tlsu_part`` and, inside them, 64
``fakeregfile_128x64`` register files. The block faces L1D on the west, the
TRF on the east, the core and its store buffer on the north, and APB and scan
on the south. Its ports, registers, ordering rules and reset behaviour are
specified in the TLSU interface, and its structure in the TLSU design
specification. These notes give what the chip needs to place, connect, clock,
power and test the block, and what is still open. Each figure names the run
it comes from. Most come from the release run (attempt 5 of run 25), a
``make signoff`` from a clean checkout of commit 24898a9, whose layouts are the
ones in sign-off. Its layouts, repairs and sign-off figures equal those of
attempt 4 (commit 6a33af4) wherever both reported them.

Hand-off views
--------------

``make handoff`` gathers both levels from a finished ``make signoff`` into
``build/handoff`` (``HANDOFF``), one folder for each level. The table names
the top's files. The partition's, in ``tlsu_part/``, are named alike
(``tlsu_part.gds``, ``tlsu_part_SS.spef`` and so on), and the partition's
stage is given in parentheses where it differs.

============== ============================== =================================
view           top, in ``tlsu/``              written by
============== ============================== =================================
GDS            ``tlsu.gds``, with the         ``top-final`` (``part-final``)
               partition's GDS merged in
LEF abstract   ``tlsu.lef``                   ``top-final-views``
                                              (``part-views``)
Liberty        ``tlsu_slow.lib``,             ``top-final-views``
               ``tlsu_typical.lib``,          (``part-final-views``), each
               ``tlsu_fast.lib``              on its corner's SPEF
netlist        ``tlsu.v``                     ``top-final`` (``part-final``)
SPEF           ``tlsu_SS.spef``,              the level's sign-off run
               ``tlsu_TT.spef``,
               ``tlsu_FF.spef``
SDC            ``tlsu_func.sdc``,             ``scripts/mode_sdc.tcl``, from
               ``tlsu_shift.sdc``             the level's sign-off run at SS
limits         ``tlsu.limits.toml``           copied from ``signoff/``
============== ============================== =================================

Beside the two folders stand the macro map (``macro_map.tsv``: every
partition and register file with its level, place and orientation), which
``scripts/check_macro_map.py`` holds to eight partitions of eight register
files and no withdrawn macro, and the manifest (``manifest.tsv``). The
manifest has a row for every other file with its path, size in bytes,
SHA-256, the commit of the repository (``git rev-parse --short HEAD``) and
whether its tree was clean, and the build stage or sign-off run folder that
made the file. ``scripts/handoff_manifest.py`` writes it and stops the target
on a missing or empty file and on a file that no stage or run accounts for.

The sign-off runs are read from ``build/so/top_full`` and
``build/so/part_full`` (``TOP_SO`` and ``PART_SO``). Each extracts its level
afresh from the final layout, and because ASAP7 has one set of extraction
rules, one extraction (``parasitics/SS.log`` in the run folder) writes the
same parasitics to all three SPEF files. The layout tool's final report
refuses to extract the top while its routing keeps router violations, so
both levels take their wires from sign-off. ``top-final-views`` and
``part-final-views`` write each corner's timing view in a session of its own
on that corner's SPEF. The partition's hand-off views are written apart, in
``build/tlsu_part/handoff``, since the top was laid out and signed off with
the views of ``part-views`` in ``build/tlsu_part/final``, which rest on the
flow's own extraction. The top's views model the partitions by the latter,
and the partition's abstract is the one of ``part-views``, with M6 blocked
on the partition's own tracks only.

``constraints/tlsu.sdc`` and ``constraints/tlsu_part.sdc`` select their mode
from ``SIGNOFF_MODE`` (``func`` when unset, or ``shift``) and take each port
delay against the mean clock arrival at the level's registers through the
procedure ``at_mean_arrival`` of the machine's sign-off command. The hand-off
SDC of a mode is instead the constraints as the sign-off's timer held them
at SS in that mode: the clocks, the case analysis on ``scan_en``, and every
port delay against the register that the sign-off chose for its clock. The
sign-off records them (``timing/MODE/SS/effective.sdc`` in the run folder)
in ns with no unit command, so ``scripts/mode_sdc.tcl`` reads them in ns and
writes them again in the libraries' units (ps and fF), which a timer reads
with the ASAP7 libraries alone. The first line of the file names the target
and the run folder. At TT and FF the sign-off chooses other reference
registers near the mean, and the hand-off SDC keeps the SS choice for every
corner.

A timer that reads the hand-off SDC with the kit's own Liberty loses clocks
in ``shift``. The kit's clock gates (``ICGx*``) give their falling-only arc
the condition ``(ENA) + (!ENA * SE)``, which disables the default arc, so a
gate held open by ``scan_en`` at 1 passes no rising edge. Every register
behind such a gate is then unclocked, and with it every port delay that
refers to one, as the partition's reference register does. The sign-off
times with copies of the kit's ``SEQ`` libraries without that condition, and
the chip's timer must do the same.

``make part-final part-views`` builds the partition from synthesis to its
views. ``part-final`` writes the GDS, DEF, netlist, SPEF and SDC, and
``part-views`` the abstract and one timing view for each corner (SS, TT and
FF), each written by a session of its own. The top is then built by
``make top-rtl top-views top-synth top-place top-cts top-grt top-route
top-final``, in that order. ``top-views`` copies the partition's final views
into the top's build, and ``top-rtl`` takes the RTL of one commit
(``TOP_RTL_COMMIT``, ``HEAD`` by default) for synthesis. While the top's
routing keeps router violations, ``top-gds`` merges the GDS from the final
DEF.

The kit has no layout of ``fakeregfile_128x64``, and the merged GDS of either
level holds an empty cell of that name. The chip's GDS merge must supply the
register file's layout.

Clocks and port budgets
-----------------------

``clk_core`` runs at 909 ps in ``func`` and 10 ns in ``shift``, and ``pclk``
at 10 ns in both, asynchronous to ``clk_core``. Both carry 30 ps of setup and
8 ps of hold uncertainty, and cells and wires carry a 5% derate each way. The
array macro's arcs and setup checks carry 10%, because its timing view is
typical only. The two clocks are bounded against each other at one
``clk_core`` period, ignoring clock latency, and have no hold check between
them, because every crossing is a synchronized handshake.

``clk_core`` enters on the north edge within 4 um of the middle, and ``pclk``
on the south edge. ``scan_en`` is held by case analysis, 0 in ``func`` and 1
in ``shift``.

The port budgets are those of the design specification, Targets. Each input
and output delay is counted from the mean arrival of the port's clock at the
level's registers, with a minimum delay of 0, a ``BUFx4_ASAP7_75t_R`` driver
on every input and 4 fF on every output. In ``shift`` every port takes 4.0
ns each way. The ports of scan chain 40 belong to ``pclk`` with the APB ports.
Because the budgets start at the registers' mean clock arrival, the chip's
tree must reach the block's clock pin earlier than the chip's own registers by
the block's insertion delay. A port register clocked away from the mean takes
the difference out of its port's budget, and the sign-off holds every port
register within 5% of the period (45.45 ps in ``func``) of the mean.

The sign-off of the partition in the release run (``build/so/part_full``, check
``clocks``) gives these figures for ``clk_core`` behind the partition's clock
pin, in ``func``:

================================================ ======== ======== ========
figure                                           SS       TT       FF
================================================ ======== ======== ========
mean arrival at the partition's registers        344.4 ps 252.3 ps 199.4 ps
port register furthest from the mean (of 1,390)  +22.4 ps +20.0 ps +18.4 ps
================================================ ======== ======== ========

The furthest port register is ``u_rob.line_data[302]`` at every corner. The
top aligns the branch to the partitions' clock pins to its own registers'
mean arrival less 330 ps, so that both levels count their budgets from nearly
the same edge. In the release run the flow aligned the branch after the top's clock
tree and again on the global routes, each time with two buffers at its root.
Its estimates at SS were:

===================== ======================= ======================
stage                 top's registers, mean   partitions' clock pins
===================== ======================= ======================
after the clock tree  620.7 ps                286.0 ps
global routes         673.9 ps                333.4 ps
===================== ======================= ======================

The top's ``clocks`` check did not finish in the release run, because the
constraint audit that it rests on ran past its 180-minute time-out, so the
sign-off gives no such figures for the top.

The project's clock report (Own sign-off checks, Clock report) ran at the end
of the release run on both levels' sign-off folders:

========== ====== ============================= ==========================
level      corner insertion delay, mean         skew of the port registers
========== ====== ============================= ==========================
partition  SS     331.9 to 367.2 ps, 344.4 ps   34.9 ps
partition  FF     185.9 to 220.2 ps, 199.4 ps   29.8 ps
top        SS     547.1 to 650.4 ps, 578.4 ps   60.4 ps
top        FF     330.7 to 420.4 ps, 357.6 ps   41.0 ps
========== ====== ============================= ==========================

The top's figures count its own 44,171 registers of ``clk_core``. ``pclk``
reaches its 80 registers in 120.8 to 126.7 ps at SS.

Placement and pins
------------------

With 60 um north and south strips the block is 279.180 x 572.940 um, as the
design specification derives under Floorplan. The block routes signals on M1
to M7 and carries its supply on M8 and M9, with the bumps on M9, so no chip
routing layer is free over it and signals reach it only at its edge pins.

The pins of the final layout of the release run (``build/tlsu/final/tlsu.def``) are
counted below by edge and layer. The ports have not changed since run 09.

====== ====================================== ====== ===== ====== ======
edge   ports                                  M4     M5    M6     pins
====== ====================================== ====== ===== ====== ======
west   ``l1d_*``                              1,434        998    2,432
east   ``trf_*``                              1,327        951    2,278
north  ``core_*``, ``sb_*``, ``rst_core_n``          821          821
       from x = 0.780 to 131.532 um,
       ``clk_core`` at x = 135.660 um
south  ``scan_*`` from x = 6.972 to                  166          166
       270.348 um, ``apb_*`` and ``pclk``
       from x = 270.444 to 278.316 um
all                                           2,761  987   1,949  5,697
====== ====================================== ====== ===== ====== ======

From run 35 (commit 74fac3e) ``rst_core_n`` stands in the middle of the west
edge, among the ``l1d_*`` pins, and the north edge keeps the ``core_*`` and
``sb_*`` pins; the counts above are those of the release run.

Every pin stands centred on a routing track of its layer, with at least one
free track to the next pin on that layer, and it touches the die edge.

===== ========== =========================== ====================== ==============
layer direction  tracks                      closest pins           pin shape
===== ========== =========================== ====================== ==============
M4    horizontal y = 0.012 + 0.048 k um      0.096 um               0.084 x 0.024 um
M5    vertical   x = 0.012 + 0.048 k um      0.096 um               0.024 x 0.084 um
M6    horizontal y = 0.016 + 0.064 k um      0.128 um               0.069 x 0.032 um
===== ========== =========================== ====================== ==============

The pins of scan chains 0 to 31 stand on the south edge under their
partition's scan pins, and those of chains 32 to 40 at their chain ends.

Inside the block the partitions stand in two rows of four. The north row
(``u_part0`` to ``u_part3``) is placed R0 at y = 292.352 um and the south row
(``u_part4`` to ``u_part7``) MX at y = 60.032 um, where the partition's M6
grid falls on the top's after the flip. The columns start at x = 30.000,
87.792, 145.584 and 203.376 um, 12 um apart.

The partition is 45.792 x 220.32 um. Its pins in the abstract of the release run
(``build/tlsu_part/final/tlsu_part.lef``) are given below by edge in the
partition's own frame. After placement the north edge faces the outer strip
and the south edge the central channel.

====== ============================================= ===== ======
edge   pins                                          layer pins
====== ============================================= ===== ======
west   ``ret_*`` (521), ``wr_in_*`` (530)            M6    1,051
east   ``wr_*``                                      M6    530
north  ``cmd_*``, ``done_*``, ``st_*``, ``trf_*``,   M5    340
       ``scan_*``, ``rst_core_n``, ``ret_stray``
south  ``clk_core``                                  M5    1
====== ============================================= ===== ======

The partition's M6 tracks lie 0.064 um apart, and every other one of them
(1,722 tracks) belongs to the top. These are taken in threes, 0.384 um apart:
a track for a return bit, which the lane's return bus runs along over the
whole row, a free track, and a track for a row-write chain bit. ``wr_in_*``
and ``wr_*`` of one bit share a track. The M6 pins are 0.512 um long. The
north pins stand on every other M5 track (0.096 um) from x = 6.588 to 39.132
um and are 0.256 um long. The abstract blocks M1 to M4 over the whole
outline, M5 over the whole outline but round the north pins, and M6 over the
partition's own tracks and over each of the 530 chain tracks between its two
pins, so the return tracks, the free tracks and the partition's 150 M6 supply
straps stay open to the top. From commit 0cd7e2f on, the M5 blockage stops at
the north pins' foot (0.256 um inside the edge) and keeps one M5 spacing
(0.024 um) round each pin above it, as the partition's own M5 wires do; a top
wire reaches each north pin straight down on M5. The abstract of the release
run's hand-off has one M5 blockage over the whole outline, over those pins
too, so a router that reads it sees each top wire on a north pin as a short
(2,919 markers in the release run's routing check); use the abstract of a
later build. ``scripts/check_abstract.py`` shows every M5 shape of the
partition's GDS inside the newer abstract (run 28). On M6, 58 wire ends of
the chain outputs lie just inside the east-edge pins' open track ends, outside
the abstract (TLSU release 1.0, Weaknesses that stay open).

The partition's M2 rails end at its east and west edges, each end with two
convex corners, while the abstract's M2 blockage is one rectangle over the
outline. A router that reads the abstract keeps the layer's 18 nm spacing
from the edge, but the M2 corner-to-corner spacing of 20 nm (the deck's
M2.S.6) holds from each rail end, which it does not see. A wire or via
enclosure on M2 at 18 to 20 nm from an east or west edge beside a rail end
breaks it. The top keeps its M2 clear with routing obstructions on M2, 4 nm
wide, outside each east and west edge and 20 nm past the north and south
edges, made before global routing (``flow/tlsu/edge_strips.tcl``), so its
router keeps at least 22 nm; an integrator's router needs the same.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps in the strips and
channels, M7 straps of 0.544 um in VDD and VSS pairs every 8 um, and M8 and M9
straps of 1.6 um, 4 um apart, alternating between the nets. The partitions'
M6 supply straps are joined from M7. The block takes its supply from C4 bumps
on M9, and ``flow/tlsu/geometry.tcl`` places them as follows.

================ ==========================================================
item             value
================ ==========================================================
bumps            7 columns by 14 rows, 98 in all, 49 VDD and 49 VSS
pitch and pad    40 um, 16 um pads, centred on the block
bump centres     x = 19.520 + 40 i um (i = 0 to 6), y = 26.400 + 40 j um
                 (j = 0 to 13)
net              VDD where i + j is even, so the south-west bump is VDD
M9 straps        VDD at x = 17.520 + 8 k um, VSS at x = 21.520 + 8 k um
M8 straps        VDD at y = 24.400 + 8 k um, VSS at y = 28.400 + 8 k um
================ ==========================================================

Each bump column thus has a VDD strap 2 um to its left and a VSS strap 2 um
to its right on M9, and so on M8 for the rows, so a pad of either net covers
two straps of its own net on each layer. The grid step
(``flow/tlsu/bumps.tcl``) writes a source point on each M9 strap under a pad
of its net, at the pad's centre and 6 um to either side, 294 for each net, to
``build/tlsu/power_sources.toml``. ``make top-power`` copies them to
``signoff/tlsu_power.toml`` for sign-off. The committed file matches the one
that the release run wrote.

Static IR drop is limited to 2.5% per rail at TT (0.7 V), 0.7% inside a
partition and 1.8% at the top. The partition is analyzed alone with ideal
supplies at its 75 M6 strap pins of each net. The top is analyzed from the
bump points with each partition as its abstract, whose supply pins stand at
the strap cuts into the partition's grid (1,370 for VDD and 1,326 for VSS).

========= ========= ========= ======== ==================================
level     VDD       VSS       limit    from
========= ========= ========= ======== ==================================
partition 0.38%     0.37%     0.7%     ``build/so/part_full``, check
          (2.68 mV) (2.59 mV)          ``ir``
top       1.37%     1.35%     1.8%     ``build/so/top_full/ir/VDD.log``
          (9.62 mV) (9.42 mV)          and ``VSS.log``
========= ========= ========= ======== ==================================

Both rows are of the release run, whose ``ir`` check passed at both levels.
The two levels together drop 1.75% on VDD and 1.72% on VSS, within the 2.5%.
Attempt 3, on the layout before the return-bus repeaters, read 1.37% and
1.34% at the top.

On the workload of the testbench at TT the partition of the release run takes
79.0 mW, of which 72.4 mW is its eight register files (check ``power``). The
analysis counts for each of them the 3 mW of the partition's limits file and
the power that the macro's Liberty gives its pins, so every power and IR
figure that rests on the register files is an estimate. The top's IR analysis
of the release run draws 685 mW in all, 0.98 A at 0.7 V, which comes to 20.0 mA on
average for each of the 49 VDD bumps and likewise for the VSS bumps. The
power check's own figure comes with the top's sign-off report.

Scan
----

The block has 41 scan chains, and its only test ports are ``scan_en``,
``scan_in[40:0]`` and ``scan_out[40:0]``. Test mode is entered by holding
``scan_en`` at 1 and running both clocks at 10 ns. ``scan_en`` then
selects the scan input of every scan flop and holds every clock gate open, so
every register shifts, and it releases ``scan_out[40:0]``, which is 0 while
``scan_en`` is 0. With ``scan_en`` back at 0 the block runs functional cycles,
which the ``func`` constraints time. A shift leaves the reset logic and every
other register as loaded, so both resets must be applied after a test before
the block is used.

The lengths below are those of the stitch logs of the release run, in the
global placement of each level.

========= ========== ===================================== ==================
chains    clock      content                               flops
========= ========== ===================================== ==================
0 to 15   clk_core   chains of ``u_part0`` to ``u_part3``  1,158 and 1,159
                     (partition ``p`` holds ``4p`` to
                     ``4p+3``), each behind one flop at
                     the south edge
16 to 31  clk_core   chains of ``u_part4`` to ``u_part7``  1,157 and 1,158
32 to 39  clk_core   the top's own registers               5,519 to 5,520
40        pclk       the APB register file and the         80
                     ``pclk`` halves of the synchronizers
========= ========== ===================================== ==================

The partition stitches its chains 0 to 3 with 1,157, 1,158, 1,157 and 1,158
flops. Chains 32 to 40 are stitched by location after the first global
placement, and each starts and ends at the south edge. The RTL of both
levels declares the scan ports but has no chains, which the layouts stitch,
so scan patterns can be simulated on the final netlists alone. The longest
chains set the load, 5,520 shifts or 55.2 us at 10 ns.

The scan flops (``SDFHx``) have an inverting output, so whether a chain
inverts its pattern depends on its flops. ``make scan-shift`` traces every
chain in a level's final netlist and reports its length and whether it
inverts. It runs among the project's own checks after the top's sign-off and
has not yet run on attempt 4.

Resets
------

``rst_core_n`` is active low and synchronous to ``clk_core``, within the
450 ps input budget, and ``apb_presetn`` is active low and synchronous to
``pclk``. Each may be asserted alone, in traffic. At power-up both resets are
asserted, and they may start and end in either order. A pulse on
``rst_core_n`` resets the engine however short it is, provided that a rising
edge of ``clk_core`` samples it, and ``apb_presetn`` lasts one ``pclk`` period
or more. Either reset alone leaves the other domain consistent. The table gives
what each does at the ports (TLSU interface, Core reset and APB reset, and
the design specification, Clocks and resets).

============== ===================================== =====================================
reset alone    while it lasts                        when it ends
============== ===================================== =====================================
rst_core_n     every tile in flight ends without a   the internal reset ends 48 cycles
               completion. ``core_desc_ready``,      after ``rst_core_n`` is sampled high
               ``core_replay_ready``,                and the ports stay not ready for 4
               ``l1d_req_valid``, ``l1d_st_valid``,  more. ``core_desc_ready`` then
               ``trf_wr_valid``, ``trf_rd_valid``,   rises, if ``CTRL.ENABLE`` is set,
               ``core_done_valid`` and               once the ports are open and at most
               ``core_fault_valid`` are low.         8 ``pclk`` periods after the
                                                     internal reset ends.
               Returns, acknowledgements, snoop
               entries and TRF read data are
               ignored. An APB access to a
               core-side register, and a write to
               ``CTRL``, ends with PSLVERR and has
               no effect. ``CTRL`` and ``SCRATCH``
               keep their values.
apb_presetn    ``CTRL`` and ``SCRATCH`` are          the core side receives the reset
               cleared and no APB transfer is        value of ``CTRL`` (``ENABLE`` = 0),
               taken. The core side goes on with     so ``core_desc_ready`` goes low. Tiles
               its copy of ``CTRL``.                 already accepted complete.
============== ===================================== =====================================

The internal core reset lasts at least 48 ``clk_core`` cycles, so that the
``pclk`` side always sees it, up to three ``pclk`` periods late at either end.
An APB access to a core-side register in that window is either served or ends
with PSLVERR.

L1D must be reset by the same ``rst_core_n`` as the engine, drop every
outstanding request and store line of the engine, and send no return or
acknowledgement for them after the reset (TLSU interface, Core reset). The
engine drops a return or acknowledgement whose tag names no waiting line and
sets ``STATUS.STRAY``, but a stale return whose tag names a reused entry would
be written into a row of a new tile. The core must also keep the store-buffer
rules of the TLSU interface, Store-buffer snoop, on two points of which the
design specification, Open points, asks the core team.

Array macro abstract
--------------------

The layout and sign-off of the partition read a copy of the kit's abstract of
``fakeregfile_128x64`` (8.360 x 33.600 um), made by
``flow/scripts/macro_lef.tcl``. The macro's signal pins are 0.024 um long on
M4 at its west edge, and its supply runs on 44 M4 rails of each net. The kit's
abstract starts the rails at x = 0.048 um, 0.024 um past the pins' inner ends
and inside the end-of-line keep-out of the pins beside them, and with it 3,072
violations at the bank pins did not close in detailed routing (run 15). The
copy starts the 88 rails at x = 0.120 um, 0.096 um past the pins, and keeps
the kit's pins, size and obstructions (M4 blocked from x = 0.100 um). With it
the partition of the release run routes with no violation.

A real register file's abstract must be checked against this copy before it
replaces the kit's. Its M4 supply shapes must start at least 0.096 um past
the inner ends of its pins, as the copy's do, and any change of pin,
obstruction or supply shape from the copy needs the partition routed and
signed off again. Its timing view must also cover the SS and FF corners,
since the kit's view is typical only and every figure that rests on it is an
estimate.

Timing models against the netlist
---------------------------------

A chip timer sees each level through its Liberty view, which the layout tool's
``write_timing_model`` writes from the routed database, one session a corner,
with the level's SPEF, propagated clocks and the level's constraints less the
driving cells, and with the case analysis on ``scan_en`` removed so that every
scan arc is in the view. The writing session then times the top's
``scan_en`` tree, which is built for the 10 ns shift period, against the
909 ps clock, and its log reads setup -12.5 ns at SS (``scan_en`` to
``u_part1/scan_en``, layout of run 28b). That figure is of neither mode, and a
chip timer that holds ``scan_en`` by case analysis in ``func`` times none of
those arcs. ``make model-check`` (TLSU own sign-off checks, Timing
models) times each level's boundary by its view, in a harness with the level's
own port budgets, and by its routed netlist with SPEF, in ``func``. The figures
below are of run 26a, the layout of commit 0e89ddd with the return-bus
repeaters of 506d03d. They were taken on the partition's final views and
netlist and on the top's routed database and netlist with the SPEF of its
sign-off run, with the top's views written by ``top-final-views``'s method
into a folder of their own.

Slacks are in ps, and the view's are moved onto the netlist's budget
reference. The budgets count from a register near the mean clock arrival,
which in the netlist lies behind the tree and in the harness is the view's
clock pin. In the partition that register's clock arrives at 377.6 ps (late)
and 322.9 ps (early) at SS and at 217.0 and 186.8 ps at FF, and in the top at
621.1 and 535.7 ps at SS and at 383.9 and 331.3 ps at FF, against 3 to 12 ps
at the view's clock pin. The worst port is the netlist's. The first table is
the partition's boundary, and the second the top's, over the partitions'
views.

============== ========= ===== ======= ========== ======= ======= ========== ======= ===================
group          direction check SS view SS netlist SS diff FF view FF netlist FF diff worst port at SS
============== ========= ===== ======= ========== ======= ======= ========== ======= ===================
``cmd_*``      in        setup +286.0  +285.7     +0.3    +438.8  +438.6     +0.2    ``cmd_bytes[1]``
``cmd_*``      in        hold  +102.7  +103.1     -0.4    +35.0   +35.3      -0.3    ``cmd_entry[2]``
``ret_*``      in        setup +72.6   +81.4      -8.7    +269.9  +275.8     -5.9    ``ret_valid``
``ret_*``      in        hold  +62.4   +61.8      +0.7    +22.6   +22.4      +0.2    ``ret_slot[1]``
``rst_core_*`` in        setup +287.8  +287.4     +0.3    +441.3  +441.1     +0.2    ``rst_core_n``
``rst_core_*`` in        hold  +120.8  +121.2     -0.5    +42.1   +42.4      -0.3    ``rst_core_n``
``scan_*``     in        setup +289.4  +289.1     +0.4    +437.3  +437.0     +0.3    ``scan_in[3]``
``scan_*``     in        hold  +112.0  +112.4     -0.4    +36.7   +37.0      -0.2    ``scan_in[0]``
``trf_*``      in        setup +145.9  +157.1     -11.2   +368.9  +374.6     -5.7    ``trf_valid``
``trf_*``      in        hold  +91.2   +91.7      -0.5    +29.3   +29.6      -0.3    ``trf_data[8]``
``wr_in_*``    in to out setup +52.7   +53.1      -0.4    +96.9   +96.9      -0.1    ``wr_in_data[195]``
``wr_in_*``    in to out hold  +57.4   +57.3      +0.1    +29.0   +28.4      +0.7    ``wr_in_data[302]``
``done_*``     out       setup +345.2  +346.2     -1.1    +473.7  +474.2     -0.5    ``done_row[1]``
``done_*``     out       hold  +118.1  +118.3     -0.2    +54.5   +54.3      +0.2    ``done_entry[4]``
``ret_*``      out       setup +380.4  +381.3     -0.9    +488.3  +488.8     -0.5    ``ret_stray``
``ret_*``      out       hold  +155.3  +155.5     -0.2    +70.1   +69.9      +0.2    ``ret_stray``
``scan_*``     out       setup +382.3  +383.1     -0.8    +486.3  +486.9     -0.5    ``scan_out[0]``
``scan_*``     out       hold  +111.6  +111.3     +0.3    +50.4   +50.2      +0.2    ``scan_out[2]``
``st_*``       out       setup +256.1  +257.1     -1.0    +433.5  +434.1     -0.6    ``st_data[23]``
``st_*``       out       hold  +136.0  +136.3     -0.3    +62.3   +62.1      +0.2    ``st_data[121]``
``wr_*``       out       setup +28.3   +29.2      -0.9    +124.4  +124.8     -0.3    ``wr_data[137]``
``wr_*``       out       hold  +90.6   +84.0      +6.6    +36.6   +36.4      +0.2    ``wr_data[153]``
============== ========= ===== ======= ========== ======= ======= ========== ======= ===================

================= ========= ===== ======= ========== ======= ======= ========== ======= =======================
group             direction check SS view SS netlist SS diff FF view FF netlist FF diff worst port at SS
================= ========= ===== ======= ========== ======= ======= ========== ======= =======================
``apb_*``         in        setup +5117.4 +5138.7    -21.3   +5569.6 +5579.3    -9.6    ``apb_paddr[11]``
``apb_*``         in        hold  +33.1   +34.5      -1.4    +11.2   +12.4      -1.3    ``apb_presetn``
``core_desc_*``   in        setup -51.9   -51.7      -0.2    +165.8  +165.9     -0.1    ``core_desc_valid``
``core_desc_*``   in        hold  +67.6   +68.1      -0.5    +21.1   +21.2      -0.1    ``core_desc_base[6]``
``core_replay_*`` in        setup +8.8    +9.8       -1.0    +169.5  +171.1     -1.6    ``core_replay_cancel``
``core_replay_*`` in        hold  +77.1   +76.5      +0.6    +30.6   +30.9      -0.3    ``core_replay_cancel``
``l1d_req_*``     in        setup +10.6   +11.0      -0.4    +191.6  +191.7     -0.1    ``l1d_req_ready[0]``
``l1d_req_*``     in        hold  +47.1   +50.0      -2.8    +29.7   +29.9      -0.2    ``l1d_req_ready[0]``
``l1d_ret_*``     in        setup +87.3   +87.1      +0.2    +265.6  +265.6     +0.0    ``l1d_ret_tag[16]``
``l1d_ret_*``     in        hold  +35.5   +35.4      +0.1    +21.2   +21.3      -0.1    ``l1d_ret_tag[2]``
``l1d_st_*``      in        setup -38.4   -38.3      -0.0    +174.3  +174.3     +0.0    ``l1d_st_ready[1]``
``l1d_st_*``      in        hold  +34.7   +33.1      +1.6    +27.3   +27.2      +0.1    ``l1d_st_ack_tag[10]``
``rst_core_*``    in        setup +64.3   +65.9      -1.6    +238.9  +240.7     -1.8    ``rst_core_n``
``rst_core_*``    in        hold  +107.3  +105.7     +1.6    +40.8   +38.6      +2.1    ``rst_core_n``
``sb_*``          in        setup +3.7    +3.6       +0.2    +226.1  +226.1     +0.0    ``sb_line[481]``
``sb_*``          in        hold  +101.2  +101.5     -0.3    +31.0   +31.0      +0.0    ``sb_line[331]``
``scan_*``        in        setup -15.3   -14.8      -0.5    +218.5  +218.4     +0.1    ``scan_in[8]``
``scan_*``        in        hold  +30.9   +30.9      +0.0    +16.7   +18.0      -1.3    ``scan_in[0]``
``trf_rd_*``      in        setup +16.9   +17.0      -0.1    +228.8  +228.8     -0.1    ``trf_rd_data[308]``
``trf_rd_*``      in        hold  +83.3   +82.7      +0.6    +23.4   +23.4      +0.0    ``trf_rd_data[827]``
``apb_*``         out       setup +5741.1 +5742.7    -1.6    +5868.2 +5869.7    -1.5    ``apb_prdata[0]``
``apb_*``         out       hold  +128.0  +126.7     +1.3    +56.2   +55.1      +1.1    ``apb_prdata[4]``
``core_desc_*``   out       setup +209.3  +210.4     -1.2    +330.8  +331.3     -0.5    ``core_desc_ready``
``core_desc_*``   out       hold  +226.4  +227.1     -0.7    +120.8  +120.9     -0.1    ``core_desc_ready``
``core_done_*``   out       setup +149.3  +149.9     -0.6    +304.4  +305.0     -0.6    ``core_done_status[1]``
``core_done_*``   out       hold  +216.2  +216.7     -0.5    +125.3  +125.3     +0.0    ``core_done_tag[1]``
``core_fault_*``  out       setup +140.9  +141.4     -0.5    +293.1  +293.8     -0.7    ``core_fault_row[3]``
``core_fault_*``  out       hold  +166.6  +167.0     -0.4    +81.1   +81.5      -0.4    ``core_fault_tag[3]``
``core_replay_*`` out       setup +268.2  +269.0     -0.8    +384.4  +384.8     -0.5    ``core_replay_ready``
``core_replay_*`` out       hold  +169.5  +169.3     +0.2    +74.7   +74.7      -0.1    ``core_replay_ready``
``l1d_req_*``     out       setup +135.0  +136.4     -1.4    +343.9  +344.6     -0.7    ``l1d_req_tag[13]``
``l1d_req_*``     out       hold  +176.0  +176.5     -0.5    +79.0   +79.0      -0.0    ``l1d_req_tag[2]``
``l1d_st_*``      out       setup +41.3   +42.0      -0.7    +184.9  +185.5     -0.6    ``l1d_st_data[93]``
``l1d_st_*``      out       hold  +113.1  +113.2     -0.1    +51.3   +51.4      -0.1    ``l1d_st_line[46]``
``scan_*``        out       setup -349.5  -          -       +58.6   -          -       -
``scan_*``        out       hold  +119.9  -          -       +57.1   -          -       -
``trf_rd_*``      out       setup +161.8  +163.2     -1.5    +355.1  +355.8     -0.7    ``trf_rd_treg[23]``
``trf_rd_*``      out       hold  +130.5  +130.6     -0.0    +61.2   +61.4      -0.1    ``trf_rd_slice[13]``
``trf_wr_*``      out       setup +191.2  +192.6     -1.4    +391.4  +391.9     -0.6    ``trf_wr_mask[106]``
``trf_wr_*``      out       hold  +139.7  +139.9     -0.2    +64.5   +64.7      -0.1    ``trf_wr_data[431]``
================= ========= ===== ======= ========== ======= ======= ========== ======= =======================

The group worsts of both views agree with their netlists to within 3 ps
except in four rows, the partition's ``ret_*`` and ``trf_*`` inputs in setup
and ``wr_*`` outputs in hold and the top's ``apb_*`` inputs in setup, and
except for the top's ``scan_*`` outputs, which the view alone times. The chip
can therefore be timed with the views.
Port by port, the differences over 10 ps are these:

* At the partition's inputs ``ret_fault``, ``ret_slot[1]``, ``[3]`` to
  ``[6]`` and ``trf_valid`` the view is 11 to 16 ps pessimistic in setup at
  SS, and at ``ret_fault`` and four of the ``ret_slot`` bits 10 to 12 ps
  optimistic in hold at SS. These pins carry 20 to 25 fF in the view, against
  0.7 fF for a ``ret_data`` bit, since the wire to their many loads is lumped
  into one capacitance. The driver's delay and slew into that capacitance, at
  which the view's setup and hold tables are read, differ from those into the
  netlist's RC network.
* At some of the partition's ``wr_data`` outputs both arcs of the view are
  later than the netlist's paths from the row-write register, whose ``QN``
  rises slowly (102 ps at SS). The view is 10 to 18 ps pessimistic in setup
  at SS on 56 of the 530 ``wr_*`` outputs, and 12 to 25 ps optimistic in hold
  at SS at ``wr_data[88]``, ``[98]``, ``[114]``, ``[210]`` and ``[217]`` and
  11.9 ps at FF at ``wr_data[210]``. The cause inside the model writer was not
  traced.
* The top's ``apb_*`` inputs are up to 21.3 ps pessimistic in setup at SS,
  with more than 5 ns of slack.
* The top gates every ``scan_out`` with ``scan_en``, so in ``func`` the
  netlist holds them at 0 and times no path to them. The top's view keeps its
  clock-to-``scan_out`` arcs, and case analysis on ``scan_en`` at the chip
  does not remove them, because the view holds no logic function through
  which the constant could reach ``scan_out``. By the view ``scan_out``
  misses its 400 ps output budget by up to 349.5 ps at SS. In ``func`` the
  chip must set a false path to the block's ``scan_out`` pins.

At the top the same check compares the top timed over the partitions' views
(the sessions above) with the flat timing over their netlists, read as the
flat-timing check reads them (TLSU own sign-off checks, Flat timing). Each
class below is the worst path that enters or leaves a partition through its
pins, from top registers or inputs, or to top registers, and so it covers the
clock gates and register files behind the pins too. The paths out of a
partition into another are those of the row-write chain, from one
partition's row-write register through the feedthrough of the next ones to
the top's chain register. No path runs from a partition to a top output. The
flat timing counts the top's port budgets from a register near the mean over
the partitions' registers too (652.0 ps late at SS, against 621.1 ps), so the
paths from top inputs are compared as the boundary above, on the flat
timing's reference.

================================== ===== ======== ======= ======= ======== ======= =======
class                              check SS views SS flat SS diff FF views FF flat FF diff
================================== ===== ======== ======= ======= ======== ======= =======
top registers into partitions      setup +7.1     +15.2   -8.1    +373.8   +374.3  -0.5
top registers into partitions      hold  +102.2   +102.3  -0.1    +28.6    +28.6   +0.1
top inputs into partitions         setup -6.4     -6.5    +0.1    +218.8   +218.8  +0.0
top inputs into partitions         hold  +101.8   +102.0  -0.2    +36.5    +36.5   -0.0
out of partitions to top registers setup -10.9    -10.0   -0.9    +417.9   +417.9  -0.0
out of partitions to top registers hold  +42.4    +42.6   -0.2    +28.8    +28.8   -0.0
out of a partition into another    setup +10.2    +13.0   -2.8    +446.5   +448.6  -2.1
out of a partition into another    hold  +111.3   +180.5  -69.2   +59.3    +98.8   -39.6
top registers to top registers     setup -66.5    -66.5   +0.0    +353.5   +353.5  +0.0
top registers to top registers     hold  +24.2    +24.2   +0.0    +10.1    +10.1   +0.0
================================== ===== ======== ======= ======= ======== ======= =======

The views agree with the flat timing to within 3 ps except in two classes.
Into the partitions in setup at SS they are 8.1 ps pessimistic, on the path
from the return router's valid register to the line gate's enable behind
``ret_valid`` of ``u_part3``, one of the heavily loaded pins above. The view
lumps the wire behind the pin into 22 fF, which the top's last repeater drives
at 82 ps of slew at FF, while in the flat timing the repeater drives the wire
at 24 ps and the wire's delay falls on the partition's input buffer. At FF the
two come out within 0.5 ps. The hold row of the paths from one partition into
another differs by 69.2 ps at SS and 39.6 ps at FF because the flat query of
this run missed every path whose wire runs straight from one partition's pin
to the next one's. The views' worst such path, from the row-write register of
``u_part6`` through ``u_part7`` on bit 380, times 59.35 ps flat at FF against
59.29 ps by the views, and the query now starts these paths at the first
partition's registers. The flat figures of that row were not taken again.

``model-check`` fails on run 26a, on the eleven partition ports above whose
view is more than 10 ps optimistic in hold. At the corner where it differs each of
them keeps at least 61 ps of hold slack by the netlist, so none hides a hold
violation at the top.
The negative setup slacks of ``core_desc_*``, ``l1d_st_*`` and ``scan_*``
inputs at SS are the netlist's as much as the view's.

Not signed off
--------------

The partition passed sign-off in the release run (SIGNOFF PASS, 28 checks
passed, ``build/so/part_full``), with setup +32.4 ps at SS, hold +5.8 ps at
FF, IR drop 0.38% and 29 of 30 mutants caught. The top's layout of that run
routes with no router violation. Its detailed routing ended with none, the
routed repair added 1,847 cells and routed them again to none, and the layout
tool's final report extracted the top and wrote its GDS. The top's sign-off
ended in SIGNOFF FAIL with 21 checks passed, among them LVS, DRC (no class
beyond a stock block's in the 325 windows drawn), IR drop, slew, the bench
and the gate-level runs.

The items that stand in ``signoff/pending`` are open:

* The top misses setup at SS in ``func`` by 66.6 ps over 485 of 94,102
  endpoints, worst from ``u_store.g_part[3].rows[1][18]`` to
  ``u_store.g_lane[0].g_entry[7].entry_line[13]``, a path of 898 ps on which
  seven hold cells of the layout's repairs take 548 ps. Hold is met at both
  corners in both modes (+10.1 ps at FF). The routed-repair steps of run 27
  read -39.3 ps by the flow's own timing and are not part of the release. On
  the layout of run 28b, which has them, the sign-off's slack check reads
  -32.3 ps over 22 endpoints, worst from ``l1d_st_ready`` into the store line
  gate's enable, which the ready reaches in the cycle it arrives. On the
  layout of run 33, whose routed repair puts the cells of that path and of
  the other late paths on the super-low-threshold cell, every timing item of
  the slack check passes, setup by +0.1 ps on that same enable. On the
  layout of run 34, from the RTL after the port mends, the enable misses
  again, by 103.3 ps, and ``rst_core_n`` misses by up to 83.7 ps into the
  port registers at the far end of the east strip. An
  integrator who drives ``l1d_st_ready`` later than the 450 ps input budget
  will miss there first.
* The top's rtl check passed alone on the release run's build and on the
  layout of run 28b.
* The top's rtl check left 40,920 registers unmatched to the RTL in the
  release run, after it had passed on the same RTL and netlist in attempt 4.
* The top's routing check found 2,712 shorts and 207 spacing violations on
  M5 at the partitions' outer edges, between the top's wires and the M5
  shapes of the partition's final abstract. An integrator's router that reads
  that abstract will see the same conflicts at those edges. The abstract of
  later builds is cut round those pins, and the routing check passes on the
  layout of run 28 (Placement and pins above).
* The constraint audit behind the top's clocks, sdc, constrained and
  exceptions checks did not finish within 180 minutes.
* The top's flat timing over its eight routed partitions (``make
  own-checks`` in the release run) misses setup by 79.8 ps at SS in
  ``func``, the miss above read through the partitions' netlists. Its hold
  is met, +24.2 ps at SS and +5.8 ps at FF, both inside the partitions.
* The model check of the timing views (``model-check``) had not reported
  on the release run when these notes were written. Its figures below are
  those of run 26a, a layout of the top before the routed repair read slew
  with ``scan_en`` free, and its partition rows stand in the pending list.
* Every other M6 track over a partition is reserved for the top, where the
  requirements name every third. With every third track the top's clock
  branches ran round the strips and its tree spread by 350 ps on the global
  routes (run 24).

``make handoff`` did not run within ``make signoff`` in the release run,
because the partition's withdrawn-shape check stopped on a file that the
target does not write. It was run by hand on the same build, and the Makefile
was mended. Every figure that rests on the register file's stand-in abstract
and typical-only timing view stays an estimate until a real macro replaces
it.
