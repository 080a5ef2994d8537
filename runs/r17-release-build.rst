r17: release build from a clean checkout
========================================

Run r17 is ``make signoff`` on a fresh clone of ``7bb2942`` (the RTL of
``ae3ea0d``, r16's flow with the scan stitch ordered by instance name) with
an empty build folder, started at 23:16 UTC on 2026-12-25 at the default
thread counts (8, and 12 for routing). ``.ci/run`` on another clean clone of
``7bb2942`` ran beside it through synthesis and global placement, and a
``make cts`` in that clone's folder beside its placement; nothing ran beside
the routing stages. Figures are read from the stage logs of this build
folder.

Repeatability across build folders
----------------------------------

The CI clone and r17 wrote byte-identical ``1_synth.odb`` and
``3_3_place_gp.odb``. A stitch of r17's ``3_3_place_gp.odb`` in a third
folder (``.ci/stitch_gp.tcl``) equalled the CI run's stitched copy byte for
byte, and instance and net dumps of the two agreed. ``make cts
FLOW_CORES=8`` run on in the CI clone's folder wrote ``3_4_place_resized``,
``3_5_place_dp``, ``4_1_tree``, ``4_cts`` and ``4_cts.sdc`` byte-identical
to r17's (MD5). Global routing and the later stages were not compared
between folders.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 5 min 33 s
     - 138,311 cells (as r16)
   * - floorplan
     - under 2 min
     - as r16
   * - global placement
     - 10 min 2 s (with the I/O placement)
     -
   * - placement
     - 6 min 41 s
     - setup -6.2 ps at the slow corner (placement parasitics); 16 chains,
       core chains of 2,998 to 3,003 flops, apb chain 258
   * - clock tree
     - 17 min 6 s
     - 414 bank gates with 4,059 clones (r16: 4,072), 6 root gates with 766
       clones (r16: 776), 860 core_clk trunk sinks; trunk padded in three
       rounds (149, 213, 130 of 391 leaf nets), 2 port registers padded;
       hold repair 11,448 and 133 buffers
   * - global routing
     - 5 min 29 s
     - no overflow; 1,513,093 um; M2 46.9%, M3 36.6%, M4 22.2%
   * - detailed routing
     - 1 h 1 min at 12 threads, peak 47.3 GB
     - 47,974 violations after the first iteration, then 5,141, 2,469, 62,
       6, 6 and 0; 1,181,670 um, 1,660,327 vias

ECO stage
---------

``flow/eco.tcl`` on the filled routed database with its own extraction::

   ECO timing, before repair
     slow setup WNS -130.3 ps, hold WNS -13.6 ps
     fast setup WNS 238.2 ps, hold WNS -31.9 ps
   [INFO FLW-0977] Routed database: 357 slew and 0 load misses
   [INFO FLW-0967] Slew mend: 175 pins over 256 ps, 0 over the load limit, 32 nets split with 83 buffers, 0 nets left alone
       final |       0 |     268 |        1 |      4 |    17 |    +0.0% |   75.162 |   -46599.8 |        0.0 |      0 | u_linebuf/write_csel\[2\]$_DFF_P_/D
   [INFO RSZ-0046] Found 12304 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11039 hold buffers.
   [INFO FLW-0974] Mended hold with 0 HB4 cells
   [INFO FLW-0972] 11465 cells changed, 11406 neighbours, 44004 nets to route again

The routed database started nearer closure in setup than r16's (-130.3
against -199.5 ps). The setup repair reached its 75 ps margin by estimate
with 268 resized cells, one buffer and four clones, and the hold repair
ended at +0.95 ps.

ECO routing
-----------

``flow/eco_route.tcl`` destroyed every signal wire and routed from the
guides: 1 h 10 min at 12 threads with the extraction after it (01:16 to
02:27 UTC by the logs' times); 48,115 violations after the first iteration,
then 5,135, 2,719, 35, 1, 1 and 0; 1,184,770 um, 1,713,365 vias. The
session's own extraction then timed (flow SDC)::

   ECO timing, after repair
     slow setup WNS 10.6 ps, hold WNS 5.3 ps
     fast setup WNS 247.5 ps, hold WNS -1.7 ps
   tns max 0.00

Setup at the slow corner is met after the reroute (r16: -88.4 ps, 79
endpoints below zero); the fast corner's hold is 1.7 ps short.

Last ECO stage
--------------

``flow/eco_vt.tcl`` found nothing to swap or size, and mended hold::

   ECO timing, rerouted, before threshold swaps
     slow setup WNS 10.6 ps, hold WNS 5.3 ps
     fast setup WNS 253.6 ps, hold WNS -1.7 ps
   [INFO FLW-0965] Swapped the threshold of 0 cells
   [INFO FLW-0963] Resized 0 cells, which are placed and routed again below
   [INFO FLW-0905] Mended hold with 4 HB4 cells (flop and macro inputs below 1.0 ps)
   [INFO FLW-0972] 4 cells new or moved, 4 neighbours, 17 nets to route again

Its local route of those 17 nets stopped three times at the start of its
first iteration with DRT-1231 (a scan-enable pin without an access point,
each time on another flop far from the new cells:
``u_dbk_vert/g_bank[4].beats[4][24]``, ``u_linebuf/dr_luma[605]``,
``u_cdef_filter/g_lane[1].u_lane/diff_ok[8]``); the stage took the wires of
the 5 nets of each named cell and started again (FLW-996). The fourth
attempt ran: 224 violations after its first iteration, with the machine's
memory full (46 GB) and 7 GB of swap in use.

The route ran 47 iterations of up to 64 and stood at 67 violations from its
sixth on (224, 85, 81, 69, 69, then 67 in each): 25 shorts, 20 metal
spacing, 18 end-of-line keep-outs, 2 end-of-line spacing and 2 cut spacing
(``reports/5_6_eco_drc.rpt``). The stage wrote its database at 03:42 UTC,
1 h 15 min after the ECO routing's.

Route mend
----------

``flow/eco_drc.tcl`` read those 67 violations, fewer than its limit for a
local mend (100), and started its first local attempt::

   [INFO FLW-0948] The last ECO stage's route left 67 violations
   [INFO FLW-0959] Attempt 1: the wires of 790 nets within 1.0 um of 67 violations are destroyed and routed again

The attempt's iterations left 2,104, 101, 39, 2, 2 and 0 violations::

   [INFO FLW-0991] Attempt 1 left 0 violations

and the stage wrote ``5_route.odb`` at 04:28 UTC, 46 minutes after it started
(1,184,746 um, 1,713,117 vias). Unlike r16's 311, the 67 violations here
cleared with one local attempt, so no full reroute was needed.

Final stage
-----------

The final stage filled and merged the layout and wrote ``6_final.odb``,
``6_final.v``, ``6_final.spef`` and ``6_final.gds`` between 04:29 and 04:43
UTC (its report 13 min 36 s). Its report counts 14 macros, 45,233 flops,
5,245 clock gates and 29,630 timing repair buffers, with 0 errors.
``runs/r17-route.png`` is the report's drawing of the final database
(``final_all``), scaled to 800 pixels with ImageMagick's ``convert``.

Where the build stands
----------------------

``make signoff`` then started the whole sign-off run at 04:43 UTC; the
build was stopped in it at about 04:50 UTC by the end of the working
session, about 5 h 34 min after it started. In this clone, sign-off's lock check
reported itself not applicable (nothing was compared), where r16's run in
the working checkout passed it. The sign-off run, the project's own checks,
``make flow-timing`` and ``make views`` have not run on r17's final
database, so r17 has no signed-off figures, no SIGNOFF result and no views,
and release 1.0 is not tagged. The final database and every earlier one are
kept in this build folder, so a ``make signoff`` in the same clone starts
again with the sign-off run. From an empty build folder the command takes
longer than one working session: r17 reached its final GDS in 5 h 27 min,
and r16's whole sign-off run took 77 minutes more.
