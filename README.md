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

*The top as routed in run 39 (the layout of `make signoff` at commit 6826fd0).*

**Status.** Both levels were laid out from the committed files in run 39,
the layout that `make signoff` gives at commit 6826fd0
([runs/39-edge-strips.rst](runs/39-edge-strips.rst)). The partition
`tlsu_part` is signed off: its whole sign-off run gives **SIGNOFF PASS** (28
checks). The top `tlsu` is **not signed off**: its whole sign-off run
(the one `make signoff` starts) was stopped after 3 h 21 min with no
verdict, since its constraint audit needs some six hours or more (pending
rows `tlsu:clocks`, `tlsu:sdc`, `tlsu:constrained` and `tlsu:exceptions`,
marked as the tool's). By then 21 checks had passed, among them DRC (with no
M2 corner spacing at the partitions' edges), LVS, rtl, equivalence, the
gate-level runs, electrical, IR drop, power and mutants, and slack had
failed: setup misses by 7.4 ps at SS in `func` on 11 endpoints (pending
`tlsu:slack`). The routing check had not ended
when the run was stopped; a run with `--only` over routing, parasitics and
power on the same layout passes all three.

Release 1.0 (the release run, one `make signoff` from a clean checkout of
commit 24898a9, RTL freeze 840b5e2) stands as released, with the partition
signed off and the top at SIGNOFF FAIL; [doc/release.rst](doc/release.rst)
lists its contents, verdicts and open items. Since the release, six defects
were mended in the RTL, each with a testbench case that fails on the RTL
before its mend (review rows 27 and 29, commits 653f8bd to 9038800 and
ea0d797), and two timing changes of the top's RTL change what no port shows
in any cycle (review rows 28 and 30, commits 1e046ce and ae5c2fe).

## Targets and results

The figures of both levels come from run 39, the layout of `make signoff`
at commit 6826fd0: the partition's whole sign-off run, the top's whole
sign-off run (stopped before its constraint audit ended) and a top run with
`--only` over routing, parasitics and power, and the project's own checks on
those folders. The last column gives the top's figures of
earlier runs: run 38 (commit 1bb382a, the sign-off command with `--only`
over 22 checks) and the release run (commit 24898a9, a whole run).

| target | limit | partition `tlsu_part`, run 39 | top `tlsu`, run 39 | top, earlier runs |
|---|---|---|---|---|
| clock | 1.1 GHz (0.909 ns) at SS | +32.4 ps | **-7.4 ps** at SS in `func` on 11 endpoints, TNS -25.3 ps (open, pending `tlsu:slack`); +109.5 ps at TT, +158.1 ps at FF; `shift` +376.3 ps at SS | run 38 +3.9 ps; release -66.6 ps |
| hold, SS and FF, both modes | >= 0 | +5.8 ps at FF | +33.0 ps at SS, +10.7 ps at FF | run 38 +9.3 ps at FF; release +10.1 ps at FF |
| slew, capacitance, port buffers | 320 ps at SS | pass | pass | run 38 pass |
| static IR drop | 0.7% partition, 1.8% top | 0.38% | 1.37% VDD, 1.34% VSS | run 38 1.37% |
| power | — | 79.0 mW | 686 mW (estimate) | run 38 685.7 mW |
| starting utilization | 50% | 50% (outline 45.792 x 220.32 um, 10,089 um2, goal 10,200) | — | |
| top channels | <= 12 um | — | 12.0 um | |
| return latency | <= 12 cycles | 9 cycles (bench) | 9 cycles (bench) | |
| 16-row load tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 | |
| 16-row store tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 | |
| SLVT share | <= 32% | 11.0% (own check) | 0.3% of 152,848 cells (own check on the whole run's DEF) | run 38 0.4% |
| LVS | clean | pass | pass | run 38 pass |
| routing | clean | pass | pass (`--only` run; the router left no violation) | run 38 pass |
| DRC | no class beyond a stock block's | pass | pass in 325 of 1,624 windows | run 38: one M2 corner-to-corner spacing (M2.S.6) |
| constraint audit (clocks, sdc, constrained, exceptions) | pass | pass | not ended: the audit needs some six hours or more (pending, the tool's) | release: not finished within 180 minutes |
| gate-level runs from random start states | pass | pass | pass | |
| mutants caught | at least 85% | pass | pass; survivors 0 and 2, no control mutant survives | run 38: 28 of 30, survivors 0 and 2 |
| rtl check (netlist against RTL) | pass | pass | pass | run 38 `--only` and run 37 whole: fail |
| cells | planned 48,000 / 110,000 | 14,597 synthesized, 28,111 placed | 104,778 synthesized, 152,848 standard cells placed (fill, tap and decap cells left out; counted in the final DEF) | run 38: 105,027 and 152,087 |

Figures that rest on the register file's typical-only timing view (paths
through the macros, power and IR) are estimates. The partition's figures are
recorded in [runs/signoff.csv](runs/signoff.csv), and the release run
recorded the top's there too.

## What is closed and what is open

Closed: the specification, interface and design review (rows 21 to 30 for the
changes after the first freeze); the two Murphi protocol models with line
ranges and the overlap fence (`make model`); the RTL, frozen again at 840b5e2,
with the row-write chain through the partitions and the store path at two
lines a cycle, the six mends after it (653f8bd to 9038800 and ea0d797) and
the timing changes 1e046ce and ae5c2fe; the self-checking testbench (12 runs,
with a disjoint-range twin for every ordering case); the unit tests of the
top's units in `tests/cases/top` (all nine build and pass; outside `make
ci`); the flow of `make signoff` from a clean checkout through both layouts
to GDS, which gives the same netlist and DEF on a second clean clone (run
39); the partition's layout and its whole sign-off (run 39); the top's
layout to a detailed route with no router violation and to GDS, with M2
obstruction strips that keep its M2 22 nm or more from the partitions' rail
ends, its return bus repeated in every column channel, its chains ordered by
clock leaf and its scan ports at the chain ends; in the top's whole sign-off
run of run 39, hold at every corner in both modes, setup at TT and FF and
in `shift`, DRC (no M2 corner spacing at the partitions' edges), LVS,
electrical items, IR drop, power, equivalence with the synthesized netlist,
the rtl check, the gate-level runs, bench, coverage and mutants, and in an
`--only` run on the same layout the routing check; the project's own checks
([doc/checks.rst](doc/checks.rst)), each seen failing on a bad input; CI
(below).

Open, each with its figure in [signoff/pending](signoff/pending) or the run
records:

- the top's setup at SS in `func`: -7.4 ps on 11 endpoints (TNS
  -25.3 ps), eight of them port paths from `core_desc_*` into the
  descriptor queue's entries, whose clock arrives up to 67 ps before the
  port reference, one from `rst_core_n` and two register paths into the
  address generator, at most 1.5 ps each (pending `tlsu:slack`). On the same DEF
  the layout tool's extractor gives 16.5% more capacitance than the
  sign-off's, and unevenly over the clock nets (a third more on the leaf net
  of that entry), so the routed repair, timed on it, read the path at
  +6.4 ps and saw no miss; a wider fast-path margin (15 ps) left -3.9 ps.
  The mend is a routed repair timed on the sign-off's extractor, followed by
  a whole sign-off run of the new layout;
- a whole sign-off run of the top: the constraint audit behind clocks, sdc,
  constrained and exceptions times each of the 5,697 port bits twice and
  needs some six hours or more, so the whole run that `make signoff` starts
  after the layouts does not end within a working session; run 39's was
  stopped after 3 h 21 min. Its four checks stay open as the tool's
  (pending), with the early run's sdc, constrained and exceptions checks and
  the own flat timing and clock report standing in;
- the project's own checks on run 39: flat timing misses setup by 34.9 ps
  at SS, on the path where the sign-off reads -7.4 ps, since the flat
  netlist's port reference comes 27.5 ps later (pending `flat-timing`);
  SLVT share, the clock report, the scan shift at both levels (the top's
  41 chains of 80 to 5,531 flops) and the four-state run pass; the top's
  model check had not reported when this was written;
- every other M6 track over a partition is reserved for the top, where the
  requirements name every third (review row 25);
- the model check of the partition's timing view: 130 ports more than 10 ps
  optimistic in hold, each with at least 22.9 ps of hold slack in the
  netlist (run 39, as in runs 34 and 37);
- top mutant 0, argued unreachable but neither caught nor proved
  ([doc/checks.rst](doc/checks.rst));
- the hand-off views were not built for run 39: `make handoff` needs the
  ended whole sign-off runs of both levels; the last views are those of
  run 34.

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
`ci: N passed, N failed`. On a clean clone of commit 8ad1323 (the
flow of run 39, its records and pending file), with an empty HOME, it gave
`ci: 11 passed, 0 failed` in 35 minutes; the commits after it change only
documents.

Other targets: `make model` (the two Murphi protocol models, outside CI; needs
the Debian package rumur), `make bench` (the testbench's twelve runs),
`make mutant-proofs`, `make part-final part-views` and the `top-*` targets
(the layouts), `make signoff` (every level from the committed files to GDS,
then the sign-off command, the hand-off views and the project's own checks;
in run 39 the two layouts took 18 minutes, the partition's sign-off 16
minutes beside the top's layout, and the top's sign-off was stopped after 3 h 21 min, with its constraint audit set to
need some six hours or more) and
`make handoff` (the views alone, from a
finished `make signoff`). `make signoff` exits non-zero while any check
fails, a listed miss included; its verdict lines and the own checks' lines
say which. Build output goes to `build/`, which may be a link to
a cache folder; a stage is redone when the content of its inputs changes.

## Required tools

The machine's `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools listed in [tools/README.rst](tools/README.rst),
which also says which of them runs each step. The OpenROAD-flow-scripts,
OpenROAD, Verilator, Yosys, KLayout and rumur do the rest.
