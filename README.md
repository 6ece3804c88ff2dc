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

*The top as routed in run 38 (layout of commit 1bb382a, RTL of ae5c2fe).*

**Status.** The partition `tlsu_part` is signed off: its whole sign-off run on
run 37's layout (commit 67348d0, the partition is the same in run 38) gives
**SIGNOFF PASS** (28 checks). The top `tlsu` is **not signed off**: no whole
sign-off run of the top has ended since the release run. On run 38, the
layout of the top's timing change (review row 30), the sign-off command run
with `--only` over @@N@@ checks meets setup and hold at every corner and in
both modes (setup +3.9 ps at SS in `func`, hold +9.3 ps at FF) and passes
@@PASSLIST@@; its rtl check fails (open, pending `tlsu:rtl`, cause not
established), and DRC and the constraint audit were not run on run 38
([runs/38-start-rule-ahead.rst](runs/38-start-rule-ahead.rst)).

Release 1.0 (the release run, one `make signoff` from a clean checkout of
commit 24898a9, RTL freeze 840b5e2) stands as released, with the partition
signed off and the top at SIGNOFF FAIL; [doc/release.rst](doc/release.rst)
lists its contents, verdicts and open items. Since the release, six defects
were mended in the RTL, each with a testbench case that fails on the RTL
before its mend (review rows 27 and 29, commits 653f8bd to 9038800 and
ea0d797), and two timing changes of the top's RTL change what no port shows
in any cycle (review rows 28 and 30, commits 1e046ce and ae5c2fe).

## Targets and results

Run 37 (commit 67348d0): the partition's and the top's whole sign-off runs,
and the project's own checks on the partition. The last column gives the
top's figures of earlier runs: the release run (commit 24898a9, a whole run)
and runs 34 (c8c3d51) and 35 (74fac3e), sign-off checks with `--only`.

| target | limit | partition `tlsu_part`, run 37 | top `tlsu`, run 37 | top, earlier runs |
|---|---|---|---|---|
| clock | 1.1 GHz (0.909 ns) at SS | +31.0 ps | -112.3 ps on 55 of 94,562 endpoints, TNS -0.808 ns (open); met at TT (+74.5 ps) and FF (+124.2 ps) | release -66.6 ps; run 34 -103.3 ps; run 35 -45.6 ps |
| hold, SS and FF, both modes | >= 0 | +5.7 ps at FF | +8.0 ps at SS, +3.2 ps at FF | release +10.1 ps at FF; run 35 +6.9 ps at FF |
| slew, capacitance, port buffers | 320 ps at SS | pass | pass | run 35: six pins over the slew limit and one unbuffered input |
| static IR drop | 0.7% partition, 1.8% top | 0.38% VDD, 0.37% VSS | 1.37% VDD, 1.35% VSS | release 1.37% |
| power | — | 79.0 mW | 689 mW (estimate) | run 35 689.0 mW |
| starting utilization | 50% | 50% (outline 45.792 x 220.32 um, 10,089 um2, goal 10,200) | — | |
| top channels | <= 12 um | — | 12.0 um | |
| return latency | <= 12 cycles | 9 cycles (bench) | 9 cycles (bench) | |
| 16-row load tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 | |
| 16-row store tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 | |
| SLVT share | <= 32% | 10.9% (own check) | not run on run 37 | run 35 1.2% |
| LVS | clean | pass | not reported (run stopped) | runs 34 and 35: pass |
| routing | clean | pass | the router: no violation; the sign-off check: not reported (run stopped) | release: 2,919 M5 violations; runs 28 to 35: pass |
| DRC | no class beyond a stock block's | pass | pass in 325 of 1,624 windows | release: pass in 325 of 1,624 windows |
| gate-level runs from random start states | pass | pass | pass | |
| mutants caught | at least 85% | pass | pass with survivors 0, 2 (proved), 3 and 24; with the bench cases of 34d0b18 (CI): 28 of 30, survivors 0 and 2 | run 35 (CI on dc706a5): 28 of 30, survivors 0 and 2 |
| cells | planned 48,000 / 110,000 | 14,597 synthesized | 106,871 synthesized, 156,974 standard cells placed (fill, tap and decap cells left out) | run 35: 106,359 and 159,705 |

Figures that rest on the register file's typical-only timing view (paths
through the macros, power and IR) are estimates. The partition's figures are
recorded in [runs/signoff.csv](runs/signoff.csv), and the release run
recorded the top's there too.

## What is closed and what is open

Closed: the specification, interface and design review (rows 21 to 29 for the
changes after the first freeze); the two Murphi protocol models with line
ranges and the overlap fence (`make model`); the RTL, frozen again at 840b5e2,
with the row-write chain through the partitions and the store path at two
lines a cycle, the six mends after it (653f8bd to 9038800 and ea0d797) and
the timing change 1e046ce; the self-checking testbench (12 runs, with a
disjoint-range twin for every ordering case); the unit tests of the top's
units in `tests/cases/top` (all nine build and pass; outside `make ci`); the
partition's layout and its whole sign-off (run 37); the top's layout to a
detailed route with no router violation and to GDS (run 37), with its return
bus repeated in every column channel, its chains ordered by clock leaf and
its scan ports at the chain ends; in run 37's whole top run, the top's DRC
(325 windows), IR drop, power, electrical items (slew, capacitance, port
buffers), hold, bench, coverage, mutants, equivalence with the synthesized
netlist and gate-level runs; the project's own checks
([doc/checks.rst](doc/checks.rst)), each seen failing on a bad input; CI
(below).

Open, each with its figure in [signoff/pending](signoff/pending) or the run
records:

- the top's setup: -112.3 ps at SS in `func` over 55 endpoints (run 37,
  pending `tlsu:slack`). The worst path is the start rule's 42-bit line
  compares into `u_tile.new_ready_kept`, which synthesis built as a chain of
  15 gates and which was the worst path of run 35 too; the next are
  `serial_busy` (-58.3 ps) and `l1d_st_ready` into the store merge
  (-35.5 ps). Against run 35 (-45.6 ps) the clock tree came out 90 ps deeper
  on nearly the same netlist, so every port path lost. The start rule's
  compares need to be formed a cycle ahead; a tree of compares (run 36)
  routed worse and was reverted;
- the top's whole sign-off run of run 37 was stopped after three hours,
  before the routing and lvs checks and the constraint audit had reported,
  so it gave no verdict;
- the top's rtl check failed inside the whole runs (release run and run 37)
  on nearly every register, and passed inside the `--only` runs of runs 33
  to 35;
- the top's constraint audit (clocks, sdc, constrained, exceptions), which
  at about 20 port bits a minute needs some five hours or more for its
  before-port rows alone (run 37): a limit of the command, with the early
  sign-off run in CI, the own flat timing and the own clock report standing
  in;
- the project's own checks of the top on run 37 (they read the report of an
  ended sign-off run); the figures of run 35 stand in `doc/checks.rst`,
  among them flat timing at -69.7 ps (pending `flat-timing`);
- every other M6 track over a partition is reserved for the top, where the
  requirements name every third (review row 25);
- the model check of the partition's timing view: 130 ports more than 10 ps
  optimistic in hold, each with at least 22.9 ps of hold slack in the
  netlist (run 37, as in run 34);
- top mutant 0, argued unreachable but neither caught nor proved
  ([doc/checks.rst](doc/checks.rst)); survivors 3 and 24 of run 37's draw
  are caught since 34d0b18 by new bench cases;
- the hand-off views were not built for run 37: `make handoff` needs the
  ended sign-off runs of both levels; the last views are those of run 34.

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
`ci: N passed, N failed`. On a clean clone of commit 34d0b18 (the RTL of
run 37 with its bench), with an empty HOME, it gave `ci: 11 passed, 0 failed`
in 63 minutes, 20 of them in the mutant proofs; the commits after it change
only documents, the pending file, the run records and the pictures.

Other targets: `make model` (the two Murphi protocol models, outside CI; needs
the Debian package rumur), `make bench` (the testbench's twelve runs),
`make mutant-proofs`, `make part-final part-views` and the `top-*` targets
(the layouts), `make signoff` (every level from the committed files to GDS,
then the sign-off command, the hand-off views and the project's own checks;
more than six hours: the top's sign-off took 5 h 52 min in the release run,
where the constraint audit ended at its time-out, and in run 37 the audit
alone looked set to need five hours or more) and `make handoff` (the views alone, from a
finished `make signoff`). Build output goes to `build/`, which may be a link to
a cache folder; a stage is redone when the content of its inputs changes.

## Required tools

The machine's `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools listed in [tools/README.rst](tools/README.rst),
which also says which of them runs each step. The OpenROAD-flow-scripts,
OpenROAD, Verilator, Yosys, KLayout and rumur do the rest.
