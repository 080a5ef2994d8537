Design review
=============

The plan was reviewed against the requirements before design work started, and
again later by a second reading of the plan. Each finding is listed with the
failing case that shows it, its severity, the fix that the specification now
carries (or the reason for none), and the test or run that covers it. Bench
runs are those of ``tb/ppf_tb.sv`` (``+test=NAME``). Every bench run named here
passes on the RTL of commit ``b79e6c5``. The four-state simulation
(``make four-state``) runs on the netlists of run r06, where it still finds
``pix_in_ready`` unknown after reset. The drop analysis and sign-off's crossing
and timing checks need the routed database, which run r06 has not reached, so
none of these has run.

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
     - Bench runs ``core_reset`` and ``apb_reset`` (each reset alone in
       mid-traffic, with an access in the first cycle after it ends); the
       four-state simulation from power-up.
   * - 2
     - ``pix_out_ready`` falls for one cycle, and the registered stall lets up
       to three more beats arrive at a one-beat output stage.
     - high
     - ``ppf_out`` holds four beats and stops the pipeline while it holds more
       than one.
     - Bench run ``stalls`` (random ``pix_out_ready``, every beat compared).
   * - 3
     - After a core reset in mid-frame, or after one lost record, the record
       stream stays shifted against the pixels for every later frame.
     - high
     - ``side_in_sof`` and realignment: records are dropped up to
       ``side_in_sof`` and beats up to ``pix_in_sof``, the event is counted and
       raises an interrupt.
     - Bench runs ``core_reset`` and ``resync``.
   * - 4
     - In superblock row 1, strip 2's write group rewrites the words that the
       deringer, a strip behind, still has to read for its upper taps.
     - high
     - The deringer's two above rows are read at the same strip top as the
       boundary rows and held; every word is read before it is rewritten.
     - Bench run ``sizes`` (frames of three superblock rows and more at several
       widths); the line-buffer assertion on rewritten words.
   * - 5
     - The installed ``fakeram_256x128`` model ORs each write into the old
       word, so reads from the third superblock row on return a mix of rows.
     - high
     - A whole-word model of the project's own, named under the macro's entry
       in the sign-off configuration.
     - Every bench frame taller than two superblock rows, on the RTL and on the
       netlists.
   * - 6
     - One feed point per bump reads about 2.6% of drop at full load against the
       2.4% limit, before the logic in the channels.
     - high
     - Straps of both rails in every bump row and column, fed at points along
       the straps under each pad; straps sized from a drop run on the first
       placement.
     - Drop analysis of the grid on the first placement; sign-off's drop check
       on the routed database.
   * - 7
     - A setting applied at the next ``pix_in_sof`` lands on the previous
       frame's tail; a copy taken between two APB writes gives a torn set.
     - medium
     - Only a committed set crosses, and it is applied after the previous
       frame, flush included, has left.
     - Bench run ``back_to_back``.
   * - 8
     - At 1,280 wide, strip 159 is alone in its write group and its rows are
       never written; an odd strip count leaves a lone side record.
     - medium
     - A row's last partial group, or lone record, is written as whole padded
       words.
     - Bench run ``sizes`` (1,280 and 1,000 wide, three superblock rows).
   * - 9
     - Shifting luma by 3 rows and chroma by 2 breaks co-siting in the output
       strips.
     - medium
     - Output strips are shifted by 4 luma and 2 chroma rows (60 + 30, then
       64 + 32, then a 4 + 2 flush).
     - The model's output order and every bench comparison.
   * - 10
     - The size table left out the controller's channel registers and the
       deringer's margins; the totals were low.
     - medium
     - Size table corrected; the first synthesis replaces it.
     - First synthesis, cells per unit in ``runs/``.
   * - 11
     - A core reset after the next frame's ``side_in_sof`` was accepted: the
       block drops records up to the frame after, so the next pixel frame is
       paired with the wrong records, or waits for records that never come.
     - high
     - A 4-bit frame tag on both streams (``pix_in_tag`` and bits 63:60 of the
       ``side_in_sof`` record); a source offers ``pix_in_sof`` only after its
       record frame has been accepted; an unmatched pixel frame is dropped, and
       so is one with no queued record, rather than waited for.
     - Bench run ``reset_pairing``.
   * - 12
     - A frame that loses one beat never finishes, so the next frame is never
       accepted; the scaler's view of the damaged frame was not specified.
     - high
     - On a count error the frame is aborted everywhere but the output queue
       and counts as finished; the scaler sees a short frame ended by the next
       ``pix_out_sof``.
     - Bench run ``resync`` (one beat short, one record missing).
   * - 13
     - The asynchronous assertion of a reset reaches ``pix_in_ready``,
       ``pix_out_valid``, ``apb_pready`` and clock-gate enables untimed, inside
       the neighbours' setup window.
     - high
     - Both edges of each reset are synchronized by plain flip-flops; no
       flip-flop has an asynchronous reset, and every reset, gate enable and
       port qualifier comes from the synchronized reset.
     - Sign-off's crossing check (reset scheme) and timing of the reset
       synchronizer outputs; bench runs ``core_reset`` and ``apb_reset``.
