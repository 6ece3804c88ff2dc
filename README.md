# halyard-tlsu

The tile load/store and transpose unit (TLSU) of a server CPU's matrix
extension. It moves tiles of up to 16 rows of up to 64 bytes between L1D and
the tile register file, two cache lines a cycle, with transposed loads, a
one-cycle store-order check against the core's store buffer, fault replay and
an APB register file. It is implemented on ASAP7 at 1.1 GHz as the top `tlsu`
over eight placed copies of one hardened partition `tlsu_part`, each holding
eight `fakeregfile_128x64` register files (64 in all).

![top level, placed](runs/img/tlsu_place.png)

STATUS_TABLE

## Documents

| document | content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, registers, ordering and reset behaviour of the top |
| [doc/spec.rst](doc/spec.rst) | the design specification: units, pipelines, memories, clocks, floorplan and power |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks at both
levels, the partition's flow through global placement with its floorplan,
scan, withdrawn-shape and equivalence checks, and the early sign-off of both
levels. It ends with a line `ci: N passed, N failed`.

Other targets: `make model` (the two Murphi protocol models, outside CI; needs
the Debian package rumur), `make bench` (the testbench's twelve runs),
`make part-place`, `make part-route` and `make top-place` (the layouts), and
`make signoff` (every level from a clean checkout to GDS, then the sign-off
command and the project's own checks). Build output goes to `build/`, which
may be a link to a cache folder.

## Required tools

The machine's `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence checking use the tools listed in [tools/README.rst](tools/README.rst),
which also says which of them runs each step. The OpenROAD-flow-scripts,
OpenROAD, Verilator, Yosys and KLayout installed on the machine do the rest.
