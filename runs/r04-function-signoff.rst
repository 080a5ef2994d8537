r04: sign-off's function group on the RTL
=========================================

``signoff run signoff/ppf.toml --only lock,design,bench`` on ``ab0bf97``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        14 of 14 items passed, 35 s
   figures: bench_gsamples_per_s=3.3804 bench_cycles=66583

``--only coverage`` passed (3 of 3 items; 61 points in constant functions or
code that parameters switch off are not counted).

``--only mutants`` then stopped before drawing a mutant:

::

   ERROR mutants      0 of 1 items passed, 388 s
         error run: with no mutant on, run test=workload of ppf_tb does not pass on the RTL as Yosys reads it:
         BENCH FAIL, after: [14037.5 ns] ERROR: frame 0 beat 11521: got 0000000000 sof 0, expected 84a047e5fb sof 0

Beat 11,521 is the first beat of output superblock row 1, the above rows from
the line buffer. Each unit was replaced in turn by its own Yosys reading
(read_slang, proc, flatten, opt) in the RTL bench, and only ``ppf_linebuf``
failed. Run side by side with the RTL, its reading first differed on
``tap_data`` at 1,582 ns: Yosys read the variable part-selects into elements of
two-dimensional arrays as a memory with bit enables and lost most fields. The
writes became explicit decodes into flat registers (``12c0bcb``), after which
the reading passes every run, and the synthesized netlist no longer loses the
rows. This was a fault of the RTL that only a netlist simulation would have
shown.

The next mutant run on ``12c0bcb`` plus the first tall frame:

::

   FAIL  mutants      1 of 2 items passed, 1123 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw passed (17 of 20). Two survivors were stuck upper bits of
superblock-row counters, which a frame of 64 superblock rows did not show
because its last superblock row was as high as the others. The tall run became
64 x 4088 with output stalls (``b79e6c5``). Other survivors: a level bit of
one parameter field of the horizontal pass, the row pointer in the unpacker's
missing-record path, the output stage's discard after an abort, a bit of the
line buffer's read interlock (which no bench frame engages), and an inverted
bit in a compare of the narrow filter's clip that cannot change its result.

On ``b79e6c5`` the mutant check passed:

::

   PASS  mutants      2 of 2 items passed, 934 s
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Six survivors remain and are weaknesses of the bench, not yet answered by a
better test:

- ``ppf_side_unpack.sv:275``, the row pointer in the missing-record path: the
  frame that loses a record is aborted and its output is not compared;
- ``ppf_out.sv:38``, the output stage's discard of beats that arrive after an
  abort: the bench skips an aborted frame's output up to the next
  ``pix_out_sof``, so it cannot see extra beats of that frame;
- ``ppf_linebuf.sv:755``, a bit of the read interlock: no bench frame makes a
  read wait for a write;
- ``ppf_edge_filter.sv:279``, an inverted low bit in the compare of the narrow
  filter's clip, which by reasoning cannot change the result (at 63 the clip
  and the plain value agree) but was not proved;
- ``ppf_frame_ctrl.sv:194``, ``port_done`` stuck at 0, and
  ``ppf_cfg_sync.sv:269``, the event backlog's increment while a send starts
  (control draw).
