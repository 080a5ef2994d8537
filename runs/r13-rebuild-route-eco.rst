r13: rebuild from synthesis, routing to convergence and the ECO stage
======================================================================

Run r13 rebuilt the block from an empty build folder on one machine, with the
machine to itself, from RTL ``31265ae`` and the flow of ``cd69381`` (the ECO's
routing session of ``573c7cd``). It is the first rebuild with every change
since r12: the names kept in synthesis, the upper macros one row boundary
higher, the final stream registered at the line buffer's input, and the
port registers brought to their clock's mean at the tree stage. Figures
below are read from the stage logs of this build folder.

RTL change
----------

r12's routed database missed setup by 272.4 ps at the slow corner on the
clock-gating check of the deringed-row bank gates (``runs/r12-route-and-eco.rst``):
``u_cdef_filter/out_valid`` crossed the core to the line buffer and decoded
the write enables of ``dr_luma`` and ``dr_chroma`` in the same cycle. In
``31265ae`` the final stream enters the line buffer through a one-beat
register stage that passes a beat every cycle, so the enables start from a
flop inside the line buffer. ``fin_ready`` still depends on flops only. All
12 bench runs pass (``tb/run_bench.sh``, with the design checks), the
workload's rate is 3.3039 Gsample/s (3.3041 before), and ``signoff run
--only bench,coverage,mutants`` passes all three checks, with the same four
survivors as before (9, 10, 22, 26).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min 22 s (Yosys)
     - 139,234 cells (138,004 before ``31265ae``)
   * - floorplan
     - 1 min 21 s
     - 45,230 flops swapped to SDFH, 14 macros in 7 columns, top at
       170.40 um
   * - global placement
     - 9 min 27 s
     - timing-driven and routability-driven at density 0.54
   * - placement
     - 6 min 45 s
     - 16 scan chains, core chains of 2,998 to 3,003 flops, apb chain 258;
       55.0% utilization (cells and macros over the core)
   * - clock tree
     - about 11 min
     - 414 bank gates with 4,210 clones, 6 root gates with 1,016 clones,
       trunk padded in three rounds (209, 148, 139 leaf nets); 7 port
       registers over 40 ps early padded, none late; hold repair inserted
       8,612 HB cells and brought the total from -68.9 ns to 0; after
       legalization setup -10.2 ps, hold -4.1 ps (placement parasitics)
   * - global routing
     - 6 min 0 s
     - no overflow; 1,536,009 um; M2 47.2%, M3 37.2%, M4 23.1%
   * - detailed routing
     - 56 min 39 s at 12 threads, peak 46.1 GB
     - 47,630 violations after the first iteration, then 4,997, 2,419, 56,
       5, 5 and 0; 1,205,566 um of wire, 1,663,459 vias

ECO stage
---------

The stage extracted the filled routed database and timed it at both corners
with the flow's SDC and its derates (``flow/eco.tcl``)::

   ECO timing, before repair
     slow setup WNS -71.6 ps, hold WNS -35.2 ps
     fast setup WNS 274.3 ps, hold WNS -33.8 ps
   tns max -651.96
   [INFO FLW-0977] Routed database: 163 slew and 0 load misses
   [INFO FLW-0979] core_clk round 0: mean 420.8 ps, 0 port registers over 40 ps early, 0 late
   [INFO FLW-0979] apb_clk round 0: mean 184.7 ps, 0 port registers over 40 ps early, 0 late

The worst setup endpoint is again a clock-gating check in the line buffer
(``u_linebuf/_18954__clone_14/ENA``), now 71.6 ps short where r12's was
272.4 ps. No port register lies more than 40 ps from its clock's mean on the
routed wires (r12: ``u_out/rst_q`` 115.0 ps late).

Repair: ``repair_design`` fixed 59 slew misses with 53 buffers and 4 resizes,
``repair_timing`` brought setup to +2.8 ps with 14 resizes (new wires
estimated), and hold repair inserted 2,434 HB cells and ended at 0. 2,500
cells changed; with 2,324 abutting cells their 11,561 nets lost their wires.

The first routing session routed those nets incrementally. It fell from
23,990 violations after the first iteration to 1,682 after the second and
stopped in the third::

   [ERROR DRT-1231] Pin u_side_unpack/queue\[19\]\[56\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_dbk_vert/g_bank\[8\].beats\[2\]\[23\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_cdef_filter/store\[1\]\[1639\]$_DFFE_PP_/D does not have access point
   [ERROR FLW-0991] Detailed routing failed: DRT-1231

None of the three cells had changed, and the retry of ``f425665`` never ran,
because the message that the script catches holds only the code. The routing
session now destroys every signal wire and routes the whole repaired database
again from its guides (``573c7cd``), which the main routing stage and the
ECO's incremental global route left on every one of the 158,512 nets. The
database legalized by the ECO (``5_4_eco_placed.odb``) was kept, and only the
routing session ran again.

The second routing session destroyed the wires of all 146,951 routed nets and
routed the database in 50 min 0 s at 12 threads (peak 45.9 GB): 47,389
violations after the first iteration, then 5,004, 2,342, 29, 2, 2 and 0.
Wire length is 1,204,595 um with 1,676,000 vias. The session then timed the
database with its own extraction::

   ECO timing, after repair
     slow setup WNS -31.2 ps, hold WNS -3.6 ps
     fast setup WNS 235.6 ps, hold WNS -6.5 ps
   tns max -74.73

Final stage and GDS
-------------------

``make final`` then filled, reported and wrote the GDS (``6_final.gds``)
without error. ``runs/r13-route.png`` is the flow's own picture of the final
database (``final_routing``), scaled down.

Timing of the final database
----------------------------

``make flow-timing STAGE=6_final TIMING_SPEF_DIR=...`` with the final stage's
extraction (``6_final.spef``) for both corners, functional SDC, one session a
corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup worst / total / endpoints
     - hold worst / total / endpoints
   * - slow
     - -31.2 ps / -74.7 ps / 5
     - +0.8 ps
   * - fast
     - +230.8 ps
     - -6.5 ps / -134.1 ps / 279

The five setup misses::

   u_cdef_filter/row_height[3]    -> u_cdef_filter/step_in_row   -31.2
   u_linebuf/pos_third[2][0]      -> u_linebuf/dr_luma[622]      -17.6
   u_linebuf/pos_third[2][0]      -> u_linebuf/dr_luma[382]       -9.9
   u_linebuf/pos_third[2][0]      -> u_linebuf/dr_luma[862]       -8.8
   u_linebuf/pos_third[2][0]      -> u_linebuf/dr_luma[142]       -7.2

The worst hold misses end at SRAM data inputs (``cm_wdata[51]`` to
``u_lb_chroma_0``, -6.5 ps; ``cm_wdata[108]`` to ``u_lb_chroma_2``, -5.6 ps)
and on flop-to-flop links in ``u_dbk_vert`` and ``u_dbk_horz`` (-2.2 ps and
less). The ECO's setup repair timed new wires by estimate and ended at
+2.8 ps, so the routed wires cost these paths up to 34 ps; a second ECO pass
on this database has not been run.

Clock tree on the final database
--------------------------------

``make clock-report CLOCK_STAGE=6_final CLOCK_SPEF=.../6_final.spef``:

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - typical
   * - core_clk skew at the registers (ps)
     - 137.4
     - 94.5
     - 109.9
   * - core_clk insertion (ps)
     - 327.0 to 464.4
     - 211.4 to 305.9
     - 253.0 to 362.9
   * - worst register clock slew (ps), pins over 60 ps
     - 58.5, none
     - 41.5, none
     - 46.3, none
   * - port registers, worst from the mean (ps), 252 registers
     - 87.6 (``u_frame_ctrl/queue_data[1][27]``)
     - 56.7
     - 66.7
   * - SRAMs' mean from the registers' mean (ps)
     - 13.0
     - 6.2
     - 8.9
   * - apb_clk skew (ps); port registers from the mean (ps)
     - 58.0; 36.0
     - 35.2; 21.9
     - 43.6; 27.3

r10's routed database had 706.6 ps of skew at the slow corner, 958 clock
pins over 60 ps at the typical corner and the SRAMs 183.7 ps after the
registers. The plan's 100 ps skew budget is met at the fast corner only, and
the port registers are still over sign-off's 50 ps on this measure. The
report compares both the late and the early arrival of each port register
with the mean of the late ones, while the ECO's padding compares only the late
arrival, and found none more than 40 ps from the mean. Which of the two
sign-off's port-skew item follows is read from its clocks check below.

Whole sign-off run
------------------

``signoff run signoff/ppf.toml --record`` started on the final database right
after the GDS was written and ended after 5,586 s (1 h 33 min) with
SIGNOFF FAIL. Its checks, in the order the run printed them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   FAIL  structure    6 of 7 items passed, 75 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  grid         7 of 7 items passed, 422 s
   FAIL  lvs          7 of 8 items passed, 709 s
   PASS  macros       7 of 7 items passed, 816 s
   PASS  equiv        6 of 6 items passed, 852 s
   PASS  crossings    6 of 6 items passed, 1454 s
   FAIL  drc          3 of 4 items passed, 1810 s
   PASS  mutants      2 of 2 items passed, 1888 s
   PASS  placement    4 of 4 items passed, 1937 s
   PASS  gatesim      24 of 24 items passed, 2088 s
   FAIL  rtl          7 of 8 items passed, 2206 s
   PASS  power        4 of 4 items passed, 2469 s
   OPEN  electrical   0 of 13 items passed, 2725 s
   PASS  parasitics   3 of 3 items passed, 2728 s
   OPEN  slack        31 of 36 items passed, 2739 s
   PASS  corners      11 of 11 items passed, 2739 s
   PASS  exceptions   3 of 3 items passed, 4443 s
   PASS  constrained  19 of 19 items passed, 4444 s
   FAIL  clocks       16 of 17 items passed, 4445 s
   PASS  sdc          21 of 21 items passed, 4445 s
   FAIL  ir           2 of 3 items passed, 4603 s
   FAIL  routing      6 of 7 items passed, 5586 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_gsamples_per_s=3.3039 bench_cycles=68093 synth_cells=1.3922e+05 die_area_um2=85652
     core_area_um2=83090 cell_area_um2=29368 wire_length_um=1.2046e+06 power_mw=141.11 period_ns=1
     setup_slack_ns=-0.031217 hold_slack_ns=-0.0202 timed_endpoints=1.954e+05 exceptions=17
     excepted_endpoints=284 max_delays_ns=6
   SIGNOFF FAIL ppf (not signed off): 19 passed; failed: rtl, structure, routing, ir, drc, lvs, clocks;
     open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing, lvs, drc, rtl, clocks and ir fail only on their pending rows,
written before this run, under which nothing failed; the rows are removed.
So on r13 these checks pass for the first time:

- routing: the technology LEF's rules hold and every net is routed with no
  open or short (r10: 41 of 45 items failing).

- lvs: the GDS's metal and vias traced to the cells' pins with no short or
  open (r10: 2,743 shorts).
- drc: the deck on 173 of the die's 864 windows finds nothing in the judged
  rules (r10: 43,008 V1 enclosures and more).
- rtl: every register pairs and the check decides (r10: 14,451 registers
  without a partner); 285 of 138,115 compare points rest on 20,000 random
  cycles rather than a proof.
- clocks: clock slew and port-register skew within sign-off's limits.
- ir: 1.63% of static drop on VDD and 1.53% on VSS at full load (141 mW),
  against 2.4%.

structure fails one item: the ``[[allow]]`` entry for constant outputs
``apb_prdata[29]`` and ``[31]`` matched no finding on this netlist, and it is
removed from ``signoff/ppf.toml``. ``signoff run --only structure`` with its own
``--out`` then passed 7 of 7 items.

``runs/signoff.csv`` now holds this run's 15 figures. With the stale rows
and the allowance removed, slack and electrical are the only open checks; no
whole run has confirmed that verdict yet.

slack and electrical stay open with the figures in ``signoff/pending``:
sign-off's slack equals ``make flow-timing`` (setup -31.2 ps at SS on 5
endpoints, hold -6.5 ps at FF on 279) and adds the shift mode's
``core_rst_n`` to ``u_core_rst_sync/meta``, -20.2 ps at every corner, a hold
path that the flow SDC excluded. Electrical finds 58 slew misses at SS
(worst 0.50 ns at the SE pins of two cloned bank gates) and 2 loads 5% over.

Changes for the next rebuild
----------------------------

Each follows from a figure above and has not been run yet:

- ``fe1ef15``: the ECO repairs setup with 35 ps and hold with 7 ps of margin,
  since the full reroute after it moved the worst setup path by 34 ps and
  hold by 6.5 ps.
- ``f5a8f7e``: the ECO repairs slew and load with 20% margins, as the tree
  stage does, since 5% left 58 slew and 2 load misses after the reroute.
- ``986e0d4``: the flow SDC times hold on the reset inputs against their zero
  input delay, as the shift mode does.

Project checks on the final database
------------------------------------

``make check-floorplan-final`` passes every item (55.02% utilization, 16
chains of 2,997 to 3,003 flops and 258, keep-out clear), ``make vt-mix``
gives 337 SLVT cells of 157,018 (0.21%), ``make sources`` finds the 176 VDD
and 170 VSS feed points on their own rails' straps, ``make scan-shift``
shifts 16 of 16 chains with every bit checked, and ``make four-state`` keeps
23 of 23 control outputs known. ``make views`` built the hand-off views and
its check passed (277 ports, 371 port slacks within 10 ps at each corner),
and ``make views-selftest`` failed 2 items on the broken views, as it should.

Not run
-------

- ``make power`` on this database: its bench build (Verilator on the final
  netlist, 2 jobs) had not finished after 23 minutes and was stopped to leave
  the machine to the CI check. The power and ratio figures of the documents
  stay r10's; sign-off's power check passes on r13 with 141.1 mW at full
  load.
- ``make clock-report`` at the tree stage: a run of it started the tree
  stage again in the same build folder, since ``flow.mk``'s tree inputs had
  changed under the running build, and was stopped; the tree figures above
  come from the stage's log and the final database.
- The changes of ``fe1ef15``, ``f5a8f7e`` and ``986e0d4``.
