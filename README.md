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
with `--only` over 22 checks meets setup and hold at every corner and in
both modes (setup +3.9 ps at SS in `func`, hold +9.3 ps at FF; the slack
check failed only on run 37's pending row, since removed) and passes 20
checks, among them routing, LVS, electrical, IR drop, power, mutants and the
gate-level runs. Its rtl check fails (open, pending `tlsu:rtl`, cause not
established), a separate DRC run finds one M2 corner-to-corner spacing
(open, pending `tlsu:drc`), and the constraint audit was not run on run 38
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

The partition's figures come from its whole sign-off run on run 37 (commit
67348d0); the partition is the same in run 38. The top's figures come from
run 38 (layout of commit 1bb382a, RTL of ae5c2fe): the sign-off command with
`--only` over 22 checks, and the project's own checks on that folder. The
last column gives the top's figures of earlier runs: the release run (commit
24898a9, a whole run) and run 37 (commit 67348d0, a whole run stopped before
its end).

| target | limit | partition `tlsu_part`, run 37 | top `tlsu`, run 38 | top, earlier runs |
|---|---|---|---|---|
| clock | 1.1 GHz (0.909 ns) at SS | +31.0 ps | +3.9 ps at SS in `func`; +111.3 ps at TT, +160.9 ps at FF; `shift` +359.9 ps at SS | release -66.6 ps; run 37 -112.3 ps |
| hold, SS and FF, both modes | >= 0 | +5.7 ps at FF | +14.3 ps at SS, +9.3 ps at FF | release +10.1 ps at FF; run 37 +3.2 ps at FF |
| slew, capacitance, port buffers | 320 ps at SS | pass | pass | run 37 pass |
| static IR drop | 0.7% partition, 1.8% top | 0.38% VDD, 0.37% VSS | 1.37% VDD, 1.34% VSS | run 37 1.37% |
| power | — | 79.0 mW | 685.7 mW (estimate) | run 37 689 mW |
| starting utilization | 50% | 50% (outline 45.792 x 220.32 um, 10,089 um2, goal 10,200) | — | |
| top channels | <= 12 um | — | 12.0 um | |
| return latency | <= 12 cycles | 9 cycles (bench) | 9 cycles (bench) | |
| 16-row load tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 | |
| 16-row store tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | 16 / 8 | |
| SLVT share | <= 32% | 10.9% (own check) | 0.4% of 152,087 cells (own check) | run 35 1.2% |
| LVS | clean | pass | pass | run 35 pass |
| routing | clean | pass | pass (and no router violation) | release: 2,919 M5 violations; runs 28 to 35: pass |
| DRC | no class beyond a stock block's | pass | fails on one M2 corner-to-corner spacing (M2.S.6) in 325 of 1,624 windows (open, pending `tlsu:drc`) | run 37 and release: pass in 325 of 1,624 windows |
| gate-level runs from random start states | pass | pass | pass | |
| mutants caught | at least 85% | pass | 28 of 30 and every control mutant; survivors 0 and 2 | run 37: survivors 0, 2, 3 and 24 (3 and 24 caught since 34d0b18) |
| rtl check (netlist against RTL) | pass | pass | fails (open, pending `tlsu:rtl`) | run 37 and release whole runs: fail; runs 33 to 35 `--only`: pass |
| cells | planned 48,000 / 110,000 | 14,597 synthesized | 105,027 synthesized, 152,087 standard cells placed (fill, tap and decap cells left out) | run 37: 106,871 and 156,974 |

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
ci`); the partition's layout and its whole sign-off (run 37); the top's
layout to a detailed route with no router violation and to GDS (run 38), with
its return bus repeated in every column channel, its chains ordered by clock
leaf and its scan ports at the chain ends; on run 38, the sign-off's checks of
setup and hold at every corner and in both modes, electrical items, routing,
LVS, IR drop, power, equivalence with the synthesized netlist, gate-level
runs, bench, coverage and mutants; the project's own checks
([doc/checks.rst](doc/checks.rst)), each seen failing on a bad input; CI
(below).

Open, each with its figure in [signoff/pending](signoff/pending) or the run
records:

- a whole sign-off run of the top: none has ended since the release run.
  Run 37's first was stopped after three hours, its second (from a clean
  clone) was killed when the machine ran out of memory with a second sign-off
  run beside it, and run 38 has had sign-off checks with `--only` alone. The
  constraint audit behind clocks, sdc, constrained and exceptions needs some
  five hours or more on its own, so a whole run needs a session that starts
  with the layout already built and runs nothing else of the sign-off beside
  it;
- the top's rtl check, which fails on run 38 and failed in the whole runs of
  run 37 and the release run, with registers of the same name on both sides
  left unmatched (pending `tlsu:rtl`, cause not established);
- DRC on run 38: one M2 corner-to-corner spacing (M2.S.6) where a via of
  net `_064192_` meets a neighbour at (249.18, 512.39), in the 325 windows
  that the deck ran on (pending `tlsu:drc`); the mend is a scripted reroute
  of that net on the routed database, followed by the checks again;
- the top's setup margin at SS is thin: +3.9 ps from `sb_line` into the
  order check's snoop set, and under 10 ps from a lane's queue read into its
  `cmd_valid` and the free lists, so a layout run that moves the tree can
  miss again;
- the project's own checks on run 38: flat timing misses setup by 21.6 ps
  at SS where the sign-off reads +3.9 ps, since the flat netlist's port
  reference comes 25.5 ps later (pending `flat-timing`); SLVT share, clock
  report, scan shift at both levels and the four-state run pass; the
  partition's model check fails on 130 ports as before, and the top's had not
  reported when this was written;
- every other M6 track over a partition is reserved for the top, where the
  requirements name every third (review row 25);
- the model check of the partition's timing view: 130 ports more than 10 ps
  optimistic in hold, each with at least 22.9 ps of hold slack in the
  netlist (run 37, as in run 34);
- top mutant 0, argued unreachable but neither caught nor proved
  ([doc/checks.rst](doc/checks.rst));
- the hand-off views were not built for run 38: `make handoff` needs the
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
`ci: N passed, N failed`. On a clean clone of commit 6f74492 (the RTL of
run 38 with its bench and assertions), with an empty HOME, it gave
`ci: 11 passed, 0 failed` in 49 minutes, 14 of them in the mutant proofs; the
commits after it change only documents, the pending file, the run records
and the pictures.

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
