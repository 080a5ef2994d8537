r02: trial placement
====================

The r01 netlist was placed through detailed placement in the r01 outline, with
scan flip-flops swapped in, clock gates, OCV and uncertainty.

After the first resize the slow corner read ``-53.4 ps`` worst slack and
``-1,301 ps`` total, all on the direction search's multiplier products. The
placement parasitics showed paths that synthesis could not see, so a setup
repair after the resize was added to the flow (``flow/place_repair.tcl``,
``POST_RESIZE_TCL``). Its global placement ran with an earlier draft of the
flow constraints; resize, repair and detailed placement then ran with the final
ones.

::

   slow: setup WNS -1.9 ps, TNS -4.4 ps
   fast: setup WNS 245.1 ps, TNS 0.0 ps
   cells 196558, SLVT 142 (0.1%)
   utilization 53.9% (cells and macros over the core), cell density 42.1% of the core outside macros

``check_floorplan.py`` passed every item and ``signoff run --early`` on this
database gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and
exceptions passed (205,030 timed endpoints, 16 exceptions). The picture showed
the deringer split between the north-west and the south-east of the field, not
only east of it as the plan intended; congestion was not assessed, since no
global route was run. Run times on 8 threads: synthesis 16 minutes, global
placement 17, resize and repair 4, detailed placement with the checks 8.
