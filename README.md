# Speedwell-PPF

Speedwell-PPF is the deblocking and deringing post-filter of one display pipe
in a 4K TV SoC. It takes 10-bit 4:2:0 superblock rows and per-block side
information from the decoder's frame fetch, filters block edges (AV1 loop
filter, up to 14 taps) and rings (AV1 CDEF direction search and constrained
directional filter), and streams the result to the scaler at four samples a
cycle. It is one flat block, `ppf`, in ASAP7 at 1.0 GHz with 14
`fakeram_256x128` line-buffer macros.

![Routed layout](runs/route.png)

The picture is the flow's own view of the routed database of run r09 (flow at
`240a3f9`, RTL of `bd18e66`), with the 7,785 routing violations that two
iterations of detailed routing left drawn as white crosses. The SRAM columns
stand in the middle, each channel between them carrying the macros' pins.

**Status: not signed off.** The RTL is frozen (see below). Run r09 took the
block from synthesis through scan stitching, the clock tree, global routing and
two iterations of detailed routing. Every net is routed, but 7,785 routing
violations are left, most of them on M2 and M3. The whole sign-off run of r09
had not ended when recorded (see runs/r09). Hold is repaired after the tree only, with 2,877 delay cells,
and routing adds no repair yet. Checks that need the routed database are
listed in `signoff/pending`.

## RTL freeze

The RTL is frozen as committed in `bd18e66` (134,096 synthesized cells, run
r05), and with it the outline in `flow/outline.mk`: a die of 358.452 x 238.950
um (85,652 um2) with a core of 354.132 x 234.630 um, at 54.0% utilization.
From here on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The plan gives the rule in its section on
the RTL freeze.

Two changes have been made since, each cycle-exact on all eleven bench runs:

| commit | unit | reason |
|---|---|---|
| `fe9a20e` | `u_cfg_sync` | the four-state simulation found `pix_in_ready` unknown after reset, because the core's copy of the APB reset is unknown until two `apb_clk` edges after power-up; a second synchronizer takes `apb_rst_n` from its pin |
| `5286efc` | `u_cdef_filter` | the worst setup paths after global routing (-319 ps before repair, run r07) end on the position update; the row compares are registered with the step |

Run r09 was built from the RTL before them (`240a3f9`), so its figures are of
that RTL.

## Targets and results

| target (from the requirements) | limit | result | run, commit |
|---|---|---|---|
| throughput, sustained workload | at least 1.5 Gsample/s | 3.30 Gsample/s | bench `workload`, RTL, `8503cfc` |
| setup, slow corner, functional mode | no negative slack | -57.5 ps on the routed database with extracted parasitics (own timing in `flow/eco.tcl`, both corners, no repair after the tree's) | r09, `240a3f9` |
| hold, both corners and modes | no negative slack | -244.6 ps at the slow corner and -157.9 ps at the fast one on the routed database (extracted parasitics); after the tree's repair with 2,877 HB delay cells, -122.8 ps and -33.5 ns were left at placement parasitics | r09, `240a3f9` |
| sign-off checks in r09's whole run | pass | passed on r09's routed database and netlist: lock, size, design, bench, coverage, mutants, gatesim, equiv, structure, placement, macros, grid, antenna, crossings, power, parasitics, corners; drc, slack and electrical open (see `signoff/pending`); the rest had not given a verdict when recorded | r09, `signoff run`, `240a3f9` |
| detailed routing (router's own count) | no violation | 7,785 violations after two iterations (60,232 after the first), 84% on M2 and M3; 0 antenna violations | r09, `240a3f9` |
| setup and hold, signed off | no negative slack | setup -268 ps at SS (476 endpoints), hold -279 ps at FF (7,840 endpoints); shift mode: apb_rst_n into u_cfg_sync/u_sync_apb_rst misses setup by 3.4 ns | r09, `signoff run` (slack), `240a3f9` |
| clock skew at the registers, core_clk | (own measure) | 634.9 ps slow, 462.9 ps fast, insertion up to 1,034.7 ps; the macros' mean arrival 190.4 ps after the registers'; apb_clk 63.0 ps (routed database with its SPEF) | r09, `make clock-report`, `240a3f9` |
| scan chains | 16, balanced within 10, chain 15 apb_clk | 15 chains of 2,924 to 2,926 flops and one of 256; `check-floorplan` passes on the placed and on the routed database | r09, `240a3f9` |
| scan shift simulation | every chain | 16 of 16 chains shift on the routed netlist, 44,118 of 44,118 scan flops on chains | `make scan-shift`, r09 |
| four-state simulation | no control output unknown after reset | routed netlist of r09 (RTL `bd18e66`): 1 of 23 outputs unknown (`pix_in_ready`, 2,995 of 3,041 cycles); synthesized netlist of `5286efc`, with the `u_cfg_sync` fix: 23 of 23 known | `make four-state`, r09 and `5286efc` |
| SLVT share | at most 28% of cells | 1,501 of 156,237 cells (0.96%) on the routed netlist | `scripts/vt_mix.py`, r09 |
| cells | about 50,000 planned; sign-off ceiling 150,000 | 134,096 synthesized | r05, `ac8b434` |
| outline | 3:2 at 54% | 358.452 x 238.950 um, 53.9% placed | r05, `ac8b434` |
| static IR drop | 3% at 1.25 x full load (2.4% at full load) | not judged: the whole sign-off run of r09 had not reached the drop check when recorded; the flow's own vectorless estimate (slow corner, its own sources) gives 5.16% on VDD | r09 |
| idle standard-cell power | at most 15% of full load | 4.56% (2.59 of 56.68 mW) on the routed database with its SPEF, typical corner | r09, `make power` |
| partial-load standard-cell power | at most 45% of full load | 26.79% (15.19 of 56.68 mW), same database | r09, `make power` |
| bench on the RTL | every run passes | 11 of 11 | `signoff --only bench`, `8503cfc` |
| coverage | 90% of lines and branches | passed, in CI from the freeze on | `signoff --only coverage`, `a949b5d` |
| mutants | 85% of 30, 70% of 20 in control | passed in r09's whole run and in the clean-clone CI run of `dfdb449` (26 of 30 and 18 of 20 on `5286efc`) | r09, CI |
| constraints and taps before routing | `signoff run --early` passes | SIGNOFF PARTIAL, lock, placement, sdc, constrained, exceptions passed | r05, `ac8b434` |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run signoff/ppf.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with
the scan chains, `signoff run --early` on that database,
`scripts/check_floorplan.py` on it (floorplan and scan rules), and the
self-tests of the floorplan, scan-rule, feed-point and Vt checks, and ends with
a line `N passed, M failed`. It takes about an hour and a quarter (73 minutes on the build
machine, clean clone of `dfdb449`), most of it synthesis, placement and the mutants.

Other targets:

| command | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs all eleven runs (about 2 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own tests |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages into `build/flow/`, each redone only when its inputs' content changes; `final` ends with the GDS |
| `make outline` | derives `flow/outline.mk` from the synthesized netlist (frozen with the RTL) |
| `make place-image` | the layout picture of the placed database, or of `IMAGE_ODB` |
| `make early` | `signoff run --early` on the placed database |
| `make clock-report` | insertion delay and skew at the registers and the macros, one corner a session (`CLOCK_STAGE`, default `4_cts`) |
| `make scan-shift`, `make four-state` | the scan shift simulation through all 16 chains and the four-state reset simulation, on `NETLIST` (default the final netlist); each has a `-selftest` target |
| `make power` | standard-cell power of idle, partial and full load on the routed database, and the two ratios |
| `make vt-mix`, `make sources` | the SLVT share of the final netlist, and the drop check's feed points against the final grid |
| `make signoff` | builds everything to the GDS from a clean checkout, runs `signoff run signoff/ppf.toml` and then the project's own scripts; it runs outside CI |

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
| `tb/` | the top-level bench and its run script, the scan shift and four-state benches, the power bench, simulation models, and their make fragments |
| `tests/` | the case generator, the model's tests, and `tests/cases/` (generated stimulus and expected output) |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and hooks: synthesis, outline, pins, macros, grid, scan swap and stitching, clock tree, routing layers, clock report |
| `scripts/` | floorplan generator, floorplan and scan check, cell count per unit, bump feed points and their check, Vt mix, cell models, scan shift, four-state and power scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, the layout pictures |
