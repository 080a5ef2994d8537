Speedwell-PPF interface
=======================

This is what the block shows at its ports and registers. The filtering itself
is defined in the design plan and the reference model. Pin sides, port timing
budgets and the hand-off views are in the integration notes.

Ports
-----

Every data input is captured by a flip-flop in the cycle it arrives.
``pix_in_valid`` and ``side_in_valid`` also reach, through an AND with the
ready output, the input register's enable and the occupancy count, and
``pix_out_ready`` enables the output register and the output queue's read
pointer. Every output comes from a flip-flop, except that ``pix_in_ready``,
``side_in_ready``, ``pix_out_valid``, ``apb_pready`` and ``apb_irq`` are gated
low by their domain's synchronized reset, and ``scan_out`` is gated low by
``scan_en``. ``test_mode`` selects each reset pin in place of its synchronized
reset.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - south
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south
     - core domain reset, active low
   * - ``apb_clk``
     - 1
     - in
     -
     - south
     - 100 MHz register clock, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - south
     - APB domain reset, active low
   * - ``pix_in_data``
     - 40
     - in
     - core_clk
     - west
     - four samples of one row, leftmost in bits 9:0
   * - ``pix_in_valid``, ``pix_in_ready``
     - 1, 1
     - in, out
     - core_clk
     - west
     - handshake; a beat moves when both are high at a clock edge
   * - ``pix_in_sof``
     - 1
     - in
     - core_clk
     - west
     - first beat of a frame
   * - ``pix_in_tag``
     - 4
     - in
     - core_clk
     - west
     - frame tag, read only with ``pix_in_sof``
   * - ``side_in_data``
     - 64
     - in
     - core_clk
     - west
     - one side-information record
   * - ``side_in_valid``, ``side_in_ready``
     - 1, 1
     - in, out
     - core_clk
     - west
     - handshake
   * - ``side_in_sof``
     - 1
     - in
     - core_clk
     - west
     - first record of a frame
   * - ``pix_out_data``
     - 40
     - out
     - core_clk
     - east
     - four filtered samples
   * - ``pix_out_valid``, ``pix_out_ready``
     - 1, 1
     - out, in
     - core_clk
     - east
     - handshake
   * - ``pix_out_sof``
     - 1
     - out
     - core_clk
     - east
     - first beat of a frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - apb_clk
     - south
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - apb_clk
     - south
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - 32, 32
     - in, out
     - apb_clk
     - south
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1, 1
     - out
     - apb_clk
     - south
     - transfer end and error
   * - ``apb_irq``
     - 1
     - out
     - apb_clk
     - south
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - both
     - south
     - scan shift enable and test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - core_clk for bits 14:0, apb_clk for bit 15
     - south
     - scan chains; ``scan_out`` is low while ``scan_en`` is low

Either clock may run slower than its rated frequency, as long as ``core_clk``
is at least as fast as ``apb_clk``. The core side must see every APB reset
pulse, and the committed set's flag must cross ahead of the fetch
acknowledge, and both hold for any such pair of clocks.

``pix_out_valid``, once high, stays high with ``pix_out_data`` and
``pix_out_sof`` unchanged until the beat is taken, unless a core reset
intervenes. ``pix_in_ready`` and ``side_in_ready`` can fall without a
transfer. The block places no rule on how a source holds ``pix_in_valid`` or
``side_in_valid``.

Pixel and record streams
------------------------

The beat order of a frame is given in the design plan, "Pictures and stream
order", and the output order in "Output order". A frame of ``W x H`` is exactly
``3WH/8`` beats in and out, with ``W/8 x H/8`` records.

The block accepts records without waiting for pixels. ``side_in_ready`` is
high while fewer than 26 records are held that the block has not yet used
(the queue's 24 entries, its head and the input register), whatever the
configuration and the state of the pixel stream. A strip's records are used
when the block builds that strip's parameters, at most one strip ahead of the
vertical-edge pass. The vertical-edge pass takes a strip's first beat only
once those parameters are built, so at most two beats of a strip (the input
register's depth) are accepted before all that strip's records have arrived.
A source that sends all records of a strip before the strip's pixels
therefore never deadlocks.

A source must not offer ``pix_in_sof`` before the block has accepted the same
frame's ``side_in_sof`` record, unless the record port is holding back one of
its records (``side_in_valid`` high and ``side_in_ready`` low). A source must
not wait for ``side_in_ready`` before it offers ``pix_in_sof``. It must give
both the same 4-bit frame tag, counting up by one from frame to frame. The
record's tag is in bits 63:60 of the record that carries ``side_in_sof``.
Every record of a frame is used before the frame's last strip enters the
vertical-edge pass, so after a frame's last beat the record port stalls only
once the next frame's ``side_in_sof`` has been accepted. The early offer
therefore happens only after beats were lost, and it lets the block end the
damaged frame.

Frames never overlap inside the block. ``pix_in_ready`` is high between frames
only while all of these hold:

- The previous frame, its flush included, has left the output port.
- ``ENABLE`` is set in the applied configuration.
- No set is waiting to be fetched or being fetched. This includes the time
  after a core reset and the time in which the core sees the APB domain in
  reset.
- No ``pix_in_sof`` beat is already held in the input register, and the
  register has room.

Within a frame it is high while the input register has room, until the
frame's last beat by count, or a ``pix_in_sof``, has been taken. It then stays
low until the frame has left the output port.

Side-information record
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``edge_left``
     - transform or prediction edge on the block's left side; bit 0 for rows
       0 to 3, bit 1 for rows 4 to 7
   * - 3:2
     - ``edge_vmid``
     - vertical edge through the middle (column 4), upper and lower half
   * - 5:4
     - ``edge_top``
     - edge on the top side; bit 4 for columns 0 to 3, bit 5 for columns 4 to 7
   * - 7:6
     - ``edge_hmid``
     - horizontal edge through the middle (row 4), left and right half
   * - 9:8
     - ``tx_w``
     - transform width: 0 is 4, 1 is 8, 2 and 3 are 16 or more
   * - 11:10
     - ``tx_h``
     - transform height, coded as ``tx_w``
   * - 15:12
     - ``coded``
     - coded coefficients in quadrant TL (bit 12), TR, BL, BR (bit 15)
   * - 21:16
     - ``qp``
     - quantizer, 0 to 63
   * - 22
     - ``intra``
     - intra-coded block
   * - 30:23
     - ``mv_x``
     - horizontal motion vector, two's complement, quarter samples, saturated
   * - 38:31
     - ``mv_y``
     - vertical motion vector, as ``mv_x``
   * - 41:39
     - ``ref``
     - reference index
   * - 45:42
     - ``y_pri``
     - luma primary deringing strength, 0 to 15
   * - 47:46
     - ``y_sec``
     - luma secondary strength code (0, 1, 2, 4)
   * - 51:48
     - ``uv_pri``
     - chroma primary strength
   * - 53:52
     - ``uv_sec``
     - chroma secondary strength code
   * - 54
     - ``bypass``
     - no deringing in this block
   * - 59:55
     - reserved
     - ignored
   * - 63:60
     - ``tag``
     - frame tag; read only in the record that carries ``side_in_sof``

The decoder sends the same deringing fields in every record of a 64x64 area.
The block takes them from each block's own record.

Realignment
-----------

The block pairs one pixel frame with one record frame. Outside a frame's own
records, a record without ``side_in_sof`` at the head of the record queue is
discarded. When the block is ready for a new frame and has taken a ``pix_in_sof`` beat:

1. if the first queued record carries ``side_in_sof`` with the same tag, the
   frame starts;
2. if it carries ``side_in_sof`` with another tag, the older of the two frames
   is dropped: the pixel frame when ``(record tag - pixel tag) mod 16`` is 1 to
   8, else the queued record frame;
3. if no record is held at all, the pixel frame is dropped.

A dropped pixel frame is accepted and discarded up to the next ``pix_in_sof``.
A dropped record frame is discarded up to the next ``side_in_sof``, after which
the pairing is decided again for the same pixel frame. Until that
``side_in_sof`` reaches the head of the record queue the pairing waits, and
rule 3 does not apply even when the queue runs empty. After a core reset the
block discards records up to the first ``side_in_sof`` and beats up to the
first ``pix_in_sof``, and rule 3 applies as soon as no record is held.

While a frame runs the block checks both counts:

- A ``side_in_sof`` record where a record of the running frame is needed means
  the frame has lost records. The frame is *aborted* once the vertical-edge
  pass has taken the parameters built before the missing record, which can be
  up to a strip before its pixels reach the missing record. The
  ``side_in_sof`` record is kept and starts the next pairing. If the frame's
  own ``pix_in_sof`` beat has not yet entered the vertical-edge pass, it is
  discarded with the frame.
- A ``pix_in_sof`` before the frame's last beat aborts the frame once the
  frame's beat ahead of it in the two-beat input register, if any, has entered
  the vertical-edge pass. That ``pix_in_sof`` is kept. The aborted frame's
  remaining records, queued or still to come, are discarded up to the next
  ``side_in_sof``, and the kept ``pix_in_sof`` is then paired under rules 1
  and 2, as after a dropped record frame.
- A record without ``side_in_sof`` after the frame's last record, and a beat
  without ``pix_in_sof`` after its last beat, are discarded up to the next
  ``side_in_sof`` or ``pix_in_sof``. The frame itself completes normally.

A queued record frame that no pixel frame matches is only dropped when the
next ``pix_in_sof`` is taken (rule 2), and the unused records of a cut frame
are only discarded at its abort. Until then the queue can fill and hold
``side_in_ready`` low. This happens after a frame is cut with more than about
24 of its records unused, after a frame of more than 26 records loses its
``pix_in_sof``, or after a source has broken the ordering rule. The source's
next ``pix_in_sof``, which the ordering rule lets it offer then, ends the
wait.

From the abort on, the aborted frame's data is discarded everywhere but in the
four-beat output queue and the output register. The scaler therefore sees a
short frame, ended by the next ``pix_out_sof``. How many of its beats reach the port is not
specified; all of them are in the correct order and are correct for the
records that the block used. The aborted frame finishes once those beats have
left.

Every event in this section that drops or aborts anything adds one to
``RESYNC_COUNT`` and sets ``IRQ_STATUS.RESYNC``. An abort counts once, even when
an early ``pix_in_sof`` and a missing record meet in one cycle, and when the
frame's own ``pix_in_sof`` beat is discarded with it. A frame that loses its
``pix_in_sof`` counts twice: once for its beats, discarded as extra beats after
the frame before, and once when its record frame is dropped under rule 2. Dropping a frame
under rules 2 and 3 counts once per frame, and so does discarding the extra
records or beats after one frame. The discarding that follows a core reset, a
drop or an abort is not counted again. A pixel event and a record event in the
same cycle count as two. The block accepts the next frame's records while the
current frame runs, whenever its record queue has room.

Registers
---------

Registers are 32 bits wide at word addresses. Every access has one wait state:
``apb_pready`` is low in the first access cycle and high in the second. A write
takes effect at the end of the first access cycle, and a read returns the
register's value in that cycle. ``apb_pslverr`` is valid only while
``apb_pready`` is high. ``apb_prdata`` holds the data of the last
completed access: the value read, or 0 after a write, an error or an APB
reset.

An access completes with ``apb_pslverr`` high and changes nothing, and a read
returns 0, when it is any of these:

- an access to a word address above 0x024
- a write to ``ID``, ``STATUS``, ``FRAME_COUNT`` or ``RESYNC_COUNT``
- a write of 1 to ``COMMIT`` bit 0 while ``PENDING`` reads 1

Bits that no field names read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - 31:0
     - ``ID``
     - RO
     - 0x50504631
     - block identifier ("PPF1")
   * - 0x004
     - ``CTRL``
     - 0
     - ``ENABLE``
     - RW
     - 0
     - accept frames
   * -
     -
     - 1
     - ``CDEF_EN``
     - RW
     - 0
     - deringing on
   * - 0x008
     - ``SIZE``
     - 11:0
     - ``WIDTH``
     - RW
     - 64
     - picture width, 64 to 3,840 and a multiple of 8 for a commit
   * -
     -
     - 28:16
     - ``HEIGHT``
     - RW
     - 16
     - picture height, 16 to 4,096 and a multiple of 8 for a commit
   * - 0x00C
     - ``FILTER``
     - 2:0
     - ``SHARPNESS``
     - RW
     - 0
     - deblocking sharpness
   * -
     -
     - 7:4
     - ``INTRA_DELTA``
     - RW
     - 0
     - level added on intra edges
   * -
     -
     - 9:8
     - ``DAMPING``
     - RW
     - 0
     - deringing damping
   * - 0x010
     - ``COMMIT``
     - 0
     - ``COMMIT``, ``PENDING``
     - RW
     - 0
     - A write of 1 commits the set, and a write of 0 does nothing. A read
       returns ``PENDING``.
   * - 0x014
     - ``STATUS``
     - 0
     - ``PENDING``
     - RO
     - 0
     - a committed set, or a fetch of the set, is under way
   * -
     -
     - 1
     - ``ACTIVE``
     - RO
     - 0
     - a frame is in the block, seen through a two-flop synchronizer
   * - 0x018
     - ``IRQ_STATUS``
     - 0
     - ``FRAME_DONE``
     - RW1C
     - 0
     - a frame has finished
   * -
     -
     - 1
     - ``RESYNC``
     - RW1C
     - 0
     - a realignment event
   * -
     -
     - 2
     - ``CFG_ERROR``
     - RW1C
     - 0
     - a commit with ``SIZE`` out of range
   * - 0x01C
     - ``IRQ_ENABLE``
     - 2:0
     - enables
     - RW
     - 0
     - one enable for each bit of ``IRQ_STATUS``
   * - 0x020
     - ``FRAME_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - frames that have finished, aborted ones included, counting on from 0
       after 65,535
   * - 0x024
     - ``RESYNC_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - realignment events, counting on from 0 after 65,535

``SIZE`` resets to 0x00100040 and keeps any value written to its fields, in
range or not. ``apb_irq`` is
registered. It rises one ``apb_clk`` cycle after a bit of ``IRQ_STATUS &
IRQ_ENABLE`` is set, and falls one cycle after the last such bit is cleared or
disabled.

Configuration sets
~~~~~~~~~~~~~~~~~~

``CTRL``, ``SIZE`` and ``FILTER`` form the configuration set. Writing them
changes nothing in the core. A write of 1 to ``COMMIT``, with ``SIZE`` in range
and ``PENDING`` at 0, copies the three, as they stand in its first access
cycle, into a committed set and sets ``PENDING``. Later writes to the three
wait for the next commit.

The core fetches the committed set when no frame is in the block and no
``pix_in_sof`` beat has been taken, before it accepts the next ``pix_in_sof``.
The fetch is a four-phase handshake through the crossing, and ``PENDING``
clears when it ends, so a read of 0 means that the core holds the new set. A
frame therefore never sees half of two sets. A set committed during a frame
applies from the next frame that starts after the current one, its flush
included, has left. A set whose commit reaches the core after the next
frame's ``pix_in_sof`` beat has been taken applies from the frame after that
one. The frame whose ``pix_in_sof`` aborts the running frame keeps the
running frame's set, and a set committed meanwhile applies from the frame
after it. How long ``PENDING`` stays set is not fixed, so software polls it.

``PENDING`` also reads 1 while the core fetches the set after a core reset or
an APB reset, although nothing was committed. A commit while ``PENDING`` reads
1 completes with ``apb_pslverr`` and is ignored, whatever its ``SIZE``. A
commit whose ``SIZE`` is out of range (not a multiple of 8, or outside the
ranges above) completes without error, sets ``IRQ_STATUS.CFG_ERROR`` and is
otherwise ignored.

``FRAME_COUNT`` and ``IRQ_STATUS.FRAME_DONE`` count a frame once its last beat
has left the output port, or, for an aborted frame, once the beats left in the
output queue have gone. A dropped pixel frame never starts and is not counted
there, and a frame cut by a core reset does not finish. Every event crosses to
the APB domain by its own handshake, so the counters follow the events by a
few ``apb_clk`` cycles, and events that come faster are queued in the core
domain.

Requests that meet
~~~~~~~~~~~~~~~~~~

The APB side serves one access at a time. Where an access meets the hardware,
or two hardware requests meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - A write of 1 to an ``IRQ_STATUS`` bit in the same cycle as the hardware
       sets that bit
     - The bit stays set. The write still clears the other bits that it names.
   * - A read of ``FRAME_COUNT`` or ``RESYNC_COUNT`` in the first access cycle
       of a count
     - The read returns the value before the count. The next read sees it.
   * - A read of ``IRQ_STATUS`` whose first access cycle is the cycle in
       which a bit is set
     - The read returns the value before the set.
   * - A commit while the fetch of the previous set is under way
     - ``PENDING`` reads 1 from the commit until the fetch ends, so the
       commit is refused with ``apb_pslverr``.
   * - A commit, with no commit pending, while the core has requested a fetch
       (after a core reset or an APB reset) that the APB side has not yet
       answered, the cycle in which it would answer included
     - ``PENDING`` reads 0 and the commit is accepted. The answer comes no
       earlier than two ``apb_clk`` cycles after the commit and carries the
       new set, and ``PENDING`` clears when that fetch ends.
   * - A commit and a ``pix_in_sof`` beat taken while no frame runs
     - The order is free. If the set reaches the core first, ``pix_in_ready``
       falls and the frame waits for the new set. If the beat is taken first,
       the frame runs with the old set and the new one applies to the frame
       after it.
   * - A core reset during an APB access
     - The access completes normally. A commit is accepted, unless
       ``PENDING`` reads 1, and the core fetches the set after its reset.
   * - A core reset during a fetch
     - The fetch is abandoned, and the core fetches the set again after its
       reset. The set is not lost.
   * - A core reset while an event is crossing or queued
     - Events not yet counted in the APB domain may be lost.
   * - An APB reset during an APB access
     - ``apb_pready`` stays low while the domain is in reset. The access then
       completes normally with one wait state, and a write acts on the reset
       values. If the reset masks the completion of a write that has already
       taken effect, the write is performed again.
   * - An APB reset while a frame runs
     - See "Resets". The frame finishes with the set that the core holds.

Resets
------

Each domain has its own active-low reset. ``core_rst_n`` and ``apb_rst_n`` must
each stay low for at least four cycles of their own clock, with that clock
running. Each passes a two-flop synchronizer of plain flip-flops in its own
domain, so both its assertion and its release take effect at a clock edge, two
or three cycles after the pin changes. No flip-flop of the block has an
asynchronous reset. In this document a domain *is in reset* while its
synchronized reset is asserted.

While the core domain is in reset, ``pix_in_ready``, ``side_in_ready`` and
``pix_out_valid`` are low. They fall with the synchronized reset, two or three
``core_clk`` edges after ``core_rst_n`` falls. No transfer is accepted in the
first cycle after the reset ends. ``side_in_ready`` rises at the second
``core_clk`` edge after the synchronized reset is released.

A core reset alone discards every beat and record in the block and the applied
configuration, but keeps the APB registers and their counters. After it, the
core fetches the last committed set from the APB domain before
``pix_in_ready`` rises, and realigns as described above. If no set was ever
committed since the last APB reset, the fetch returns the reset values and the
block stays disabled.

While the APB domain is in reset, ``apb_pready`` and ``apb_irq`` are low. An
access that starts in the first cycle after the reset ends completes normally.
An APB reset alone returns the registers and counters to their reset values.
The core side also synchronizes ``apb_rst_n`` itself, so it treats the APB
domain as in reset two or three ``core_clk`` edges after the pin falls, some
20 ns before that domain's own synchronizer acts. It keeps doing so until the
release of that domain's reset has crossed to it. Meanwhile it drops the
events that it has not yet sent. An event that is crossing when ``apb_rst_n``
falls is lost too, so the counters start from 0 after the reset. The core finishes the frame that it holds
with the set that it has, then applies the reset values (``ENABLE`` = 0) and
accepts no further frame until a new set is committed.

Test
----

``test_mode`` replaces each synchronized reset by its pin, for scan test.
``scan_en`` selects the scan input of every flip-flop and opens every clock
gate. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14
shift on ``core_clk`` and chain 15 on ``apb_clk``. The chains' lengths and order
are in the integration notes.
