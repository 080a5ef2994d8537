# Speedwell-PPF

Speedwell-PPF is the deblocking and deringing post-filter of one display pipe
in a 4K TV SoC. It takes 10-bit 4:2:0 superblock rows and per-block side
information from the decoder's frame fetch, filters block edges (AV1 loop
filter, up to 14 taps) and rings (AV1 CDEF direction search and constrained
directional filter), and streams the result to the scaler at four samples a
cycle. It is one flat block, `ppf`, in ASAP7 at 1.0 GHz with 14
`fakeram_256x128` line-buffer macros.

![Placed layout](runs/place.png)

The picture is the placed database of run r05 (commit `ac8b434`), cells
coloured by unit, macros dark grey, the northeast keep-out outlined in red.

**Status: not signed off.** The RTL, the reference model, the bench and the
flow through detailed placement are in place. Scan stitching, the clock tree,
routing, the GDS, power, IR drop and the hand-off views are not built yet, so
most sign-off checks have not run; they are listed in `signoff/pending`.

## Targets and results

| target (from the requirements) | limit | result | run, commit |
|---|---|---|---|
| throughput, sustained workload | at least 1.5 Gsample/s | 3.30 Gsample/s | bench `workload`, RTL, `8503cfc` |
| setup, slow corner, functional mode | no negative slack | -11.1 ps after detailed placement (placement parasitics; trial bar -50 ps) | r05, `ac8b434` |
| setup and hold in both modes, signed off | no negative slack | not run: no clock tree or routing | |
| SLVT share | at most 28% of cells | 1 cell, 0.0% (placed netlist) | r05, `ac8b434` |
| cells | about 50,000 planned; sign-off ceiling 150,000 | 134,096 synthesized | r05, `ac8b434` |
| outline | 3:2 at 54% | 358.452 x 238.950 um, 53.9% placed | r05, `ac8b434` |
| static IR drop | 3% at 1.25 x full load (2.4% at full load) | not run | |
| idle standard-cell power | at most 15% of full load | not run | |
| partial-load standard-cell power | at most 45% of full load | not run | |
| bench on the RTL | every run passes | 11 of 11 | `signoff --only bench`, `8503cfc` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage`, `8503cfc` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 18 of 20, passed | `signoff --only mutants`, `b79e6c5` |
| constraints and taps before routing | `signoff run --early` passes | SIGNOFF PARTIAL, lock, placement, sdc, constrained, exceptions passed | r05, `ac8b434` |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run signoff/ppf.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on that database, and `scripts/check_floorplan.py` on it with its
self-test, and ends with a line `N passed, M failed`. It takes about an hour,
most of it synthesis, global placement and the mutants.

Other targets:

| command | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs all eleven runs (about 2 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own tests |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/`, each redone only when its inputs' content changes |
| `make outline` | derives `flow/outline.mk` from the synthesized netlist (frozen at RTL freeze) |
| `make place-image` | the layout picture of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off; most checks fail until the block is routed |

`build/` holds every built file and is not committed; making it a link to a
folder outside the checkout keeps long runs across checkouts.

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout (pictures), Python 3.11 with
numpy, and pytest (installed by `.ci/run` from PyPI).

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level bench, its run script and simulation models |
| `tests/` | the case generator, the model's tests, and `tests/cases/` (generated stimulus and expected output) |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and hooks, synthesis script, outline, pins, macros, grid, scan swap |
| `scripts/` | floorplan generator, floorplan check, cell count per unit |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, the layout picture |
