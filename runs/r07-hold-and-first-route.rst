r07: hold repair in the flow, and the first detailed route
==========================================================

The frozen RTL (``bd18e66``) and the outline of r05. Two lines of work ran
side by side, since detailed routing needs some 31 GB and the machine has 47:

* the flow at ``1712dea`` (hold repair after the tree and after global
  routing), restarted at the clock-tree stage from r06's placed database with
  ``make -o build/flow/results/asap7/ppf/base/3_place.odb cts`` and then
  ``grt`` (the ``-o`` keeps make from placing again: ``flow/config.mk``
  changed, which the floorplan stamp counts, though no setting of the earlier
  stages did);
* detailed routing, fill, the final stage and the GDS of r06's global-routed
  database (flow at ``2044b14``: setup repaired after the tree, hold not
  repaired, no repair after global routing), in a work folder of its own.

Flow stages ran at 8 threads.

Clock tree and repair (flow at ``1712dea``)
-------------------------------------------

The tree is r06's (same inputs; skew 502 ps at the slow corner by
``report_clock_skew``). Setup repair then hold repair, both without margin,
with the HB delay cells freed for hold::

   repair_timing -setup: 399 endpoints, -327.2 ps -> +0.158 ps, 701 s
   [INFO RSZ-0046] Found 15336 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -198.379 | -339521.406 | u_linebuf/u_lb_luma_6/u_macro/wd_in[40]
       final |     214 |    5566 |            0 |    +3.0% | -163.561 | -20831.006 | u_frame_ctrl/state[0]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5566 hold buffers.
   Took 260 seconds: repair_timing ... -hold

After legalization, in the same session (both corners, clock wires with M5's
resistance): setup -1.7 ps, hold -166.1 ps. A session of its own at the fast
corner, with the platform's clock-wire estimate (51 ohm/um), read hold
-118.4 ps and -77.2 ns, with at least 5,000 endpoints below 0 (1,413 D, 3,546
SI and about 100 SRAM pins).

Global routing with repair, first attempt (stopped)
---------------------------------------------------

Pin access took 1,481 to 1,571 s, global routing 635 to 689 s, with no
overflow (1,426,520 um, 19.18% of the reduced resources). Repair with
global-route parasitics:

* ``repair_design``: 697 s;
* setup: 271 endpoints, -319.4 ps -> -119.1 ps (63 endpoints left, 2,811
  cells resized, 2,438 of them to SLVT, 140 buffers), about 40 minutes; the
  worst path ends at ``u_cdef_filter/window_row[0][491]``;
* hold: 7,315 endpoints, -311.8 ps and -457.7 ns at the start, -356 ns after
  170 iterations, when the run was stopped.

The hold total at global routing is six times that of the tree's own session.
The cause is in the clock wires: the guides of r06's global route (same tree)
put 80,236 um of clock wire on M2 and 60,899 um on M3, against 47,199 um on M4
and 34,916 um on M5. M2 and M3 have 46 and 36 ohm/um, M5 19, which
``flow/cts_setup.tcl`` assumes. The leaf nets carry most of this wire.

A second attempt restricted clocks to M4 to M7 with
``set_routing_layers -clock``. Its global route gave exactly the same
wirelength, 1,426,520 um, so the setting changed nothing here (the router
appears to apply it to trunk nets only); the run was stopped before repair,
and the change was not kept.

Next for the tree: estimate clock wires with the resistance of the layers
that global routing gives them (about 32 ohm/um by the guides' mix), so that
repair after the tree sees the skew that routing will have; and keep
early-clocked root-gate enable flops away from balanced-tree neighbours in
the chains.

Sign-off trial on the clock-tree database
-----------------------------------------

``signoff run`` with a copy of the configuration that names ``4_cts.odb`` as
the final database, ``--only`` some function and logic checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - equiv
     - PASS (compared with scan_en = 0, test_mode = 0; scan outputs not compared)
     - 148 s
   * - gatesim
     - PASS, 22 of 22
     - 1,086 s
   * - structure
     - FAIL: 2 constant outputs (``apb_prdata[29]``, ``[31]``) and 14 unread
       inputs not listed; PASS once listed, all from the register map and the
       record layout
     - 75 to 83 s
   * - crossings
     - FAIL: 67 crossings of the configuration and event handshakes, the
       status bits and the APB reset into the core had no entry, and the
       shift-mode entry for the reset pins matched nothing (the shift mode is
       not searched); PASS with the entries now in ``signoff/ppf.toml``
     - 180 to 196 s
   * - rtl
     - not ended after 95 minutes, at 19 GB; stopped to make room for detailed
       routing
     -

Detailed routing of r06's global-routed database
------------------------------------------------

The first attempt, at 8 threads, reached 32 GB within 14 minutes of its first
iteration and stayed there; it was killed by the kernel for memory at 40% of
that iteration (33.3 GB) when a clean-checkout CI run of ``b74c1af`` was started
beside it (its mutant step builds several simulators at once)::

       Completing 40% with 10818 violations.
       elapsed time = 00:34:37, memory = 32029.70 (MB).
   Command terminated by signal 9

The CI run itself passed (9 passed, 0 failed, 62 minutes). Detailed routing
was started again with nothing else of size beside it.

In the second attempt memory rose past the first's plateau in the second half
of the first iteration (34.9 GB at 60%, 40.2 GB at 70%), so a 16 GB swap file
was added to the machine (outside the checkout) to keep the kernel from
stopping it again.

Scan order for the enable flops
-------------------------------

The hold miss that repair left at ``u_frame_ctrl/state[0]/SI`` (-164 ps) is a
scan link from a root gate's enable flop, which the tree stage clocks with its
gate some 400 ps before the balanced registers. ``flow/scan_stitch.tcl`` now
takes the three enable flops out of the walk and ends chain 0 with them. Run in
a session of its own on r06's globally placed database (not yet through the
flow): chains of 2,924 to 2,926 flops, ``scripts/check_floorplan.py`` passes,
and ``make scan-shift`` on a netlist written from it passes 16 of 16 chains.

The second attempt finished pin access in 25 minutes and its first iteration
in 1 hour 44 minutes, at a peak of 43.4 GB, with 59,778 violations, 61% of them
on M2::

   [INFO DRT-0199]   Number of violations = 59778.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    517      0    458      0     40      0     27      0
   EOL                  0   2154      0    446      0    210      0     37      0      3      0      1
   Metal Spacing      190   1232      0   2859      0    700      0    413      0     43      0     12
   Recheck            113  14718      0   9265      0   1752      0    437      0    128      0     27
   Short                0   5342    220   1379     32    443     86    291      6     53      1     32
   eolKeepOut           0  13305      0   1635      0    982      0    177      0      9      0      3
   Total wire length = 1087739 um.
   Total number of vias = 1648362.

It was stopped at the start of the second iteration: with that many
violations it could not have converged in time for the final stage, the GDS
and a sign-off run in this session. No routed database exists yet.

Global routing had shown no M2 overflow (30% of M2 used, a quarter of it
reserved), so the violations come from access to the cell pins on M1 and M2,
not from the global route. What comes next for detailed routing: more room at
the pins (cell padding in detailed placement, and a larger share of M2 held
back from global routing), judged by a detailed route of a part of the
block before the whole.

What comes next
---------------

* Detailed routing is the stage that decides the schedule: 25 minutes of pin
  access, then at least 1 hour 44 minutes for the first iteration at 8
  threads and 31 to 43 GB. It needs the machine to itself (a swap file as a
  guard) and an early start in a session.
* Room at the pins, judged by the first 20 to 30% of the first iteration
  (which show 8,000 to 11,000 violations on this placement) before a whole
  route is started.
* The tree's wire estimate: with the leaf nets routed on M2 and M3, the tree
  is estimated with the signal wire values, so that the hold repair after the
  tree sees the skew that routing gives.
* The RTL changes that the reports call for (the directional filter's
  position update, and ``fetch_req`` while the APB reset crosses to the core),
  then synthesis and placement again with the scan order above.
* The whole sign-off run: its ``rtl`` check alone ran past 95 minutes at 19 GB
  on the tree netlist, so it is started as soon as the GDS exists.
