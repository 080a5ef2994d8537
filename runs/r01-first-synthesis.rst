r01: first synthesis
====================

The first synthesis of the whole RTL, with all 14 macros, ran through
``make synth`` (Yosys with read_slang, hierarchical, inferred bank clock gates,
ABC mapped for delay at 1,000 ps, LVT and SLVT). The RTL was the working tree
just before commit ``d7a30ab``; its deringer still had the addressed strip
store that a later commit replaced.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_cdef_filter``
     - 77,484
   * - ``u_cdef_dir``
     - 30,961
   * - ``u_linebuf``
     - 29,501
   * - ``u_dbk_vert``
     - 24,748
   * - ``u_dbk_horz``
     - 17,072
   * - ``u_side_unpack``
     - 16,122
   * - ``u_cfg_sync``
     - 1,756
   * - ``u_out``
     - 857
   * - ``u_apb_regs``
     - 717
   * - ``u_frame_ctrl``
     - 603
   * - reset synchronizers, root gates, top
     - 133
   * - total
     - 199,954

The plan estimated 59,500 cells at four lanes; the count is 3.4 times that and
above the sign-off ceiling of 150,000 (1.5 times the locked ``cells`` setting).
There were 49,774 flip-flops and 1,176 inferred clock gates. Three causes stood
out in the synthesis report:

- flip-flop stores read through wide multiplexers (the deringer's strip store,
  about 25,000 cells of multiplexing);
- delay-line stores mapped to the kit's inverting flip-flops, which needed an
  inverter at every stage (12,159 inverters in the deringer alone);
- the direction search's cost engine and per-macro registers in the line
  buffer.

Decision: ``LANES`` stays at 4. Two lanes would have halved only the
arithmetic, not the stores that dominate, and need a gearbox at each port that
the RTL does not have, so 4 is the only supported value. The outline was
derived from this netlist: 386.802 x 257.850 um (3:2) for 32,662 um2 of cells
after the scan swap and 19,663 um2 of macros at 53.96%. The area work that
followed is in r04 and the later runs.
