r12: detailed routing to convergence and the ECO stage
======================================================

This run continued r12 from its saved global-route database in the main
checkout (stage inputs unchanged since ``fa1894a``). Detailed routing ran to
the router's own end at 12 threads with the machine to itself, and the ECO
stage then started twice on the routed, filled database and finished neither
time. Final, GDS and sign-off
were not reached in this session.

Detailed routing
----------------

The router ran 64 iterations in 2 h 40 min and peaked at 43.9 GB. It fell
from 46,296 violations after the first iteration (r10: 61,274) to 5,314,
2,693, 99 and 12, and then held at 7 from the fifth iteration to the last::

   [INFO DRT-0199]   Number of violations = 7.
   Viol/Layer          M4
   Metal Spacing        7
   [INFO DRT-0267] cpu time = 25:46:59, elapsed time = 02:40:38, memory = 36979.26 (MB), peak = 43850.70 (MB)

All seven sit at the ``rd_out[0]`` pin of an upper macro, one in each
column, between that pin's wire and the lower macro's M4 obstruction::

   violation type: Metal Spacing
     srcs: inst:u_linebuf/u_lb_luma_1/u_macro net:u_linebuf/lm_rdata\[640\]
     bbox = (120.0320, 86.1600) - (120.0560, 86.2080) on Layer M4

The macros of a column abut, and ``rd_out[0]`` lies 0.048 um above the
macro's south edge, so the pin itself stands 48 nm from the lower macro's
obstruction. No route can reach it within the rule, which is why 59 more
iterations did not move the count. The fix is in the floorplan: the upper
macro now starts on the next row boundary, 84.24 um above the lower one
(``flow/macros.tcl``). A floorplan of r12's netlist with it builds its grid
and passes the floorplan check's macro items, while the check fails r12's
abutted floorplan. The fix applies from the next rebuild, since it changes
the floorplan stage.

Wire length is 1,175,254 um (M3 489,869, M2 245,382, M4 231,460 um) and the
database has 1,661,807 vias.

Timing of the routed database
-----------------------------

``make flow-timing STAGE=5_3_fillcell`` with the extraction of the filled
database (functional SDC, one session a corner):

.. list-table::
   :header-rows: 1

   * - corner
     - setup worst / total / endpoints
     - hold worst / total / endpoints
   * - slow
     - -272.4 ps / -42.5 ns / 639
     - -84.2 ps / -0.52 ns / 49
   * - fast
     - +204.5 ps
     - -80.2 ps / -9.5 ns / 2,756

The worst setup path is a clock-gating check. ``u_cdef_filter/out_valid``
leaves its flop at 515.8 ps, crosses from the deringer to the line buffer
through a 170 ps buffer on a long wire (``place14430``, BUFx3), and reaches
the deringed-row write enables, where an AND4x1 and an AND3x1 drive 17.5 and
23.8 fF with 225 and 314 ps of slew, into the enable of the bank gate
``u_linebuf/_18835__clone_5`` at 1,542.3 ps. The gate's clock arrives at
341.6 ps, before its registers' clocks, and the check needs 59.5 ps of setup,
so the enable misses by 272.4 ps. This is the gate-enable risk that the
requirements name: the enable comes from another unit in the same cycle and
fans out to every bank gate of the deringed rows.

Port registers: the ECO stage's own measure (slow corner, routed SPEF) finds
none more than 40 ps ahead of the core_clk mean (422.6 ps) and four late
ones, all in ``u_out``: ``rst_q`` at +115.0 ps and ``count[0]`` to
``count[2]`` at +79.8 to +80.7 ps. Sign-off allows 50 ps. apb_clk has none
outside 40 ps.

ECO stage
---------

The stage now reads ``constraints/ppf_flow.sdc`` after the SPEF
(``3f706b3``). The SDC that each stage writes drops ``set_timing_derate``,
so the stage had timed the block without sign-off's 5% derates. With the
derates its "before" figures equal ``make flow-timing`` at the slow corner
(-272.4 and -84.2 ps).

In both attempts repair went the same way: repair_design fixed 118 slew
misses with 93 buffers and 7 resizes, repair_timing brought setup from
-125.1 ps after repair_design to +0.2 ps with 57 resizes and one clone
(new nets timed with wire-load estimates), and hold repair inserted 2,791 HB
cells and ended at +0.002 ps. Legalization placed all 2,917 changed cells
among locked ones (largest move 19.7 um).

The first attempt routed the 5,714 nets of the changed cells and stopped
23 minutes into the first routing iteration::

   [ERROR DRT-1231] Pin u_dbk_horz/keys\[3\]\[2\]$_DFFE_PP_/SE does not have access point

``u_dbk_horz/keys[3][2]`` is a flop beside the new cells whose own nets were
not touched. The stage now also destroys the wires of every cell that abuts
a changed cell in its row (2,817 cells, 13,192 nets in all), and on
DRT-1231 it destroys those of the named pin's cell and its neighbours and
routes again, at most twice (``f425665``).

The second attempt, with that change, routed 13,192 nets (2,917 changed
cells and 2,817 neighbours). The kernel stopped it for memory 3 minutes into
the first routing iteration, at 28.9 GB of its own, while other jobs ran on
the machine::

   Out of memory: Killed process 26282 (openroad.bin) total-vm:41994304kB, anon-rss:28909260kB

So neither attempt wrote ``5_route.odb``, and the ECO stage's repair is not
yet judged on routed wires. Its detailed routing needs the machine to itself,
like the main routing stage, and it now runs in a session of its own
(``flow/eco_route.tcl``, ``d1d3ec0``), without the repair session's timer and
the parasitics of both corners. That split has not been run yet.

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the ECO
   * - setup, slow (ps)
     - -272.4
     - not reached
   * - hold, fast (ps)
     - -80.2
     - not reached
   * - router violations
     - 7
     - not reached

Next
----

The next rebuild starts at the floorplan, because of the macro pitch. The
deringed-row enable path needs its own fix before that rebuild, since no
sizing reaches 272 ps at a clock-gating check: a register stage on the
deringer's output into the line buffer, or enables decoded a cycle early, as
``799d642`` did for the write selects. The late port registers of ``u_out``
need their clock taken from an earlier point of the tree.

Not run
-------

The final stage, the GDS, the views and every sign-off check on this
database, the clock report on the routed database, and the power run.
