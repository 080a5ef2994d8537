# Speedwell-PPF

Speedwell-PPF is the deblocking and deringing post-filter of one display pipe
in a 4K TV SoC. It takes 10-bit 4:2:0 superblock rows and per-block side
information from the decoder's frame fetch, filters block edges (AV1 loop
filter, up to 14 taps) and rings (AV1 CDEF direction search and constrained
directional filter), and streams the result to the scaler at four samples a
cycle. It is one flat block, `ppf`, in ASAP7 at 1.0 GHz with 14
`fakeram_256x128` line-buffer macros.

![Routed layout](runs/r14-route.png)

The picture is the flow's own view of the final database of run r14 (RTL of
`31265ae`, flow of `5221965`), scaled down: the SRAM columns stand in the
middle, each channel between them carrying the macros' pins, and the keep-out
is the empty square at the north-east corner.

**Status: not signed off.** The last complete run is r14: it rebuilt the
block from the synthesized netlist with every change since r13 and took it to
a GDS: detailed routing converged to 0 violations (62 minutes), the ECO stage
repaired slew, load, setup and hold on the routed database, split the loads
of the nets that repair left over the slew limit, and routed it again in full
to 0 violations (`runs/r14-eco-mend-and-signoff.rst`). A whole `signoff run
--record` on that database (1 h 14 min) ended SIGNOFF FAIL: 26 checks passed,
electrical failed one item (port_buffers) and slack is open.
`runs/signoff.csv` holds its figures. What is open is listed with its figure
and cause in `signoff/pending`.

Run r15 (`runs/r15-clean-rebuild.rst`) rebuilds the block from an empty build
folder with the changes made after r14 (scan_out buffers, the lighter trunk,
eight leaf groups a root gate, the last ECO stage and a 75 ps setup margin in
the ECO's repair). It has converged in detailed routing (0 violations, 2 h)
and passed the ECO's repair (+75.2 ps by estimate); after the ECO's full
reroute (0 violations) its own extraction reads +8.5 ps of setup at the slow
corner and -22.9 ps of hold at the fast one, which the last ECO stage is to
mend; that stage had not finished when the session ended. Its
clock tree misses the plan's skew budget at the tree stage (172.8 ps at the
slow corner against 100 ps). The final stage, the whole sign-off run, the
power run and the views have not run on it, so the figures below are still
r14's.

- Slack: setup -37.7 ps at the slow corner on 32 endpoints (enables of
  cloned bank gates), hold -7.8 ps at the fast corner on 2 endpoints (one
  scan link), the same in both modes; `make flow-timing` gives the same
  figures. The ECO's repair ended at +35.4 ps on estimated wires, and the full
  reroute after it moved the worst path by 73 ps. A last ECO stage
  (`fdd5bda`) now swaps thresholds on the routed database, which moves no
  wire (trial on r14's database: +6.5 ps with 6 cells), and mends hold
  locally; its local route stopped twice with DRT-1231 on cells that it had
  not touched in the trial. `2cb87be` lets it retry four times and then
  route again from the guides, and raises the ECO's setup margin to 75 ps
  after r14's 73 ps slip; r15 is the first rebuild with both, and its last
  ECO stage has not yet run.
- Electrical: every slew and load item passes (r13: 58 slew and 2 load
  misses); port_buffers fails on the 16 scan_out ports, which the scan
  stitching's gates drive with no buffer (also so on r13, hidden under that
  run's pending row). `9a91a1e` buffers them; r15 carries them, and
  sign-off has not yet read it.
- Idle power: `make power` on r14 gives 16.76% of full load against 15%
  (r10: 4.98%). The ungated trunk of the clock structure carries it (502
  trunk pads, 487 leaf buffers). `9db14cd` pads with BUFx2 instead of copies
  of the leaf's BUFx8, and `6cb2527` gives each root gate eight leaf groups
  instead of five; a tree-stage trial from r14's placed database with both
  took the trunk's pads and buffers from 7.57 to 5.20 mW (typical corner,
  placement parasitics), which would put idle near 13%. r15 is built with
  both (817 root-gate clones, 926 trunk sinks against r14's 1,153); its
  power has not yet been measured.
- Clock tree on the final database (`make clock-report`): 136.5 ps of skew at
  the slow corner and 102.8 ps at the fast one, against the plan's 100 ps
  (r10: 706.6 ps); no register clock pin over 60 ps; sign-off's clocks check
  passes. r15's tree reads 172.8 ps at the slow corner at the tree stage.
- Passing on r14: routing, drc, lvs, rtl, ir (1.62% on VDD, 1.56% on VSS at
  full load), clocks, crossings, equiv, gatesim, bench, coverage, mutants and
  the rest of sign-off's checks; the project's `check-floorplan-final`,
  `vt-mix` (0.29% SLVT), `sources`, `scan-shift` (16 of 16 chains),
  `four-state` (23 of 23) and `views-check`.

## RTL freeze

The RTL is frozen as committed in `bd18e66` (134,096 synthesized cells, run
r05), and with it the outline in `flow/outline.mk`: a die of 358.452 x 238.950
um (85,652 um2) with a core of 354.132 x 234.630 um, at 54.0% utilization.
From here on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The plan gives the rule in its section on
the RTL freeze.

Four changes have been made since. The first three are cycle-exact on every
bench run; the fourth adds one cycle of latency at the line buffer's input and
keeps the rate:

| commit | unit | reason |
|---|---|---|
| `fe9a20e` | `u_cfg_sync` | the four-state simulation found `pix_in_ready` unknown after reset, because the core's copy of the APB reset is unknown until two `apb_clk` edges after power-up; a second synchronizer takes `apb_rst_n` from its pin |
| `5286efc` | `u_cdef_filter` | the worst setup paths after global routing (-319 ps before repair, run r07) end on the position update; the row compares are registered with the step |
| `799d642` | `u_linebuf` | r10's worst setup path at SS (-387 ps, `dw_part[1]` to `cm_wdata[114]`, 1.1 ns of data delay through a select decoded and fanned out to the SRAM write words); the write-row and beat selects are registered a cycle early, one copy per 40-bit group |
| `31265ae` | `u_linebuf` | r12's worst setup path on the routed database (-272.4 ps at SS, a clock-gating check): `u_cdef_filter/out_valid` crossed the core and decoded the deringed-row write enables of the bank clock gates in the same cycle; the final stream is registered where it enters the line buffer (one beat, full rate) |

Run r09 was built from the RTL before them, run r10 from `5286efc`, run r12
from `799d642`, and run r13 from `31265ae`. After `31265ae` the 12 bench runs
pass (3.3039 Gsample/s on `workload`), and `signoff run --only
bench,coverage,mutants` passes, with the same four survivors as before.

## Targets and results

| target (from the requirements) | limit | result | run, commit |
|---|---|---|---|
| throughput, sustained workload | at least 1.5 Gsample/s | 3.30 Gsample/s (3.3039) | bench `workload`, RTL, `31265ae` |
| setup, slow corner, functional mode | no negative slack | -37.7 ps on r14's final database, 32 endpoints (`u_cdef_filter/s1_valid` and others to ENA pins of cloned bank gates); `make flow-timing` and sign-off's slack check agree to 0.1 ps. Earlier: r13 -31.2 ps (5 endpoints), r12 routed before its ECO -272.4 ps, r10 -387.3 ps | r14, `signoff run` (slack) and `make flow-timing`, flow `5221965` |
| hold, both corners and modes | no negative slack | r14's final database: -7.8 ps at the fast corner on 2 endpoints and -4.1 ps at the typical one on 1 (the scan link `u_linebuf/cm_wdata[109]` to `dr_chroma[119]`), in both modes; the shift mode's `core_rst_n` path is met (r13: -20.2 ps). Earlier: r13 -6.5 ps fast (279 endpoints), r10 -209.1 ps | r14, `signoff run` (slack), flow `5221965` |
| sign-off checks, whole run | pass | r14: SIGNOFF FAIL with 26 checks passed; electrical fails port_buffers (16 scan_out ports without a buffer; every slew and load item passes), slack open. r13: 19 passed, slack and electrical open; r10: eight checks open | r14, `signoff run --record` on the tree of `5221965` plus `signoff/pending` of that run (1 h 14 min) |
| detailed routing (router's own count) | no violation | 0 after the main routing (62 minutes, 12 threads, peak 47.0 GB) and 0 after the ECO's full reroute (53 minutes); r10: 61,274 after one iteration; sign-off's routing check passes | r14, flow `5221965` |
| setup and hold, signed off | no negative slack | not met: setup -37.7 ps at SS, hold -7.8 ps at FF (see the two rows above) | r14, `signoff run` (slack) |
| clock skew at the registers, core_clk | under 100 ps (the plan's budget) | 136.5 ps slow, 102.8 ps fast, 114.6 ps typical on the final database with its SPEF; latest insertion 459.5 ps slow; no register clock pin over 60 ps (worst 59.0 ps slow); the SRAMs 11.5 ps from the registers; port registers up to 85.5 ps from the mean (project's measure). r10: 706.6 ps; sign-off's clocks check passes | r14, `make clock-report CLOCK_STAGE=6_final`, `signoff run` (clocks) |
| scan chains | 16, balanced within 10, chain 15 apb_clk | 15 chains of 2,998 to 3,003 flops and one of 258; `check-floorplan-final` passes | r14 |
| scan shift simulation | every chain | 16 of 16 chains shift on the final netlist, every bit checked | `make scan-shift`, r14 |
| four-state simulation | no control output unknown after reset | 23 of 23 control outputs known in every sampled cycle, final netlist | `make four-state`, r14 |
| SLVT share | at most 28% of cells | 493 of 167,452 cells (0.29%) on the final netlist | `make vt-mix`, r14 |
| cells | about 50,000 planned; sign-off ceiling 150,000 | 139,234 synthesized, 167,452 on the final netlist (tree, repair and 21,274 HB hold cells) | r14, `31265ae` |
| outline | 3:2 at 54% | 358.452 x 238.950 um, 55% placed | r14 |
| static IR drop | 3% at 1.25 x full load (2.4% at full load) | 1.62% on VDD and 1.56% on VSS at full load (141.4 mW), sign-off's ir check passes; the flow's analyzer with `make power`'s windows: 1.06% / 1.42% full, 0.84% / 0.84% partial, 0.39% / 0.40% idle. r10: 2.95% and 2.93% | r14, `signoff run` (ir), `make power` at `9af7809` |
| idle standard-cell power | at most 15% of full load | **not met**: 16.76% (10.248 of 61.144 mW) on the routed database with its SPEF, typical corner, full load over the 50,000-cycle window; SRAMs 4.495 mW more (estimate, every clocked cycle charged as an access). r10's database: 4.98% | r14, `make power` at `9af7809` |
| partial-load standard-cell power | at most 45% of full load | 39.67% (24.258 of 61.144 mW), same database; SRAMs 39.466 mW more (estimate, as above). r10: 27.71% | r14, `make power` at `9af7809` |
| bench on the RTL | every run passes | 12 of 12 (sign-off's bench check, 16 of 16 items) | r14's whole run, `31265ae` |
| coverage | 90% of lines and branches | passed (3 of 3 items) | r14's whole run |
| mutants | 85% of 30, 70% of 20 in control | passed (2 of 2 items), survivors 9, 10, 22 and 26 (doc/testbench.rst) | r14's whole run |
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

CI's run of `.ci/run` on a clean checkout of `76057b0`, the last landing,
passed in 2,480 s (41.3 minutes), over the requirements' aim of 20 minutes;
on `60d062b`, the landing before, the same run took 1,203 s (20.1 minutes),
with no change to `make ci` or to what it builds between the two, so the
difference is the machine that ran it; the run before the function checks
moved beside the flow (on `9cc7ecc`) took 2,610 s. `make ci` on `2530551` in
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
