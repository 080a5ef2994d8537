r05: placement of commit ac8b434
================================

The RTL after the area work (``bd18e66``, unchanged in ``ac8b434``), synthesized
again, the outline derived again from that netlist, then floorplan and
placement through detailed placement (8 threads).

.. list-table::
   :header-rows: 1

   * - unit
     - cells r03
     - cells r05
   * - ``u_cdef_filter``
     - 60,317
     - 49,108
   * - ``u_cdef_dir``
     - 28,068
     - 26,400
   * - ``u_dbk_vert``
     - 24,921
     - 20,212
   * - ``u_linebuf``
     - 29,555
     - 13,278
   * - ``u_dbk_horz``
     - 18,065
     - 13,000
   * - ``u_side_unpack``
     - 13,104
     - 7,788
   * - the rest
     - 4,300
     - 4,310
   * - total
     - 178,330
     - 134,096

The outline became 358.452 x 238.950 um (3:2) for 25,202 um2 of cells after
the scan swap and 19,663 um2 of macros, at 53.99%.

::

   slow: setup WNS -11.1 ps, TNS -36.8 ps
   fast: setup WNS 241.0 ps, TNS 0.0 ps
   cells 131925, SLVT 1 (0.0%)
   utilization 53.9% (cells and macros over the core), cell density 39.6% of the core outside macros

The worst path is a control path of the directional filter: from
``u_cdef_filter/row_height[4]`` through the compare that decides the next strip
position to ``u_cdef_filter/position[0]`` (952 ps arrival against 941 ps
required). An ``INVx2`` drives 37.9 fF there (207 ps) and a ``NOR2x1`` another
37.2 fF (148 ps), so the position register's fan-out is the cause. The next
five endpoints are ``position[1]`` and bits of ``read_beat`` in the same unit,
the last at -0.1 ps. The slack is within the trial bar of -50 ps. The fix is to
register the compare a cycle earlier in the RTL, or to leave it to the repair
after the clock tree; neither has been done.

``make check-floorplan`` on this database first failed one item, "no supply
wire on M1 to M7 in the keep-out (2 found on M7)". The database itself has no
supply shape there (a query of every special box found none): the check had
widened special-wire segments past their end points, as for regular wiring,
so two M7 straps that end at the keep-out's edge appeared to enter it.
Special wiring ends flush, and the check now widens a segment only across its
direction. It then passed every item, and its self-test still fails on the
cell placed in the keep-out.

Run times: synthesis 9 minutes, floorplan 2, global placement 21, resize and
repair 3, detailed placement with the checks 7.

``signoff run signoff/ppf.toml --early`` on this database:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 34 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  constrained  19 of 19 items passed, 313 s
   PASS  sdc          21 of 21 items passed, 313 s
         note: the design's flow.sdc names constraints/ppf_flow.sdc, which the main [[mode]] does not list
   figures: timed_endpoints=1.809e+05 exceptions=16 excepted_endpoints=276 max_delays_ns=1
   SIGNOFF PARTIAL

The note is expected: the flow's SDC leaves ``scan_en`` and ``test_mode`` free
so that shift paths get hold repair, and sign-off times each mode with its own
SDC.
