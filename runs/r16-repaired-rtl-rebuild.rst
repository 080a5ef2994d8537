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
wires, and the router starts again, up to four times. ``make final`` was
started once more and resumed at ``flow/eco_drc.tcl`` by the kept databases'
hashes, as intended; the session ended during its first iteration, so the
retry itself has not run yet.

Not run yet on r16
------------------

The DRC reroute to its end, the final stage and the GDS, ``make flow-timing``, ``make clock-report`` on
the final database, the project's checks, ``make power``, the views and the
whole sign-off run.
