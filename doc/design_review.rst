Design review
=============

The plan was reviewed against the requirements before design work started, and
again later by a second reading of the plan. Each finding is listed with the
failing case that shows it, its severity, the fix that the specification now
carries (or the reason for none), and the test or run that covers it. Bench
runs are those of ``tb/ppf_tb.sv`` (``+test=NAME``).

The RTL of ``ae3ea0d`` repairs the edge filter's 14-tap path for steps from
293 to 310 and realignment after a cut frame or a lost ``pix_in_sof`` (rows
11 and 12), and its bench passes 12 of 12 runs. Run r16
(``runs/r16-repaired-rtl-rebuild.rst``) rebuilt it from an empty build folder
to the GDS, and its whole sign-off run gave SIGNOFF PASS (28 checks passed,
among them slack, electrical, clocks, crossings, ir with 1.63% and 1.53%,
routing, drc, lvs, gatesim, bench, coverage and mutants). On its final
database the project's checks pass (scan shift 16 of 16 chains, four-state
23 of 23, 0.34% SLVT, floorplan and scan, feed points, views), ``make
power`` meets both ratios (idle 12.81%, partial 36.61%), and the clock tree
misses the plan's skew budget (162.0 ps at the slow corner against 100 ps).
Where a row below cites an open slack or electrical item of an earlier run,
r16 closes it.

The evidence is run r13 (RTL of ``31265ae``, flow of ``cd69381`` with the
ECO routing of ``573c7cd``) unless a row says otherwise. Run r14 (flow of
``5221965``, ``runs/r14-eco-mend-and-signoff.rst``) repeated the whole
sign-off run on a rebuilt database: every bench run passes on the RTL (16 of
16 items) and on the netlists (gatesim, 24 of 24), the crossing, clocks,
drop (1.62% and 1.56%) and rtl checks pass, the four-state simulation keeps
23 of 23 control outputs known and the scan shift simulation shifts 16 of 16
chains. Sign-off's slack check is open (setup -37.7 ps, hold -7.8 ps) and
its electrical check fails one item, port_buffers on the scan_out ports
(row 13); every slew and load item passes. ``make power`` on r14 misses the
idle ratio (16.76% against 15%). Run r15 (``runs/r15-clean-rebuild.rst``),
a rebuild from an empty build folder with the changes made after r14 (flow
of ``cbb2cd0``), routed clean (0 violations after the main routing, the
ECO's full reroute and the reroute around the last ECO stage's 16
violations) and ran the whole sign-off run, which had not ended when this was
written: 22 checks passed (among them drc, lvs, rtl, clocks, crossings,
gatesim, bench, coverage and mutants), slack and electrical failed; routing,
ir and power had not ended. Slack misses hold
by 17.6 ps at the fast corner on 3 endpoints (two SRAM input pins; setup is
met) and electrical has 2 slew pins over the limit at the slow corner; the
project's checks pass on its final database (scan shift 16 of 16 chains,
four-state 23 of 23, 0.44% SLVT, floorplan and scan, feed points), and
``make power`` meets both ratios (idle 13.22%, partial 37.00%). Its clock
tree misses the plan's skew budget (168.5 ps at the slow corner on the final
database against 100 ps).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - A 20-cycle core reset with no input leaves every bank's clock gate
       closed, so synchronous resets never act and ``pix_out_valid`` is unknown
       afterwards.
     - high
     - Every root gate is open while its domain's synchronized reset (or a
       frame abort) is asserted, and reset sets the gate-enable flip-flops.
       The core side also synchronizes the ``apb_rst_n`` pin itself
       (``fe9a20e``), because the APB domain's synchronized reset is unknown
       for two ``apb_clk`` edges after power-up.
     - Bench runs ``core_reset`` and ``apb_reset`` (each reset alone in
       mid-traffic, with an access in the first cycle after it ends) pass in
       r10. The four-state simulation from power-up passes on r10's routed
       netlist: 23 of 23 control outputs known (3,041 ``core_clk`` and 300
       ``apb_clk`` cycles). On the RTL before ``fe9a20e`` (run r06) it found
       ``pix_in_ready`` unknown.
   * - 2
     - ``pix_out_ready`` falls for one cycle, and the registered stall lets up
       to three more beats arrive at a one-beat output stage.
     - high
     - ``ppf_out`` holds four beats and stops the pipeline while it holds more
       than one.
     - Bench run ``stalls`` (random ``pix_out_ready``, every beat compared)
       passes in r10 on the RTL and the netlists.
   * - 3
     - After a core reset in mid-frame, or after one lost record, the record
       stream stays shifted against the pixels for every later frame.
     - high
     - ``side_in_sof`` and realignment: records are dropped up to
       ``side_in_sof`` and beats up to ``pix_in_sof``, the event is counted and
       raises an interrupt.
     - Bench runs ``core_reset`` and ``resync`` pass in r10. Mutant 100 of
       r10's mutant run survives: with ``ppf_cfg_sync`` no longer queuing an
       event that arrives during a handshake, no run fails, so the bench does
       not check every count.
   * - 4
     - In superblock row 1, strip 2's write group rewrites the words that the
       deringer, a strip behind, still has to read for its upper taps.
     - high
     - The deringer's two above rows are read at the same strip top as the
       boundary rows and held; every word is read before it is rewritten.
     - Bench run ``sizes`` (frames of three superblock rows and more at several
       widths) passes in r10, with the assertion in ``ppf_linebuf`` on words
       rewritten before their last read active in every RTL run.
   * - 5
     - The installed ``fakeram_256x128`` model ORs each write into the old
       word, so reads from the third superblock row on return a mix of rows.
     - high
     - A whole-word model of the project's own, named under the macro's entry
       in the sign-off configuration.
     - Every bench frame taller than two superblock rows, on the RTL and on
       the netlists, passes in r10.
   * - 6
     - One feed point per bump reads about 2.6% of drop at full load against the
       2.4% limit, before the logic in the channels.
     - high
     - Straps of both rails in every bump row (M8) and column (M9), fed at
       five points along each strap under each pad: 176 points for VDD and
       170 for VSS. The straps were not sized from a drop run, since no drop
       run on a placed database is recorded.
     - Passes in r13: sign-off's drop check on the final database gives
       1.63% on VDD and 1.53% on VSS at full load (141 mW) against 2.4%, with
       the grid derived again in r11 (M8 and M9 pairs of 2.0 um straps every
       12.5 and 25 um). ``make sources`` on r13 finds every feed point on its
       own rail's strap. r10's grid gave 2.95% and 2.93%.
   * - 7
     - A setting applied at the next ``pix_in_sof`` lands on the previous
       frame's tail; a copy taken between two APB writes gives a torn set.
     - medium
     - Only a committed set crosses, and it is applied after the previous
       frame, flush included, has left.
     - Bench run ``back_to_back`` passes in r10.
   * - 8
     - At 1,280 wide, strip 159 is alone in its write group and its rows are
       never written; an odd strip count leaves a lone side record.
     - medium
     - A row's last partial group, or lone record, is written as whole padded
       words.
     - Bench run ``sizes`` (1,280 and 1,000 wide, three superblock rows)
       passes in r10.
   * - 9
     - Shifting luma by 3 rows and chroma by 2 breaks co-siting in the output
       strips.
     - medium
     - Output strips are shifted by 4 luma and 2 chroma rows (60 + 30, then
       64 + 32, then a 4 + 2 flush).
     - The model's output order and every bench comparison, which pass in r10.
   * - 10
     - The size table left out the controller's channel registers and the
       deringer's margins; the totals were low.
     - medium
     - Size table corrected; the first synthesis replaces it. Four lanes is
       the only value that the RTL supports (design plan, section Size).
     - The first synthesis (r01) gave 199,954 cells, and the synthesis of
       the frozen RTL in r10 gives 134,647, both far above the planned 50,000
       and the corrected 59,500. Sign-off's size check passes in r10 against
       its ceiling of 150,000.
   * - 11
     - A core reset after the next frame's ``side_in_sof`` was accepted: the
       block drops records up to the frame after, so the next pixel frame is
       paired with the wrong records, or waits for records that never come.
     - high
     - A 4-bit frame tag on both streams (``pix_in_tag`` and bits 63:60 of the
       ``side_in_sof`` record); a source offers ``pix_in_sof`` only after its
       record frame has been accepted, or while the record port holds one of
       its records back; an unmatched pixel frame is dropped, and so is one
       with no queued record, rather than waited for.
     - Bench run ``reset_pairing`` passes in r10. Bench run ``realign``
       (``ae3ea0d``) repeats the case with records sent strip by strip after
       the reset, and passes.
   * - 12
     - A frame that loses one beat never finishes, so the next frame is never
       accepted; the scaler's view of the damaged frame was not specified.
     - high
     - On a count error the frame is aborted everywhere but the output queue
       and counts as finished; the scaler sees a short frame ended by the next
       ``pix_out_sof``. A frame cut with most of its records unused, or one
       that loses its ``pix_in_sof``, fills the record queue; the source's next
       ``pix_in_sof``, which the ordering rule lets it offer then, ends the
       wait, and the pairing waits for the next ``side_in_sof`` rather than
       dropping that frame.
     - Bench run ``resync`` (one beat short, one record missing) passes in
       r10. Bench run ``realign`` (a frame cut after its first beat, a lost
       ``pix_in_sof``, a frame with only its ``side_in_sof`` record) passes
       on ``ae3ea0d`` and fails on the RTL before it, which stopped both
       streams in the first two cases and counted the third twice. Three mutants of r10's run survive here: the abort term of
       ``ppf_out``'s push stuck at 0 (10), ``port_done`` of ``ppf_frame_ctrl``
       stuck at 0 (96), and a row bit inverted in the unpacker's missing-record
       branch (9).
   * - 13
     - The asynchronous assertion of a reset reaches ``pix_in_ready``,
       ``pix_out_valid``, ``apb_pready`` and clock-gate enables untimed, inside
       the neighbours' setup window.
     - high
     - Both edges of each reset are synchronized by plain flip-flops; no
       flip-flop has an asynchronous reset, and every reset, gate enable and
       port qualifier comes from the synchronized reset.
     - Sign-off's crossing check (reset scheme on both reset pins and on the
       APB reset carried to the core) passes in r10, and bench runs
       ``core_reset`` and ``apb_reset`` pass. In r13 sign-off's clocks check
       passes (port-register skew within 50 ps, r10: 69 ps), and the slack
       check is open: in the shift mode, where the reset pin is plain data
       through the test_mode bypass, ``core_rst_n`` to
       ``u_core_rst_sync/meta`` misses hold by 20.2 ps at every corner, which
       the flow never repaired because its SDC dropped hold on the reset
       inputs (changed in ``986e0d4``, not yet run); the other misses are on
       other paths (setup -31.2 ps, hold -6.5 ps).
