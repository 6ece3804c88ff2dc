# halyard-tlsu

The tile load/store and transpose unit (TLSU) of a server CPU's matrix
extension. It moves tiles of up to 16 rows of up to 64 bytes between L1D and
the tile register file, two cache lines a cycle, with transposed loads, a
one-cycle store-order check against the core's store buffer, a tile-store
fence, fault replay and an APB register file. It is implemented on ASAP7 at
1.1 GHz as the top `tlsu` over eight placed copies of one hardened partition
`tlsu_part`, each holding eight `fakeregfile_128x64` register files (64 in
all, after the rebank from the withdrawn 64x256 shape).

![top level, placed](runs/img/tlsu_place.png)

**Status: not signed off.** The partition `tlsu_part` is routed to GDS and
its full sign-off run ends in SIGNOFF PASS (run 21, commit d947d53). The top is
placed with setup met, but its detailed routing has not closed, so it has no
GDS and no full sign-off run yet, and the design as a whole is not signed off.

## Targets and results

Figures from commit d947d53 (run 21) unless a row names another; each names its run.

| target | limit | partition `tlsu_part` | top `tlsu` |
|---|---|---|---|
| clock | 1.1 GHz (0.909 ns) at SS | +16.3 ps (sign-off, run 21) | +51.8 ps placed; -115.6 ps in the unclosed detailed route (run 17) |
| hold, SS and FF, both modes | >= 0 | +8.5 ps at FF (sign-off, run 21) | not routed |
| SLVT share of cells | <= 32% | 1.8% (run 21) | 0% at synthesis (LVT and RVT only) |
| static IR drop | 0.7% partition, 1.8% top | 0.41% VDD, 0.44% VSS, estimate (run 21) | not analysed |
| starting utilization | 50% | 50.0% (floorplan check, CI) | — |
| top channels | <= 12 um | — | 12.0 um (top floorplan check, run 17) |
| return latency | <= 12 cycles | 9 cycles (bench `workload`, assertion in every run, commit 33500ab) | |
| 16-row tile, unaligned / aligned | 16 / 8 cycles | 16 / 8 (bench `workload`) | |
| L1D miss rate, 60-cycle misses | — | 2.0 lines a cycle, 16 rows in flight per partition (bench `misses`) | |
| withdrawn macro `fakeram7_64x256` | none | none (`make part-withdrawn`) | none in the netlist (`make top-withdrawn`) |
| DRC, LVS, router | clean | pass (run 21) | not routed |
| cells | about 24,000 / 18,000 | 25,753 placed and routed (run 21) | 94,296 placed with buffers (run 17) |

The bench figures come from the sign-off command's bench check at both
levels; the partition's figures from its full sign-off run recorded in
[runs/signoff.csv](runs/signoff.csv). Figures that rest on the macro's
typical-only timing view (paths through the register files, power and IR)
are estimates.

## What is closed and what is open

Closed: the specification, interface and design review; the two Murphi
protocol models (`make model`); the RTL of both levels with 16 tile slots and
32 reorder entries per partition; the self-checking testbench (12 runs,
passing at both levels, with coverage above 90% and 27 of 30 mutants caught
at the top, 29 of 30 at the partition); constraints for the `func`
and `shift` modes; the partition's flow to GDS with its abstract and a timing
view for each corner; the partition's sign-off apart from the pending rows;
placement of the top with setup met; the project's own checks
([doc/checks.rst](doc/checks.rst)), each seen failing on a bad input; CI
(below), last seen passing 10 of 10 steps in 18 minutes on a clean clone of
commit 3df5168.

Open, each with its figure in [signoff/pending](signoff/pending) or the run
records:

- the top's detailed routing (38,069 router violations, run 17), clock tree
  hold and skew, GDS and full sign-off;
- the top's own scan chains 32 to 40 are not stitched (the flow has no top
  scan step yet; the RTL ties those outputs low);
- the top's own logic is about 54,000 synthesized cells against the estimate
  of 18,000, mostly the store merge's two line buffers for each partition and
  the port registers;
- RTL freeze is not declared.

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

It runs the sign-off command's lock, design, bench, coverage and mutants checks at both
levels, the partition's flow through global placement with its floorplan,
scan, withdrawn-shape and equivalence checks, the top's synthesis, and the
early sign-off of both levels. It ends with a line `ci: N passed, N failed`.

Other targets: `make model` (the two Murphi protocol models, outside CI; needs
the Debian package rumur), `make bench` (the testbench's twelve runs),
`make part-final part-views` and the `top-*` targets (the layouts), and
`make signoff` (every level from the committed files to GDS, then the
sign-off command and the project's own checks). Build output goes to
`build/`, which may be a link to a cache folder; a stage is redone when the
content of its inputs changes.

## Required tools

The machine's `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools listed in [tools/README.rst](tools/README.rst),
which also says which of them runs each step. The OpenROAD-flow-scripts,
OpenROAD, Verilator, Yosys, KLayout and rumur do the rest.
