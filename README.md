# Speedwell-PPF

Speedwell-PPF is the deblocking and deringing post-filter of one display pipe
in a 4K TV SoC. It takes 10-bit 4:2:0 superblock rows and per-block side
information from the decoder's frame fetch, filters block edges (AV1 loop
filter, up to 14 taps) and rings (AV1 CDEF direction search and constrained
directional filter), and streams the result to the scaler at four samples a
cycle. It is one flat block, `ppf`, in ASAP7 at 1.0 GHz with 14
`fakeram_256x128` line-buffer macros.

![Routed layout](runs/r10-route.png)

The picture is the flow's own view of the routed database of run r10 (flow at
`315639e`, RTL of `5286efc`), with the 61,274 routing violations that one
iteration of detailed routing left drawn as white crosses. The SRAM columns
stand in the middle, each channel between them carrying the macros' pins.

**Status: not signed off.** Run r10 took the frozen RTL to a GDS and the
whole sign-off run on it ended SIGNOFF FAIL with eight checks open (rtl,
routing, ir, drc, lvs, slack, clocks, electrical), each listed with its figure
and cause in `signoff/pending`. Run r12 rebuilt the block from an empty build
folder with the changes of the r11 trials and routed it in detail to the
router's end (64 iterations, 2 h 40 min, 7 violations left). Its final stage,
GDS and sign-off have not been run:

- The flow's timing now equals sign-off's (r11): r10's ECO stage had timed pin
  loads only. `make flow-timing` times a stage as the slack check does, and
  the ECO stage now also applies sign-off's 5% derates, which the stages' own
  SDC files drop.
- The line buffer's write selects are registered (`799d642`), which removes
  r10's worst path (-387 ps), and flops keep their RTL names in synthesis.
  Synthesis no longer recodes state machines or merges constant and equal
  flops (`c614f38`, `ff74338`), so sign-off's rtl check passes every item on
  a floorplan of that netlist (138,004 cells, 4,226 more than r12); r12's
  layout still holds the old netlist.
- The clock tree is built in two gate stages below a trunk: 213.5 ps of skew
  at the tree stage against r10's 569.8 ps, no clock pin over 60 ps, the SRAMs
  6.4 ps from the registers. The plan's budget of 100 ps is not met yet, and
  four port registers of `u_out` arrive 80 to 115 ps after the mean on the
  routed database (sign-off allows 50).
- The power grid is derived again: 1.78% of drop on r10's cells against 2.95%.
- Placement spreads over the core at a density of 0.54, and global routing
  has no overflow. Detailed routing left 7 violations, each at the lowest pin
  of an upper macro beside the lower macro of its column; the floorplan now
  leaves one row between them, from the next rebuild on.
- The routed database misses setup by 272.4 ps at the slow corner, on the
  clock-gating check of the line buffer's deringed-row bank gates, whose
  enable comes from the deringer in the same cycle, and hold by 80.2 ps at the
  fast corner (`runs/r12-route-and-eco.rst`).
- The ECO stage repairs slew, load, setup and hold on the routed database and
  keeps the router's patches. Its first run on r12 stopped in detailed routing
  on a pin without access beside the new hold cells, and it now routes those
  neighbours' nets again. The second run was stopped by the kernel for memory
  while other jobs shared the machine, so the ECO stage has not yet written a
  database. `make views` builds and checks the hand-off views.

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
| throughput, sustained workload | at least 1.5 Gsample/s | 3.30 Gsample/s | bench `workload`, RTL, `8503cfc` |
| setup, slow corner, functional mode | no negative slack | -272.4 ps on r12's routed database before the ECO stage, 639 endpoints (`make flow-timing`). r10: -387.3 ps on the routed database, 1,467 endpoints, with its extraction read back (`make flow-timing`, equal to sign-off's slack on its 40 worst paths). r10's ECO stage gave +34.0 ps because it timed pin loads only | r12, flow `dee2553`; r11 on r10's database, `117e259` |
| hold, both corners and modes | no negative slack | r12's routed database before the ECO stage: -84.2 ps slow (49 endpoints), -80.2 ps fast (2,756), `make flow-timing`. Earlier: -202.9 ps at the slow corner and -209.1 ps at the fast one on the routed database (r11, `make flow-timing`; r10's ECO stage gave -245.2 and -161.1 ps with pin loads only); after the tree's repair with 4,145 HB delay cells, -122.8 ps and -67.6 ns were left at placement parasitics. A second repair pass (`3f13ffc`) brings that total to 0 and the worst to -15.8 ps after legalization, on r10's placed database; not yet routed | r12, flow `dee2553`; r11 on r10's database, `117e259`; r10, `315639e`; trial of `3f13ffc` |
| sign-off checks, whole run | pass | passed on r10's routed database and netlist: lock, size, design, bench, structure, coverage, equiv, placement, mutants, gatesim, crossings, grid, macros, parasitics, corners, power; sdc, constrained, exceptions and record fail only on pending rows written before they had a verdict, now removed; rtl, routing, lvs, drc, electrical, slack, ir and clocks open (see `signoff/pending`). Verdict SIGNOFF FAIL | r10, `signoff run --record`, `315639e` |
| detailed routing (router's own count) | no violation | 7 after 64 iterations, all M4 spacing at the upper macros' `rd_out[0]` pins (r10: 61,274 after one iteration) | r12, flow `dee2553` |
| setup and hold, signed off | no negative slack | setup -387 ps at SS (1,467 endpoints), -73 ps at TT; hold -209 ps at FF (6,678 endpoints) and -203 ps at SS, scan links; the shift mode's setup passes | r10, `signoff run` (slack), `315639e` |
| clock skew at the registers, core_clk | under 100 ps (the plan's budget) | 706.6 ps slow, 500.2 ps fast, insertion up to 993.0 ps; the macros' mean arrival 183.7 ps after the registers'; apb_clk 94.0 ps (routed database with its SPEF). At the tree stage of r12: 213.5 ps slow, 176.6 ps fast, insertion 380 to 593 ps, the macros 6.4 ps from the registers, worst clock slew 53.0 ps | r10, `make clock-report`, `315639e`; r12, `make clock-report CLOCK_STAGE=4_cts`, `fa1894a` |
| scan chains | 16, balanced within 10, chain 15 apb_clk | 15 chains of 2,924 to 2,927 flops and one of 256; `check-floorplan` passes on the placed and on the routed database | r10, `315639e` |
| scan shift simulation | every chain | 16 of 16 chains shift on the routed netlist, every bit checked | `make scan-shift`, r10 |
| four-state simulation | no control output unknown after reset | 23 of 23 control outputs known in every sampled cycle, routed netlist | `make four-state`, r10 |
| SLVT share | at most 28% of cells | 1,123 of 158,531 cells (0.71%) on the routed netlist | `scripts/vt_mix.py`, r10 |
| cells | about 50,000 planned; sign-off ceiling 150,000 | 134,647 synthesized (r10); 133,778 with the registered selects and the names kept (r12) | r10, `315639e`; r12, `fa1894a` |
| outline | 3:2 at 54% | 358.452 x 238.950 um, 54.0% placed | r10, `315639e` |
| static IR drop | 3% at 1.25 x full load (2.4% at full load) | 2.95% on VDD and 2.93% on VSS at full load, fed at the bumps' 176 and 170 points on the M8 and M9 straps. With the grid of `bb0a447` on r10's cells (not a routed database): 1.78% on VDD and 1.66% on VSS | r10, `signoff run` (ir), `315639e`; r11, `signoff run --only ir`, `bb0a447` |
| idle standard-cell power | at most 15% of full load | 4.98% (2.833 of 56.848 mW) on the routed database with its SPEF, typical corner, full load over the 50,000-cycle window; SRAMs 4.495 mW more (estimate, every clocked cycle charged as an access) | r10's database, `make power` at `40c1438` |
| partial-load standard-cell power | at most 45% of full load | 27.71% (15.750 of 56.848 mW), same database; SRAMs 39.466 mW more (estimate, as above) | r10's database, `make power` at `40c1438` |
| bench on the RTL | every run passes | 11 of 11 | r10's whole run, `315639e` |
| coverage | 90% of lines and branches | passed, in CI from the freeze on | r10's whole run, `315639e` |
| mutants | 85% of 30, 70% of 20 in control | passed (26 of 30 and 18 of 20), and 26 of 30 and 20 of 20 with the `crowded` run | r10's whole run, `315639e`, and `signoff run --only lock,design,bench,coverage,mutants` on the RTL of `5286efc` with the `crowded` run |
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

The last landing's CI, which ran the flow through detailed placement, took
3,376 s (56 minutes). A clean clone of `cf8deb8`, which stopped after global
placement, took 2,017 s (33.6 minutes): the flow 1,743 s, the function
checks 2,011 s beside it, the early check 263 s. Its floorplan check failed
because one repair buffer of the unlegalized database stood in the keep-out.
The stitched copy is now legalized. The CI flow steps on `5fb53d6` (12 cores,
not a whole CI run) took 2,415 s and passed. On r12's globally placed database the
stitching and legalization took 17 s, the floorplan check 23 s (every item
passes, the keep-out too), and the early check 620 s at 2 cores. CI is
therefore expected at about 35 minutes; no whole run of this order has been
measured yet. It misses the 20-minute aim, because synthesis takes 9 minutes
and global placement 15 with timing- and routability-driven placement.

Other targets:

| command | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs all twelve runs (about 2 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own tests |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages into `build/flow/`, each redone only when its inputs' content changes; `final` ends with the GDS. Detailed routing runs one iteration, or two with `ROUTE_ITERATIONS=1`; `ECO_REPAIR=1` repairs timing on the routed database and routes again |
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
