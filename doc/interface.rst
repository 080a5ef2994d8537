Speedwell-PPF interface
=======================

This is what the block shows at its ports and registers. The filtering itself
is defined in the design plan (``doc/plan.rst``) and the reference model.

Ports
-----

Every port is registered inside the block. Inputs go straight to flip-flops,
and outputs come straight from flip-flops, except that ``pix_out_ready`` also
enables the output register and the output queue's read pointer.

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
     - frame tag, read with ``pix_in_sof``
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
     - both
     - south
     - scan chains; ``scan_out`` is low while ``scan_en`` is low

Pixel and record streams
------------------------

The beat order of a frame is given in the design plan, "Pictures and stream
order", and the output order in "Output order". A frame of ``W x H`` is exactly
``3WH/8`` beats in and out, with ``W/8 x H/8`` records.

The block accepts records without waiting for pixels. It holds up to two strips
of records beyond those of the strip being filtered, and it accepts the pixels
of a strip only once all that strip's records have arrived. A source that sends
all records of a strip before the strip's pixels therefore never deadlocks.

A source must not offer ``pix_in_sof`` before the block has accepted the same
frame's ``side_in_sof`` record, and must give both the same 4-bit frame tag,
counting up by one from frame to frame. The record's tag is in bits 63:60 of
the record that carries ``side_in_sof``.

Frames never overlap inside the block. A frame's first beat is accepted only
after the previous frame, its flush included, has left the output port, and
only while ``ENABLE`` is set in the applied configuration.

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

The block pairs one pixel frame with one record frame. When it is ready for a
new frame and ``pix_in_sof`` is offered:

1. if the first queued record carries ``side_in_sof`` with the same tag, the
   frame starts;
2. if it carries ``side_in_sof`` with another tag, the older of the two frames
   is dropped: the pixel frame when ``(record tag - pixel tag) mod 16`` is 1 to
   8, else the queued record frame;
3. if no record is queued, the pixel frame is dropped.

A dropped pixel frame is accepted and discarded up to the next ``pix_in_sof``.
A dropped record frame is discarded up to the next ``side_in_sof``. After a core
reset the block discards records up to the first ``side_in_sof`` and beats up
to the first ``pix_in_sof``.

While a frame runs the block checks both counts:

- A ``side_in_sof`` record where a record of the running frame is needed means
  the frame has lost records. The frame is *aborted* once the block has taken
  the records before the missing one, which can be up to a strip before its
  pixels reach the missing record.
- A ``pix_in_sof`` before the frame's last beat aborts the frame at once. That
  ``pix_in_sof`` is kept and starts the next pairing.
- A record without ``side_in_sof`` after the frame's last record, and a beat
  without ``pix_in_sof`` after its last beat, are discarded up to the next
  ``side_in_sof`` or ``pix_in_sof``. The frame itself completes normally.

A queued record frame that no pixel frame matches is only dropped when the
next ``pix_in_sof`` is offered (rule 2). If such a frame is larger than the
record queue, the queue fills and ``side_in_ready`` stays low until then, so a
source that waits for ``side_in_ready`` before it offers ``pix_in_sof`` stops.
This happens only after a source has broken the ordering rule above.

An aborted frame's data is discarded everywhere but in the four-beat output
queue, and the frame counts as finished. The scaler therefore sees a short
frame, ended by the next ``pix_out_sof``. How many of its beats reach the port
is not specified; all of them are in the correct order and are correct for the
records that the block used. Every event in this section that drops or aborts
anything adds one to ``RESYNC_COUNT`` and sets ``IRQ_STATUS.RESYNC``. Dropping a
frame under rules 2 and 3 counts once per frame, and so does discarding the
extra records or beats after one frame. The discarding that follows a core
reset is not counted. The block accepts the next frame's records while the
current frame runs, whenever its record queue has room.

Registers
---------

Registers are 32 bits wide at word addresses. Every access has one wait state:
``apb_pready`` is low in the first access cycle and high in the second. An
access to an unlisted address, or a write to a read-only register, completes
with ``apb_pslverr`` high and changes nothing, and such a read returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50504631
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: accept frames; bit 1 ``CDEF_EN``: deringing on
   * - 0x008
     - ``SIZE``
     - RW
     - 0x00100040
     - bits 11:0 ``WIDTH`` (64 to 3,840, multiple of 8); bits 28:16 ``HEIGHT``
       (16 to 4,096, multiple of 8)
   * - 0x00C
     - ``FILTER``
     - RW
     - 0
     - bits 2:0 ``SHARPNESS``; bits 7:4 ``INTRA_DELTA``; bits 9:8 ``DAMPING``
   * - 0x010
     - ``COMMIT``
     - RW
     - 0
     - write 1 to bit 0 to close the set; reads bit 0 ``PENDING``
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``PENDING``: a committed set has not been applied; bit 1
       ``ACTIVE``: a frame is in the block
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``FRAME_DONE``; bit 1 ``RESYNC``; bit 2 ``CFG_ERROR``
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for the bits of ``IRQ_STATUS``
   * - 0x020
     - ``FRAME_COUNT``
     - RO
     - 0
     - bits 15:0, frames that have left the output, aborted ones included
   * - 0x024
     - ``RESYNC_COUNT``
     - RO
     - 0
     - bits 15:0, realignment events

Unlisted bits read as 0 and ignore writes. ``apb_irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set.

Configuration sets
~~~~~~~~~~~~~~~~~~

``CTRL``, ``SIZE`` and ``FILTER`` form the configuration set. Writing them
changes nothing in the core: a write of 1 to ``COMMIT`` copies the three into a
committed set and sets ``PENDING``. The core applies the committed set when no
frame is in the block, before it accepts the next ``pix_in_sof``, and then
clears ``PENDING``. A frame therefore never sees half of two sets, and a set
committed during a frame applies from the next frame that starts after the
current one, its flush included, has left.

A commit while ``PENDING`` is set completes with ``apb_pslverr`` and is
ignored, whatever its ``SIZE``. A commit whose ``SIZE`` is out of range (not a multiple of 8, or
outside the ranges above) completes without error, sets
``IRQ_STATUS.CFG_ERROR`` and is otherwise ignored. ``SIZE`` itself keeps any
value written to its fields. ``FRAME_COUNT`` counts every frame that finishes,
aborted ones included; a frame cut by a core reset does not finish.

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
``pix_out_valid`` are low. They fall at most four ``core_clk`` edges after
``core_rst_n`` falls, and the first cycle after the reset ends is the first
cycle in which the synchronized reset is released. A core reset alone discards every beat and record in
the block and the applied configuration, but keeps the APB registers and their
counters. After it, the core fetches the last committed set from the APB domain
before ``pix_in_ready`` rises, and realigns as described above. If no set was
ever committed, it stays disabled.

While the APB domain is in reset, ``apb_pready`` and ``apb_irq`` are low. An
access that is under way when the reset ends completes normally in the access
phase that follows, one wait state later. An
APB reset alone returns the registers and counters to their reset values. The
core side also synchronizes ``apb_rst_n`` itself, so it treats the APB domain
as in reset two or three ``core_clk`` edges after the pin falls, some 20 ns
before that domain's own synchronizer acts. It keeps doing so until the release
of that domain's reset has crossed to it. The core finishes the frame that it
holds with the set that it has, then applies the reset values (``ENABLE`` = 0)
and accepts no further frame until a new set is committed.

``test_mode`` replaces each synchronized reset by its pin, for scan test.
