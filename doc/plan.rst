Speedwell-PPF design plan
=========================

Speedwell-PPF is the post-decode deblocking and deringing filter of one display
pipe in a 4K TV SoC. It takes 10-bit 4:2:0 pictures from the decoder's frame
fetch, together with one side-information record for every 8x8 luma block,
removes blocking and ringing, and sends the pictures on to the scaler. It is one
flat hardened level, ``ppf``, built in ASAP7 at 1.0 GHz with 14
``fakeram_256x128`` macros and about 50,000 standard cells.

The filters follow the AV1 loop filter (AV1 Bitstream and Decoding Process
Specification, section 7.14) and CDEF (section 7.15), with the changes that this
plan gives at the superblock-row boundary. The block is a display post-filter,
so it does not have to match a decoder's in-loop output. This document and the
reference model ``model/ppf.py`` define its exact result, and where the two
disagree the model is corrected. What is seen at the ports and registers is in
the interface specification (``doc/interface.rst``).

Pictures and stream order
-------------------------

A picture is ``W`` luma samples wide and ``H`` rows high, with ``W`` from 64 to
3,840 and ``H`` from 16 to 4,096, both multiples of 8. Chroma planes (Cb, then
Cr) are ``W/2`` by ``H/2``. Samples are unsigned 10-bit values.

The picture is cut into superblock rows of 64 luma rows. There are
``NSB = ceil(H/64)`` of them, and the last one is ``H - 64 (NSB-1)`` rows high
(8 to 64). A superblock row is sent as ``NS = W/8`` column strips from left to
right. Strip ``k`` of superblock row ``s`` holds luma columns ``8k`` to ``8k+7``
of each of its rows from top to bottom, then Cb columns ``4k`` to ``4k+3`` of
each of its chroma rows, then the same Cr columns. A beat carries four
horizontally adjacent samples of one row, the leftmost in bits 9:0. A luma row
of a strip is two beats (left half first) and a chroma row is one beat, so a
full strip is 128 + 32 + 32 = 192 beats and a strip of an ``h``-row superblock
row is ``2h + h/2 + h/2 = 3h`` beats.

Side information is one 64-bit record for each 8x8 luma block, in the order in
which the blocks appear in the pixel stream: for each superblock row, for each
strip, the strip's block rows from top to bottom. A strip of an ``h``-row
superblock row has ``h/8`` records. Chroma uses the co-located luma block's
record. The record layout is in the interface specification.

Processing order
----------------

The result is defined by the following sequence, applied to one superblock row
``s`` at a time, ``s = 0 .. NSB-1``, for every plane. Rows of earlier
superblock rows are referred to as *above rows*.

1. Vertical edges of the superblock row are filtered, row by row, from left to
   right (section `Deblocking`_).
2. Horizontal edges of the superblock row are filtered from top to bottom. The
   first is the superblock-row boundary at luma row ``64s`` (chroma row
   ``32s``), for ``s > 0`` only, whose upper side is the final, deringed above
   rows. The result is the *deblocked* superblock row. Its last two luma rows
   and last two rows of each chroma plane, as deblocked, are kept as the
   *deringer's above rows* for superblock row ``s + 1``.
3. Every 8x8 luma block of the deblocked superblock row, and every co-located
   4x4 block of each chroma plane, is deringed (section `Deringing`_). The
   deringer reads only deblocked samples: those of this superblock row and the
   two kept rows of superblock row ``s - 1`` above it (not the rows that step 2
   changed at the boundary). Rows below the superblock row, rows above the
   picture and columns outside the picture are unavailable.
4. The deringed superblock row is written back. Its last four luma rows and
   last two rows of each chroma plane stay open: the boundary filter of
   superblock row ``s + 1`` changes up to three of the luma rows and two of the
   chroma rows. The last superblock row has no boundary below it.

All filters of one step read the values that the earlier filters of the same
step wrote, in the order given. With consistent side information the filters
of one step never overlap; the order only matters when the records disagree.

Deblocking
----------

Edges lie on a 4-sample luma grid. Each record flags the edges on its block's
left side and top side, and through its middle, for each half of the side
(interface specification, "Side-information record"). The left picture column
and the top picture row are never edges.

Edge segments
~~~~~~~~~~~~~

A luma edge segment is four samples long. For block ``B`` at strip ``k`` and
block row ``m`` of superblock row ``s``, and half ``g`` (0 for the upper or left
half, 1 for the lower or right half):

.. list-table::
   :header-rows: 1

   * - segment
     - exists when
     - side P
     - quadrant of P
     - quadrant of Q
   * - left, ``x = 8k``
     - ``k > 0`` and ``edge_left[g]``
     - block ``(k-1, m)``
     - TR (g=0), BR (g=1)
     - TL, BL of B
   * - vertical middle, ``x = 8k+4``
     - ``edge_vmid[g]``
     - B itself
     - TL, BL
     - TR, BR
   * - top, ``y = 64s + 8m``
     - row ``> 0`` and ``edge_top[g]``
     - block ``(k, m-1)``; for ``m = 0`` the last block row of strip ``k`` in
       superblock row ``s - 1``
     - BL (g=0), BR (g=1)
     - TL, TR of B
   * - horizontal middle, ``y = 64s+8m+4``
     - ``edge_hmid[g]``
     - B itself
     - TL, TR
     - BL, BR

The quadrants TL, TR, BL, BR are the 4x4 quarters of a block, and
``coded[q]`` is the record's coded-coefficient flag of quadrant ``q``.

Boundary strength ``bs`` of a segment between P and Q is 2 when either block is
intra, else 1 when either quadrant has coded coefficients, the reference
indices differ, or either motion-vector component differs by 4 or more
(quarter-sample units), else 0. A middle segment has P = Q, so only the intra
flag and the two quadrants' coded flags count.

A segment is filtered when it exists, ``bs > 0`` and its level ``lvl > 0``:

``lvl = min(63, ((qp_P + qp_Q + 1) >> 1) + (bs == 2 ? INTRA_DELTA : 0))``

where ``INTRA_DELTA`` is a configuration field (0 to 15).

The filter length comes from the transform extents on both sides. The extent of
a side is 4 when that block has a middle edge in the same direction on the same
half (``edge_vmid[g]`` for vertical edges, ``edge_hmid[g]`` for horizontal
ones), else it is given by the record's ``tx_w`` (vertical edges) or ``tx_h``
(horizontal edges): code 0 is 4, code 1 is 8, codes 2 and 3 are 16. With
``e = min(extent_P, extent_Q)`` the luma filter length is 4 for ``e = 4``, 8
for ``e = 8`` and 14 for ``e = 16``. A middle segment always has length 4. The
top segment at ``m = 0`` of a superblock row with ``s > 0`` is the
superblock-row boundary, and its length is at most 8.

A chroma edge lies on a 4-sample chroma grid and covers a whole 4-sample side
of the co-located chroma block. Chroma blocks have no middle edges. The chroma
edge on the left (top) of block B exists when ``edge_left[0] | edge_left[1]``
(``edge_top[0] | edge_top[1]``) and, for the top edge, the row is not the
picture's first. Its ``bs`` is the larger of the two luma segments' ``bs``
values, computed whether or not those segments exist, and its level uses the
same formula. Its length is 6 when ``min(tx_P, tx_Q) >= 2`` for the record
codes in that direction (``tx_w`` or ``tx_h``), else 4, and at the
superblock-row boundary it is 4.

Edge filter
~~~~~~~~~~~

The filter across one line of an edge is that of AV1 section 7.14.6, for
``BitDepth = 10``. The samples on the two sides are ``p0 .. p6`` (nearest
first) and ``q0 .. q6``. From the level and the configuration field
``SHARPNESS`` (0 to 7):

- ``shift = SHARPNESS > 4 ? 2 : (SHARPNESS > 0 ? 1 : 0)``
- ``limit = SHARPNESS > 0 ? clip(1, 9 - SHARPNESS, lvl >> shift) : max(1, lvl >> shift)``
- ``blimit = 2 (lvl + 2) + limit``, ``thresh = lvl >> 4``
- ``L = limit << 2``, ``B = blimit << 2``, ``T = thresh << 2``, ``F = 4``

Masks, with ``|a|`` the absolute difference:

- ``hev = |p1-p0| > T or |q1-q0| > T``
- ``base = |p1-p0| <= L and |q1-q0| <= L and 2|p0-q0| + (|p1-q1| >> 1) <= B``
- length 4: ``filter = base``; length 6: ``base`` and ``|p2-p1|, |q2-q1| <= L``;
  lengths 8 and 14: ``base`` and ``|p3-p2|, |p2-p1|, |q2-q1|, |q3-q2| <= L``
- length 6: ``flat = |p1-p0|, |q1-q0|, |p2-p0|, |q2-q0| <= F``; lengths 8 and
  14: the same and ``|p3-p0|, |q3-q0| <= F``
- length 14: ``flat2 = |p4-p0|, |q4-q0|, |p5-p0|, |q5-q0|, |p6-p0|, |q6-q0| <= F``

Then, with no filtering when ``filter`` is false:

- length 4, or not ``flat``: the narrow filter;
- length 6 or 8, or length 14 without ``flat2``: the wide filter with
  ``log2Size = 3``;
- length 14 with ``flat2``: the wide filter with ``log2Size = 4``.

The narrow filter, in signed arithmetic with ``c(x) = clip(-512, 511, x)``,
``ps_i = p_i - 512`` and ``qs_i = q_i - 512``:

::

   f  = hev ? c(ps1 - qs1) : 0
   f  = c(f + 3 (qs0 - ps0))
   f1 = c(f + 4) >> 3
   f2 = c(f + 3) >> 3
   q0' = c(qs0 - f1) + 512
   p0' = c(ps0 + f2) + 512
   if not hev:
       f  = (f1 + 1) >> 1
       q1' = c(qs1 - f) + 512
       p1' = c(ps1 + f) + 512

Shifts of negative values are arithmetic. The wide filter sets, with
``n = 6`` for ``log2Size = 4``, ``n = 3`` for luma length 8 and ``n = 2`` for
chroma length 6, ``n2 = 0`` for luma length 8 and 1 otherwise, and
``S[-1-i] = p_i``, ``S[i] = q_i``:

::

   for i in -n .. n-1:
       t = sum over j in -n .. n of S[clip(-(n+1), n, i+j)] * (|j| <= n2 ? 2 : 1)
       S'[i] = (t + (1 << (log2Size-1))) >> log2Size

The 14-tap filter (``n = 6``) reads seven samples on each side and changes six.
The 8-tap filter reads four and changes three, and the 4-tap filter reads two
and changes up to two.

A wide filter sees only flat lines, where ``|p1-q1| >= |p0-q0| - 8``, so the
base mask bounds ``|p0-q0|`` by 310 there (``B`` is at most 772, at level 63
with ``SHARPNESS`` 0). The narrow filter sees steps up to 386. The datapath of
each filter is sized for these bounds.

Deringing
---------

The deringer is the constrained directional enhancement filter of AV1 section
7.15 for ``BitDepth = 10``.

Direction search
~~~~~~~~~~~~~~~~

For each deblocked 8x8 luma block, with ``x(i,j) = (pixel >> 2) - 128`` at row
``i`` and column ``j`` of the block, the eight partial-sum lines and their costs
are those of AV1 section 7.15.2 (``cdef_direction_process``), with
``Div_Table = [0, 840, 420, 280, 210, 168, 140, 120, 105]``. The direction
``dir`` is the first index of the largest cost, and
``var = (cost[dir] - cost[(dir + 4) & 7]) >> 10``. Every sample of the block is
available to the search, so unavailable neighbours do not affect it.

Filter
~~~~~~

Each block has the strengths of its own record: ``y_pri`` (0 to 15),
``y_sec`` (codes 0 to 3 mean 0, 1, 2 and 4), ``uv_pri`` and ``uv_sec`` the same
for chroma, and ``bypass``. The configuration field ``DAMPING`` (0 to 3) gives
``CdefDamping = DAMPING + 3``.

- Luma: ``pri = y_pri << 2``; if ``pri > 0``, ``pri`` is adjusted by the
  variance: ``vs = (var >> 6) ? min(floor(log2(var >> 6)), 12) : 0`` and
  ``pri = var ? (pri (4 + vs) + 8) >> 4 : 0``. ``sec = y_sec' << 2``,
  ``damping = CdefDamping + 2``.
- Chroma (each plane): ``pri = uv_pri << 2``, ``sec = uv_sec' << 2``,
  ``damping = CdefDamping + 1``, and the luma block's direction.
- ``dir`` is forced to 0 when the plane's unadjusted primary strength is 0.
- The block is passed unchanged when ``bypass`` is set, when the deringer is
  switched off (``CDEF_EN`` is 0), or when both its ``pri`` and ``sec`` are 0
  (``pri`` after the variance adjustment, for luma).

Otherwise every sample ``x`` of the block becomes, as in AV1 section 7.15.3,

::

   sum = 0; mx = x; mn = x
   for k in 0, 1:
       for sign in -1, +1:
           p = at(x + sign * Dir[dir][k])            # primary tap
           if available: sum += Pri[(pri >> 2) & 1][k] * constrain(p - x, pri, damping)
                         mx = max(mx, p); mn = min(mn, p)
           for d in dir - 2, dir + 2 (mod 8):         # secondary taps
               s = at(x + sign * Dir[d][k])
               if available: sum += Sec[k] * constrain(s - x, sec, damping)
                             mx = max(mx, s); mn = min(mn, s)
   y = clip(mn, mx, x + ((8 + sum - (sum < 0)) >> 4))

with ``Pri = [[4, 2], [3, 3]]``, ``Sec = [2, 1]``, the (row, column) offsets

::

   Dir = [[(-1, 1), (-2, 2)], [(0, 1), (-1, 2)], [(0, 1), (0, 2)], [(0, 1), (1, 2)],
          [(1, 1), (2, 2)],   [(1, 0), (2, 1)],  [(1, 0), (2, 0)], [(1, 0), (2, -1)]]

and ``constrain(d, t, damping) = 0`` for ``t = 0``, else
``sign(d) * min(|d|, max(0, t - (|d| >> max(0, damping - floor(log2 t)))))``.
Chroma uses the same offsets in chroma samples.

A tap is available when it lies inside the picture, not below the current
superblock row, and not above the picture's first row. Above the current
superblock row it reads the deringer's above rows (section `Processing
order`_), and beside the current block it reads the deblocked, not deringed,
neighbour.

Output order
------------

The output stream has the input's strip format, shifted up by four luma rows
and two chroma rows, because the last rows of a superblock row are finished
only by the boundary filter of the next one. Output superblock row ``s``, for
``s = 0 .. NSB``, has ``NS`` strips. Strip ``k`` holds, for columns of strip
``k``:

.. list-table::
   :header-rows: 1

   * - output row
     - luma rows
     - rows of each chroma plane
     - beats a strip
   * - ``s = 0``
     - ``0`` to ``h0 - 5``
     - ``0`` to ``h0/2 - 3``
     - ``3 h0 - 12``
   * - ``0 < s < NSB``
     - ``64s - 4`` to ``64s + hs - 5``
     - ``32s - 2`` to ``32s + hs/2 - 3``
     - ``3 hs``
   * - ``s = NSB`` (flush)
     - ``H - 4`` to ``H - 1``
     - ``H/2 - 2`` to ``H/2 - 1``
     - 12

where ``hs`` is the height of superblock row ``s``. Within a strip the order is
luma rows, then Cb rows, then Cr rows, each from top to bottom, two beats a
luma row. The fourth luma row above a boundary (``64s - 4``) is not changed by
the 8-tap boundary filter but is held back with the other three, so that luma
and chroma stay co-sited in every strip. A frame of ``W x H`` therefore gives
exactly the ``3WH/8`` beats of its input, with ``pix_out_sof`` on the first.

Units and pipeline
------------------

The pipeline moves one 4-sample beat a cycle through every pass
(``LANES = 4``). Every internal stream is a 40-bit beat with ``valid`` and
``ready``, in strip order, and every unit tracks the position in the frame with
its own counters from the applied configuration. Frames never overlap, so each
unit starts a frame in its initial state and returns to it after the frame's
last beat.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - frame control
     - ``ppf_frame_ctrl``
     - pixel input register, beat count, pairing and realignment with the
       unpacker, frame abort, frame activity, root clock-gate enables
   * - side-information unpacker
     - ``ppf_side_unpack``
     - record input register, record queue (two strips beyond the current
       one), the side-information line buffer ``u_lb_side``, edge segments,
       boundary strength, levels and lengths, deringing fields
   * - vertical-edge pass
     - ``ppf_dbk_vert``
     - strip store of one strip; filters the edge between strips ``k-1`` and
       ``k`` and the middle edges of ``k``, and sends strip ``k-1`` on
   * - line-buffer controller
     - ``ppf_linebuf``
     - the 13 line-buffer macros; puts the above rows in front of each plane of
       a strip, keeps the deblocked and deringed bottom rows, gives the
       deringer its above rows, removes the held rows from the output and
       sends the flush
   * - horizontal-edge pass
     - ``ppf_dbk_horz``
     - a window of rows down each strip; filters the horizontal edges
   * - direction search
     - ``ppf_cdef_dir``
     - direction and variance of each deblocked 8x8 luma block
   * - directional filter
     - ``ppf_cdef_filter``
     - strip store of one strip plus two columns each side; deringing
   * - output stage
     - ``ppf_out``
     - four-beat output queue, ``pix_out_sof``, end of frame
   * - APB registers
     - ``ppf_apb_regs``
     - registers of the interface specification, in ``apb_clk``
   * - configuration crossing
     - ``ppf_cfg_sync``
     - committed set into ``core_clk``, events and status back
   * - wrappers
     - ``ppf_sram_256x128``, ``ppf_clock_gate``, ``ppf_sync``,
       ``ppf_reset_sync``
     - macro, ICG cell, two-flop synchronizer, reset synchronizer

Stream shapes
~~~~~~~~~~~~~

For a strip of superblock row ``s`` with ``h`` rows (``h = 0`` for the flush
row ``s = NSB``), with ``A = 4`` luma and ``a = 2`` chroma above rows for
``s > 0`` and none for ``s = 0``:

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - beats of one strip
   * - input
     - frame control to vertical pass
     - ``2h`` luma, ``h/2`` Cb, ``h/2`` Cr (``s < NSB`` only)
   * - vertical output
     - vertical pass to line buffer
     - as the input
   * - horizontal input and output
     - line buffer to horizontal pass, horizontal pass on
     - ``2A + 2h`` luma, ``a + h/2`` Cb, ``a + h/2`` Cr; the above rows of each
       plane come first
   * - deringer output
     - directional filter to line buffer
     - as the horizontal output
   * - final
     - line buffer to output stage
     - the deringer output (or the horizontal output while ``CDEF_EN`` is 0)
       without its last four luma and last two chroma rows of each plane, for
       ``s < NSB``; the flush row whole

Parameter words
~~~~~~~~~~~~~~~

The unpacker sends one parameter word a strip to each pass that needs one,
for superblock rows ``s < NSB``. A segment field is 9 bits: bit 8 ``on`` (the
segment exists, ``bs > 0`` and ``lvl > 0``), bits 7:6 the length (0: 4 taps,
1: 6, 2: 8, 3: 14) and bits 5:0 ``lvl``. Block row ``m`` of the strip uses bits
``45m + 44`` to ``45m`` of a 360-bit edge word, and bits ``13m + 12`` to ``13m``
of the 104-bit deringing word. Block rows beyond ``h/8`` are zero.

.. list-table::
   :header-rows: 1

   * - word
     - bits of block row ``m`` (from 0)
   * - vertical (360 bits)
     - 8:0 left edge, rows 0 to 3; 17:9 left edge, rows 4 to 7; 26:18 middle,
       rows 0 to 3; 35:27 middle, rows 4 to 7; 44:36 chroma left edge
   * - horizontal (360 bits)
     - 8:0 top edge, columns 0 to 3; 17:9 top edge, columns 4 to 7; 26:18
       middle, columns 0 to 3; 35:27 middle, columns 4 to 7; 44:36 chroma top
       edge
   * - deringing (104 bits)
     - 3:0 ``y_pri``; 5:4 ``y_sec`` code; 9:6 ``uv_pri``; 11:10 ``uv_sec``
       code; 12 ``bypass``

Memories
--------

All 14 macros are ``fakeram_256x128`` (256 words of 128 bits, one port, no
write mask) behind the wrapper ``ppf_sram_256x128``. A word holds 12 samples in
bits 119:0, and bits 127:120 are unused.

.. list-table::
   :header-rows: 1

   * - instances
     - holds
     - mapping
   * - ``u_lb_luma_0`` to ``u_lb_luma_7``
     - 6 luma rows a column: the 4 deringed rows above the boundary and the 2
       deblocked rows for the deringer, 1,920 words
     - word ``w`` of row ``r`` in macro ``w mod 8`` at address ``40r + w/8``
   * - ``u_lb_chroma_0`` to ``u_lb_chroma_4``
     - 2 deringed and 2 deblocked rows of each chroma plane, 1,280 words
     - word ``w`` of row ``r`` of plane ``p`` in macro ``w mod 5`` at address
       ``32(4p + r) + w/5``
   * - ``u_lb_side``
     - the last block row's record of every strip, 480 records
     - two records a word, at address ``k/2``

A macro's read data is used only in the cycle after the read and is registered
at once. Writes are whole words, so the controller collects three strips (24
samples, two words) before it writes, and at a row's last strip it writes the
partial group, or a lone side record, padded. Every word is read before it is
rewritten: the deringer's above rows are read at the same strip top as the
boundary rows and held, and a strip's left tap columns come from the previous
strip's read. With no input, no macro is enabled.

The installed simulation model of ``fakeram_256x128`` ORs each write into the
old word. The project's own whole-word model, ``tb/models/fakeram_256x128.v``,
is named under the macro's entry in ``signoff/ppf.toml`` and used by every
simulation.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``core_clk``
     - 1.0 ns (10 ns in scan shift)
     - 30 ps
     - 8 ps
     - everything but the APB registers
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 300 ps
     - 8 ps
     - ``ppf_apb_regs`` and the APB side of ``ppf_cfg_sync``

Each reset pin passes a two-flop synchronizer of plain flip-flops
(``ppf_reset_sync``) in its own domain, so that both its assertion and its
release are synchronous. No flip-flop has an asynchronous reset, so every one
can be a scan flip-flop, and ``test_mode`` replaces the synchronized reset by
the pin for scan test. The reset pins are bounded to one core period with no
hold check in the constraints.

Configuration crosses as a set that software has closed with a ``COMMIT``
write. The core fetches it with a four-phase handshake when no frame is in the
block, and the APB side holds it stable until the handshake ends, so the set
is qualified data and only the request and acknowledge bits pass ``ppf_sync``
synchronizers. Frame-done and realignment events cross back one a handshake
from a small backlog and are counted in the APB domain. The crossings are
bounded by ``set_max_delay -ignore_clock_latency`` of one core period between
the two clocks, with ``set_false_path -hold``.

Clock gating and power
----------------------

Every register bank sits behind a clock gate. There are two levels: six root
gates in the top (``u_cg_vert``, ``u_cg_linebuf``, ``u_cg_horz``, ``u_cg_out``,
``u_cg_dir``, ``u_cg_filter``), each an ICG cell in ``ppf_clock_gate``
(``ICGx1_ASAP7_75t_L`` in the RTL, sized up in the flow), and a gate for each
register bank with an enable, inferred in synthesis (Yosys ``clockgate``, banks
of 8 bits and more). The root enables are registered flip-flops in
``ppf_frame_ctrl``, set by reset, and high from the cycle before a frame's
first beat until the frame has left. The deringer's two gates also need
``CDEF_EN``. The frame control, unpacker, crossing and output queue run on the
ungated clock or their own gate, since they must see input between frames.
Every gate's test enable is ``scan_en``.

With no input the pipeline is gated and no macro is enabled, so idle power is
the ungated clock trunk, the always-on control, the APB domain and leakage.
With ``CDEF_EN`` at 0 the search, the filter and its store are gated and the
horizontal pass feeds the line buffer's output path directly.

Clock tree
~~~~~~~~~~

Every flip-flop of ``core_clk`` is clocked exactly two cell stages below a
common trunk, and every stage cell has the drive of ``ICGx5_ASAP7_75t_L``. The
flow builds both stages from the placed netlist before the tree
(``flow/cts_setup.tcl``), and the tree builder then builds the trunk alone.
``apb_clk`` is built the same way on its own trunk.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - drives
     - placed
   * - trunk
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` (tree builder, H-tree)
     - the level 1 cells, from the ``core_clk`` pin in the middle of the south
       edge
     - by the tree builder, wires estimated on M5
   * - level 1
     - root gate or its clone (``ICGx5``), or a stage buffer (``BUFx5``)
     - at most 8 level 2 cells within 50 um (half perimeter of their pins)
     - on the pin nearest the middle of its group
   * - level 2
     - bank gate or its clone (``ICGx5``), or a stage buffer (``BUFx5``);
       ``BUFx8`` for an SRAM
     - at most 20 flops within 24 um, or one SRAM clock pin
     - on the pin nearest the middle of its group

A flop behind both gates passes its root gate and its bank gate. Where a gate is
missing, a stage buffer takes its place: a flop on a root gate's own net gets
one at level 2, a bank gate on the ungated clock gets one at level 1, and an
ungated flop gets both. ``BUFx5`` has the delay and transition of ``ICGx5`` to
within 2 ps at 23 fF at the slow corner, so a stage has the same delay whatever
its cell. An SRAM clock pin loads 25 fF, more than 50 flops do, so each SRAM has
a ``BUFx8`` of its own, whose delay into that load is close to a flop group's.
The SRAMs are therefore ordinary sinks at level 2, and their mean arrival is
held within 20 ps of the registers' mean.

A gate is split into as many clones as it has groups. Each clone shares
``CLK``, ``ENA`` and ``SE`` with its original, so every flop keeps its enable
and its name, and the equivalence check proves the clones as enables. The
enables then drive up to about 400 gates (the root enable shared by the
direction search and the filter), and the repair after the tree buffers them.

The trunk is built by ``clock_tree_synthesis -clk_nets {core_clk apb_clk}
-no_insertion_delay``, so the builder neither builds trees behind the gates nor
pads gated branches with delay buffers. Before the stages were built, it
balanced them with chains of up to 14 ``BUFx12f`` (run r10). After the trunk
is built, ``flow/cts_finish.tcl`` puts a ``BUFx2_ASAP7_75t_L``, or a
``BUFx4_ASAP7_75t_L`` over more than three sinks, in front of the sinks of each
trunk leaf that arrives more than 15 ps before the 90th percentile of the
leaves, in three rounds at most. To change a group bound or
the tolerance, you set it in ``flow/cts.mk``, and only the tree stage runs
again.

The root gates' enable flops are ordinary ungated sinks, while their gates are
clocked at level 1. The enable path (the flop, an inverter and the buffers to
the clones) therefore has one period less the two stages and ends at the
gates' clock gating checks. In run r11 its worst case, from
``u_frame_ctrl/en_filter`` through the inverter and eight buffers to a clone
of ``u_cg_filter``, had 214.5 ps of slack at the slow corner, with the flop
clocked 136 ps after the gate. The flow therefore leaves the enable flops'
clock pins on the tree.

Clock budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - reason
   * - skew at the ``core_clk`` registers (latest late arrival less earliest
       early one, slow corner)
     - 100 ps
     - the placed netlist meets setup within 5.7 ps with ideal clocks
   * - insertion at the slow corner
     - 450 ps
     - the 5% derates cost 10% of the part of two clock paths that is not
       shared
   * - clock slew at register pins
     - 60 ps at the typical corner, 55 ps at the slow corner
     - sign-off's limit for the kit
   * - port registers from the registers' mean arrival
     - 50 ps at every corner
     - sign-off's limit, 5% of the period
   * - SRAMs' mean arrival from the registers' mean
     - 20 ps
     - the read path's 240 ps clock to output (derated) leaves little margin
   * - enable path to a root gate
     - one period less two stages
     - the gate is clocked two stages before its enable flop

The skew budget comes from the worst data paths. With ideal clocks the placed
netlist's worst setup slack at the slow corner is -5.7 ps, with 30 ps of setup
uncertainty already counted, so the skew that a critical path meets after the
tree must be won back by the repair. In run r10, 570 ps of skew left setup
355.1 ps short before the repair and 18.6 ps short after it, and its hold
repair inserted 4,145 cells and still left -122.8 ps. The insertion budget
keeps the derates' share of the budget below half of it.

Run r11 (``9826404``, the tree stage of r10's placed database) measures at
``4_cts`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
     - typical
   * - skew at the ``core_clk`` registers (ps)
     - 165.2
     - 131.7
     - 143.9
   * - insertion (ps)
     - 374.4 to 539.5
     - 253.0 to 384.7
     - 296.4 to 440.3
   * - worst clock slew at register pins (ps)
     - 51.8
     - 28.5
     - 35.8
   * - SRAMs' mean from the registers' mean (ps)
     - +14.4
     - +10.3
     - +12.1

The slew and SRAM budgets are met. The skew and insertion budgets are not, and
about 48 ps of the skew is the derates' share of 500 ps of insertion. The
flow's own estimate puts the worst port register 106.5 ps from the mean at the
slow corner, over the 50 ps limit. Sign-off did not judge this database.

Run r15 (flow of ``2cb87be``: trunk pads of BUFx2 or BUFx4, eight leaf groups
a root gate) measures 172.8 ps of skew at the slow corner at ``4_cts``
(147.5 fast, 154.5 typical), latest insertion 576.5 ps, worst register clock
slew 53.6 ps, the SRAMs 0.6 ps from the registers' mean, and the worst port
register 111.4 ps from the mean (``runs/r15-clean-rebuild.rst``). The slew
and SRAM budgets are met; skew, insertion and the port registers' measure
are not. On r14's final database sign-off's clocks check passed with 136.5
ps of skew by this measure. On r15's final database with its SPEF (``make
clock-report CLOCK_STAGE=6_final``) the skew is 168.5 ps slow, 112.0 fast and
132.8 typical, latest insertion 508.8 ps at the slow corner, worst register
clock slew 56.3 ps, the SRAMs 9.8 ps from the registers' mean and the worst
port register 89.8 ps from the mean; the skew budget stays unmet.

Run r16 (RTL of ``ae3ea0d``, the same tree flow) measures on its final
database with its SPEF 162.0 ps of skew at the slow corner (116.1 fast, 132.3
typical), latest insertion 486.0 ps, worst register clock slew 58.0 ps, the
SRAMs 24.5 ps from the registers' mean and the worst port register 90.7 ps
from the mean; ``apb_clk`` has 62.0 ps of skew and 203.9 ps of latest
insertion (``runs/r16-repaired-rtl-rebuild.rst``). The skew and insertion
budgets stay unmet.

Test
----

The design has full scan. Every flip-flop maps to ``DFFHQNx*`` in synthesis
(``DFFHQx4``, which has no scan twin, is barred) and is swapped for ``SDFHx*``
after the floorplan by ``flow/scan_swap.tcl``. The 16 chains (chain 15 the
``apb_clk`` domain, chains 0 to 14 the ``core_clk`` domain) are stitched by
location after global placement in a later stage. Until then ``scan_out`` is
tied low, and ``scan_in`` is unread. Scan flip-flops invert.

Floorplan
---------

The outline is a 3:2 rectangle at 54% utilization, counted as standard cells
(after the scan swap) and macros over the core. ``scripts/floorplan.py``
derives it from the synthesized netlist and writes ``flow/outline.mk``, which
is committed and frozen at RTL freeze. A 25 x 25 um square at the die's
northeast corner holds no cells, macros or M1 to M7 routing (placement and
routing blockages).

The macros are 16.72 x 84 um with all pins on their west edge (M4). They stand
unrotated (R0 or MY) in seven columns of two (168.24 um), flush with the south
core edge in the middle of the die. The upper macro of a column starts on the
first row boundary above the lower one, 0.24 um higher than abutment, because
the upper macro's lowest pin (``rd_out[0]``, 0.048 um above its south edge)
cannot be reached on M4 within the spacing to the lower macro's obstruction. The first column's pins face the west logic
band, and each later pair faces a 12 um channel shared with the next column
(``R0 MY R0 MY R0 MY R0``). ``u_lb_side`` sits first, nearest the unpacker.
The field is placed with 42% of the spare width to the west and 58% to the
east, because the deringer, the largest unit, sits east of it. Soft placement
blockages keep other logic out of the channel mouths.

Pins: decoder streams on the west edge, the scaler output on the east edge
below the keep-out, APB and scan on the south edge, and the clock pins in the
middle of the south edge beside the resets.

Signals use M2 to M7. The power grid is described in the next section.

Power grid
----------

The grid is built by ``flow/pdn.tcl``. It has the M1 and M2 rails, straps on
M5 to M7 over the whole core (over the macros too, where M5 meets their M4
supply bars), and a mesh of both rails on M8 and M9 under the bumps. The bumps
stand on a 50 um grid from 25 um in from the die's corner, VDD and VSS in a
checkerboard, which gives 18 VDD and 17 VSS bumps. ``scripts/bumps.py`` writes
their feed points for the drop check, five across each bump's 16 um on its
rail's M8 and M9 straps, and must be run again whenever the mesh moves.

Sign-off's power check gives 137 mW at full load (run r10), with 3 mW added
to each SRAM macro, as the requirements give for a macro accessed every cycle.
That is 196 mA per rail at 0.7 V (about 11 mA a bump), and 245 mA at 1.25
times full load. The requirements allow a static drop of 3% per rail at 1.25
times full load, which is 2.4% (16.8 mV) at full load, because the drop scales
with current. The grid is sized for 2.0% (14.0 mV) at full load, so that 0.4
points are left for the netlists of later runs. The 14 SRAMs draw 81 mW of the
total (5.8 mW each) on 24% of the core, about 4 W/mm2 against 0.9 W/mm2 for
the logic, so the drop builds up over and between the SRAM columns.

The budget is split by level at the worst pin. The split was measured in run
r11 with the flow's own analyzer (``scripts/ir_estimate.py``) on r10's cells
and power, taking each level as ideal in turn from the top, for r10's grid and
for this one (``bb0a447``). That analyzer reads about 5% below sign-off,
mostly because ``flow/final_setup.tcl`` gives M8 and M9 0.336 and 0.356 ohm a
square where sign-off takes 0.401, so the budget's 13.4 mV stand for
sign-off's 14.0 mV.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - r10 grid
     - this grid
   * - bumps to the M8 and M9 mesh, and across it
     - 7.0 mV
     - 8.00 mV
     - 6.72 mV
   * - M7 straps and M7-M8 vias
     - 1.0 mV
     - 5.74 mV
     - 0.36 mV
   * - M5 and M6 straps and their vias
     - 1.0 mV
     - 0.95 mV
     - 0.46 mV
   * - M2-M5 via stacks
     - 1.4 mV
     - 1.74 mV
     - 1.04 mV
   * - M1 and M2 rails
     - 3.0 mV
     - 3.37 mV
     - 3.22 mV
   * - total, flow's analyzer
     - 13.4 mV
     - 19.80 mV (2.83%)
     - 11.80 mV (1.68%)
   * - total, sign-off
     - 14.0 mV (2.0%)
     - 20.65 mV (2.95%)
     - 12.5 mV (1.78%)

The r10 grid had two weak points. Each rail's M8 straps were 50 um apart, so
an M7 strap over the SRAM field gathered its current over up to 25 um, and
that drop grows with the square of the run. In the channels between SRAM
columns, whose rows are 7.9 um long between the macros' halos, the 5.4 um M5
pitch left each rail a single M5 feed, so a cell could sit 3.7 um of rail
away from it.

The grid therefore puts an M8 pair every 12.5 um, uses the widest M8 and M9
strap (MAXWIDTH 2.0 um), and derives the M5 and M7 pitches from the period of
the SRAM columns (45.44 um), eight M5 and four M7 pitches to a period, so that
every channel gets the same straps. ``flow/pdn.tcl`` finds the channels from
the macros' positions. The mesh's share is set mostly by the bumps' pitch and
by how far a bump's current travels in its own two straps, and stays the
largest. M9 pairs every 12.5 um would take off another 1.1 mV (run r11) at no
cost in signal tracks.

Sign-off's ir check on r10's cells with this grid (run r11, not a routed
database) gives 1.78% on VDD and 1.66% on VSS, both at a clock leaf buffer at
the north end of the first channel (126.04, 160.11 um). That leaves 0.62
points of the 2.4% on VDD and 0.74 on VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - width, spacing
     - pitch
     - placement
     - signal tracks taken
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on every row
     - as before
   * - M5
     - 0.12 um, 0.072 um
     - 5.664 um
     - two pairs across each channel's rows
     - 10 of 118 (8.5%, r10 8.9%)
   * - M6
     - 0.288 um, 0.096 um
     - 5.4 um
     - as before
     - 13 of 84 (15.7%)
   * - M7
     - 0.544 um, 0.256 um
     - 11.328 um
     - a pair on each channel's centre line
     - 24 of 177 (13.6%, r10 14.2%)
   * - M8
     - 2.0 um, 1.2 um
     - 12.5 um
     - pairs centred on each bump row and at each quarter between
     - none, 32% of the layer
   * - M9
     - 2.0 um, 1.2 um
     - 25 um
     - pairs centred on each bump column and halfway between
     - none, 16% of the layer

A strap takes the tracks within its width, the wide-metal spacing
(0.072 um on M5 to M7) and half a wire on each side. Signals use no layer
above M7, so the mesh costs no routing. The cost on M5 and M7 falls slightly,
since their pitches grow, and about as many M2-M5 via stacks are placed as
before (20,618 for VDD, against 20,663).

Vias are pdngen's arrays at every crossing. The default arrays from M6 to M7
break the deck's V6 spacing and those from M8 to M9 the GDS check, so they
get cut pitches of 0.078 um and 0.114 um. For VDD the grid has 2,756 M5-M6,
1,356 M6-M7, 556 M7-M8 (26 x 7 cuts) and 252 M8-M9 (17 x 18 cuts) arrays.
r10 had 2,888, 1,444, 163 and 35.

Note that the mesh's width, spacing and offsets are repeated in
``scripts/bumps.py``, and that ``make sources`` checks every feed point
against its own rail's straps in the final database.

Placement density
~~~~~~~~~~~~~~~~~

``PLACE_DENSITY`` is the density that the global placer lets each of its bins
reach, not the utilization of the block. The block has far more free area than
cells, so a target well above the utilization packs the units into dense
islands and leaves the rest of the core empty. The figures below are taken
from the databases of run r10 (flow ``315639e``).

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - core
     - 83,090.0
   * - macros (14)
     - 19,662.7
   * - no rows (the 2 um halo around the macro columns, and the keep-out)
     - 3,540.3
   * - tap cells
     - 310.2
   * - soft blockages of the channel mouths, over rows
     - 572.5
   * - free area, as the global placer reports it (GPL-1003)
     - 58,944.7

The placer's free area is 59.6 um2 (0.1%) less than what the table leaves,
and its figure is used below.

.. list-table::
   :header-rows: 1

   * - database
     - standard cells
     - area (um2)
     - with one free site each side (um2)
     - of the free area, bare and padded
   * - placed (``3_place``)
     - 132,737
     - 25,215.7
     - 29,086.3
     - 42.8%, 49.3%
   * - after the tree and its repair (``4_cts``)
     - 158,531
     - 28,715.5
     - 33,338.3
     - 48.7%, 56.6%
   * - routed (``6_final``, without fill)
     - 158,531
     - 28,715.5
     - 33,338.3
     - 48.7%, 56.6%

Tap cells are not counted. The padding of detailed placement
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) adds 0.029 um2 a cell, 15.4% of
the placed area. The tree, the hold buffers and the repair after the tree add
13.9% of area (14.6% padded), and routing adds nothing. The growth is uneven.
Over the 10.8 um windows that held cells at placement, the padded density
rose by a factor of 1.11 at the median and 1.30 at the 95th percentile, most
of it in the west band beside the unpacker and just east of the macro field.

In r10 the global placer had no padding (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``
was left at 0), so its target of 0.62 counted bare cells against a lower bound
of 0.435 (GPL-0019). Legalization then added the padding. The windows that held
cells reached a padded density of 0.647 at the median and 0.728 at the 95th
percentile, and 0.705 and 0.909 after the tree, while a fifth of the free area
stayed below 0.25.

In r10's first detailed-routing iteration, the windows at a padded density of
0.50 to 0.70 after the tree carried about 60 violation markers each, those at
0.70 to 0.75 about 80, and those above 0.75 from 107 to 191. The setting is
derived from that ceiling:

- The global placer gets the same padding of one site
  (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``), so that its target counts the
  footprint that legalization needs. Its lower bound is then 0.506, which is
  29,822.6 um2 of padded cells and pin allowance over the free area (GPL-0019
  of run r11).
- The 95th-percentile window must stay at 0.75 or below after the tree. With
  the growth factor of 1.30, it can reach 0.577 at placement.
- The placer leaves its 95th-percentile window 1.08 to 1.09 times above its
  target, partly because it stops at 10% overflow (0.639 at a target of 0.592
  in r11), and the timing-driven mode raises the target by about 0.012. The
  target is therefore at most 0.577 / 1.08 - 0.012 = 0.52.

0.52 would leave the placer only 0.014 above its lower bound, so the setting is
``PLACE_DENSITY = 0.54``, the value that run r11 tried. Its timing-driven
target was 0.552, and the windows stood at 0.517 at the median and 0.603 at
the 95th percentile after placement, and at 0.573 and 0.761 after the tree,
which is at the ceiling. The placer fills about 94% of the free area
(0.506 / 0.54). The spread lengthens the clock tree, and one root-gate enable
misses setup after it (run record r11, section After the tree).

The ceiling of 0.75 comes from r10's marker counts, not from a routed trial.
Detailed routing has not run on this setting. If you change the netlist by
more than a few percent of cell area, derive the density again from the same
figures.

RTL freeze
----------

The RTL is frozen as committed in ``bd18e66``, whose synthesis in run r05 gives
134,096 cells, and with it the outline in ``flow/outline.mk``:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 358.452 x 238.950 um, 85,652 um2
   * - core
     - 354.132 x 234.630 um (2.16 um margin), 83,090 um2
   * - utilization at freeze
     - 54.0% (standard cells after the scan swap and macros over the core)

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and its commit gives that reason. A change of the netlist by more
than about 5% of cell area would move utilization outside the floorplan check's
tolerance, and the outline is then derived again with ``make outline``.

Since the freeze, ``fe9a20e`` adds a core-side synchronizer of the APB reset
pin to ``u_cfg_sync`` (four-state simulation), and ``5286efc`` registers the
row compares of the ``u_cdef_filter`` sequencer (setup after global routing).
Neither changes the outline: run r10, built from ``5286efc``, synthesizes
134,647 cells and places them at 54.0% utilization in the same outline.

After r10, ``799d642`` registers the row selects of the line buffer's write
words and the beat selects of its horizontal input one cycle early, from the
next state of the write jobs and of the emit sequence (setup at sign-off in
r10). Each 40-bit group of a write word has its own copy of the row selects.
A synthesis of ``799d642`` gives 134,049 cells, and the outline is kept.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period, ``core_clk``
     - 1,000 ps
   * - setup uncertainty
     - 30 ps core, 300 ps APB
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the macros (typical view
       only)
   * - corners
     - SS, 0.63 V, 100 C for setup and hold; FF for hold
   * - macro clock to output
     - 218 ps (240 ps derated), setup 50 ps, hold 50 ps
   * - decoder stream ports
     - 450 ps outside, inputs and outputs
   * - scaler ports
     - 400 ps outside
   * - APB ports
     - 4.5 ns outside at 10 ns
   * - every port in scan shift
     - 4.0 ns outside at 10 ns
   * - trial netlist bar
     - placed worst slack at the slow corner no worse than -50 ps

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), and the flow sources the constraints again after the
clock tree is built.

Size
----

The requirements plan about 50,000 cells, and the locked ``cells`` setting
is 100,000, so sign-off's size check allows at most 150,000 (1.5 times the
setting). The plan's own estimate, after the design review corrected it, was
about 59,500 cells at four lanes.

The synthesis of the frozen RTL in run r10 (RTL of ``5286efc``) gives 134,647
cells, 2.7 times the planned 50,000 and 2.3 times the estimate. Run r13 (RTL of
``31265ae``, with synthesis that keeps the flops' names and neither recodes
state machines nor merges flops) gives 139,234 cells.
``scripts/count_cells.py`` counts every leaf instance of
``1_2_yosys.v``, the 14 macros included, and gives these counts per unit:

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - cells, r10
     - cells, r13
   * - directional filter (``u_cdef_filter``)
     - 23,000
     - 49,232
     - 49,822
   * - direction search (``u_cdef_dir``)
     - 6,000
     - 26,555
     - 30,280
   * - vertical-edge pass (``u_dbk_vert``)
     - 11,000
     - 20,295
     - 20,387
   * - line-buffer controller (``u_linebuf``)
     - 7,000
     - 13,341
     - 13,319
   * - horizontal-edge pass (``u_dbk_horz``)
     - 6,000
     - 13,086
     - 13,139
   * - side-information unpacker (``u_side_unpack``)
     - 4,000
     - 7,787
     - 7,989
   * - configuration crossing, APB registers and reset synchronizers
       (``u_cfg_sync``, ``u_apb_regs``, ``u_core_rst_sync``,
       ``u_apb_rst_sync``)
     - 2,000
     - 2,599
     - 2,573
   * - output stage (``u_out``)
     - 500
     - 857
     - 850
   * - frame control (``u_frame_ctrl``)
     - none
     - 774
     - 754
   * - root clock gates and the top level
     - none
     - 121
     - 121
   * - total
     - about 59,500
     - 134,647
     - 139,234

Sign-off's record of the same netlist (``runs/signoff.csv``) gives 134,633
cells, which is 14 fewer, the number of macros. Of the cells, 44,123 are
flip-flops. The first synthesis (run r01) gave 199,954 cells, mostly because
flip-flop stores were read through wide multiplexers and delay-line stores
needed an inverter a stage with the kit's inverting flip-flops. The area work
between that run and the freeze, and the counts of each run, are in the run
records in ``runs/``.

The plan allowed ``LANES`` from 2 to 4 and asked for the supported value
nearest 50,000 cells after the first synthesis. This version supports four
lanes only (``LANES = 4``). Every stream, the ports included, carries 40-bit
beats of four samples, and ``LANES`` is a local constant of ``ppf_cdef_dir``
and ``ppf_cdef_filter`` rather than a parameter of ``ppf``. Two lanes would
need a gearbox at each port, which the RTL does not have, and would halve only
the arithmetic, not the strip stores that dominate the count. The plan's own
estimate for two lanes was 49,000 cells, only 18% below four lanes. Three
lanes would need a gearbox in every pass, since a strip row is 8 luma or 4
chroma samples. Four lanes give 3.30 Gsample/s on the sustained workload
(bench ``workload``, r10) against the 1.5 Gsample/s required.
