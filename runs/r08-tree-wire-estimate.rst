r08: the tree estimated with signal wire values (trial)
=======================================================

A trial of one change, made in the work tree and not kept (see the end):
``flow/cts_setup.tcl`` estimates clock wires with the platform's signal
values (32.3 ohm/um, 0.173 fF/um) in place of M5's, since r07 found the leaf
nets routed on M2 and M3. The rest is the flow at ``4e27be0``, with the
enable flops at the end of chain 0. It ran from r05's globally placed database
with ``make -o build/flow/results/asap7/ppf/base/3_3_place_gp.odb grt
SKIP_INCREMENTAL_REPAIR=1``: placement repair and legalization, the tree, its
repair, and global routing without repair, so that global routing shows what
the tree's repair left. Stages ran at 8 threads.

Placement
---------

::

   [INFO FLW-0944] Scan: 44118 flops in 16 chains, core chains of 2926 to 2924, spread 2, apb chain 256

Setup after detailed placement: +0.675 ps at the slow corner (47 endpoints
repaired).

Clock tree and repair
---------------------

The estimate changes the tree: ``report_clock_skew`` gives 530 ps of setup
skew on core_clk (r07: 502) and 424 ps on apb_clk. Repair after the tree, in
its own session (both corners, the new estimate)::

   repair_timing -setup: 166 endpoints, -319.1 ps -> -13.6 ps (1 endpoint, u_frame_ctrl/en_filter), 1,128 s
   [INFO RSZ-0046] Found 17520 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -186.120 | -379103.906 | u_linebuf/u_lb_luma_6/u_macro/wd_in[7]
       final |     165 |    3264 |            0 |    +3.4% |  -88.822 | -25543.723 | u_cdef_filter/in_mem[0][31]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 3264 hold buffers.

After legalization: setup -13.2 ps, hold -88.9 ps (r07: -1.7 and -166.1 ps).

Global routing without repair
-----------------------------

No overflow, 1,449,370 um (r07: 1,426,520), extra iterations to 16. Timing
with global-route parasitics, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - setup endpoints below 0
     - hold WNS
     - hold endpoints below 0
   * - slow
     - -987.2 ps
     - -225.9 ns
     - 1,591
     - -264.7 ps
     - 2,986
   * - fast
     - -637.2 ps
     - -32.2 ns
     - 113
     - -268.1 ps
     - 7,159

The worst setup path is the directional filter's position update again
(``u_cdef_filter/position[1]``, 2,720.6 ps of arrival at the slow corner); the
worst hold endpoints are scan links in the line buffer. Against r07, whose tree
was estimated at M5 and repaired again for setup at global routing, the hold
misses at the fast corner are as many (7,159 against 7,315) and 44 ps smaller
at worst, with 3,264 hold cells in place of 5,566. Against r06's global route
without repair (-386.2 ps, 615 endpoints), setup is far worse. The change does
not close the gap between the tree's estimate and global routing, so it was
not kept; the tree goes on with the M5 estimate until a change is found that
does. The build folder holds this trial's databases; since stamps follow
content, the next ``make cts`` builds the tree again.
