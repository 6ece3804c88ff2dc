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

**Status: not signed off.** The figures below come from one `make signoff`
run from a clean checkout of commit 6a33af4 (run 25, attempt 4), whose RTL is
the RTL freeze at 840b5e2. The partition `tlsu_part` gives SIGNOFF PASS (28
checks passed). The top `tlsu` misses setup at SS in `func` by 66.6 ps on 485
of 94,102 endpoints, and its DRC verdict on the routed GDS was still being
computed when this was written; every other check of the top reported so far
passed. Every miss stands in [signoff/pending](signoff/pending) with its
figure and cause. Later commits changed the hand-off target, tests and
documents, not the design or its layout scripts.

## Targets and results

| target | limit | partition `tlsu_part` | top `tlsu` |
|---|---|---|---|
| clock | 1.1 GHz (0.909 ns) at SS | +32.4 ps | -66.6 ps on 485 endpoints (open) |
| hold, SS and FF, both modes | >= 0 | +5.8 ps at FF | met |
| slew, capacitance | 320 ps at SS | pass | pass |
| static IR drop | 0.7% partition, 1.8% top | 0.38% | 1.37% VDD, 1.35% VSS |
| starting utilization | 50% | 50% (outline 45.792 x 220.32 um, 10,089 um2, goal 10,200) | — |
| top channels | <= 12 um | — | 12.0 um |
| return latency | <= 12 cycles | 9 cycles (bench) | |
| 16-row load tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | |
| 16-row store tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`; 56.42 / 43.58 before the store change) | |
| LVS | clean | pass | pass |
| routing (router and sign-off check) | clean | pass | no router violation; the sign-off check not yet reported |
| DRC | no class beyond a stock block's | pass | not yet reported |
| gate-level runs from random start states | pass | pass | pass |
| mutants caught | at least 85% | 29 of 30 (96.7%), the two survivors proved to change no output (`make mutant-proofs`) | not yet reported |
| cells | planned 48,000 / 110,000 | 14,597 synthesized, 28,111 placed | 107,141 synthesized, 164,340 placed |

Figures that rest on the register file's typical-only timing view (paths
through the macros, power and IR) are estimates. The partition's figures are
recorded in [runs/signoff.csv](runs/signoff.csv); the top is not recorded,
since the sign-off writes figures only for a level that passes.

## What is closed and what is open

Closed: the specification, interface and design review (rows 21 to 25 for the
changes after the first freeze); the two Murphi protocol models with line
ranges and the overlap fence (`make model`); the RTL, frozen again at 840b5e2,
with the row-write chain through the partitions and the store path at two
lines a cycle; the self-checking testbench (12 runs, with a disjoint-range
twin for every ordering case); the partition's layout and its sign-off; the
top's layout to a clean detailed route and GDS, with its return bus repeated
in every column channel, its chains ordered by clock leaf and its scan ports
at the chain ends; the top's LVS, IR drop, slew and gate-level runs; the
project's own checks ([doc/checks.rst](doc/checks.rst)), each seen failing on
a bad input; CI (below).

Open, each with its figure in [signoff/pending](signoff/pending) or the run
records:

- the top's setup at SS in `func`, -66.6 ps on 485 endpoints. The worst path
  carries seven hold cells (548 ps) that the layout's repairs put on segments
  shared with short paths; three attempts did not close it (runs 25 and 26);
- the top's DRC verdict on the routed GDS (run 25, attempt 4, not yet
  reported);
- every other M6 track over a partition is reserved for the top, where the
  requirements name every third (review row 25);
- the top's record in runs/signoff.csv, written only for a level that passes;
- top mutant 0, argued unreachable but neither caught nor proved
  ([doc/checks.rst](doc/checks.rst)).

## Documents

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers, ordering and reset behaviour of the top |
| [doc/spec.rst](doc/spec.rst) | the design specification: units, pipelines, memories, clocks, floorplan, power and the protocol models |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: views, budgets, placement, power, scan |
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
`ci: N passed, N failed`.

Other targets: `make model` (the two Murphi protocol models, outside CI; needs
the Debian package rumur), `make bench` (the testbench's twelve runs),
`make mutant-proofs`, `make part-final part-views` and the `top-*` targets
(the layouts), and `make signoff` (every level from the committed files to
GDS, then the sign-off command and the project's own checks; about two and a
half hours, see run 25). Build output goes to `build/`, which may be a link to
a cache folder; a stage is redone when the content of its inputs changes.

## Required tools

The machine's `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools listed in [tools/README.rst](tools/README.rst),
which also says which of them runs each step. The OpenROAD-flow-scripts,
OpenROAD, Verilator, Yosys, KLayout and rumur do the rest.
