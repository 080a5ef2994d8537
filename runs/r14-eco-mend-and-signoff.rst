r14: rebuild from the synthesized netlist, ECO slew mend, whole sign-off run
==========================================================================

Run r14 rebuilt the block in r13's build folder on one machine, with the
machine to itself during detailed routing, from RTL ``31265ae`` and the flow
of ``5221965``. The flow SDC had changed (``986e0d4``, hold timed on the reset
inputs), so every stage from the synthesized database on ran again; the
Yosys netlist was kept, since its inputs had not changed (content stamps).
Changes first run here: ``fe1ef15`` (ECO margins of 35 ps setup and 7 ps
hold), ``f5a8f7e`` (ECO slew and load repair at 20% margins), ``986e0d4``, and
``7397735`` with ``5221965`` (the HB delay cells stay barred during the ECO's
slew repair, and a slew mend splits the loads of nets that repair leaves over
256 ps). Figures are read from the stage logs of this build folder.

Causes found on r13 before the run
----------------------------------

Read on r13's saved databases (``5_3_fillcell`` with its SPEF, and
``6_final``), at the slow corner with the flow SDC:

- ``u_linebuf/_18937__clone_4/SE`` had 493 ps of slew before the ECO and
  496 ps after it: the net ``net18710`` runs from a BUFx24 at (128.2, 127.4)
  um to 35 SE pins of cloned bank gates spread 56 um along a column at x 168
  to 174 um, with 37.1 fF and 10.2 kOhm of routed wire. The driver's own
  output slew is 19.5 ps, so the slew is the wire's, and the ECO's
  ``repair_design`` left it.
- All ten long-wire buffers that r13's ECO inserted (``wire27821`` to
  ``wire27840``) were ``HB1xp67`` delay cells, since the stage freed the HB
  cells before ``repair_design``; ``wire27838`` drove 120 um to ``place16194``.
  They account for both load misses (24.3 fF against 23.04) and eight slew
  misses.

A trial of the mend alone on r13's ``5_3_fillcell`` (4 threads, no repair
first) found 1,022 pins over 256 ps on 149 nets and split them with 444
buffers in 10 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesized database and floorplan
     - under 2 min
     - 45,230 flops to SDFH, 14 macros in 7 columns, top at 170.40 um
   * - global placement
     - 9 min 28 s
     - as r13
   * - placement
     - 7 min 31 s
     - 16 chains, core chains of 2,998 to 3,003 flops, apb chain 258
   * - clock tree
     - 13 min 48 s
     - 414 bank gates with 4,200 clones, 6 root gates with 1,014 clones,
       trunk padded in three rounds (198, 166, 138 leaf nets), 5 port
       registers padded; hold repair 8,568 HB cells (-67.8 ns to 0); after
       legalization setup -10.1 ps, hold -10.6 ps (placement parasitics)
   * - global routing
     - 6 min 4 s
     - no overflow; 1,537,996 um; M2 47.2%, M3 37.3%, M4 23.1%
   * - detailed routing
     - 61 min 55 s at 12 threads, peak 47.0 GB
     - 47,273 violations after the first iteration, then 5,037, 2,606, 73,
       4, 4 and 0; 1,208,161 um
   * - ECO (``flow/eco.tcl``)
     - about 9 min
     - see below
   * - ECO routing (every signal wire destroyed, routed from the guides)
     - 53 min 25 s at 12 threads, peak 46.4 GB
     - 120,734 nets; 47,889 violations after the first iteration, then
       5,008, 2,505, 44, 3, 5 and 0; 1,210,959 um, 1,726,482 vias
   * - final stage and GDS
     - about 10 min
     - no error

Peak memory in detailed routing, 47.0 GB of 48 with 16 GB of swap, leaves
no room beside it; nothing else ran during either routing session.

ECO stage
---------

::

   ECO timing, before repair
     slow setup WNS -48.5 ps, hold WNS -26.2 ps
     fast setup WNS 183.5 ps, hold WNS -17.6 ps
   [INFO FLW-0977] Routed database: 203 slew and 0 load misses
   [INFO RSZ-0034] Found 173 slew violations.
   [INFO RSZ-0039] Resized 18 instances.
   [INFO RSZ-0038] Inserted 164 buffers in 165 nets.
   [INFO FLW-0967] Slew mend: 320 pins over 256 ps, 0 over the load limit, 48 nets split with 91 buffers, 0 nets left alone
   [INFO RSZ-0051] Resized 49 instances: 17 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0046] Found 14106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12711 hold buffers.
   [INFO FLW-0974] Mended hold with 3 HB4 cells
   [INFO FLW-0972] 13024 cells changed, 12849 neighbours, 48207 nets to route again

Setup repair ended at +35.4 ps (estimated wires). The 7 ps hold margin took
12,711 HB cells where r13's repair at 0 took 2,434; hold repair reported
RSZ-0064 with -12.0 ps left inside the margin. After the full reroute the
routing session timed::

   ECO timing, after repair
     slow setup WNS -37.7 ps, hold WNS -1.0 ps
     fast setup WNS 178.8 ps, hold WNS -7.8 ps

So the reroute moved the worst setup path by 73 ps, more than the 35 ps
margin, and hold by more than 7 ps on two scan links.

Timing of the final database
----------------------------

``make flow-timing STAGE=6_final TIMING_SPEF_DIR=...`` with the final
stage's extraction for both corners, one session a corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst / total / endpoints
     - hold worst / total / endpoints
     - slew, load misses
   * - functional, slow
     - -37.7 ps / -462.5 ps / 32
     - +2.7 ps
     - 0, 0
   * - functional, fast
     - +239.4 ps
     - -7.8 ps / -8.4 ps / 2
     - 0, 0
   * - shift, slow
     - +568.1 ps
     - +25.6 ps
     - 0, 0
   * - shift, fast
     - +752.6 ps
     - +7.6 ps
     - 0, 0

Sign-off's slack check gives the same functional figures to 0.1 ps. The
setup misses end on the ENA pins of cloned bank gates in ``u_cdef_filter``
and ``u_linebuf`` (worst ``u_cdef_filter/s1_valid`` to
``u_cdef_filter/_30516__clone_137/ENA``); the hold misses are the scan link
``u_linebuf/cm_wdata[109]`` to ``u_linebuf/dr_chroma[119]/SI``.

Clock tree on the final database
--------------------------------

``make clock-report CLOCK_STAGE=6_final`` with the final SPEF:

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - typical
   * - core_clk skew at the registers (ps)
     - 136.5
     - 102.8
     - 114.6
   * - core_clk insertion, latest (ps)
     - 459.5
     - 310.4
     - 364.3
   * - worst register clock slew (ps)
     - 59.0
     - 36.9
     - 43.7
   * - port registers, worst from the mean (ps)
     - 85.5
     - 53.0
     - 63.0
   * - SRAMs' mean from the registers' mean (ps)
     - 11.5
     - 4.3
     - 7.1
   * - apb_clk skew; port registers from the mean (ps)
     - 58.6; 36.1
     - 35.3; 22.0
     - 43.6; 27.2

Sign-off's clocks check passes (16 of 16 items). The plan's 100 ps skew
budget is not met at the slow and typical corners.

Whole sign-off run
------------------

``signoff run signoff/ppf.toml --record`` on the final database, 4,451 s
(1 h 14 min), with only the slack row pending (the electrical row was taken
out, since ``make flow-timing`` counted no slew or load miss)::

   PASS  lock, size, bench, structure, design, coverage, grid, lvs, crossings,
         equiv, drc, power, macros, placement, mutants, gatesim, parasitics,
         corners, rtl, exceptions, constrained, clocks, sdc, ir, routing, goals
   FAIL  electrical   12 of 13 items passed, 2241 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   OPEN  slack        31 of 36 items passed, 2251 s
   SIGNOFF FAIL ppf (not signed off): 26 passed; failed: electrical; open: slack

Every slew and load item passes in both modes at every corner (worst slew
0.298 ns at ``eco_hold_140758/A`` at SS, limit 0.32; worst load 15.5 fF of
23.04). port_buffers failed on r13 too, hidden under the electrical pending
row of that run. The ir check reads 1.62% on VDD and 1.56% on VSS at full
load (141.4 mW), against 2.4%. ``runs/signoff.csv`` holds this run's figures.

Project checks on the final database
------------------------------------

``make check-floorplan-final``, ``make sources`` (176 VDD and 170 VSS feed
points on their own straps), ``make scan-shift`` (16 of 16 chains) and
``make four-state`` (23 of 23 control outputs known) pass. ``make vt-mix``
gives 493 SLVT cells of 167,452 (0.29%). ``make views`` and
``make views-check`` pass (371 port slacks within 10 ps at each corner).

Power and drop
--------------

``make power POWER_JOBS=6`` on the final database, typical corner, final
SPEF (2,944 s with the bench build):

.. list-table:: Power in mW (SRAM figures are estimates)
   :header-rows: 1

   * - window
     - cycles
     - internal
     - switching
     - leakage
     - standard cells
     - SRAM
     - ratio (limit)
     - drop VDD / VSS
   * - idle
     - 16,000
     - 6.150
     - 3.785
     - 0.313
     - 10.248
     - 4.495
     - 16.76% (15%), fails
     - 0.39% / 0.40%
   * - partial load
     - 17,577
     - 13.963
     - 10.000
     - 0.295
     - 24.258
     - 39.466
     - 39.67% (45%)
     - 0.84% / 0.84%
   * - full load
     - 50,000
     - 37.804
     - 23.077
     - 0.263
     - 61.144
     - 39.460
     - (reference)
     - 1.06% / 1.42%

The drop columns are the flow's analyzer with each window's power; sign-off's
ir figure above signs the limit off. The idle ratio fails: r10's database
read 4.98%. By instance, the idle window's standard-cell power sits in the
ungated trunk: 502 trunk pads (BUFx8 copies of their leaf drivers) 3.43 mW,
487 trunk leaf buffers 2.61 mW, 96 upper trunk buffers 1.50 mW, 144 stage
buffers over ungated groups 1.01 mW. The clock structure of r11 clones the
root gates (1,014 clones) and hangs them on the trunk, which therefore
reaches 1,153 sinks in every cycle, idle or not.

Changes after the run
---------------------

Each follows from a figure above; none has run in a rebuild yet.

- ``fdd5bda``: a last ECO stage (``flow/eco_vt.tcl``) times the rerouted
  database with its own extraction, swaps thresholds (LVT to SLVT, same
  footprint) on the failing setup paths, and mends hold with HB4 cells routed
  locally. Trial on this run's rerouted database at 4 threads: 6 swaps took
  setup from -37.7 to +6.5 ps with no wire moved; the first attempt crashed
  in ``swapMaster`` (``GlobalRouter::addDirtyNet``) until the swaps ran inside
  an incremental global-route session.
- ``9a91a1e``: a BUFx4f at each scan_out port behind its gate (electrical's
  port_buffers). ``make stitch-gp`` and ``make check-floorplan-stitched``
  pass with it on this run's globally placed database.
- ``9db14cd``: trunk pads are BUFx2 (BUFx4 over more than three sinks), not
  copies of the leaf's BUFx8, for the idle ratio. Tree-stage trial from this
  run's placed database (``report_power`` at the typical corner, placement
  parasitics, clock activity only): the pads fell from 3.41 mW (502 BUFx8)
  to 2.24 mW (620), and the clock group from 44.83 to 43.52 mW, which would
  leave idle at about 14.9%, too close to 15%.
- The next commit takes ``PPF_BRANCH_FANOUT`` from 5 to 8. Trial with both
  changes: 819 root-gate clones (1,014), 413 trunk leaf nets (495), pads
  1.95 mW and trunk buffers 3.24 mW (r14's tree: 3.41 and 4.16), clock group
  42.11 mW. Setup after the tree's repair read -27.7 ps and hold -7.4 ps with
  placement parasitics (r14's tree: -10.1 and -10.6 ps); the skew of the
  trial tree was not measured.
- ``eco_vt.tcl`` trial on this run's rerouted database: the swaps as above,
  then one HB4 cell for the scan link's hold; the local route stopped with
  DRT-1231 on ``u_side_unpack/queue[12][39]/D``, a cell that it had not
  touched, and the stage now reroutes the nets of the cells that the error
  names and tries again. A trial of that retry (8 threads) stopped again on
  another untouched cell (``u_cdef_dir/e1[3][9]/SE``) and was stopped in its
  third attempt, so the local hold route does not yet work; until it does,
  a hold miss left after the swaps stops the flow there.

Not run
-------

- A rebuild with the three changes above, and a whole sign-off run on it.
- ``make power`` with sign-off's report beside it: the power run finished
  before the sign-off run wrote ``report.json``, so its table shows no
  sign-off drop; sign-off's ir figure is quoted above from the run itself.
