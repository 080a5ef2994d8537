r06: first full pass, scan to GDS, on the frozen RTL
====================================================

The frozen RTL (``bd18e66``) and the outline of r05, taken from the placed
database of r05 through scan stitching, the clock tree, routing and the GDS,
then through the whole sign-off once. Flow stages ran at 8 threads, detailed
routing at 10.

Scan
----

``flow/scan_stitch.tcl`` ran before repair in the placement stage, on the
globally placed flops::

   [INFO FLW-0944] Scan: 44118 flops in 16 chains, core chains of 2924 to 2925, spread 1, apb chain 256

Setup after detailed placement was unchanged from r05 (-11.1 ps at the slow
corner), so the scan links cost nothing measurable there.

Clock tree
----------

The first tree showed three faults, each fixed before the next build:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - ``report_clock_skew``: 624 ps of setup skew from ``u_frame_ctrl/en_filter`` to ``u_cg_filter/u_icg``
     - the root gates sit near the root (212 ps) while the balanced tree clocks their enable flops at 806 ps
     - the enable flops are clocked from their gate's own clock net (``flow/post_cts.tcl``)
   * - -433 ps from ``core_rst_n`` to ``u_frame_ctrl/en_out``
     - the flow bounds the reset pin by 1 ns, but with ``test_mode`` free the pin also reaches every synchronous reset through the test bypass, and the bound counts the reference pin's 684 ps of latency
     - the flow's bound on both reset pins is one shift period, 10 ns; the functional mode keeps 1 ns
   * - sourcing the SDC took 25 minutes
     - each ``at_mean_arrival`` call timed the block and walked all 44,118 clock pins again, 17 times
     - each SDC searches once a clock and reuses the reference

The tree that went on (``make clock-report CLOCK_STAGE=4_cts``, placement
parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk registers, insertion
     - skew
     - macros, insertion
     - macros against registers (mean)
     - apb_clk registers, insertion
     - skew
   * - slow
     - 391 to 886 ps
     - 495 ps
     - 651 to 920 ps
     - +70 ps
     - 212 to 320 ps
     - 108 ps
   * - fast
     - 293 to 603 ps
     - 310 ps
     - 426 to 634 ps
     - +53 ps
     - 155 to 246 ps
     - 91 ps

The lowest core_clk arrivals are the three root-gate enable flops, clocked
with their gates by design. The rest of the registers, grouped by the gates
above them, lie at medians of 740 to 830 ps at the slow corner, each group
within about 50 ps from its tenth to its ninetieth percentile. The insertion
delay is the weakness: the root gates are leaves of an H-tree that also
reaches 86 bank gates hung directly on ``core_clk``, so they are reached only
after 300 ps, and the tree builder then added 400 delay buffers to balance the
registers on ``core_clk`` against the gated units. With 5% OCV on each side,
the unshared part of an 800 ps tree costs up to 80 ps on a path.

Repair after the tree
---------------------

Setup repair with the SDC sourced again closed the slow corner on placement
parasitics (406 endpoints, -335.6 ps and -21.4 ns before)::

   final |      10 |    1391 |      122 |     16 |    37 |    +0.1% |    0.158 |   -48232.9 |        0.0 |      0 | u_linebuf/_19138_/ENA

Hold repair, with the 20 ps margin, was stopped. The tree snapshot had 19,944
endpoints under 0 ps at the fast corner, 14,391 of them scan inputs (SI), with
the worst at -198 ps on the SRAM write data, whose clocks hang 70 ps after the
registers' mean. After 15,800 buffers (+4.2% area) the repair's total was still
-98 ns and falling slowly, so this pass repairs setup only and leaves hold open.

Global routing
--------------

Global routing on M2 to M7 (a quarter of each layer reserved) ended without
overflow; pin access took 22 of its 35 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1540212        452048           29.35%             0 /  0 /  0
   M3             2259220        697849           30.89%             0 /  0 /  0
   M4             1734100        288432           16.63%             0 /  0 /  0
   M5             1879347        193577           10.30%             0 /  0 /  0
   M6             1382913        224029           16.20%             0 /  0 /  0
   M7             1398671         40602            2.90%             0 /  0 /  0
   Total         10194463       1896537           18.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1377208 um

Repair after global routing was skipped (``SKIP_INCREMENTAL_REPAIR``), so
the global-route parasitics show what placement parasitics hid. Each corner
was read in a session of its own:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - setup endpoints below 0
     - hold WNS
     - hold endpoints below 0
   * - slow
     - -386.2 ps
     - -48.4 ns
     - 615
     - -368.4 ps
     - 9,610
   * - fast
     - -102.9 ps
     - -0.24 ns
     - 3
     - -322.7 ps
     - 16,920

The worst setup path is the directional filter's position update again, now
through long wires (63 fF loads on a BUFx16f and a BUFx24) and 120 ps of clock
skew against it::

   u_cdef_filter/row_height[4]$_DFFE_PP_/CLK   877.7   (launch clock)
   u_cdef_filter/place14154/Y (BUFx16f)       63.2 fF
   u_cdef_filter/_21407_/Y (NAND2x2)          214.7 ps
   u_cdef_filter/place10571/Y (BUFx24)        62.8 fF
   u_cdef_filter/_27829_/Y (NOR2x2)           259.1 ps
   u_cdef_filter/position[1]$_SDFFE_PP0P_/D   2071.6 arrival, 1685.5 required, -386.2 slack

The worst hold endpoints are scan inputs in the line buffer, where a link
crosses from one clock branch to another.

Detailed routing
----------------

The first detailed route ran at 10 threads and was stopped by the kernel for
memory 50 minutes in, 40% through its first iteration, while other jobs ran
beside it::

       Completing 40% with 10818 violations.
       elapsed time = 00:27:31, memory = 32381.92 (MB).
   Command terminated by signal 9
   Elapsed time: 50:12.65[h:]min:sec. CPU time: user 27848.76 sys 378.99 (936%). Peak memory: 34330192KB.

Pin access alone took 25 minutes in global routing and again in detailed
routing. Detailed routing now runs at 8 threads (``FLOW_ROUTE_CORES``). The
second attempt, at 8 threads, finished pin access in 24 minutes and was stopped
at the start of its first iteration, because it could not have reached the GDS
and a sign-off run in the time left; no routed database exists yet. At the
rate of the first attempt, the first iteration alone takes about 70 minutes at
10 threads.

The global-routed database holds 142,926 standard cells (27,136 um2, taps
left out), 1,912 of them SLVT (1.3%).

Simulations on the r06 netlists
-------------------------------

``make scan-shift`` on netlists written from the placed database and from the
tree snapshot (physical cells left out) shifted a pseudo-random pattern through
all 16 chains, each checked over its full length (16 of 16). The broken copy of
``make scan-shift-selftest`` failed on the two chains that it breaks, as it
should. The shift simulation is two-state and without delays, so it shows the
chains' order, inversion and clocking, not their hold timing.

``make four-state`` (Icarus, no delays) fails: ``pix_in_ready`` is unknown from
the sixth core cycle after reset on. The core domain leaves reset before the
APB reset has passed ``u_cfg_sync/u_sync_apb_rst``, so ``apb_rst_core`` and
``fetch_ack_core`` are unknown for a few cycles, ``start_fetch`` is unknown, and
``u_cfg_sync/fetch_req`` keeps the unknown value, since neither reset clears it
afterwards. With the core reset held until the APB reset is through, all 23
control outputs are known. Silicon would start from 0 or 1 and finish one fetch,
but the outcome depends on the power-up state, which the specification does not
allow. The other 22 outputs are known; the self-test run without reset shows
five unknown outputs and so fails, as it should.

``scripts/vt_mix.py`` counted 2 SLVT cells of 131,950 on a netlist written from
the placed database (taps and the macros left out).

Hold repair with delay cells
----------------------------

A trial on ``4_cts.odb`` in a session of its own (both corners, placement
parasitics, not written back) freed the HB delay cells, which the platform's
``*xp*`` pattern bars, and repaired hold with no margin::

   [INFO RSZ-0046] Found 20103 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -228.926 | -416067.156 | u_linebuf/u_lb_luma_6/u_macro/wd_in[40]
       final |     222 |     759 |            0 |    +4.0% | -126.941 | -25299.748 | u_frame_ctrl/state[0]$_DFF_P_/SI
   [WARNING RSZ-0066] Unable to repair all hold violations.
   hold repair took 337 s

Setup stayed at -6.6 ps. The total fell from -416 ns to -25 ns in under six
minutes, where the stock buffers had stalled at -98 ns after 15,800 of them.
The worst endpoint left is a scan link from a root-gate enable flop, which is
clocked with its gate 425 ps before the registers around it; such a flop
should not be followed in its chain by a register of the balanced tree.

What comes next
---------------

* The RTL changes that these reports call for: ``fetch_req`` must take a known
  value while the APB reset is on its way to the core side, and the
  directional filter's position update must lose the row-size arithmetic from
  its cycle.
* A tree with less insertion: the root gates should be reached directly from
  the pin, not as leaves of an H-tree shared with the 86 bank gates on
  ``core_clk``, so that fewer delay buffers are needed to balance it.
* Hold: repair with the HB delay cells freed and no margin, as in the trial
  above, keep the early-clocked enable flops away from balanced-tree
  neighbours in the chains, and order the scan links within clock leaves once
  the tree is built. Only then can the routed database be repaired by ECO.
* Detailed routing needs the machine to itself: about 35 GB at 8 to 10
  threads, and pin access alone takes 25 minutes.

Power on the clock-tree database
--------------------------------

``make power`` on a copy of ``4_cts.odb`` and a netlist written from it, with
placement parasitics (the routed database does not exist yet), propagated
clocks and the typical corner, activity from the bench's ``idle``, ``partial``
and ``workload`` runs on that netlist (100% of pins annotated):

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - SRAM, estimate (mW)
     - window (cycles)
   * - idle
     - 2.285
     - 4.495
     - 16,000
   * - partial
     - 13.586
     - 39.466
     - 17,598
   * - full
     - 52.381
     - 39.467
     - 19,645

Idle is 4.36% and partial load 25.94% of full load in standard cells, under
the 15% and 45% limits. The SRAM figures come from the abstract model, which
charges every clock edge whatever the enable, so they are estimates and stay
out of the ratios. The self-test (full-load activity given as idle, an idle file
with its scopes removed, a missing file) failed each bad input, as it should.
