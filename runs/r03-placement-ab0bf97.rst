r03: placement of commit ab0bf97
================================

A clean ``make place`` of the RTL of ``ab0bf97`` (the first that passed every
bench run), in the r01 outline.

::

   slow: setup WNS 15.7 ps, TNS 0.0 ps
   fast: setup WNS 246.0 ps, TNS 0.0 ps
   cells 175455, SLVT 0 (0.0%)
   utilization 51.2% (cells and macros over the core), cell density 38.8% of the core outside macros

Synthesis gave 178,330 cells (deringer filter 60,317, direction search 28,068,
line buffer 29,555, vertical pass 24,921, horizontal pass 18,065, unpacker
13,104). Timing met with room, but the netlist was still above the sign-off
ceiling, and ``check_floorplan.py`` failed utilization (51.4% against 54%)
because the outline came from the larger r01 netlist. Decision: cut the area
of the deringer, the line buffer and the unpacker before the outline is
derived again; the whole flow took 54 minutes.
