# Speedwell-PPF

Speedwell-PPF is the deblocking and deringing post-filter of one display pipe
in a 4K TV SoC. It takes 10-bit 4:2:0 superblock rows and per-block side
information from the decoder's frame fetch, filters block edges (AV1 loop
filter, up to 14 taps) and rings (AV1 CDEF direction search and constrained
directional filter), and streams the result to the scaler at four samples a
cycle. It is one flat block, `ppf`, in ASAP7 at 1.0 GHz with 14
`fakeram_256x128` line-buffer macros.

![Routed layout](runs/r16-route.png)

The picture is the flow's own view of the final database of run r16 (RTL of
`ae3ea0d`, flow of `4eb6d0a`; the flow's final report draws it, and it is
scaled to 800 pixels with ImageMagick's `convert`): the SRAM columns stand in
the middle, each channel between them carrying the macros' pins, and the
keep-out is the empty square at the north-east corner.

**Status: SIGNOFF PASS on run r16.** Run r16 (`runs/r16-repaired-rtl-rebuild.rst`)
rebuilt the repaired RTL of `ae3ea0d` from an empty build folder with the
flow of `4eb6d0a` and took it to the GDS: the main routing and the ECO's
full reroute each converged to 0 violations; the last ECO stage's threshold
swaps and sizing took setup from -88.4 ps to +5.2 ps and mended hold with 8
delay cells, and since its local route left 311 violations that a local
reroute did not clear (310 after 64 iterations), `flow/eco_drc.tcl` of
`4eb6d0a` routed the whole block again from the kept guides, to 0
violations in 48 minutes. The flow's ECO stages are part of `make final`
and run on every build; no ECO script or patch was written for one
database alone.

The whole sign-off run on r16's final database (`signoff run
signoff/ppf.toml --record`, no pending row) gave SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record were not
applicable. The project's own checks pass on the same database (below), and
`signoff/pending` is empty. r16 was built from an empty build folder by
`make final` in three sessions, each resuming by the kept databases' content
hashes, which match the tree of `4eb6d0a`; `make signoff` has not been run
as one command on a clean checkout. `runs/signoff.csv` holds this run's
figures, and a second run with the release bars (`--release`) on the same
database also gave SIGNOFF PASS (29 passed, its figures equal to that
file's). Release 1.0 is not tagged yet: it waits for that `make signoff` from
a clean checkout with an empty build folder (about seven hours by r16's
and r17's stage times) and `make views` after it, whose figures are then
compared with this README.

Since r16, the scan stitch (`flow/scan_stitch.tcl`, `flow/scan_swap.tcl`)
orders chain 0's six root-gate enable flops and the freed tie cells by
instance name (`7bb2942`). Before, their order followed the tool's object
handles, which change between build folders: a clean build of r16's flow
in another folder linked two of those flops the other way round, and from
placement on every stage differed from r16 (first routing iteration 46,951
violations against r16's 46,753). r16's figures were made with the
earlier order. At `7bb2942`, the release build (run r17) and `.ci/run` on a
clean clone in another folder wrote byte-identical synthesized and globally
placed databases; a stitch of r17's globally placed database in a third
folder equalled the CI run's stitched copy byte for byte; and `make cts`
(8 threads) run on in the CI folder gave databases byte-identical to r17's
from `3_4_place_resized` to `4_cts`. Global routing and the later stages
were not compared between folders.

Run r17 (`runs/r17-release-build.rst`) is that `make signoff` on a clean
clone of `7bb2942` with an empty build folder. The main routing and the
ECO's full reroute each converged to 0 violations, and after the reroute
setup was +10.6 ps at the slow corner (r16: -88.4 ps) and hold -1.7 ps at
the fast, which the last ECO stage mended with 4 delay cells. That stage's
local route stood at 67 violations, which the route mend's first local
attempt cleared, and the final stage wrote the GDS 5 h 27 min after the
start (`runs/r17-route.png`). The build was stopped at the end of the
working session in the whole sign-off run, which had just started; r17 has
no sign-off result, signed-off figures or views, release 1.0 is not tagged,
and r16's figures below stand. The whole command takes longer than one
working session from an empty build folder, so it resumes from the kept
databases where the build folder survives.

- Slack (`make flow-timing STAGE=6_final`, functional mode, one corner a
  session): setup +3.4 ps at the slow corner and +254.0 ps at the fast;
  hold +10.8 ps at the slow corner and +1.1 ps at the fast; no endpoint
  below zero, no slew or load miss. Sign-off's slack check passes (36 of 36
  items) and its electrical check passes (13 of 13).
- Power (`make power`, typical corner, final SPEF): idle 12.81% of full
  load (limit 15%) and partial load 36.61% (45%), both met.
- Clock tree on the final database (`make clock-report CLOCK_STAGE=6_final`):
  162.0 ps of skew at the slow corner, 116.1 ps at the fast and 132.3 ps at
  the typical, against the plan's 100 ps (r15: 168.5 ps slow); latest
  insertion 486.0 ps at the slow corner; worst register clock slew 58.0 ps;
  the SRAMs 24.5 ps from the registers; port registers up to 90.7 ps from
  the mean (project's measure). Sign-off's clocks check passes (16 of 16).
- Passing on r16's final database: the project's `check-floorplan-final`,
  `scan-shift` (16 of 16 chains), `four-state` (23 of 23 control outputs),
  `vt-mix` (561 of 167,356 cells SLVT, 0.34%), `sources`, and
  `views-check` on the hand-off views written from it (every port of the LEF
  and of the SS and FF models matches the netlist; 371 port slacks within 10
  ps of the block's).

## RTL freeze

The RTL is frozen as committed in `bd18e66` (134,096 synthesized cells, run
r05), and with it the outline in `flow/outline.mk`: a die of 358.452 x 238.950
um (85,652 um2) with a core of 354.132 x 234.630 um, at 54.0% utilization.
From here on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The plan gives the rule in its section on
the RTL freeze.

Six changes have been made since. The first three are cycle-exact on every
bench run; the fourth adds one cycle of latency at the line buffer's input and
keeps the rate; the last two mend faults that directed bench cases found:

| commit | unit | reason |
|---|---|---|
| `fe9a20e` | `u_cfg_sync` | the four-state simulation found `pix_in_ready` unknown after reset, because the core's copy of the APB reset is unknown until two `apb_clk` edges after power-up; a second synchronizer takes `apb_rst_n` from its pin |
| `5286efc` | `u_cdef_filter` | the worst setup paths after global routing (-319 ps before repair, run r07) end on the position update; the row compares are registered with the step |
| `799d642` | `u_linebuf` | r10's worst setup path at SS (-387 ps, `dw_part[1]` to `cm_wdata[114]`, 1.1 ns of data delay through a select decoded and fanned out to the SRAM write words); the write-row and beat selects are registered a cycle early, one copy per 40-bit group |
| `31265ae` | `u_linebuf` | r12's worst setup path on the routed database (-272.4 ps at SS, a clock-gating check): `u_cdef_filter/out_valid` crossed the core and decoded the deringed-row write enables of the bank clock gates in the same cycle; the final stream is registered where it enters the line buffer (one beat, full rate) |
| `ae3ea0d` | `ppf_edge_filter` (both passes) | the directed edge frames of bench run `sizes` read p0 and q0 256 off for steps from 293 to 310 on the 14-tap filter: `7 (p0 - q0)` and its high part were sized for steps up to 278; both are one bit wider |
| `ae3ea0d` | `u_side_unpack`, `u_frame_ctrl` | bench run `realign`: a cut frame or a lost `pix_in_sof` stopped both streams, and a frame aborted before its own `pix_in_sof` entered the vertical pass counted twice; the ordering rule has the source offer `pix_in_sof` early while the record port is stalled, without waiting for `side_in_ready`, the pairing waits for the next `side_in_sof` after an abort or a dropped record frame, and the aborted state discards the frame's own `pix_in_sof` |

Run r09 was built from the RTL before them, run r10 from `5286efc`, run r12
from `799d642`, runs r13 to r15 from `31265ae`, and run r16 from `ae3ea0d`.
After `ae3ea0d` the 12 bench runs pass (3.3039 Gsample/s on `workload`), and
`signoff run --only lock,design,bench,coverage,mutants` in `make ci` passes,
with the same four survivors as before (9, 10, 22 and 26).

## Targets and results

| target (from the requirements) | limit | result | run, commit |
|---|---|---|---|
| throughput, sustained workload | at least 1.5 Gsample/s | 3.30 Gsample/s (3.3039) | bench `workload`, RTL, `ae3ea0d` |
| setup, slow corner, functional mode | no negative slack | +3.4 ps on r16's final database with its SPEF (`make flow-timing`, functional mode, one corner a session); sign-off's slack check +3.429 ps (SS, functional). Earlier: r15 +8.2 ps, r14 -37.7 ps, r10 -387.3 ps | r16, `make flow-timing STAGE=6_final` at `4eb6d0a` |
| hold, both corners and modes | no negative slack | +1.1 ps at the fast corner and +10.8 ps at the slow corner on r16's final database; sign-off's slack check +1.052 ps (FF, functional), both modes met. Earlier: r15 -17.6 ps (3 endpoints), r14 -7.8 ps, r10 -209.1 ps | r16, `make flow-timing STAGE=6_final` at `4eb6d0a` |
| sign-off checks, whole run | pass | SIGNOFF PASS on r16: 28 passed (lock, size, design, bench, structure, coverage, crossings, lvs, power, grid, parasitics, electrical, slack, corners, gatesim, ir, placement, rtl, equiv, drc, mutants, exceptions, constrained, clocks, sdc, macros, routing, goals); frozen, antenna, rebuilt, levels, faults and record not applicable; 4,617 s. r15: slack and electrical failed; r14: SIGNOFF FAIL, 26 passed | r16, `signoff run --record` at `4eb6d0a`'s flow, with no pending row |
| detailed routing (router's own count) | no violation | 0 after the main routing (1 h 06 min, 12 threads, peak 47.4 GB) and after the ECO's full reroute (about 1 h 02 min); 311 after the last ECO stage's local route, 310 after a local reroute of the 5,841 nets around them, and 0 after `flow/eco_drc.tcl` of `4eb6d0a` routed the whole block again from the guides (48 min); sign-off's routing check passes on r16 (0 rule violations, 0 of 169,115 signal nets open, 0 shorts), and so do drc and lvs | r16, flow `4eb6d0a` |
| setup and hold, signed off | no negative slack | sign-off's slack check on r16 passes, 36 of 36 items (both modes, every corner); r15: hold -17.586 ps at FF | r16, `signoff run` (slack) |
| clock skew at the registers, core_clk | under 100 ps (the plan's budget) | **not met**: 162.0 ps slow, 116.1 ps fast, 132.3 ps typical on r16's final database with its SPEF; latest insertion 486.0 ps slow; no register clock pin over 60 ps (worst 58.0 ps slow); the SRAMs 24.5 ps from the registers; port registers up to 90.7 ps from the mean (project's measure). r15: 168.5 ps slow; r10: 706.6 ps; sign-off's clocks check passes on r16 (16 of 16 items) | r16, `make clock-report CLOCK_STAGE=6_final`, `signoff run` (clocks) |
| scan chains | 16, balanced within 10, chain 15 apb_clk | 15 chains of 2,998 to 3,003 flops and one of 258 (45,233 scan flops); `check-floorplan-final` passes | r16 |
| scan shift simulation | every chain | 16 of 16 chains shift on the final netlist, every bit checked | `make scan-shift`, r16 |
| four-state simulation | no control output unknown after reset | 23 of 23 control outputs known in every sampled cycle, final netlist | `make four-state`, r16 |
| SLVT share | at most 28% of cells | 561 of 167,356 cells (0.34%) on the final netlist | `make vt-mix`, r16 |
| cells | about 50,000 planned; sign-off ceiling 150,000 | 138,311 synthesized, 167,356 on r16's final netlist (tree, repair and hold cells); sign-off's size check passes | r16, `ae3ea0d` |
| outline | 3:2 at 54% | 358.452 x 238.950 um (fixed with the RTL); `check-floorplan-final` passes on r16 | r16 |
| static IR drop | 3% at 1.25 x full load (2.4% at full load) | sign-off's ir check on r16 passes: 1.63% on VDD and 1.53% on VSS at full load (137.9 mW, workload); the flow's analyzer with `make power`'s windows on r16: 1.05% / 1.39% full, 0.87% / 0.83% partial, 0.41% / 0.41% idle. r15: flow's analyzer 1.03% / 1.40% full; r14: sign-off 1.62% and 1.56% | r16, `signoff run` (ir), `make power` |
| idle standard-cell power | at most 15% of full load | 12.81% (7.383 of 57.643 mW) on r16's final database with its SPEF, typical corner, full load over the 50,000-cycle window; SRAMs 4.495 mW more (estimate, every clocked cycle charged as an access). r15: 13.22%; r14: 16.76%, not met | r16, `make power` |
| partial-load standard-cell power | at most 45% of full load | 36.61% (21.105 of 57.643 mW), same database; SRAMs 39.466 mW more (estimate, as above). r15: 37.00% | r16, `make power` |
| bench on the RTL | every run passes | 12 of 12 (`make bench`; sign-off's bench check, 16 of 16 items) | `make ci` on a clean clone of `a1a2f48` (RTL of `ae3ea0d`) |
| coverage | 90% of lines and branches | passed (3 of 3 items) | `make ci` on `a1a2f48` |
| mutants | 85% of 30, 70% of 20 in control | passed (2 of 2 items), survivors 9, 10, 22 and 26 (doc/testbench.rst) | `make ci` on `a1a2f48` |
| constraints and taps before routing | `signoff run --early` passes | SIGNOFF PARTIAL, lock, placement, sdc, constrained, exceptions passed | r10's placed database, `315639e` |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, and then these side by side:

- `signoff run signoff/ppf.toml --only lock,design,bench,coverage,mutants` on
  6 cores (`FUNCTION_CORES`), in the background from the start;
- the flow through global placement on `FLOW_CORES` (8), which stops on a
  constraint that matches nothing (when the netlist is loaded), an illegal
  macro or an unconnected supply net (the floorplan check) and an
  unconstrained endpoint (`check_setup` after global placement);
- `make stitch-gp`, which stitches the scan chains into a copy of the
  globally placed database with the flow's own `flow/scan_stitch.tcl` and
  legalizes the copy, since the globally placed cells are not on their rows;
- `signoff run --early` on that copy (on the flow's 8 cores, in the
  background), and `scripts/check_floorplan.py` on it, which holds it and the
  flow's settings to the floorplan and scan targets (utilization, keep-out,
  pin sides, macro orientation and columns, chains, routing layers);
- the self-tests of the floorplan, scan-rule, feed-point, Vt and power-window
  checks, and of the path comparison of `make flow-timing`.

It ends with a line `N passed, M failed`.

CI's run of `.ci/run` on a clean checkout of the landing `8fd6193` passed
in 1,011 s; on `87b0f38` it took 2,340 s (39 minutes), over the
requirements' aim of 20 minutes; on `76057b0` it took 2,480 s and on `60d062b` 1,203 s, with no change to `make
ci` or to what it builds between them, so the difference is the machine that
ran it. `.ci/run` on a clean clone of `a1a2f48` on this machine, with an
empty HOME and beside a flow run's placement and tree, took 20 min 48 s, and
on a clean clone of `ba5ef62` with the machine otherwise idle 17 min 11 s
(flow to global placement 870 s, function checks 1,025 s beside it). On a clean
clone of `3fd9d27` (empty HOME, at lower priority beside a sign-off run on
12 cores) it passed in 1,192 s, 12 of 12 steps, and on a clean clone of
`7bb2942` (the same way, beside the release build's synthesis and placement
on 8 cores) in 1,209 s, 12 of 12 steps. `make ci` on `2530551` in
a fresh work tree with an empty build folder on this machine
(`FLOW_CORES=6`, `FUNCTION_CORES=4`, other jobs running) took 1,218 s: the
flow through global placement 1,056 s, the function checks 1,218 s beside it
(mutants 696 s), the early check 152 s. The aim of 20 minutes is therefore
met only on the faster of the two machines, and stays open.

Other targets:

| command | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs all twelve runs (about 2 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own tests |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages into `build/flow/`, each redone only when its inputs' content changes; `final` ends with the GDS. Detailed routing runs to the router's own convergence (`ROUTE_ITERATIONS=0` stops it after one iteration for a trial); the ECO stage (`ECO_REPAIR=1`, the default) repairs the routed database and routes it again |
| `make outline` | derives `flow/outline.mk` from the synthesized netlist (frozen with the RTL) |
| `make place-image` | the layout picture of the placed database, or of `IMAGE_ODB` |
| `make grt-judge` | global routing of the placed database (or of `JUDGE_ODB`) without the clock tree, with the flow's layers and reserves, and the GCell usage of each layer over the rows and over the islands of `JUDGE_ISLANDS` |
| `make early` | `signoff run --early` on the placed database |
| `make stitch-gp`, `make early-stitched`, `make check-floorplan-stitched` | the scan chains on a copy of the globally placed database, and the early sign-off and the floorplan and scan check on it |
| `make clock-report` | insertion delay and skew at the registers and the macros, one corner a session (`CLOCK_STAGE`, default `4_cts`) |
| `make flow-timing` | worst setup and hold slack, total and missed endpoints of a stage (`STAGE`, default `5_route`) at the slow and the fast corner, timed as sign-off's slack check times them; `TIMING_PATHS` also times a list of paths, which `scripts/worst_paths.py compare` checks against sign-off's slack; `TIMING_SPEF_DIR` reads sign-off's SPEF files |
| `make scan-shift`, `make four-state` | the scan shift simulation through all 16 chains and the four-state reset simulation, on `NETLIST` (default the final netlist); each has a `-selftest` target |
| `make power` | power of idle, partial and full load on the routed database (standard cells, SRAM estimates, totals, the two ratios) and the flow's static drop per rail for each window, beside sign-off's ir figures when that build's `signoff/ppf/report.json` exists; `POWER_FROM` names another build folder to read the database, netlist, SPEF and report from, `POWER_SOURCES` gives feed points for another grid; the power bench checks each window's rules |
| `make power-window-selftest` | the power bench on the RTL, with each window's rules broken once |
| `make power-selftest` | `make power`'s checks given bad activity, bad enable counts and unmapped instance names, each of which must fail |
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
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the integration notes (`integration.rst`), the review table (`design_review.rst`), the testbench guide (`testbench.rst`) |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model |
| `tb/` | the top-level bench and its run script, the scan shift and four-state benches, the power bench, simulation models, and their make fragments |
| `tests/` | the case generator, the model's tests, and `tests/cases/` (generated stimulus and expected output) |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and hooks: synthesis, outline, pins, macros, grid, scan swap and stitching, clock tree, routing layers, clock report |
| `scripts/` | floorplan generator, floorplan and scan check, cell count per unit, bump feed points and their check, the drop estimate and drop map, Vt mix, cell models, scan shift, four-state and power scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, the layout pictures |
