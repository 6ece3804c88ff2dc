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

**Status: not signed off.** The partition `tlsu_part` is routed to GDS and
its full sign-off run ends in SIGNOFF PASS (run 21 layout, sign-off on RTL
commit 33500ab). The top `tlsu` is routed to GDS over the partition's views,
with its own scan chains, and has had a full sign-off run (run 23), which ends
in SIGNOFF FAIL: detailed routing left 4,999 router violations (run 22), and
timing, slew, IR drop, DRC, LVS shorts and wells, the gate-level runs from
random start states and the size check miss. Its constraint audit ran past
the time-out there, and passed in a partial run with three times as long (sdc,
constrained, exceptions and clocks, 112 minutes). Every miss stands in [signoff/pending](signoff/pending) with its figure.
RTL freeze is declared at commit 33500ab ([doc/spec.rst](doc/spec.rst)).

## Targets and results

Partition figures are from its full sign-off, last run on commit 152a95f with the RTL of 33500ab (layout of run
21, commit d947d53); top figures from run 23 (sign-off of the layout of run
22, b24, on commit fec028e) unless a row names another.

| target | limit | partition `tlsu_part` | top `tlsu` |
|---|---|---|---|
| clock | 1.1 GHz (0.909 ns) at SS | +16.3 ps (sign-off) | -553.8 ps, 193 endpoints (sign-off, run 23; nets broken by router shorts) |
| hold, SS and FF, both modes | >= 0 | +8.5 ps at FF (sign-off) | -6.7 ps at FF, 6 endpoints (run 23) |
| SLVT share of cells | <= 32% | 1.8% (run 21) | 0.0% (`vt-share` on run 23's layout; LVT 11.4%, RVT 88.6%) |
| static IR drop | 0.7% partition, 1.8% top | 0.41% VDD, 0.44% VSS, estimate (run 21) | 7.06% VDD, 6.77% VSS, estimate (run 23) |
| starting utilization | 50% | 50.0% (floorplan check, CI) | — |
| top channels | <= 12 um | — | 12.0 um (top floorplan check) |
| return latency | <= 12 cycles | 9 cycles (bench `workload`, assertion in every run, commit 33500ab) | |
| 16-row tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | |
| L1D miss rate, 60-cycle misses | — | 2.0 lines a cycle, 16 rows in flight per partition (bench `misses`) | |
| withdrawn macro `fakeram7_64x256` | none | none in the synthesized netlist and placed DEF (CI) and the routed DEF (`check_withdrawn.py`) | none in the synthesized netlist, placed and routed DEF (`make top-withdrawn`) |
| DRC, LVS, router | clean | pass (run 21) | 4,999 router violations (run 22); LVS: 503 shorts, 5,160 n-wells without a tap (run 23); DRC: 643 in 325 of 1,624 windows; sign-off's routing check: 49,587 (run 23) |
| scan | 41 chains at the top | 4 chains of 1,157 to 1,158 flops (`scan-shift`) | 41 chains shift (routed netlist, 80 to 2,913 flops, `scan-shift`) |
| cells | about 24,000 / 18,000 | 25,753 placed and routed (run 21) | 55,391 logic cells at sign-off (limit 54,000), 113,963 placed with buffers and hold cells (run 22) |

The bench figures come from the sign-off command's bench check at both
levels; the partition's figures from its full sign-off run recorded in
[runs/signoff.csv](runs/signoff.csv). Figures that rest on the macro's
typical-only timing view (paths through the register files, power and IR)
are estimates. The top's timing, slew and IR figures are read on a layout that
the router left with shorts, so they describe that layout, not the design.

## What is closed and what is open

Closed: the specification, interface and design review; the two Murphi
protocol models (`make model`); the RTL of both levels, frozen at 33500ab; the
self-checking testbench (12 runs, passing at both levels, with coverage above
90%, which CI checks, and the mutant checks passing at both levels); constraints
for the `func` and `shift` modes; the partition's flow to GDS with its abstract
and a timing view for each corner, and its full sign-off; the top's flow to a
merged GDS with its own scan chains 32 to 40, stitched by location; `make
signoff` and `make handoff`; the project's own checks
([doc/checks.rst](doc/checks.rst)), each seen failing on a bad input; CI
(below), last seen passing 10 of 10 steps in 20 minutes on a clean clone of
commit 391a92a; later commits touched only documents and the pending list.

Open, each with its figure in [signoff/pending](signoff/pending) or the run
records:

- the top's detailed routing: 4,999 violations (run 22), most where nets that
  cross a partition on the write pins' reserved tracks meet the partition's own
  write pins at its east edge. The cure is a chain input on each partition's
  west edge, so that the row-write chain runs straight through the partitions;
  that changes the partition and is not done;
- every check of the top's sign-off that reads the routed wires (timing,
  slew, IR drop, LVS shorts), the n-well taps in the top's rows, and the
  top's size (55,391 cells against the limit of 54,000 and the estimate of
  18,000, mostly the store merge's two line buffers for each partition);
- the top's IR drop of 7% (limit 1.8%) at the partitions' supply nodes,
  where the analysis draws each partition's whole current;
- the top's flat timing over its partitions (setup -553.8 ps, hold -24.4 ps,
  `make own-checks` on run 23), which reads the same shorted nets;
- the top's gate-level runs from random start states, which stop on a
  partition assertion before the top's reset reaches it;
- `make signoff` has not been run end to end from a clean checkout; its steps
  ran one by one in runs 21 to 23, and `make handoff` built both levels' views
  and the macro map (8 partitions, 64 register files);
- the locked planned sizes, which are twice the requirements' estimates.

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
proofs that two surviving mutants change no output (with a counterexample for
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
