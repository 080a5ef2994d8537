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

Not run
-------

The session ended while ``flow/eco_vt.tcl`` ran on this database. Not yet
run on r15: the last ECO stage to its end, the final stage and GDS, ``make
flow-timing`` on the final database, the whole sign-off run, ``make
power``, the project's checks on the final database, and the views.
