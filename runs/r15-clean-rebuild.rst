r15: rebuild from an empty build folder, release candidate
===========================================================

Run r15 rebuilt the block from an empty build folder on one machine, from RTL
``31265ae`` and the flow of ``2cb87be``, every stage from synthesis on, with
the machine to itself during each detailed routing. Changes first run here:
``9a91a1e`` (a BUFx4f at each scan_out port), ``9db14cd`` (trunk pads BUFx2,
BUFx4 over more than three sinks), ``6cb2527`` (eight leaf groups a root
gate), ``fdd5bda`` with ``f593e5f`` and ``2cb87be`` (the last ECO stage, its
DRT-1231 retries and fallback, and a setup margin of 75 ps in the ECO's
repair). Figures are read from the stage logs of this build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 9 min 32 s
     - 139,234 cells, as r14
   * - floorplan
     - under 2 min
     - 45,230 flops to SDFH, 414 clock gates on scan_en, 14 macros in 7
       columns, top at 170.40 um
   * - global placement
     - 15 min 11 s
     - as r14
   * - placement
     - 6 min 54 s
     - 16 chains, core chains of 2,998 to 3,003 flops, apb chain 258
   * - clock tree
     - 21 min 45 s
     - 414 bank gates with 4,218 clones, 6 root gates with 817 clones (r14:
       1,014), 926 trunk sinks (r14: 1,153); trunk padded in three rounds
       (275, 145, 139 of 415 leaf nets), 1 port register padded; hold repair
       11,631 HB cells (-91.3 ns to 0); after legalization setup +1.4 ps,
       hold -1.0 ps (placement parasitics; r14: -10.1 and -10.6 ps)
   * - global routing
     - 5 min 16 s (8 min 25 s with the stage's reports)
     - no overflow; 1,533,821 um; M2 47.2%, M3 37.1%, M4 23.0%
   * - detailed routing
     - 2 h 0 min at 12 threads, peak 45.9 GB
     - 46,697 violations after the first iteration (42 min), then 4,966
       (49 min), 2,545, 63, 4, 4 and 0; 1,201,110 um, 1,676,785 vias

Detailed routing took twice r14's 62 minutes for the same number of
iterations and a like count of violations (r14: 47,273 after the first); its
CPU time was 21 h 29 min at 12 threads. Nothing else ran beside it.

Clock tree at the tree stage
----------------------------

``make clock-report CLOCK_STAGE=4_cts`` on the saved tree database
(placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - typical
   * - core_clk skew at the registers (ps)
     - 172.8
     - 147.5
     - 154.5
   * - core_clk insertion, latest (ps)
     - 576.5
     - 412.1
     - 471.4
   * - worst register clock slew (ps)
     - 53.6
     - 30.0
     - 37.1
   * - port registers, worst from the mean (ps)
     - 111.4
     - 75.3
     - 86.6
   * - SRAMs' mean from the registers' mean (ps)
     - 0.6
     - -1.6
     - -0.5
   * - apb_clk skew (ps)
     - 68.9
     - 50.3
     - 56.2

The plan's budget of 100 ps of skew is not met at the tree stage: 172.8 ps
at the slow corner. The tree was routed anyway, since its setup and hold
after the tree's repair were within 1.5 ps of zero (r14's tree: -10.1 and
-10.6 ps) and a second tree trial did not fit in the session beside the
rebuild; the skew miss stays open in the README. The worst port register is
the first stage of the core side's ``apb_rst_n`` synchronizer
(``u_cfg_sync/u_sync_apb_rst_pin/meta``), 111.4 ps from the mean.

ECO stage
---------

``flow/eco.tcl`` on the filled routed database with its own extraction
(about 15 minutes at 12 threads)::

   ECO timing, before repair
     slow setup WNS -69.7 ps, hold WNS -47.3 ps
     fast setup WNS 243.3 ps, hold WNS -48.2 ps
   [INFO FLW-0977] Routed database: 113 slew and 0 load misses
   [INFO RSZ-0034] Found 112 slew violations.
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 126 buffers in 110 nets.
   [INFO FLW-0967] Slew mend: 88 pins over 256 ps, 0 over the load limit, 24 nets split with 47 buffers, 0 nets left alone
       final |       0 |     786 |        0 |     37 |    63 |    +0.0% |   75.245 |   -46620.7 |        0.0 |      0 | u_cdef_filter/read_beat\[35\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 786 instances: 321 up, 0 up match, 0 down, 465 VT
   [INFO RSZ-0046] Found 12898 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11713 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0974] Mended hold with 24 HB4 cells
   [INFO FLW-0972] 12363 cells changed, 12519 neighbours, 47141 nets to route again

The routed database started further from closure than r14's (setup -69.7
against -48.5 ps, hold -48.2 against -26.2 ps; 297 setup endpoints), and its
worst setup path ends on a data pin (``u_cdef_filter/read_beat[17]``), not
on a clock gate's enable as in r14. The repair reached the new 75 ps margin
by estimate (+75.2 ps) with 786 resized cells (465 of them threshold swaps)
and 37 clones. The hold repair ended at -19.1 ps on the scan
link into ``u_cfg_sync/backlog[1][6]`` (RSZ-0064), and the project's hold
mend then put an HB4 cell before each of the 24 flop inputs still below
zero.

ECO routing
-----------

``flow/eco_route.tcl`` destroyed every signal wire and routed from the
guides: 1 h 53 min at 12 threads, peak 46.5 GB; 47,168 violations after the
first iteration, then 5,063, 2,372, 24, 3, 3 and 0; 1,209,653 um, 1,735,396
vias. The session's own extraction then timed (flow SDC)::

   ECO timing, after repair
     slow setup WNS 8.5 ps, hold WNS -16.4 ps
     fast setup WNS 284.0 ps, hold WNS -22.9 ps

With the 75 ps margin, setup after the full reroute is met by 8.5 ps at the
slow corner (r14: -37.7 ps after a 35 ps margin): the reroute moved the worst
path by 67 ps. Hold misses by 22.9 ps at the fast corner; the hold repair's
margin of 7 ps was not reached before the reroute (RSZ-0064 at -19.1 ps), so
this was expected. The count of hold endpoints was not read.

The rerouted database is kept with the hash of its inputs
(``5_5_rerouted.odb.sha``), so the stage starts again at
``flow/eco_vt.tcl``, which mends the hold misses and writes ``5_route.odb``.

Last ECO stage
--------------

``flow/eco_vt.tcl`` resumed from the kept rerouted database in a new session
(1 h 42 min at 12 threads, peak 47.4 GB with 7 GB of swap in use)::

   ECO timing, rerouted, before threshold swaps
     slow setup WNS 8.5 ps, hold WNS -16.4 ps
     fast setup WNS 278.4 ps, hold WNS -22.9 ps
   [INFO FLW-0965] Swapped the threshold of 0 cells
   [INFO FLW-0969] After threshold swaps: 2 slew and 0 load misses
   [INFO FLW-0974] Mended hold with 3 HB4 cells
   [INFO FLW-0972] 3 cells new or moved, 3 neighbours, 18 nets to route again
   [ERROR DRT-1231] Pin u_cdef_filter/store\[1\]\[1452\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0996] Detailed routing stopped with DRT-1231; 5 nets of the cells it names lose their wires, attempt 2

Setup was met, so no threshold was swapped. Three HB4 cells mended the hold
misses. The local route stopped in its first iteration with DRT-1231 on a
cell that the stage had not touched, as in r14's trial; the retry of
``2cb87be`` destroyed the five nets of that cell and ran the router again,
which passed. Its first iteration covers the whole die (33 minutes, 129
violations); the count then fell to 37, 42, 19, 19 and 16, and stayed at 16
from the sixth iteration to the router's end (64 iterations, 1 h 08 min)::

   violation type: Metal Spacing   srcs: net:apb_clk net:VDD                           M2
   violation type: Metal Spacing   srcs: net:VDD net:clknet_2_0_0_core_clk             M2
   violation type: Metal Spacing   srcs: net:VSS net:clknet_1_1_1_core_clk             M1, M2
   violation type: Short           srcs: net:net17218 net:net19183                     M3
   violation type: Short           srcs: net:net17170 net:u_linebuf/_11141__clone_6    M2
   violation type: Short           srcs: net:u_cdef_filter/_07263_ net:u_linebuf/lm_rdata\[798\]   M2 (and 3 end-of-line keep-outs)
   violation type: Short           srcs: net:u_linebuf/_03828_ net:net19266            M3
   violation type: Short           srcs: net:u_cdef_filter/net17636 net:net31302       M5
   violation type: EOL, keep-out   srcs: net:net18611 net:net19266                     M3 (4)

(excerpt of ``reports/5_6_eco_drc.rpt``, one line a violation or group.) None
of the named nets is among the 23 that the stage routed again: the router's
first iteration over the whole die reopened places that the full reroute had
left clean. The stage wrote its database with the 16 violations all the same,
and the final stage and GDS were built from it (a copy was kept outside the
build folder; nothing below is read from it unless said).

Cause and fix: the stage did not read the router's result. A new stage,
``flow/eco_drc.tcl``, reads the router's report of the last ECO stage's
route; with violations it destroys the wires of every signal net that a
violation names and of every cell within 1 um of one (384 nets here), routes
them again from the guides that the database keeps, and reads the report
again, up to three times; a violation left after that stops the flow there.
``flow/eco_vt.tcl`` now writes ``5_6_eco_vt.odb``, kept with a hash of its
inputs like the rerouted database, and ``flow/eco_drc.tcl`` writes
``5_route.odb``. The database above was renamed to ``5_6_eco_vt.odb`` by
hand, with the hash that ``make`` computes; the only changes to
``flow/eco_vt.tcl`` since it ran are the name of the file that it writes, a
marker file saying whether it routed, and the removal of an older router
report at its start.

Routing again around the violations
-----------------------------------

``flow/eco_drc.tcl`` on that database (1 h 07 min of routing at 12
threads, peak 47.0 GB)::

   [INFO FLW-0948] The last ECO stage's route left 16 violations
   [INFO FLW-0959] Attempt 1: the wires of 384 nets within 1.0 um of 16 violations are destroyed and routed again
   [INFO DRT-0199]   Number of violations = 1276.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0991] Attempt 1 left 0 violations
   [INFO DPL-0001] Placed 296901 filler instances.

The first iteration again covers the whole die (33 minutes) and the second
too (31 minutes); the last four took under four minutes together. The final
stage and the GDS followed (``make final``, about 18 minutes).

Final timing
------------

``make flow-timing STAGE=6_final`` with the final SPEF for both corners
(functional mode, one corner a session)::

   slow FIGURE setup_slack_ps 8.2       slow FIGURE hold_slack_ps 1.4
   fast FIGURE setup_slack_ps 278.9     fast FIGURE hold_slack_ps -17.6
   fast FIGURE hold_tns_ps -20.5        fast FIGURE hold_endpoints_missed 3
   slow FIGURE slew_pins_over 2         fast FIGURE slew_pins_over 0

Setup is met at the slow corner by 8.2 ps. Hold misses at the fast corner on
three endpoints, two of them SRAM input pins (library hold 50 ps)::

   u_linebuf/lm_wdata_odd[88] -> INVx2 -> u_linebuf/u_lb_luma_3/u_macro/wd_in[88]   -17.6 ps
   u_linebuf/lm_addr[4][2] -> BUFx4f -> INVx1 -> u_linebuf/u_lb_luma_4/u_macro/addr_in[2]   -2.8 ps
   u_linebuf/fr_data[19] -> u_linebuf/dr_chroma[19]/D                                 -0.2 ps

On the worst, the macro's clock comes 43.1 ps after the flop's (late against
early arrival; 20.2 ps of it come back as reconvergence pessimism) through its
own leaf (``clkbuf_leaf_390_core_clk``, 47.7 ps from its driver's output with
its input wire, against 33.2 ps for the flop's leaf), and the data path has
one inverter.

Whole sign-off run
------------------

``signoff run signoff/ppf.toml --record`` on the final database, with both
pending rows taken out before it. It started at 21:30 UTC beside ``make
power`` and the project's checks; when this record was written, 2 h 08 min
in, it had given these verdicts (routing, ir and power were still
running)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  design       14 of 14 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 125 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  placement    4 of 4 items passed, 309 s
   PASS  crossings    6 of 6 items passed, 2092 s
   PASS  grid         7 of 7 items passed, 2461 s
   PASS  gatesim      24 of 24 items passed, 2732 s
   PASS  mutants      2 of 2 items passed, 2966 s
   PASS  drc          3 of 3 items passed, 3207 s
   PASS  equiv        6 of 6 items passed, 3237 s
   PASS  lvs          7 of 7 items passed, 3341 s
   PASS  rtl          7 of 7 items passed, 3969 s
   FAIL  electrical   11 of 13 items passed, 3974 s
           fail slew/func/SS: 2 pins over; worst eco_hold_843134/A 0.4296 ns (at most 0.32), hold31472/Y 0.421 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst eco_hold_843134/A 0.4296 ns (at most 0.32), hold31472/Y 0.421 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 3985 s
   PASS  macros       7 of 7 items passed, 3990 s
   FAIL  slack        34 of 36 items passed, 4001 s
           fail hold/func/FF: -0.017586 ns (at least 0), u_linebuf/lm_wdata_odd[88]$_DFFE_PP_/QN to u_linebuf/u_lb_luma_3/u_macro/wd_in[88]; 3 of 97408 endpoints miss, by 0.02054 ns in all
           fail hold/shift/FF: -0.017586 ns (at least 0), u_linebuf/lm_wdata_odd[88]$_DFFE_PP_/QN to u_linebuf/u_lb_luma_3/u_macro/wd_in[88]; 3 of 97410 endpoints miss, by 0.02054 ns in all
   PASS  corners      11 of 11 items passed, 4001 s
   PASS  exceptions   3 of 3 items passed, 6861 s
   PASS  constrained  19 of 19 items passed, 6863 s
   PASS  clocks       16 of 16 items passed, 6864 s
   PASS  sdc          21 of 21 items passed, 6864 s

Sign-off's clocks check passes on this database although the project's
measure misses the plan's skew budget (below), which is the plan's own
aim of 100 ps.

Sign-off's slack check and ``make flow-timing`` agree on hold to the tenth
of a picosecond (-17.586 against -17.6 ps, total -20.54 against -20.5 ps, 3
endpoints). The hold misses are those above. The two slew misses are the
two that the last ECO stage counts after its swaps (FLW-0969) and leaves:
``eco_hold_843134`` is a hold cell of the ECO's mend and ``hold31472`` one
of the hold repair's, both on wires that the full reroute laid out after
the repair had judged them by estimate. ``runs/signoff.csv`` is written only
when the run ends, and is still r14's. The pending rows for slack and electrical are back, with
these figures.

Project checks
--------------

On the final database and netlist (``make -k clock-report
CLOCK_STAGE=6_final CLOCK_SPEF=... check-floorplan-final scan-shift
four-state vt-mix sources``), all passed:

- ``check-floorplan-final``: outline 358.452 x 238.950 um, utilization
  55.02% at the floorplan, keep-out clear and blocked on M1 to M7, 277 pins
  on their edges, 16 chains (45,230 scan flops, chains 0 to 14 of 2,997 to
  3,003 flops, chain 15 of 258 on ``apb_clk``), macros in seven columns;
- ``scan-shift``: 16 of 16 chains shift, every bit checked;
- ``four-state``: 23 of 23 control outputs known in every sampled cycle;
- ``vt-mix``: 747 of 169,461 standard cells SLVT (0.44%);
- ``sources``: 176 VDD and 170 VSS feed points on their own M8 and M9
  straps.

``make clock-report`` on the final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - core_clk
     - slow
     - fast
     - typical
   * - skew at the registers (ps)
     - 168.5
     - 112.0
     - 132.8
   * - latest insertion (ps)
     - 508.8
     - 326.8
     - 392.6
   * - worst register clock slew (ps)
     - 56.3
     - 36.3
     - 42.3
   * - worst port register from the mean (ps)
     - 89.8
     - 56.4
     - 68.3
   * - SRAMs' mean from the registers' mean (ps)
     - 9.8
     - 6.0
     - 7.7

The plan's skew budget of 100 ps is missed at every corner; the slew and SRAM
budgets are met.

Power and drop
--------------

``make power POWER_JOBS=4`` on the final database with its SPEF, at the
typical corner (the bench's three windows; SRAM rows are estimates from the
typical-only abstract)::

   Power at the typical corner (TT, 0.70 V, 25 C) with the parasitics of build/flow/results/asap7/ppf/base/6_final.spef, in mW
   window          cycles  internal  switching  leakage    cells     SRAM    total    ratio  limit
   idle             16000     4.171      3.244    0.322    7.737   4.495*   12.231   13.22%    15%
   partial load     17577    11.852      9.495    0.304   21.651  39.466*   61.117   37.00%    45%
   full load        50000    35.644     22.595    0.270   58.509  39.460*   97.969        -      -
   The ratios are standard-cell power against full load. * SRAM figures are estimates from the
   typical-only abstract of fakeram_256x128.
   SRAM estimates, in mW. The abstract puts the macro's whole dynamic energy (2.69 pJ a cycle)
   on its clock pin, whatever ce_in is, so the SRAM column above charges an access in every clocked
   cycle. Charged only for the accesses that the bench counted, with the same leakage, it reads lower.
   window          accesses  in activity   clocked  by access  leakage
   idle                   0            0    4.495*     1.805*   1.805*
   partial load         697          697   39.466*     1.911*   1.805*
   full load           5227         5227   39.460*     2.086*   1.805*
   Static drop, flow's analyzer (scripts/ir_estimate.py) with each window's total power
   window          power mW    VDD mV    VDD %    VSS mV    VSS %
   idle               12.23      2.66    0.38%      2.55    0.36%
   partial load       61.12      5.92    0.85%      5.55    0.79%
   full load          97.97      7.24    1.03%      9.81    1.40%
   no sign-off report at build/signoff/ppf/report.json, so no sign-off drop is shown.
   Full load reads 1.40% on the worse rail, within the specification's 2.4%. Sign-off's ir check decides the limit.

Both ratios pass: idle 13.22% against 15% (r14: 16.76%) and partial load
37.00% against 45% (r14: 39.67%). The lighter trunk of ``9db14cd`` and
``6cb2527`` took the idle window's standard-cell power from 10.248 to 7.737
mW. The drop per window is the flow's analyzer with that window's power;
sign-off's ir check, above, is the one that judges the limit.

Changes after the run
---------------------

- ``7ca5d95``: the last ECO stage's hold mend also takes macro input pins
  and mends every endpoint below +1 ps; trial on this run's rerouted
  database up to the mend (4 threads, flow SDC, no routing): 6 HB4 cells,
  worst hold +1.0 ps after them. Not yet run through routing.

Views
-----

``make views`` on the final database, run with ``-o`` on the GDS, since
``7ca5d95`` had changed an input of the ECO stage and ``make`` would
otherwise have built the last ECO stage again first (a first ``make views``
started it and was stopped; that removed ``5_6_eco_vt.odb`` and
``5_route.odb`` from the build folder, so the next ``make`` starts again at
``flow/eco_vt.tcl``; the final database and its GDS stayed). Each mode's SDC
and each corner's model came from a session of its own (about 13 minutes in
all), and ``views-check`` passed::

   PASS: LEF abstract: all 277 ports match the netlist, with their directions
   PASS: LEF abstract: VDD pin on M9
   PASS: LEF abstract: VSS pin on M9
   PASS: slow model: all 277 ports match the netlist, with their directions
   PASS: slow model: 371 port slacks within 10.0 ps of the block's (worst 0.0 ps)
   PASS: fast model: all 277 ports match the netlist, with their directions
   PASS: fast model: 371 port slacks within 10.0 ps of the block's (worst 0.0 ps)
   check_views: PASS (0 failed)

Not run
-------

Not run on r15: a repair of the two slew misses; the last ECO stage of
``7ca5d95`` through routing; ``make signoff`` as one command (its parts ran
one by one on this build, as above).
