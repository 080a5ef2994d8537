Runs
====

One row per run that decided something. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C) with OCV and uncertainty, with placement
parasitics up to detailed placement and global-route parasitics after it.
Hold is the worst hold slack of the two corners. Area is standard-cell area
without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - synthesized cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `r01 <r01-first-synthesis.rst>`_
     - working tree before ``d7a30ab``
     - synthesis
     - 199,954
     - 
     - 
     - 
     - 
     - 
     - 32,662
   * - `r02 <r02-trial-placement.rst>`_
     - as r01
     - detailed placement
     - 199,954
     - -1.9
     - -4.4
     - not run
     - not run
     - not run
     - 32,662 before repair
   * - `r03 <r03-placement-ab0bf97.rst>`_
     - ``ab0bf97``
     - detailed placement
     - 178,330
     - +15.7
     - 0
     - not run
     - not run
     - not run
     - see record
   * - `r04 <r04-function-signoff.rst>`_
     - ``ab0bf97`` to ``12c0bcb``
     - sign-off function group
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r05 <r05-placement-ac8b434.rst>`_
     - ``ac8b434``
     - detailed placement
     - 134,096
     - -11.1
     - -36.8
     - not run
     - not run
     - not run
     - 25,202 before repair
   * - `r06 <r06-first-full-pass.rst>`_
     - ``bd18e66`` (flow ``a72a292``)
     - global routing; detailed routing stopped
     - 134,096
     - -386.2
     - -48,398
     - -368.4 ps, not repaired
     - 0
     - not run
     - 27,136 (142,926 cells)
   * - `r07 <r07-hold-and-first-route.rst>`_
     - ``bd18e66`` (flow ``1712dea``)
     - global routing with repair, stopped in hold repair; detailed routing of r06's database stopped after its first iteration
     - 134,096
     - -119.1
     - -3,417 (endpoint total after repair)
     - -311.8 ps before repair at global routing, 7,315 endpoints
     - 0
     - 59,778 after the first iteration (r06's database)
     - 
   * - `r08 <r08-tree-wire-estimate.rst>`_
     - ``bd18e66`` (flow ``4e27be0``, tree estimate changed in the work tree, not kept)
     - global routing without repair
     - 134,096
     - -987.2
     - -225,911
     - -268.1 ps, 7,159 endpoints at the fast corner
     - 0
     - not run
     - 
   * - `r09 <r09-padding-and-first-routed-database.rst>`_
     - ``bd18e66`` (flow ``240a3f9``)
     - GDS, two detailed-routing iterations
     - 134,096
     - -57.5 (extracted)
     - -400 (both corners)
     - -244.6 ps at the slow corner, -157.9 ps at the fast one (extracted)
     - 0
     - 7,785 (router's count)
     - 
   * - `r10 <r10-frozen-rtl-routed-and-whole-signoff.rst>`_
     - ``5286efc`` (flow ``315639e``)
     - GDS, one detailed-routing iteration, whole sign-off run
     - 134,647
     - +34.0 (pin loads only, see r11)
     - 0 (pin loads only)
     - -245.2 ps at the slow corner, -161.1 ps at the fast one (pin loads only)
     - 0
     - 61,274 (router's count)
     - 29,026 (with taps, final report)
   * - `r11 <r11-timing-correlation.rst>`__
     - ``5286efc`` (flow ``117e259``, r10's routed database)
     - timing only, extraction read back (``make flow-timing``)
     - 134,647
     - -387.3 (extracted)
     - -153,890 (1,467 endpoints)
     - -202.9 ps at the slow corner, -209.1 ps at the fast one (extracted)
     - 
     - 
     - 
   * - `r11 <r11-density.rst>`__
     - ``5286efc`` (r10's floorplan, flow ``d13d1af``, density on the command line)
     - detailed placement and global routing without the tree, at 0.58 and 0.54; the tree stage at 0.54
     - 134,647
     - -2.6 (0.54)
     - -4.8 (0.54)
     - -8.4 ps after the tree at 0.54 (placement parasitics), with setup -131.3 ps there
     - 0
     - not run
     - 29,008 after the tree (0.54)
   * - `r11 <r11-clock-structure.rst>`__
     - ``5286efc`` (r10's placed database, flow ``9826404``)
     - clock tree and repair
     - 134,647
     - -2.1
     - -3.5
     - -3.7 ps
     - not run
     - not run
     - not read
   * - `r12 <r12-rebuild-to-global-route.rst>`__
     - ``799d642`` (flow ``fa1894a``)
     - global routing, from an empty build folder
     - 133,778
     - -7.7 (functional SDC, placement estimates)
     - -36.1 (10 endpoints)
     - -68.7 ps at the fast corner (4,791 endpoints), -32.7 ps at the slow one
     - 0
     - not run
     - 
   * - `r12 <r12-route-and-eco.rst>`__
     - ``799d642`` (flow ``dee2553`` to ``f425665``)
     - detailed routing to the router's end (64 iterations) and the ECO stage
     - 133,778
     - -272.4 (routed, functional SDC, before the ECO)
     - -42,527.9 (639 endpoints)
     - -84.2 ps slow (49 endpoints), -80.2 ps fast (2,756)
     - 
     - 7 (M4 spacing at the upper macros' ``rd_out[0]``)
     - 
   * - `r13 <r13-rebuild-route-eco.rst>`__
     - ``31265ae`` (flow ``cd69381``, ECO routing ``573c7cd``)
     - GDS from an empty build folder, detailed routing to convergence, ECO
       stage, whole sign-off run
     - 139,234
     - -31.2 (final database, its extraction; sign-off's slack check the same)
     - -74.7 (5 endpoints)
     - -6.5 ps at the fast corner (279 endpoints); shift mode -20.2 ps
     - 0
     - 0 (router); sign-off's drc passes
     - 
   * - `r14 <r14-eco-mend-and-signoff.rst>`__
     - ``31265ae`` (flow ``5221965``)
     - GDS from the synthesized netlist in r13's build folder, ECO with the
       slew mend, whole sign-off run (SIGNOFF FAIL: 26 passed, slack open,
       electrical's port_buffers failing)
     - 139,234
     - -37.7 (final database, its extraction; sign-off's slack check the same)
     - -462.5 (32 endpoints)
     - -7.8 ps at the fast corner (2 endpoints); shift mode met
     - 0
     - 0 (router); sign-off's drc passes
     - 30,438 (sign-off)
   * - `r15 <r15-clean-rebuild.rst>`__
     - ``31265ae`` (flow ``cbb2cd0``)
     - clean rebuild from an empty build folder to the GDS; detailed routing,
       the ECO's full reroute and the reroute around the last ECO stage's
       16 violations each converged to 0; whole sign-off run (not ended when recorded: 22 passed, slack and electrical failed)
     - 139,234
     - +8.2 (final database; sign-off's slack check: setup met)
     - 0
     - -17.6 ps at the fast corner (3 endpoints, both modes; flow and
       sign-off agree)
     - 0
     - 0 (router); sign-off's drc passes
     - 
   * - `r16 <r16-repaired-rtl-rebuild.rst>`__
     - ``ae3ea0d`` (flow ``4bae4f0``, last ECO stages ``d613f7f`` and
       ``4eb6d0a``)
     - clean rebuild of the repaired RTL to the GDS; main routing and the
       ECO's full reroute each converged to 0; the last ECO stage's local
       route left 311 violations, a local reroute 310, and a full reroute
       from the guides 0; whole sign-off run: SIGNOFF PASS (28 passed)
     - 138,311
     - +3.4 (final database; sign-off's slack check +3.429)
     - 0
     - +1.1 ps at the fast corner (sign-off +1.052)
     - 0
     - 0 (router); sign-off's routing and drc pass
     - 30,325 (sign-off)
   * - `r17 <r17-release-build.rst>`__
     - ``ae3ea0d`` (flow ``7bb2942``)
     - ``make signoff`` on a clean clone with an empty build folder; main
       routing and the ECO's full reroute each converged to 0; the last ECO
       stage's local route stood at 67 violations, cleared by one local
       attempt; final GDS written; stopped in the whole sign-off run (not
       ended)
     - 138,311
     - +10.6 (after the ECO's reroute, its extraction; final database not
       timed)
     - 0
     - -1.7 ps at the fast corner after the ECO's reroute, before the last
       ECO stage's 4 delay cells
     - 0
     - 0 (router, after the route mend's local attempt)
     - 
