r16: rebuild of the repaired RTL
================================

Run r16 rebuilt the block from an empty build folder after the edge filter
and realignment repairs of ``ae3ea0d``, with the flow of ``4bae4f0`` (r15's
flow and a slew mend in the last ECO stage). It started at 10:14 UTC with
``make final`` at the default thread counts (8, and 12 for routing); the
machine's own CI check of ``a1a2f48`` ran beside it up to global routing,
and nothing ran beside the routing stages. Figures are read from the stage
logs of this build folder.

RTL and bench
-------------

``ae3ea0d`` widens the wide filter's ``7 (p0 - q0)`` term and its high part
by one bit, and changes realignment so that a cut frame or a lost
``pix_in_sof`` ends without a hang and a frame aborted before its own
``pix_in_sof`` entered the vertical pass counts once. Each has a bench case
that fails on the RTL before it:

.. list-table::
   :header-rows: 1

   * - case
     - RTL before ``ae3ea0d``
     - ``ae3ea0d``
   * - ``sizes``, directed edge frames (steps 293 to 310)
     - ``frame 5 beat 1: got 8cd585a97d sof 0, expected 4cd585a97d``
     - pass
   * - ``realign``
     - ``PENDING cleared for the set of frame 6 while frame 5 is still in the
       block``
     - pass
   * - ``realign``, lone ``side_in_sof`` frames only (scratch subset)
     - ``RESYNC_COUNT is 2 before frame 2, expected 1``
     - pass

The bench passes 12 of 12 runs (``make bench``). The CI check of
``a1a2f48`` (``.ci/run`` on a clean clone with an empty HOME) passed in
20 min 48 s beside this run's placement and tree: sign-off's lock, design,
bench, coverage and mutants checks (1,242 s), the flow to global placement,
the early check and the project's self-tests. Sign-off allows twelve bench
runs, so the tall frame and the directed frames joined run ``sizes``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 6 min 28 s
     - 138,311 cells (r15: 139,234)
   * - floorplan
     - under 2 min
     - as r15
   * - global placement
     - 9 min 6 s
     -
   * - placement
     - 7 min 26 s
     - setup -7.9 ps at the slow corner (placement parasitics); 16 chains,
       core chains of 2,998 to 3,003 flops, apb chain 258
   * - clock tree
     - 19 min 46 s
     - 414 bank gates with 4,072 clones, 6 root gates with 776 clones, 873
       trunk sinks; trunk padded in three rounds (117, 246, 102 of 393 leaf
       nets), 3 port registers padded; hold repair 11,088 HB cells; after
       legalization setup -7.5 ps, hold -3.0 ps
   * - global routing
     - 6 min 21 s
     - no overflow; 1,518,530 um; M2 46.8%, M3 36.8%, M4 22.3%
   * - detailed routing
     - 1 h 6 min at 12 threads, peak 47.4 GB
     - 46,753 violations after the first iteration, then 5,186, 2,295, 58,
       5, 5 and 0; 1,186,631 um, 1,660,213 vias

Detailed routing took half of r15's two hours for the same iterations and
a like count of violations.

Clock tree at the tree stage
----------------------------

``flow/clock_report.tcl`` on the tree database (placement parasitics, one
corner a session), run by hand with ``NUM_CORES=1`` beside the router's
first minutes:

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - typical
   * - core_clk skew at the registers (ps)
     - 175.0
     - 143.6
     - 151.6
   * - core_clk insertion, latest (ps)
     - 575.4
     - 407.7
     - 466.9
   * - worst register clock slew (ps)
     - 52.6
     - 29.5
     - 36.4
   * - port registers, worst from the mean (ps)
     - 111.3
     - 74.8
     - 88.3
   * - SRAMs' mean from the registers' mean (ps)
     - 7.8
     - -1.2
     - 2.4
   * - apb_clk skew (ps)
     - 72.5
     - 58.0
     - 63.7

The tree misses the plan's skew budget of 100 ps as r15's did (172.8 ps).

ECO stage
---------

``flow/eco.tcl`` on the filled routed database with its own extraction::

   ECO timing, before repair
     slow setup WNS -199.5 ps, hold WNS -18.5 ps
     fast setup WNS 102.1 ps, hold WNS -37.4 ps
   [INFO FLW-0977] Routed database: 339 slew and 1 load misses
   [INFO FLW-0967] Slew mend: 155 pins over 256 ps, 0 over the load limit, 52 nets split with 94 buffers, 0 nets left alone
       final |       0 |     268 |        5 |      6 |    15 |    +0.0% |   75.172 |   -46580.6 |        0.0 |      0 | u_linebuf/_18911__clone_8/ENA
   [INFO RSZ-0046] Found 13006 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11713 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0974] Mended hold with 2 HB4 cells
   [INFO FLW-0972] 12215 cells changed, 12168 neighbours, 46243 nets to route again

The routed database started further from closure in setup than r15's
(-199.5 against -69.7 ps), with three times its slew misses (339 against
113). Once ``repair_design`` and the slew mend had split those wires, the
setup repair began at -75.4 ps, with clock gates' enables worst, and reached
its 75 ps margin by estimate (+75.2 ps) with 268 resized cells (186
threshold swaps), 5 buffers and 6 clones. The hold repair ended at -38.7 ps on a scan link
(``u_dbk_vert/g_bank[21].beats[7][0]/SI``), and the project's mend put an
HB4 cell before the two flop inputs still below zero.

ECO routing
-----------

``flow/eco_route.tcl`` destroyed every signal wire and routed from the
guides: about 1 h 2 min at 12 threads with the extraction after it; 47,566
violations after the first iteration, then 5,127, 2,432, 38, 7, 7 and 0;
1,190,355 um, 1,715,199 vias. The session's own extraction then timed (flow
SDC)::

   ECO timing, after repair
     slow setup WNS -88.4 ps, hold WNS 10.7 ps
     fast setup WNS 244.9 ps, hold WNS -18.2 ps
   tns max -2201.60

The reroute moved the worst setup path by 164 ps against the repair's
estimate (+75.2 ps), more than twice r15's 67 ps, and left 79 endpoints
below zero, the worst on clock gates' enables (``u_cdef_filter`` and
``u_linebuf`` clones).

Last ECO stage
--------------

The first run of ``flow/eco_vt.tcl`` (flow of ``4bae4f0``) swapped
thresholds until setup stalled at -18.6 ps on
``u_cdef_filter/_30045__clone_26/ENA``, and then stopped on its own guard::

   [ERROR FLW-0963] eco_slew_230300 changed from BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, which is more than a threshold swap

The swap move had changed one buffer's size as well as its threshold.
``d613f7f`` lets the stage size cells up as well (``-sequence
vt_swap,sizeup``) and treats a resized cell like a new hold cell: it is left
unlocked in the detailed placement and its nets are routed again. The stage
then started again from the kept rerouted database (``make final`` skipped
the ECO and its full reroute by their hash)::

   [INFO RSZ-0051] Resized 49 instances: 20 up, 0 up match, 0 down, 29 VT
   [INFO FLW-0965] Swapped the threshold of 17 cells
   [INFO FLW-0963] Resized 14 cells, which are placed and routed again below
   ECO timing, after threshold swaps and sizing
     slow setup WNS 5.2 ps, hold WNS 10.7 ps
     fast setup WNS 250.9 ps, hold WNS -18.2 ps
   [INFO FLW-0969] After threshold swaps and sizing: 12 slew and 0 load misses
   [INFO FLW-0905] Mended hold with 8 HB4 cells (flop and macro inputs below 1.0 ps)
   [INFO FLW-0967] Slew mend: 12 pins over 320 ps, 0 over the load limit, 1 nets split with 9 buffers, 0 nets left alone
   [INFO FLW-0908] After the slew mend: 0 slew and 0 load misses (the new nets have no parasitics yet)
   [INFO FLW-0972] 31 cells new or moved, 28 neighbours, 134 nets to route again

Setup reads +5.2 ps at the slow corner after 17 threshold swaps and 14
resized cells, with the routed parasitics of every unchanged net.

The local route stopped once with DRT-1231 (``u_dbk_vert/mid_new[3][19]/SE``
had no access point), and the stage's retry took the wires of the 5 nets of
that cell too. The router then converged to 311 violations after four
iterations (1,036, 354, 339, 312) and held there to its 64th iteration
(r15: 16). Of them 142 are shorts and 111 end-of-line keep-outs, 143 on M2,
62 on M3 and 45 on M6, in clusters around (210 to 219, 110 to 119) um and
(120 to 129, 110 to 119) um. Among the nets of the shorts are
``eco_slew_net_7130368``, a net of the slew mend's nine buffers, and
``u_cdef_filter/net12067``. Whether the slew mend's buffers, placed at the
centres of SRAM pin groups and then legalized into the channels, caused the
clusters was not checked. ``flow/eco_drc.tcl`` then destroyed the wires of
the 5,841 nets within 1 um of the 311 violations and routed them again from
their guides (attempt 1 of 3), from 14:23 UTC. After 7,382 and then 554
violations, the router stopped in the third iteration::

   [ERROR DRT-1231] Pin u_out/queue_data\[3\]\[28\]$_DFFE_PP_/SI does not have access point
   Error: eco_drc.tcl, 142 DRT-1231

The stage had no retry for DRT-1231, which the last ECO stage already has.
``04cbb2a`` adds it: the nets of each cell that the log names lose their
wires, and the router starts again, up to four times.

DRC reroute, second session
---------------------------

On 2026-12-25 from 15:54 UTC, ``make final`` resumed at
``flow/eco_drc.tcl`` by the kept databases' hashes. Attempt 1 stopped again
with DRT-1231 on the same pin after 7,382 and 554 violations; the retry
took the wires of that cell's 4 nets and routed the 5,841 nets again: 7,700,
864, 614, 316, then 310 in every iteration from the fifth to the 64th
(``reports/5_7_eco_drc_1.rpt``: 144 end-of-line keep-outs, 65 metal
spacings, 40 shorts, 25 cut spacings, 21 end-of-line spacings and 15
rechecks; 180 on M2 and 99 on M3; 42 of them between 210 and 220 um in x
and 80 and 90 um in y, in the ``u_linebuf`` logic beside an SRAM column;
59 name VSS). Attempt 2 started on 5,212 nets and was stopped, since the
count had not moved in 60 iterations with those nets free.

``4eb6d0a`` changes the stage: when the last ECO stage's local route leaves
more than ``PPF_DRC_LOCAL_MAX`` violations (100), it destroys every signal
wire and routes the whole block again from the guides, as
``flow/eco_route.tcl`` does, with the same DRT-1231 retry. On this run::

   [INFO FLW-0948] The last ECO stage's route left 311 violations
   [INFO FLW-0909] 311 violations are more than 100: the wires of all 168933 signal nets are destroyed and the block is routed again from the guides
   [INFO FLW-0912] The full reroute left 0 violations

The router took 48 min 15 s at 12 threads (peak 45.6 GB): 47,540
violations after the first iteration, then 5,018, 2,337, 59, 10, 10 and
0; 1,190,335 um, 1,714,834 vias. No DRT-1231 stop. Why the local routes
held 310 violations that a full route clears was not found.

Final stage
-----------

The final stage (fill, report with its own extraction, GDS merge) took
about 9 minutes to the report and 17 min 41 s in all to the GDS, and ended
at 18:12 UTC. ``make flow-timing STAGE=6_final`` (flow's functional SDC,
one corner a session, the stage's own extraction)::

   slow FIGURE setup_slack_ps 3.4
   slow FIGURE hold_slack_ps 10.8
   slow FIGURE slew_pins_over 0
   slow FIGURE load_pins_over 0
   fast FIGURE setup_slack_ps 254.0
   fast FIGURE hold_slack_ps 1.1
   fast FIGURE slew_pins_over 0
   fast FIGURE load_pins_over 0

The full reroute from the kept guides moved the worst setup path from the
last ECO stage's +5.2 ps to +3.4 ps. Every endpoint meets setup and hold at
both corners in the flow's timing, with no slew or load miss.

Clock tree on the final database
--------------------------------

``flow/clock_report.tcl`` on ``6_final`` with its SPEF, one corner a
session at 2 threads (the commands of ``make clock-report
CLOCK_STAGE=6_final``, run directly beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - typical
   * - core_clk skew at the registers (ps)
     - 162.0
     - 116.1
     - 132.3
   * - core_clk insertion, latest (ps)
     - 486.0
     - 319.8
     - 379.9
   * - worst register clock slew (ps)
     - 58.0
     - 39.5
     - 45.0
   * - port registers, worst from the mean (ps)
     - 90.7
     - 55.1
     - 67.6
   * - SRAMs' mean from the registers' mean (ps)
     - 24.5
     - 11.2
     - 16.2
   * - apb_clk skew (ps)
     - 62.0
     - 35.1
     - 44.6
   * - apb_clk insertion, latest (ps)
     - 203.9
     - 124.7
     - 153.0

The skew stays over the plan's 100 ps (r15's final database: 168.5 ps
slow).

Project's checks
----------------

On the final database and netlist, each run by its ``make`` target:

- ``make vt-mix``: 561 of 167,356 standard cells SLVT (0.34%), limit 28%.
- ``make check-floorplan-final``: every item passes (keep-out, pins, 16
  chains of 2,998 to 3,003 flops and one of 258, 45,233 scan flops, macros,
  routing layers).
- ``make sources``: 176 VDD and 170 VSS feed points on their own straps.
- ``make scan-shift``: 16 of 16 chains shift, every bit checked.
- ``make four-state``: 23 of 23 control outputs known.
- ``make views`` (each mode's SDC and each corner's model from a session of
  its own) and its ``views-check``: PASS; the LEF abstract and both models
  match the netlist's 277 ports, and 371 port slacks agree within 10 ps
  (worst 0.0 ps) at each corner; output hold (79 ports) and the two reset
  bounds are not compared, as the check states. ``make views-selftest``
  fails the broken views as expected.

Power
-----

``make power POWER_JOBS=4`` on the final database with its SPEF (typical
corner, 2,678 s beside the sign-off run)::

   window          cycles  internal  switching  leakage    cells     SRAM    total    ratio  limit
   idle             16000     3.968      3.103    0.312    7.383   4.495*   11.877   12.81%    15%
   partial load     17577    11.562      9.249    0.294   21.105  39.466*   60.571   36.61%    45%
   full load        50000    35.240     22.141    0.262   57.643  39.460*   97.103        -      -
   Static drop, flow's analyzer (scripts/ir_estimate.py) with each window's total power
   window          power mW    VDD mV    VDD %    VSS mV    VSS %
   full load          97.10      7.36    1.05%      9.76    1.39%
   POWER PASS

Both ratios pass (r15: 13.22% and 37.00%). SRAM figures are estimates
from the macro's typical-only abstract.

Whole sign-off run
------------------

``signoff run signoff/ppf.toml --record -j 8`` on the final database,
started at 18:19 UTC with no pending row (r15's slack and electrical rows
taken out), 4,617 s to its last check, beside ``make power``, the views, the
clock report and the netlist simulations::

   PASS  slack        36 of 36 items passed, 2265 s
   PASS  electrical   13 of 13 items passed, 2255 s
   PASS  ir           2 of 2 items passed, 2385 s
   PASS  drc          3 of 3 items passed, 2747 s
   PASS  routing      6 of 6 items passed, 4617 s
   SIGNOFF PASS ppf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r15
     - r16
   * - setup, SS, functional
     - met
     - +3.429 ps (``u_cfg_sync/cfg_set[56]`` to a ``u_linebuf`` clock
       gate's enable)
   * - hold, FF, functional
     - -17.586 ps (3 endpoints)
     - +1.052 ps (``u_side_unpack/last_above[31]`` to the side macro's
       ``wd_in[63]``)
   * - slew at SS
     - 2 pins over 0.32 ns
     - worst 0.2788 ns, 0 over
   * - static drop at full load (137.9 mW)
     - not ended
     - VDD 1.6333%, VSS 1.5306% (limit 2.4%)
   * - routing rules, opens, shorts
     - not ended
     - 0, 0 of 169,115 nets, 0

Sign-off's setup and hold figures equal ``make flow-timing``'s to 0.1 ps.
``runs/signoff.csv`` holds this run's figures.

``signoff run signoff/ppf.toml --release -j 12 --out build/signoff/release``
on the same database from 19:40 UTC (4,152 s to its routing check, beside a
CI check at lower priority) applied the release bars and compared the
figures with ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

- ``make signoff`` as one command on a clean checkout of ``4eb6d0a``: r16
  was built from an empty build folder by ``make final`` in three sessions
  whose flow changed between them (``d613f7f`` and ``04cbb2a`` for the last
  two ECO stages, ``4eb6d0a`` for the DRC reroute); each session resumed by
  the kept databases' content hashes, which match the tree of
  ``4eb6d0a``. The project's checks ran one by one, as listed above.
- The cause of the 310 violations that the local routes held was not
  found.
