r09: cell padding, and the first routed database
=================================================

The flow at ``240a3f9`` from a clean build folder: the RTL of ``bd18e66``, one
free site each side of every cell in every legalization
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), half of M2 reserved in global
routing, no repair after global routing, and detailed routing alone at 12
threads. Detailed routing ran with ``make drt DETAILED_ROUTE_END_ITERATION=1
SKIP_ANTENNA_REPAIR_POST_DRT=1``, which ``flow/flow.mk`` now sets itself
(``ac13b29``). Other stages ran at 8 threads.

Placement
---------

::

   [INFO FLW-0944] Scan: 44118 flops in 16 chains, core chains of 2926 to 2924, spread 2, apb chain 256
   slow: setup WNS -17.4 ps, TNS -69.5 ps
   utilization 53.9% (cells and macros over the core), cell density 39.6% of the core outside macros

Legalization with the padding moved cells by 0.4 um on average and 19.5 um at
most. ``make check-floorplan`` passes on the placed database.

Clock tree and repair
---------------------

``report_clock_skew`` after the tree gives 517.5 ps of setup skew on core_clk
and 405.6 ps on apb_clk (r07: 502 on core_clk). Repair in the tree's own
session, both corners, no margin::

   [INFO RSZ-0094] Found 98 endpoints with setup violations.     -298.8 ps -> -0.5 ps
   [INFO RSZ-0046] Found 14855 endpoints with hold violations.   -196.4 ps, -319.5 ns
   [INFO RSZ-0032] Inserted 2877 hold buffers.                   -122.8 ps, -33.5 ns left

After legalization: setup -31.6 ps, hold -122.8 ps. The worst hold endpoint
left is a scan link (``u_frame_ctrl/en_out``), whose flop is clocked from its
root gate's net.

Global routing
--------------

Pin access took 7 seconds, against 25 minutes in r06 and r07: with the padding
every cell sees the same neighbourhood, so the router finds 464 unique
instances where it had found thousands. Global routing took 7 minutes with no
overflow (1,469,477 um)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1020263        399809           39.19%             0 /  0 /  0
   M3             2259220        768790           34.03%             0 /  0 /  0
   M4             1734100        375035           21.63%             0 /  0 /  0
   M5             1879347        185757            9.88%             0 /  0 /  0
   M6             1382913        227474           16.45%             0 /  0 /  0
   M7             1398671         48284            3.45%             0 /  0 /  0

Antenna check after global routing: 0 net and 0 pin violations. The platform
has no antenna diode (GRT-0246).

Detailed routing
----------------

The first iteration took 64 minutes at 12 threads (r07: 1 hour 44 minutes at
8), peaking at 46.4 GB with the 16 GB swap file as a guard. It ended with
60,232 violations, as many as r07's 59,778, so the padding did not change the
count::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    746      0    208      0     30      0     11      0
   EOL                  0   1723      0    450      0    219      0     16      0      5      0      1
   Metal Spacing      133   2461      0   4356      0    624      0     77      0     31      0      6
   Recheck             84  14535      0   9368      0   1840      0    377      0     93      0     19
   Short                0   4385    212   2320     59    487     25    121      5     64      0     17
   eolKeepOut           0  12066      0   1774      0   1180      0     84      0     15      0      3

A first attempt set 20 iterations. Its second iteration had reached 10% after
10 minutes, which puts each iteration at well over an hour, so it was stopped
and routing was started again with a bound. With ``-droute_end_iter 1`` the
router runs the first and the second iteration.

The second iteration took 92 minutes and peaked at 47.7 GB. It left 7,785
violations, an eighth of the first's, 84% of them on M2 and M3 (pin access and
the lower layers)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
   Corner Spacing       0      1      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0    166      0     29      0     10      1
   EOL                  0    322      0     73      0     38      0      5      0      0
   Metal Spacing       58    357      0   1239      0    102      0     15      0      0
   Recheck             50   1384      0    929      0    114      0      2      0      0
   Short                0    264      6    242      0     63      0      3      0      0
   eolKeepOut           0   1767      0    340      0    180      0     24      0      0

   Total wire length = 1142446 um.
   [INFO ANT-0002] Found 0 net violations.

The whole stage took 2 hours 39 minutes. Every net is routed, and the
database goes on to fill and the final stage with these violations in it. The
count fell by 87% in one iteration, so the router converges on this block, but
at about 1.5 hours an iteration it needs more time than a working session
gives it, or fewer violations to start from.

The router's report places the violations all over the logic, with the
densest groups in the channels between the SRAM columns, where every macro pin
sits on the west edge, and in the west half (the vertical pass, the
horizontal pass and the unpacker). Counts in 36 x 24 um bins, north at the
top::

      0    14     3     0    31    52    40    23     0     0
     56   113   111    54   151    83    36    49     0     0
    163   235   160    76    78    68    48    77    89    72
    148   153    80    18   147     9    12    80   145   111
     72   173    39    25    24    26   170   155   105    64
    141   276    45    39    46   169   124   127   137    35
    138   143    45    41    49    76    92   119    96    37
    202   213    41    38    49   168   147   196    67    54
    376   148    18     5    28     1    36    68    71    44
     34     0     4    24    33     0    10    39    27    31

``runs/route.png`` is the flow's own picture of the routed database, with the
violations drawn as crosses.

Timing of the routed database
-----------------------------

``flow/eco.tcl`` with repair off (``ECO_REPAIR = 0``) read the filled
database, extracted parasitics with the platform's rules and timed both
corners in one session::

   ECO timing, before repair
     slow setup WNS -57.5 ps, hold WNS -244.6 ps
     fast setup WNS 245.1 ps, hold WNS -157.9 ps
   tns max -400.37

Setup is far better than the global-route estimates of r07 and r08 (-319 and
-987 ps before repair): extracted wires are shorter and less resistive than
the guides' estimate. Hold is still missed at both corners, since nothing was
repaired after the tree.

Final stage and GDS
-------------------

``make final`` wrote ``6_final.odb``, ``6_final.v``, ``6_final.spef`` and
``6_final.gds`` (226 MB; the SRAMs are abstracts, ``GDS_ALLOW_EMPTY``). Its own
report gives 114 mW and a worst drop of 5.16% on VDD and 5.51% on VSS at the
slow corner. That figure is the flow's vectorless estimate with its own
sources, not the drop check, which feeds each rail at its bumps.

Checks of the project's own on the routed database
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift`` (Verilator, routed netlist)
     - 16 of 16 chains shift, 44,118 of 44,118 scan flops on chains
   * - ``make four-state`` (Icarus, routed netlist)
     - fails: ``pix_in_ready`` unknown in 2,995 of 3,041 core cycles, the
       other 22 outputs known. This is the RTL of ``bd18e66``; the same
       simulation of the synthesized netlist of ``5286efc``, which holds the
       ``u_cfg_sync`` change, keeps all 23 outputs known.
   * - ``make check-floorplan-final``
     - passes: outline, keep-out, pins, macros, and the 16 chains (2,924 to
       2,926 flops and 256, 10,797 SI inputs now behind hold buffers)
   * - ``make clock-report`` on ``6_final`` with its SPEF
     - core_clk registers: insertion 399.8 to 1,034.7 ps and 634.9 ps of
       skew at the slow corner, 268.2 to 731.1 ps and 462.9 ps at the fast
       one; the macros' mean arrival 190.4 ps (slow) after the registers';
       apb_clk 63.0 ps of skew
   * - ``scripts/vt_mix.py`` (routed netlist)
     - 1,501 SLVT of 156,237 cells (0.96%)
   * - ``make power`` (SPEF, typical corner, activity from the bench's runs on
       the routed netlist, 100% annotated; 55 minutes)
     - idle 2.585 mW, 4.56% of full load (56.678 mW); partial load 15.186 mW,
       26.79%. SRAM figures, estimates from the typical-only abstract: 4.5,
       39.5 and 39.5 mW.

The whole sign-off run
----------------------

``signoff run signoff/ppf.toml --record`` started on the final database as
soon as the GDS existed, from a checkout of ``240a3f9`` (the RTL that r09 was
built from). These lines had come when the run was recorded here::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 84 s
           fail pending/*: nothing fails under the pending row ppf:antenna: remove the row
           note: the kit has no antenna rules
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  bench        15 of 15 items passed, 120 s
   FAIL  structure    7 of 8 items passed, 142 s     (nothing fails under the pending row)
   PASS  coverage     3 of 3 items passed, 225 s
   FAIL  placement    4 of 5 items passed, 353 s     (nothing fails under the pending row)
   FAIL  equiv        6 of 7 items passed, 408 s     (nothing fails under the pending row)
   FAIL  grid         7 of 8 items passed, 778 s     (nothing fails under the pending row)
   FAIL  macros       7 of 8 items passed, 1870 s    (nothing fails under the pending row)
   FAIL  gatesim      22 of 23 items passed, 2831 s  (nothing fails under the pending row)
   OPEN  drc          2 of 15 items passed, 3058 s
           fail gds/wires: 53 wires, vias or pins of the database are missing from the GDS
           fail rule/V1.M2.EN.2: 41702 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/M3.S.6: 2544 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/M2.S.6: 394 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3075 s
   FAIL  crossings    6 of 7 items passed, 4354 s    (nothing fails under the pending row)
   FAIL  power        4 of 5 items passed, 4564 s    (nothing fails under the pending row)
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Later lines::

   FAIL  parasitics   3 of 4 items passed, 6104 s    (nothing fails under the pending row)
   FAIL  corners      11 of 12 items passed, 6124 s  (nothing fails under the pending row)
   OPEN  slack        25 of 36 items passed, 6127 s
           fail setup/func/SS: -0.26821 ns, u_cdef_filter/row_tap[3]$_DFFE_PP_/QN to u_cdef_filter/s1_consume$_DFFE_PP_/D; 476 of 90374 endpoints miss
           fail hold/func/FF: -0.27874 ns, u_dbk_horz/queue_data[1][37]$_DFFE_PP_/QN to u_linebuf/lm_wdata_even[19]$_DFFE_PP_/SI; 7840 of 90360 endpoints miss
           fail setup/shift/SS: -3.4171 ns, apb_rst_n to u_cfg_sync/u_sync_apb_rst/meta$_DFF_P_/D; 1 of 90372 endpoints miss
   electrical: fail slew/func/TT: 441 pins over; worst clone_1_u_cg_out/u_icg/SE 1.35 ns (at most 0.32)

Sign-off's setup at SS (-268 ps) is worse than the flow's own -57.5 ps, and
the shift-mode miss from ``apb_rst_n`` comes from the shift SDC's input delay
against the 1 ns bound into the core-side synchronizer; neither was looked
into further here.

The FAIL lines are the pending rows of ``240a3f9``, written before routing,
under which nothing failed, so those checks passed on this database and their
rows are gone from ``signoff/pending``. The DRC faults come from what detailed
routing left: V1 enclosed by M2 and corner spacing on M2 and M3 are the
pin-access violations of the router's own report.

What comes next
---------------

* Routing: 60,000 violations after the first iteration, with the pins of
  padded cells, the macro channels and the west logic alike, point at pin
  access on M2 rather than at crowding. Look at the violations of the first
  iteration by cell master and pin, and try the router's via-in-pin layers
  and a lower M3 reserve; give detailed routing a session of its own, at
  about 1.5 hours an iteration.
* Hold after routing: the ECO stage's repair (``ECO_REPAIR = 1``) on a
  database with few routing violations.
* The whole sign-off run, to its end, on the next pass, which builds the RTL
  of ``5286efc``.
