Speedwell-PPF testbench
=======================

The top-level testbench ``tb/ppf_tb.sv`` drives the pixel and record streams
and the APB port of ``ppf`` from case files, and checks every output beat of
each checked frame against the reference model. ``tests/gen_cases.py`` writes
the case files into ``tests/cases/`` (run ``make cases`` after you change the
model or a case). Each run reads four files named after it: the frames with
their configuration and flags, the input beats, the records and the expected
output beats.

Inputs change at falling edges of ``core_clk`` and outputs are sampled at
rising edges. Besides the scoreboard, the testbench checks the stream
handshakes, the register map, the interrupt line, the counters and ``STATUS``
after the last frame, and stops a run that makes no output for 200,000 cycles.
A run passes when its last line is ``BENCH PASS``.

Runs
----

``design.json`` lists the runs, and ``make bench`` builds the testbench once
and runs all of them (about 20 seconds of simulation). Sign-off's bench,
coverage and mutants checks run the same list, so a run must stay short.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - three 512x96 frames at the full input rate, the throughput figure and
       the full-load power window
   * - ``idle``
     - register reset values, masks and errors, out-of-range commits, and
       20,000 idle cycles with the block configured
   * - ``partial``
     - two 320x80 frames with the deringer bypassed, input at half rate
   * - ``sizes``
     - the smallest, widest and tallest frame shapes (up to 64x4088), and
       steps across edges up to the base mask's bound (below), with output
       stalls
   * - ``stalls``
     - random gaps on both inputs and random output stalls
   * - ``core_reset``, ``apb_reset``
     - a reset of one domain in mid-frame, and an access in the first cycle
       after it
   * - ``resync``
     - missing and extra records, short and long pixel frames, interrupts
   * - ``back_to_back``
     - sets committed during the previous frame, and a second commit refused
       while ``PENDING`` is set
   * - ``reset_pairing``
     - a core reset that lands on the pairing of an aborted and a dropped frame
   * - ``crowded``
     - sets that wait while the next ``pix_in_sof`` is offered, and a burst
       of eight aborted frames
   * - ``realign``
     - a frame cut after its first beat, a lost ``pix_in_sof``, a frame with
       only its ``side_in_sof`` record, and a core reset at pairing followed
       by strip-paced records

Frame flags
-----------

Word 9 of each frame in ``*_frames.hex`` holds its flags.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``CHECK``
     - every output beat of the frame is compared with the model
   * - 1
     - ``ABORTED``
     - the frame is damaged so that the block aborts it; its beats are skipped
   * - 2
     - ``NEW_CONFIG``
     - the testbench commits a new set for the frame
   * - 3
     - ``DROPPED``
     - the block drops the frame at pairing
   * - 5
     - ``EARLY_SOF``
     - the frame's ``pix_in_sof`` is offered as soon as the previous frame has
       sent its last beat, once the frame's set is committed

An ``EARLY_SOF`` frame checks the rule that the core applies a committed set
before it accepts the next ``pix_in_sof``. While the frame before it is sent,
the scaler takes one beat in four, so that the pipeline backs up to the input
port and the last beats of that frame wait there with the next sof behind
them. The set must be committed before the previous frame has sent its last
beat, else the run fails, because the order would then be free. The run
also fails if the block takes the early sof before the previous frame's last
output beat has left the port.

The aborted frames of the burst carry eight beats and the records of their
first strip, so that each is aborted for its missing records after its first
beat has entered the vertical pass. Their ``FRAME_DONE`` events come about 27
cycles apart, closer than one event handshake to the APB domain, and
``FRAME_COUNT`` must count every one.

The sources keep the ordering rule of the interface specification. The pixel
source offers a frame's ``pix_in_sof`` once the block has taken the frame's
``side_in_sof`` record, or earlier when the record port held one of its
records back at the last rising edge. In ``realign`` the record source pauses
for 300 cycles once the block has taken a later frame's ``pix_in_sof`` while
records of an earlier frame are still to be sent, so that the block must wait
for the rest of that record frame. After its core reset each strip's records
are sent only after the previous strip's beats. Runs with a core reset at
pairing read ``FRAME_COUNT`` and ``RESYNC_COUNT`` just before the reset and
require the exact counts of the frames before it.

The last three frames of ``sizes`` are directed pictures at level 63 with
``SHARPNESS`` 0 and the deringer off. Their lines step across vertical or
horizontal edges, luma and chroma, by every value from 293 to 310, the largest
that the base mask admits on flat sides, and by smaller steps and larger ones
that take the narrow filter.

Power windows
-------------

``make power`` runs ``tb/power_tb.sv`` around the final netlist, which takes
the activity of three runs of the testbench in one window each. The power
bench checks each window's definition while it runs and reports a broken rule
with a line that starts ``POWER WINDOW ERROR``, which fails ``make power``.

.. list-table::
   :header-rows: 1

   * - window
     - run
     - opens
     - closes
     - rules
   * - full load
     - ``workload``
     - at input beat 1,024
     - 50,000 cycles later
     - a beat is offered and the scaler is ready in every cycle, a beat enters
       in at least 80% of the cycles, and every frame has ``CDEF_EN`` at 1;
       the run must not end inside the window
   * - partial load
     - ``partial``
     - at beat 1,024 of the second frame
     - at that frame's last beat
     - beats enter in 45% to 55% of the cycles (half the port's rate of one
       beat a cycle), and every frame has ``CDEF_EN`` at 0
   * - idle
     - ``idle``
     - 1,000 cycles after the last APB access
     - 16,000 cycles later
     - ``CTRL.ENABLE`` is 1, no beat, record or APB access is offered,
       ``apb_clk`` keeps running, and no SRAM chip enable is high

The SRAM rule watches ``ce_in`` of every ``fakeram_256x128`` instance through
a module that the power bench binds into the macro model. The same module
counts the accesses, the cycles in which ``ce_in`` is high at a rising edge of
the macro's clock, and the window's closing line gives their sum. ``make
power`` requires the activity file to have the chip enables high for that many
cycles, within two cycles a macro.

``make power-window-selftest`` builds the power bench around the RTL and runs
the three windows, which must close with every rule met. It then gives each
window a run or a fault (``+power_window=NAME`` takes another run's window,
``+power_fault=idle_at_reset`` or ``apb_clock_stopped`` breaks the idle one)
and requires exactly the expected rules to fail:

.. list-table::
   :header-rows: 1

   * - case
     - rules that must fail
   * - full-load window on ``stalls``
     - no beat offered, scaler not ready, run ended inside the window
   * - full-load window on ``sizes``
     - scaler not ready, beats in under 80% of the cycles
   * - full-load window on ``partial``
     - no beat offered, deringer bypassed, run ended inside the window
   * - partial window on ``workload``
     - deringer on, rate not half the port's rate
   * - idle window on ``workload``
     - input offered, an SRAM chip enable rose
   * - idle window opened at reset
     - block not configured, APB access
   * - idle window with ``apb_clk`` stopped
     - ``apb_clk`` did not run

Design checks
-------------

``tb/ppf_checks.sv`` binds two checkers into the RTL. They watch internal
signals that the scoreboard cannot see, and a failed check stops the run with
an assertion error.

.. list-table::
   :header-rows: 1

   * - module
     - check
     - reason
   * - ``ppf_out``
     - no beat is pushed into the output queue in the cycle of an abort, or
       after it until the next frame starts
     - an aborted frame's data is kept only where it already is, in the
       output queue and the output register (interface specification,
       section Realignment)
   * - ``ppf_linebuf``
     - a read of strip ``k`` that takes tap rows starts only once the
       deblocked-row writes of the row above have covered strips ``k`` and
       ``k+1`` (strip ``k`` alone at the row's last strip)
     - the deringer's above rows are the deblocked bottom rows of the
       previous superblock row, and their words are written a group of three
       strips at a time

The second check takes its own record of the written strips from the write
jobs, not from the counters that the reader's interlock compares.

The checkers run only in the project's own bench runs on the RTL
(``make bench``, ``tb/run_bench.sh``), which add ``tb/ppf_checks.sv`` to the
bench files. Sign-off's bench may not reach inside the design (signoff help
function, section design), and its design check fails on a ``bind`` into an
RTL module, so ``design.json`` lists only ``tb/ppf_tb.sv``: sign-off's bench,
coverage and mutants checks run without the checkers. A netlist has no
``ppf_out`` or ``ppf_linebuf`` instance to bind to, so the gate-level and
power runs run without them too. ``tb/run_bench.sh`` builds with
``--assert``, because Verilator 5.032 leaves assertions out without it.
Verilator 5.046, which sign-off uses, keeps them by default.

Mutant survivors
----------------

Sign-off's mutants check of run r10 passed with six survivors. The table says
how each is answered. A test that kills a mutant was seen to fail on a copy of
the RTL with that mutant applied, outside the repository.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - answer
   * - 9
     - ``u_side_unpack.row[1]`` inverted where ``row`` holds its value
     - equivalent, see below
   * - 10
     - ``abort`` dropped from ``u_out.push``
     - killed on the RTL by the ``ppf_out`` design check in ``resync``, but
       still a survivor of sign-off's check, see below
   * - 22
     - ``bw_done_group[5]`` stuck at 1 in the deblocked-row interlock of
       ``u_linebuf`` (``rd_lock_deblocked``)
     - equivalent, see below, but still a survivor of sign-off's check
   * - 26
     - ``step_1[0]`` inverted in the upper clip compare of ``f1`` in
       ``ppf_edge_filter``
     - equivalent, see below
   * - 96
     - ``u_frame_ctrl.port_done`` stuck at 0
     - killed by ``crowded`` (an ``EARLY_SOF`` frame's sof is taken while
       the previous frame is still in the block)
   * - 100
     - ``!send`` stuck at 0 in the ``FRAME_DONE`` backlog of ``u_cfg_sync``
     - killed by ``crowded`` (``FRAME_COUNT`` misses events of the burst)

With the design checks, on commit ``0979f32``, ``signoff run signoff/ppf.toml
--only bench,coverage,mutants`` passed all three checks in 1,714 s. The
mutants check caught 26 of 30 mutants over all modules and 20 of 20 in control
logic, against bars of 85% and 70%, and left survivors 9, 10, 22 and 26, as it
did on commit ``dee2553`` before the checks were added. That run had the
checks in sign-off's bench files; sign-off's design check then failed on the
two ``bind`` lines (CI of ``9cc7ecc``), and they were taken out of them. The numbers of the
draw are those of run r10.

Survivor 9 is equivalent. ``row`` is read only where ``pop_row`` is high, by
the writes of ``prev_strip[row]`` and of the ``s0_*`` registers, and
``pop_row`` implies ``B_POP``. The mutant changes the held value of ``row`` in
every state but ``B_STRIP`` and ``B_POP``, and an abort, which has priority,
holds it unchanged. ``B_POP`` is entered only from ``B_STRIP``, whose
transition writes ``row`` to 0, or through ``B_READ`` and ``B_CAPTURE``, which
take exactly one cycle each after ``B_STRIP``. There the mutant inverts bit 1
twice, so ``row`` is 0 again on entry to ``B_POP``. Inside ``B_POP`` only the
unmutated arm writes ``row``, and the state is left for ``B_FINISH``,
``B_MISSING`` or ``B_IDLE``, from which ``B_POP`` is reached again only through
``B_STRIP``. Every read of ``row`` therefore sees the same value as in the
design.

Survivor 26 is equivalent. ``step_1`` is a 10-bit two's-complement value and
the compare is ``step_1 > 63``. Inverting bit 0 maps each value to the other
member of its pair (2k, 2k+1). Because 63 is odd, both members of every pair
lie on the same side of the bound (62 and 63 below it, 64 and 65 above), so
the compare and ``f1`` never change. All 1,024 values were enumerated to
confirm it.

Survivor 10 lets the beat that reaches ``u_out`` in the cycle of the abort
into the output queue, so one more beat of an aborted frame can reach the
port. That beat is in order and correct, and the interface specification
leaves open how many beats of an aborted frame reach the port, so no
port-level test can fail on it. The ``ppf_out`` design check fails on it in
``resync`` (at 5,012 ns, when the frame that is one beat short is aborted) and
passes on the design. Sign-off's mutants check still counts the mutant as a
survivor: its flattened netlist has no ``ppf_out`` instance for the check to
bind to, and the checks are no longer in sign-off's bench files (see Design
checks).

Survivor 22 is equivalent. The mutant only widens ``rd_lock_deblocked``: for
a tap group below 32 it drops the group compare, and for a wider frame it
compares against ``bw_done_group`` with bit 5 set. So the two designs can
first differ only in a cycle where the reader would start a strip that needs
taps (row ``s`` from 1 to ``NSB - 1``, strip ``k`` of group ``g``) with the
deringed-row interlock released and the deblocked-row interlock of the design
still closed. The row above, ``s - 1``, is then a full 64-row superblock row,
whose strips carry at least 192 beats. No such cycle exists:

- The deblocked Cr job of a group is triggered when the group's last Cr beat
  leaves the horizontal pass, and it needs two cycles without a deringed-row
  job. A deringed job takes at most four cycles and starts at the end of a
  section of the final stream, which is at least 32 beats long in a full
  superblock row, so at most two deringed jobs meet the deblocked one and it
  has finished within 11 cycles. The deringed Cr job of the same group is
  triggered only when the deringer has sent the group's last Cr beat. The
  deringer filters a strip while the next one arrives, and its last Cr beat
  follows the last Cr beat of that next strip, or, for the row's last strip,
  the whole strip again in the drain slot. Both cases take at least 192 cycles
  after the trigger of the deblocked job. The deblocked count is therefore
  never behind the deringed count, and for a strip whose tap group is its own
  group (the first two strips of a group and the row's last strip) the
  released deringed-row interlock implies the released deblocked-row
  interlock.
- The third strip of a group, when it is not the row's last, takes taps from
  group ``g + 1``. Its read starts only after the reader has read strip
  ``k - 1`` and the horizontal input has sent that strip's Cr above rows,
  which clears ``bnd_busy``. By then at least 68 beats of row ``s`` have been
  sent (strip 0 in full and strip ``k - 1`` up to its Cr above rows, with at
  least 8 rows). The input queue holds 2 beats and the horizontal pass at
  most 39 (its 37-entry window and 2-entry output queue), so at least 27 beats
  have left the horizontal pass since the last Cr beat of group ``g + 1`` of
  row ``s - 1``. The deblocked job of that group has finished 11 cycles
  after that beat, well before the read starts.

The ``ppf_linebuf`` design check states the same rule at every read, and it
passes both on the design and on a copy of the RTL with the mutant applied.
The margins are far above these bounds in practice. A copy of the testbench
with a counting module, which is not kept in the repository, ran the twelve
runs on commit ``0979f32``: the deblocked Cr job of a group finished at least
215 cycles before the deringed one, and at least 826 cycles before a read of
a group's third strip.

The argument is written by hand. Sign-off's own proof does not decide the
mutant, so its mutants check still lists survivor 22.
