Speedwell-PPF integration notes
===============================

``ppf`` is one flat hardened block with 14 ``fakeram_256x128`` macros inside.
You place it unrotated in the SoC floorplan, feed it from the SoC's bumps over
its own M8 and M9 grid, and connect its streams, registers, clocks, resets and
scan chains at its edges. The functions behind the ports are in the interface
specification. The block is signed off: the whole sign-off run on the database
handed over gave SIGNOFF PASS. The database is run
r16's final database (RTL of ``ae3ea0d``, flow of ``4eb6d0a``), and every
result below comes from it unless a row says otherwise.

Outline
-------

The outline is fixed with the RTL (``flow/outline.mk``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 358.452 x 238.950 um, 85,652 um2
   * - core
     - 354.132 x 234.630 um, 83,090 um2, 2.16 um in from each die edge
   * - aspect ratio
     - 3:2 (358.452 / 238.950 = 1.500)
   * - utilization at freeze
     - 53.99%, from 25,201.5 um2 of standard cells after the scan swap and
       19,662.7 um2 of macros over the core
   * - orientation
     - R0 only

The pin sides, the keep-out corner and the alignment with the bump grid all
assume R0, so a mirrored or rotated instance needs a new floorplan. The macros
stand in seven columns of two in the middle of the die, on the south core edge.

Pins
----

Signals use M2 to M7, and no signal reaches M8 or M9. The pin placer puts every
signal pin inside the range of its group given by ``flow/pins.tcl``. Pins on
the west and east edges are on M4 and pins on the south edge on M5, the
platform's defaults, which ``flow/config.mk`` keeps. The exact positions within
each range will be in the LEF abstract.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - range along the edge
   * - ``core_clk``
     - south
     - M5
     - fixed at x = 178.284 um
   * - ``apb_clk``
     - south
     - M5
     - fixed at x = 180.204 um
   * - ``core_rst_n``, ``apb_rst_n``
     - south
     - M5
     - x = 171.226 to 187.226 um
   * - the APB bus (``apb_psel`` to ``apb_irq``)
     - south
     - M5
     - x = 10 to 169.226 um
   * - ``scan_*``, ``test_mode``
     - south
     - M5
     - x = 189.226 to 348.452 um
   * - ``pix_in_*``, ``side_in_*``
     - west
     - M4
     - y = 10 to 228.950 um
   * - ``pix_out_*``
     - east
     - M4
     - y = 10 to 203.950 um

The clock pins are 0.024 x 0.24 um. They sit on the M5 track nearest the
middle of the south edge (x = 179.244 um), 0.96 um to either side of it. The
reset range is 8 um either side of the middle, the APB and scan ranges end
10 um from the middle and from the corners, and the scaler output ends 10 um
below the keep-out.

Keep-out
--------

The 25 x 25 um square at the die's northeast corner (x = 333.452 to
358.452 um, y = 213.950 to 238.950 um) is left for the SoC's process and
thermal monitor. It is covered by a placement blockage and by routing
blockages on M1 to M7, and the standard-cell rows are cut at its west edge.
``make check-floorplan-final`` passes on the final database: no cell or
macro and no M1 to M7 supply wire lies in the keep-out, and the blockages cover
it. The block's M8 and M9 straps stop short of it, as described below. The
square is yours for the monitor.

Power
-----

The block has one supply pair, VDD and VSS, and its supply pins are its M9
straps. The grid is built by ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - M1, M2
     - 0.018 um rails on every row, 0.54 um pitch
   * - M5
     - 0.12 um straps at 5.4 um pitch, over the macros too
   * - M6
     - 0.288 um straps at 5.4 um pitch, over the macros too
   * - M7
     - 0.544 um straps at 10.8 um pitch
   * - M8
     - a VSS and a VDD strap, each 2.0 um wide and 1.2 um apart, centred on
       each bump row and at each quarter between rows (12.5 um pitch)
   * - M9
     - the same pair centred on each bump column and halfway between columns
       (25 um pitch)

The macros' supply pins are M4 bars, which the M5 straps over them reach.

Bumps
~~~~~

The SoC's bumps stand on a 50 um grid over the block, from (25, 25) um in the
block's coordinates, and alternate VDD and VSS along every row and column. A
bump centre needs 8 um of the die beyond it for its 16 um pad, so the outline
holds 7 columns (x = 25 to 325 um) and 5 rows (y = 25 to 225 um), 35 bumps in
all. The bump in column ``c`` and row ``r`` is VDD when ``c + r`` is even, so
18 bumps are VDD and 17 are VSS, and the south-west bump is VDD. You must place
the block so that a VDD bump of the SoC's grid lies at its (25, 25) um.

The strap pair of each bump row or column is centred on the bump's centre
line, VSS on the south or west side: each strap's centre is 1.6 um from that
line. The final database's LEF abstract (``make views``) has the VDD
M9 straps at x = 25.6 to 27.6 + 25 k um and the VSS M9 straps at x = 22.4 to
24.4 + 25 k um (k = 0 to 13), each from y = 2.151 um to the top of the core;
every other pair lies under a bump column. Its DEF has the M8 pairs at
y = 23.4 (VSS) and 26.6 um (VDD) + 12.5 k, and every fourth pair lies under a
bump row. Every 16 um pad therefore covers both straps of its row and of its
column, and it connects to those of its own rail. The M8 and M9 straps cross
the keep-out, which bars M1 to M7 only; the M8 straps of the two top pairs end
at the easternmost M9 strap of their rail (x = 349.4 um for VSS, 352.6 um for
VDD), and the others run to x = 353.8 and 354.6 um.

Sign-off's drop check feeds each rail at five points across each of its bumps'
16 um on its M8 and M9 straps (``scripts/bumps.py``, written into
``signoff/ppf.power.toml``). That is 10 points a bump, less 4 M8 points of the
VDD bump beside the keep-out, which ``scripts/bumps.py`` leaves out: 176
points for VDD and 170 for VSS. The M8 strap under that bump runs on across
the keep-out, so the four points are left out with margin, and the drop check
sees fewer feed points than the grid has. ``make sources`` finds every point
on its own rail's strap.

Drop and power
~~~~~~~~~~~~~~

The specification allows 3% of static drop per rail at 1.25 times full-load
power, which is 2.4% at full load because static drop scales with current. The
drop check takes the supplies as ideal at the feed points, so the drop in the
SoC's package, bumps and grid comes on top of the block's figure. In a
hierarchy the limit is shared out between the levels, and your share is what
the block leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop at full load, flow's analyzer (``make power``)
     - 1.05% on VDD and 1.39% on VSS (limit 2.4%), an estimate, since the
       SRAMs' power comes from their typical-only abstract
   * - static drop, sign-off's drop check
     - 1.63% on VDD and 1.53% on VSS with 137.9 mW of workload power
       (limit 2.4%)

By sign-off's drop check the block leaves 0.77 points of the 2.4% at full
load on VDD and 0.87 on VSS.

Power and IR
~~~~~~~~~~~~

``make power`` gives the power and the static drop of each of the three
windows of the power bench on the routed database, at the typical corner with
the database's SPEF. The figures below come from ``make power POWER_JOBS=4``
on the final database. The table is written to
``build/power/power_ir.txt``.

.. list-table:: Power in mW (SRAM figures are estimates)
   :header-rows: 1

   * - window
     - cycles
     - internal
     - switching
     - leakage
     - standard cells
     - SRAM
     - total
     - ratio (limit)
   * - idle
     - 16,000
     - 3.968
     - 3.103
     - 0.312
     - 7.383
     - 4.495
     - 11.877
     - 12.81% (15%)
   * - partial load
     - 17,577
     - 11.562
     - 9.249
     - 0.294
     - 21.105
     - 39.466
     - 60.571
     - 36.61% (45%)
   * - full load
     - 50,000
     - 35.240
     - 22.141
     - 0.262
     - 57.643
     - 39.460
     - 97.103
     - (reference)

The ratios are standard-cell power against full load, and both pass.

The SRAM has only a typical-only abstract, so every SRAM figure is an
estimate. The abstract puts the macro's whole dynamic energy on its clock pin,
1.345 pJ on each edge, whatever ``ce_in`` is. The SRAM column therefore
charges 2.69 pJ for every clocked cycle, as if each were an access, and it is
what the total and the drop analysis use. Charged only for the accesses, the
same energy gives a much lower figure:

.. list-table:: SRAM estimates in mW
   :header-rows: 1

   * - window
     - accesses
     - clocked
     - by access
     - leakage
   * - idle
     - 0
     - 4.495
     - 1.805
     - 1.805
   * - partial load
     - 697
     - 39.466
     - 1.911
     - 1.805
   * - full load
     - 5,227
     - 39.460
     - 2.086
     - 1.805

The accesses are the cycles in which ``ce_in`` is high at a macro's clock
edge, counted by the power bench and matched against the activity file. The
line buffers hold only the rows above the current superblock row, so each
macro is enabled in 0.3% to 1.1% of the full-load window. The test frames are
512x96, with one superblock boundary in 96 rows. A 4K frame has one in 64
rows, which should give about 1.5 times as many accesses a cycle (not run). In
the idle window the clocks of the 13 line-buffer macros are gated, and only
the unpacker's macro (``u_side_unpack/u_lb_side/u_macro``) is clocked, which
the abstract charges 2.69 mW.

.. list-table:: Static drop at the worst pin
   :header-rows: 1

   * - source
     - power
     - VDD
     - VSS
   * - flow's analyzer, idle
     - 11.88 mW
     - 0.41% (2.88 mV)
     - 0.41% (2.90 mV)
   * - flow's analyzer, partial load
     - 60.57 mW
     - 0.87% (6.06 mV)
     - 0.83% (5.79 mV)
   * - flow's analyzer, full load
     - 97.10 mW
     - 1.05% (7.36 mV)
     - 1.39% (9.76 mV)

The flow's drop figures come from ``scripts/ir_estimate.py`` with each
window's instance power, the SRAMs at their clocked figure, fed at the bumps'
points on the M8 and M9 straps (``signoff/ppf.power.toml``). Sign-off's ir
check runs its own workload power, with 3 mW on every macro, on the same
database, and only it decides the limit of 2.4%. ``power_ir.txt`` shows
sign-off's drop beside its own when sign-off's report is in the build folder.

To run it on another build folder, give that folder as ``POWER_FROM``. The
database, netlist and SPEF are then read from its
``flow/results/asap7/ppf/base`` (``6_final``), and sign-off's figures from its
``signoff/ppf/report.json``. The SPEF must be at least as new as the
database.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``apb_clk`` (100 MHz) are asynchronous to each
other. In the scan shift mode both run at 100 MHz. Every input, the clocks
included, is timed as driven by a ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

Each clock pin drives the block's own tree, which starts with a
``BUFx12f_ASAP7_75t_L``. The six root clock gates and their enable flip-flops
sit next to the ``core_clk`` pin. You balance your tree against the block's
insertion delay, which the Liberty model will carry.

.. list-table::
   :header-rows: 1

   * - ``make clock-report`` with the final SPEF
     - slow corner
     - typical corner
     - fast corner
   * - ``core_clk``, latest insertion at the registers
     - 486.0 ps
     - 379.9 ps
     - 319.8 ps
   * - ``core_clk``, skew at the registers
     - 162.0 ps
     - 132.3 ps
     - 116.1 ps
   * - ``core_clk``, worst register clock slew
     - 58.0 ps
     - 45.0 ps
     - 39.5 ps
   * - ``core_clk``, worst port register from the registers' mean arrival
     - 90.7 ps
     - 67.6 ps
     - 55.1 ps
   * - ``core_clk``, SRAMs' mean arrival from the registers' mean
     - 24.5 ps
     - 16.2 ps
     - 11.2 ps
   * - ``apb_clk``, latest insertion at the registers
     - 203.9 ps
     - 153.0 ps
     - 124.7 ps
   * - ``apb_clk``, skew at the registers
     - 62.0 ps
     - 44.6 ps
     - 35.1 ps
   * - ``apb_clk``, worst port register from the registers' mean arrival
     - 39.8 ps
     - 29.8 ps
     - 24.0 ps

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. You hold each
low for at least four cycles of its own clock, with that clock running, and
release it at any time. Each enters a two-flop synchronizer in its own domain,
and ``apb_rst_n`` also enters one in the core domain. The functional SDC
bounds the path from each reset pin to one core period
(``set_max_delay 1000 -ignore_clock_latency``) and drops its hold check, so
the pins need no timing from you in functional use. In scan test
``test_mode`` bypasses the synchronizers, the reset pins become data inputs
with the shift-mode budget below, and you hold them inactive through the
shift.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers
(``at_mean_arrival`` in the constraints), not from the clock pin. An input
budget is the time that your logic may take from the launching clock edge to
the pin, and the input must not change earlier than 0 ps after that edge. An
output budget is the time that your logic may take from the pin to its
capturing register, setup included, and your hold requirement at the pin is
0 ps. The budgets stand in ``signoff/ppf.limits.toml`` and, for the scan
inputs in the functional mode, in ``signoff/ppf.toml``. The SDC of each mode
meets them (``constraints/ppf_func.sdc``, ``constraints/ppf_shift.sdc``).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside, inputs
     - outside, outputs
   * - ``pix_in_*``, ``side_in_*``, ``pix_in_ready``, ``side_in_ready``
     - functional
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``pix_out_*``
     - functional
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - the APB bus (``apb_psel`` to ``apb_irq``)
     - functional
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - functional
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - functional
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns
   * - every port but the clocks
     - scan shift
     - ``apb_clk`` for the APB ports, ``apb_rst_n`` and chain 15,
       ``core_clk`` for the rest
     - 4.0 ns
     - 4.0 ns

Every output is timed with a 10 fF load, so you keep each output's load at or
below that. In the functional mode ``scan_en`` and ``test_mode`` are held at
0 by case analysis, and you must tie or drive them low there. The scan ports
carry their functional budgets only to give each a clock, since ``scan_en``
holds every scan path off.

Sign-off's clocks check passes on the final database: it holds the
registers on the port paths of both clocks within 50 ps of their mean clock
arrival at every corner.

Scan and test
-------------

Every flip-flop is a scan flip-flop (``SDFHx*``), stitched into 16 chains by
``flow/scan_stitch.tcl`` after global placement. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (``make check-floorplan-final``)
   * - 0 to 14
     - ``core_clk``
     - 2,998 to 3,003 flip-flops
   * - 15
     - ``apb_clk``
     - 258 flip-flops

The core chains are cut from one serpentine walk over the placed flip-flops
and differ by at most 10. Chain 0 ends with the enable flip-flops of the root
clock gates, which are clocked ahead of the balanced registers. No chain ends
on the first stage of a synchronizer. ``SDFH`` has only an inverted output, so
every link inverts. ``scan_out[n]`` is the chain's last output ANDed with
``scan_en``, so it is low in functional use. No separate scan description is
written, and the chains' order is traced from the final netlist.

For scan shift you set ``scan_en`` and ``test_mode`` high. ``scan_en`` opens
every clock gate and ``test_mode`` replaces each synchronized reset by its
pin. Only the functional and the shift modes are constrained. Capture with
``test_mode`` high and ``scan_en`` low has no mode of its own in sign-off and
is not timed.

On the final netlist ``make scan-shift`` shifts 16 of 16 chains, every bit
checked. That simulation has no delays, so it shows the chains' order,
inversion and clocking, not their timing. Sign-off's slack check times the
shift mode at every corner and passes.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database into
``build/views`` and then runs ``make views-check`` on them. The SDC of each
mode and the timing model of each corner come from an OpenROAD session of
their own. The table gives what was run on the final database (``make
views``, ``make views-selftest`` and the whole sign-off run).

.. list-table::
   :header-rows: 1

   * - view
     - checked
     - result
   * - GDS
     - sign-off's DRC deck on 173 of the die's 864 windows, and its LVS trace
       of metal and vias to the cells' pins (the kit has no LVS deck)
     - DRC, LVS and the routing check (rules, opens, shorts) pass.
   * - final Verilog netlist
     - equivalence with the synthesized netlist (``scan_en`` and
       ``test_mode`` at 0), comparison with the RTL, the bench on the
       netlists, structure, ``make scan-shift``, ``make four-state``,
       ``make vt-mix``
     - Equivalence, the RTL comparison, structure and the netlist bench
       (24 of 24) pass, scan shift 16 of 16, four-state 23 of 23 outputs
       known, SLVT 0.34%.
   * - SPEF
     - The flow's SPEF fed ``make clock-report`` and ``make flow-timing``.
       Sign-off extracts its own parasitics, checks them, and times and
       powers the block with them.
     - Parasitics, corners, slack and electrical pass. Setup is +3.4 ps at
       the slow corner and hold +1.1 ps at the fast corner, functional
       mode. ``make flow-timing`` on the flow's SPEF gives the same
       functional figures to 0.1 ps.
   * - SDC, functional and shift modes
     - sign-off's sdc, constrained and exceptions checks
     - Every item passes.
   * - LEF abstract
     - ``scripts/check_views.py``: every pin and direction against the final
       netlist, and the supply pins
     - All 277 port bits match. VDD and VSS are pins on M9. The check fails
       on a broken view (``make views-selftest``).
   * - Liberty timing model, SS and FF
     - ``scripts/check_views.py``: every pin against the netlist, and every
       port path timed at a small top that instantiates ``ppf`` with the
       model, against the block's flat timing with the same constraints
       (``constraints/ppf_views.sdc``)
     - All 277 port bits match. 371 port slacks at each corner agree within
       10 ps (worst difference 0.0 ps). Output hold and the two reset bounds
       are not compared (see below).

The GDS holds the 14 ``fakeram_256x128`` macros as references without layout,
since the kit has only a LEF, a Liberty view and a Verilog model of the macro,
and sign-off takes them as black boxes with their LEF pins. The macro's timing
view is typical only, so every path through a macro is an estimate, in
sign-off and in the Liberty model that will be built.

Each Liberty arc holds one delay, the late one. The model therefore times hold
at an output from the latest clock-to-output path, and reads up to 199.1 ps
(SS) and 128.7 ps (FF) more hold slack than the block at ``pix_in_ready``. Time hold
at the block's outputs from the block's own figures, or flat. The reset bounds
(``set_max_delay -ignore_clock_latency``) cannot be expressed as a setup arc,
so keep them in the top's SDC. Use the model with propagated clocks. With an
ideal clock at the top, the model's clock tree delay is left out of every arc.

On the final database the flow's timing (``make flow-timing`` with the
flow's extraction) and sign-off's slack check give the same setup and hold
figures to 0.1 ps, so the Liberty model, built from the flow's SPEF, times the block as
sign-off does.

Both SDC files of the repository source ``sdc.tcl`` of the sign-off command to
find their reference pins. The views' ``ppf_func.sdc`` and ``ppf_shift.sdc``
are written out with those pins resolved, so a top reads them without it.

What is open
------------

No sign-off check is open, and ``signoff/pending`` is empty. The clock tree
misses the design plan's own skew budget (162.0 ps at the slow corner
against 100 ps), which sign-off does not judge; its clocks check, which
holds the port registers within 50 ps of their mean arrival, passes. The
hold margin is small (+1.1 ps at the fast corner, on the input of the
side-information macro), so time hold flat at the top or keep the margin
that the top's own tree needs. Every path through a macro rests on the
macro's typical-only timing view, and every SRAM power figure is an
estimate.
