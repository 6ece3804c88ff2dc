# halyard-tlsu

The tile load/store and transpose unit (TLSU) of a server CPU's matrix
extension. It moves tiles of up to 16 rows of up to 64 bytes between L1D and
the tile register file, two cache lines a cycle, with transposed loads, a
one-cycle store-order check against the core's store buffer, a tile-store
fence, fault replay and an APB register file. It is implemented on ASAP7 at
1.1 GHz as the top `tlsu` over eight placed copies of one hardened partition
`tlsu_part`, each holding eight `fakeregfile_128x64` register files (64 in
all, after the rebank from the withdrawn 64x256 shape).

![top level, routed](runs/img/tlsu_route.png)

*The top as routed in run 35 (commit 74fac3e), from the mended RTL with the timing change of 1e046ce.*

**Release 1.0, not signed off at the top.** Every figure below comes from the
release run, one `make signoff` from a clean checkout of commit 24898a9
(attempt 5 of run 25), whose RTL is the RTL freeze at 840b5e2. The partition
`tlsu_part` gives SIGNOFF PASS (28 checks passed, and 29 with `--release`). The top `tlsu` gives
SIGNOFF FAIL with 21 checks passed. It misses setup at SS in
`func` by 66.6 ps (open); its rtl check left most registers unmatched to the
RTL; its routing check found 2,919 M5 violations at the partitions' outer
edges, where the router had reported none; and the constraint audit behind
the clocks, sdc, constrained and exceptions checks did not finish within 180
minutes. The drc and record checks failed only on pending rows that nothing
failed under any more: the DRC deck found no class beyond a stock block's in
the 325 windows it drew, and the top's figures are now recorded. Every miss
stands in [signoff/pending](signoff/pending) with its figure and cause, and
[doc/release.rst](doc/release.rst) lists what the release contains and what
stays open.

**Since the release (runs 34 and 35, not a whole sign-off run).**
Five defects at the ports were mended in the RTL (commits 653f8bd to
9038800, review row 27): the port valids and readies now fall at the edge
after `rst_core_n` is sampled low and returns in a core reset are ignored,
an error descriptor's line range no longer stays in its freed queue entry, a
partial last element of a column write is written only in the row's bytes,
a fault report after a replay no longer waits for a younger store, and
`LINES` never counts a dropped return. Each has a testbench case that fails
on the frozen RTL. The partition, whose RTL is unchanged, was laid out again
in run 34 and gives SIGNOFF PASS. The top missed setup by 103.3 ps on the
mended RTL (run 34), and a timing change of the top's RTL (commit 1e046ce,
review row 28) followed, which changes what no port shows in any cycle: the
port valids and readies are held by `port_open`, a register beside the pin,
the clock gates of about 600 registers are split by slices of 64, and the
descriptor queue's entries are enabled from registers alone. On its layout
(run 35, commit 74fac3e), the sign-off command with `--only` on the same 19
checks passed 15. Setup misses by 45.6 ps at SS in `func` over 476 endpoints
(open), hold is met (+5.3 ps at SS, +6.9 ps at FF), and electrical fails on
six pins over the slew limit and one input port whose buffer a repair took
away. Power and IR drop errored on a missing copy of the partition's
sign-off folder in the build, and passed when run again on their own
(689.0 mW, 1.374% drop) ([runs/35-top-timing-rtl.rst](runs/35-top-timing-rtl.rst)).
The top is not signed off.

## Targets and results

Release run (commit 24898a9) unless a row names run 34 (commit c8c3d51, the mended RTL) or run 35 (commit 74fac3e, the timing change), both sign-off checks with `--only`.

| target | limit | partition `tlsu_part` | top `tlsu` |
|---|---|---|---|
| clock | 1.1 GHz (0.909 ns) at SS | +32.4 ps | -66.6 ps on 485 of 94,102 endpoints; run 34: -103.3 ps on 110 of 94,100; run 35: -45.6 ps on 476 of 94,456 (open) |
| hold, SS and FF, both modes | >= 0 | +5.8 ps at FF | +10.1 ps at FF; run 34: +8.1 ps; run 35: +6.9 ps at FF, +5.3 ps at SS |
| slew, capacitance | 320 ps at SS | pass | pass; run 35: six pins over the slew limit, worst 386.2 ps (open) |
| static IR drop | 0.7% partition, 1.8% top | 0.38% | 1.37% VDD, 1.35% VSS; run 34: 1.37%; run 35: 1.374% |
| starting utilization | 50% | 50% (outline 45.792 x 220.32 um, 10,089 um2, goal 10,200) | — |
| top channels | <= 12 um | — | 12.0 um |
| return latency | <= 12 cycles | 9 cycles (bench) | 9 cycles (bench) |
| 16-row load tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 |
| 16-row store tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 |
| SLVT share | <= 32% | 11.0% (own check) | 0.0% (own check); run 34: 2.2%; run 35: 1.2% |
| LVS | clean | pass | pass; runs 34 and 35: pass |
| routing | clean | pass | the router: no violation; the sign-off check: 2,712 shorts and 207 spacing violations on M5 at the partitions' outer edges; runs 28, 31, 33, 34 and 35: pass |
| DRC | no class beyond a stock block's | pass | pass in the 325 of 1,624 windows drawn (the check failed on a stale pending row) |
| gate-level runs from random start states | pass | pass | pass |
| mutants caught | at least 85% | 29 of 30 (96.7%), the survivors proved to change no output | 28 of 30 (93.3%); survivor 1 proved to change no output, survivor 0 argued unreachable; on the mended RTL with the bench of 896f667 (CI): 28 of 30 and every control mutant caught or proved, survivors 0 and 1 as before (mutants 17 and c106, which survived the bench before 896f667, are caught); on the RTL of run 35 (CI on dc706a5): 28 of 30 and every control mutant, survivors 0 and 2 (open) |
| cells | planned 48,000 / 110,000 | 14,597 synthesized, 28,111 placed | 107,133 synthesized, 164,340 placed; run 34: 106,736 and 159,462; run 35: 106,359 and 159,705 |

Figures that rest on the register file's typical-only timing view (paths
through the macros, power and IR) are estimates. The partition's figures are
recorded in [runs/signoff.csv](runs/signoff.csv), and the release run
recorded the top's there too.

## What is closed and what is open

Closed: the specification, interface and design review (rows 21 to 25 for the
changes after the first freeze); the two Murphi protocol models with line
ranges and the overlap fence (`make model`); the RTL, frozen again at 840b5e2,
with the row-write chain through the partitions and the store path at two
lines a cycle, and the five port mends after it (653f8bd to 9038800); the self-checking testbench (12 runs, with a disjoint-range
twin for every ordering case); the partition's layout and its sign-off; the
top's layout to a detailed route with no router violation and to GDS, with its
return bus repeated in every column channel, its chains ordered by clock leaf
and its scan ports at the chain ends; the top's LVS, DRC, IR drop, slew,
bench, coverage, mutants and gate-level runs in the release run; the top's
routing check and rtl check on the layout of run 28; the project's own checks
([doc/checks.rst](doc/checks.rst)), each seen failing on a bad input; CI
(below).

Open, each with its figure in [signoff/pending](signoff/pending) or the run
records:

- the top's whole sign-off: no whole `make signoff` has run since the
  release, and the layout of run 35 has not been through DRC, the whole
  run's constraint audit or the bench, coverage and mutants checks (which
  CI runs on the RTL);
- the top's setup: -45.6 ps at SS in `func` over 476 endpoints (run 35).
  The project's timer on the sign-off's extraction puts most of them on the
  row-write chain's registers at the top behind the partitions' `wr_*`
  outputs, which met in run 34, and the rest on the queue entry's error bit,
  the start rule's judgment register, the generator's `serial_busy` and the
  far port outputs behind `port_open`. A try with the start rule's compares
  as a tree and three copies of `port_open` (run 36) routed worse (-133.3 ps)
  and was reverted. The store line gate no longer misses in run 35; its
  remedy of review row 26, a skid register, was not made;
- the top's electrical check on run 35: six pins over the slew limit on the
  partitions' store data into the store merge, and `l1d_st_ack_valid[0]`
  without an input buffer, which a timing repair took away; the flow does not
  yet keep the port buffers;
- the top's rtl check failed inside the release run and run 31 and passed
  inside runs 33, 34 and 35 and alone on run 28's layout, so its verdict inside
  a whole run is uncertain;
- the top's constraint audit (clocks, sdc, constrained, exceptions), which
  needs some six hours and was ended by its 180-minute time-out: a limit of
  the command, with the early sign-off run in CI, the own flat timing and the
  own clock report standing in, and patience raised to 8 for the next whole
  run;
- every other M6 track over a partition is reserved for the top, where the
  requirements name every third (review row 25);
- the top's flat timing (setup -69.7 ps on run 35) and the model check of
  the partition's timing view (130 ports more than 10 ps optimistic in hold,
  each with at least 22.9 ps of hold slack in the netlist), with their
  figures in [signoff/pending](signoff/pending);
- top mutant 0, argued unreachable but neither caught nor proved
  ([doc/checks.rst](doc/checks.rst)); and top mutant 2 of the CI draw on
  dc706a5, `~reset_n` stuck at 0 in the clock gate wrapper's enable (a
  partition's reorder entry gate), which the bench does not catch and which
  has no better test or proof yet;
- the store merge's unit test in `tests/cases/top` does not build since the
  store path at two lines a cycle; it is outside `make ci`, as are the other
  unit tests there, which build and pass;
- the hand-off views: in the release run the partition's withdrawn-shape check
  stopped on a missing placed DEF before `make handoff` ran, which was then run
  by hand on the release run's build (since fixed in the Makefile). On run 34,
  `make handoff` built the views of both levels from the run's sign-off
  folders (its manifest: 25 files, commit 85e2454 with this README being
  edited), but not inside a whole `make signoff`.

## Documents

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers, ordering and reset behaviour of the top |
| [doc/spec.rst](doc/spec.rst) | the design specification: units, pipelines, memories, clocks, floorplan, power, the protocol models and where each requirement is met |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: views, budgets, placement, power, scan, resets |
| [doc/release.rst](doc/release.rst) | release 1.0: contents, verdicts, open items and weaknesses |
| [doc/checks.rst](doc/checks.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | the table of runs ([runs.csv](runs/runs.csv)) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the project's own checks on their bad inputs, the sign-off command's
lock, design, bench, coverage and mutants checks at both levels, the formal
proofs that three surviving mutants change no output (with a counterexample for
a change that does), the partition's flow through global placement with its
floorplan, scan, withdrawn-shape and equivalence checks, the top's synthesis,
and the early sign-off of both levels. It ends with a line
`ci: N passed, N failed`. On a clean clone of commit dc706a5 (the RTL of
run 35), with an empty HOME, it gave `ci: 11 passed, 0 failed` in 29
minutes; the commits after it change only documents, the pending file and
this README.

Other targets: `make model` (the two Murphi protocol models, outside CI; needs
the Debian package rumur), `make bench` (the testbench's twelve runs),
`make mutant-proofs`, `make part-final part-views` and the `top-*` targets
(the layouts), `make signoff` (every level from the committed files to GDS,
then the sign-off command, the hand-off views and the project's own checks;
about six hours to the end of the top's sign-off in the release run, most of
it the top's DRC) and `make handoff` (the views alone, from a
finished `make signoff`). Build output goes to `build/`, which may be a link to
a cache folder; a stage is redone when the content of its inputs changes.

## Required tools

The machine's `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools listed in [tools/README.rst](tools/README.rst),
which also says which of them runs each step. The OpenROAD-flow-scripts,
OpenROAD, Verilator, Yosys, KLayout and rumur do the rest.
