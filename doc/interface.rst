Interface
=========

staghorn takes configuration, block-matching traffic and raster lines of a
contrast frame and its mask frame on one 64-bit AXI4-Stream input, and sends
the subtracted frame on a 64-bit AXI4-Stream output. Everything a user sees at
the ports is given here, with the arithmetic exactly enough to compute every
output bit. The reference model in ``model/staghorn_model.py`` follows this
document.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns)
   * - clk_disp
     - in
     - 1
     -
     - display clock, 74.25 MHz (13.468 ns), asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - reset of the clk_core domain, active low
   * - rst_disp_n
     - in
     - 1
     - async
     - reset of the clk_disp domain, active low
   * - s_axis_tdata
     - in
     - 64
     - clk_core
     - input beat
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - input beat valid
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - last beat of a packet
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - input beat accepted when high together with s_axis_tvalid
   * - m_axis_tdata
     - out
     - 64
     - clk_disp
     - four output pixels
   * - m_axis_tvalid
     - out
     - 1
     - clk_disp
     - output beat valid
   * - m_axis_tlast
     - out
     - 1
     - clk_disp
     - last beat of a row
   * - m_axis_tuser
     - out
     - 1
     - clk_disp
     - first beat of a frame
   * - m_axis_tready
     - in
     - 1
     - clk_disp
     - output beat taken when high together with m_axis_tvalid
   * - test_mode
     - in
     - 1
     - static
     - 0 in functional mode; 1 in scan test, where the reset pins drive the
       flop resets directly
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable; 0 in functional mode
   * - scan_in
     - in
     - 9
     - see below
     - scan chain inputs; chains 0 to 7 in clk_core, chain 8 in clk_disp
   * - scan_out
     - out
     - 9
     - see below
     - scan chain outputs

Both streams follow AXI4-Stream: a beat is transferred in a cycle where
tvalid and tready are both high. Once the block raises m_axis_tvalid it keeps
the beat unchanged until it is taken. s_axis_tready may rise and fall in any
cycle and does not wait for s_axis_tvalid.

Pixel formats
-------------

Input pixels are 14-bit unsigned raw detector values. A pixel beat carries
four pixels, pixel ``i`` of the beat in bits ``16i+13`` to ``16i``. Bits 14
and 15 of each lane are ignored.

Inside the block and on the output, pixels are 16-bit log values. A word of
four log pixels holds pixel ``i`` in bits ``16i+15`` to ``16i``. Word ``w``
of a row holds pixels ``4w`` to ``4w+3``, so a row of ``W`` pixels is ``W/4``
words.

Packets
-------

Every packet starts with one header beat and ends with the beat that has
tlast set. Bit 63 is set in a header beat and clear in every other beat of a
well-formed stream; payload bit 63 is not examined.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1 (header marker)
   * - 57:56
     - kind: 0 configuration, 1 block, 2 raster, 3 reserved
   * - all others
     - reserved, ignored

.. list-table:: Packet kinds
   :header-rows: 1

   * - kind
     - payload beats
     - content
   * - configuration
     - 12
     - beat 1: parameters; beats 2 to 12: log table
   * - block
     - 208
     - mask window, 24 rows of 6 beats, then contrast block, 16 rows of 4 beats
   * - raster R(y), y < 0
     - W/4
     - mask row y + 8
   * - raster R(y), 0 <= y < H - 8
     - W/2
     - contrast word 0, mask word 0, contrast word 1, mask word 1 and so on;
       contrast row y and mask row y + 8
   * - raster R(y), H - 8 <= y < H
     - W/4
     - contrast row y

.. list-table:: Configuration beat 1
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - width_blocks
     - frame width W = 32 x width_blocks; values below 2 are taken as 2,
       above 32 as 32
   * - 21:16
     - height_blocks
     - frame height H = 32 x height_blocks, limited alike
   * - 47:32
     - offset
     - 16-bit unsigned output offset
   * - others
     -
     - ignored

Beats 2 to 12 carry the 33 entries T[0] to T[32] of the log table, three a
beat: entry ``3(b-2)+i`` of beat ``b`` is in bits ``16i+15`` to ``16i``, for
``i`` = 0 to 2. Bits 63 to 48 are ignored.

The frame is W x H pixels, with W and H from 64 to 1024 in steps of 32. The
control grid has ``GW = W/32`` columns and ``GH = H/32`` rows. Grid point
``(gx, gy)`` sits at pixel ``x = 32gx + 16``, ``y = 32gy + 16``.

The block packet of grid point ``(gx, gy)`` carries the mask window, pixels
``x = 32gx + 4`` to ``32gx + 27`` and ``y = 32gy + 4`` to ``32gy + 27`` (window
row ``r`` is ``y = 32gy + 4 + r``, and beat ``b`` of it holds window columns
``4b`` to ``4b+3``), followed by the contrast block, pixels ``x = 32gx + 8``
to ``32gx + 23`` and ``y = 32gy + 8`` to ``32gy + 23``, in the same order.

Frame sequence
--------------

A frame pair is sent in this order:

1. one configuration packet;
2. one block packet per grid point, in raster order (``gx`` fastest),
   ``GW x GH`` in all;
3. the raster packets R(-8) to R(-1), which carry only mask rows 0 to 7. They
   may be placed anywhere after the first block packet, between block
   packets, and before R(0);
4. the raster packets R(0) to R(H-1), after the last block packet.

Every frame pair begins with its own configuration packet. Raster packets
are numbered by their arrival: the first raster packet of a frame that is
accepted is R(-8), and a discarded one gets no number.

Configuration is taken as a whole when its packet ends, and its frame
opens then. A frame that is still open when a configuration header arrives
is abandoned earlier, when the header is taken (section Where requests
meet). A configuration packet that follows the last raster packet of the
previous frame is held until that frame's output beats have all been
written to the output FIFO, so that the width, offset and table never
change under a frame. The header and at most one payload beat are
accepted, and s_axis_tready then stays low until the previous frame has
drained.

Arithmetic
----------

All shifts of signed values are arithmetic (floor), and ``clamp(v, lo, hi)``
limits ``v`` to the range. The reference model computes exactly this.

Log conversion
~~~~~~~~~~~~~~

Every input pixel ``p`` is converted with the configured table::

    s = p >> 9          (0 to 31)
    f = p & 511
    L = T[s] + (((T[s+1] - T[s]) * f + 256) >> 9)

The result always lies between T[s] and T[s+1], so it needs no clamp.

Block matching
~~~~~~~~~~~~~~

For grid point ``(gx, gy)``, with block pixel ``B[r][c]`` (r, c = 0 to 15) and
window pixel ``Wn[r][c]`` (r, c = 0 to 23), both log values, the SAD surface
is, for ``dx, dy`` from -4 to 4::

    S(dx, dy) = min(2^20 - 1, sum over r, c of |B[r][c] - Wn[r + 4 + dy][c + 4 + dx]|)

The minimum ``(dxm, dym)`` is the displacement with the smallest S. Among
equal values the one with the smallest ``dx*dx + dy*dy`` wins, and among
those the first in scan order (dy from -4 up, then dx from -4 up). A flat or
fully saturated surface therefore gives (0, 0).

Subpixel fit
~~~~~~~~~~~~

For the x axis, with ``a = S(dxm - 1, dym)``, ``b = S(dxm, dym)``,
``c = S(dxm + 1, dym)`` and ``d = a - 2b + c``::

    ox = 0                                   if |dxm| = 4 or d = 0
    ox = trunc(128 * (a - c) / d)            otherwise (rounded toward zero)

``d`` is never negative and ``|a - c| <= d``, so ``ox`` lies in -128 to 128.
The y axis is the same with ``S(dxm, dym - 1)``, ``S(dxm, dym)`` and
``S(dxm, dym + 1)``. The point's shift in 1/256 pixel is::

    sx = 256 * dxm + ox
    sy = 256 * dym + oy

A border minimum gets no fraction, so ``|sx|`` and ``|sy|`` never exceed
1024 (4 pixels), and a scene displaced by 4.5 pixels is registered at 4. The
line-bank ring is sized for 4.5 pixels, which leaves half a pixel to spare.

Shift field
~~~~~~~~~~~

Output pixel ``(x, y)`` gets its shift by bilinear interpolation between the
four grid points around it. Beyond the outer grid points the shift is held
constant::

    u   = clamp(x - 16, 0, 32 * (GW - 1))
    gx0 = min(u >> 5, GW - 2)
    fx  = u - 32 * gx0                  (0 to 32)
    v, gy0 and fy likewise from y and GH
    T   = (32 - fy) * ((32 - fx) * S[gx0][gy0]     + fx * S[gx0+1][gy0])
        +  fy       * ((32 - fx) * S[gx0][gy0+1]   + fx * S[gx0+1][gy0+1])
    s   = (T + 512) >> 10

for each of ``sx`` and ``sy``.

Warp
~~~~

The source position of output pixel ``(x, y)`` and its phases are::

    P  = 256 * x + sx          Q  = 256 * y + sy
    x0 = P >> 8                y0 = Q >> 8
    px = (P >> 3) & 31         py = (Q >> 3) & 31

The Catmull-Rom weights of phase ``t`` (0 to 31) are 9-bit magnitudes in
1/256, with taps 0 and 3 negative::

    m0(t) = (t * (32 - t)^2 + 128) >> 8
    m3(t) = (t^2 * (32 - t) + 128) >> 8
    m2(t) = (t * (1024 + 128 t - 3 t^2) + 128) >> 8
    m1(t) = 256 + m0(t) + m3(t) - m2(t)

The taps are the mask log pixels ``M(y0 - 1 + k, x0 - 1 + j)`` for j, k = 0 to
3. In the base revision a tap outside the frame (row outside 0 to H-1 or
column outside 0 to W-1) reads 0. The edge-replication revision is given
below. Each tap row is filtered horizontally with the weights of ``px``,
and the four results vertically with those of ``py``::

    h[k] = clamp((-m0 M(k,0) + m1 M(k,1) + m2 M(k,2) - m3 M(k,3) + 128) >> 8, 0, 65535)
    m    = clamp((-m0 h[0]   + m1 h[1]   + m2 h[2]   - m3 h[3]   + 128) >> 8, 0, 65535)

Here ``M(k, j)`` stands for the tap of row ``k`` and column ``j``.

Edge replication (revision staghorn_eco)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision, staghorn_eco, reads every tap from inside the frame. A tap
row ``r = y0 - 1 + k`` and tap column ``c = x0 - 1 + j`` are each clamped to
the frame, and the tap is the mask log pixel at the clamped position::

    r' = min(max(r, 0), H - 1)
    c' = min(max(c, 0), W - 1)
    M(k, j) = mask log pixel (r', c')

Since a shift is at most 4 pixels in each axis, x0 lies between -4 and
W + 3 and y0 between -4 and H + 3, so tap columns run from -5 to W + 5 and
tap rows from -5 to H + 5. The clamp gives the nearest edge pixel:

.. list-table::
   :header-rows: 1

   * - tap position
     - pixel read
   * - c < 0, row inside
     - column 0 of row r (west edge)
   * - c > W - 1, row inside
     - column W - 1 of row r (east edge)
   * - r < 0, column inside
     - row 0 at column c (north edge, the first raster row)
   * - r > H - 1, column inside
     - row H - 1 at column c (south edge, the last raster row)
   * - r < 0 and c < 0
     - pixel (0, 0)
   * - r < 0 and c > W - 1
     - pixel (0, W - 1)
   * - r > H - 1 and c < 0
     - pixel (H - 1, 0)
   * - r > H - 1 and c > W - 1
     - pixel (H - 1, W - 1)

Rows and columns are clamped independently, so a tap beyond a corner reads
the corner pixel. A tap inside the frame reads the same pixel as in the base
revision, and nothing else at the ports differs between the revisions: the
packets, the shift field, the filter, the output format, the resets and the
cycle counts are the same.

Output
~~~~~~

Each output pixel is the contrast log pixel ``C(y, x)`` less the warped mask,
plus the offset::

    out = clamp(C(y, x) - m + offset, 0, 65535)

The output frame is H rows of W/4 beats in raster order. m_axis_tuser is set
on the first beat of the frame (pixels 0 to 3 of row 0) and m_axis_tlast on
the last beat of every row.

Throughput
----------

With tvalid and tready held high, a frame pair of N = GW x GH grid points
and W x H pixels takes at most::

    209 + 2416 N + 2 W H + H + 300          (MULTIPLIERS = 10)
    209 + 2416 N + 4 W H + H + 300          (MULTIPLIERS = 5)

clk_core cycles from the first accepted beat of the first block packet to
the last output beat, provided R(-8) to R(-1) are sent while points are being
matched. The first block packet's load (209 beats) is exposed, each later
point costs 2,416 cycles (its match, 2,304 cycles, and the part of its load
that cannot overlap the previous match, 112 beats), and each pixel costs 2
cycles (4 with 5 multipliers). Scaled to a 1024 x 1024 frame this stays
within 4.8 M cycles (6.8 M with 5 multipliers).

The output side takes a beat a cycle of clk_disp, so m_axis never limits the
rate while m_axis_tready is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - line-bank write and warp read in one cycle
     - They never meet. The warp reads all eight banks in one cycle of each
       pixel's two (or four) and mask writes take the other cycles. A mask
       row y + 8 is written into the ring slot of row y - 8, which no read
       of row y or later uses, so no read sees a half-written row.
   * - block buffer load and matcher reads
     - The matcher's reads have priority. A load word waits for a free
       cycle, and the wait reaches s_axis as tready low. The next point's
       words overwrite only words that the current match no longer reads, so
       the order of a load and a read of different points is free.
   * - s_axis back-pressure
     - No beat is lost or duplicated. tready may drop in any cycle.
   * - m_axis back-pressure
     - The beat is held unchanged until taken. A full output FIFO stalls the
       warp, which in turn stalls the input through the contrast FIFO.
   * - beat without bit 63 where a header is expected
     - The beat is accepted and discarded.
   * - packet shorter than its kind (tlast early)
     - The missing payload beats are taken as beats of all zeros, before log
       conversion, so a missing pixel becomes T[0] and a missing
       configuration field becomes 0. While they are supplied, at most the
       next two beats are accepted, and they are handled after the last
       zero beat.
   * - packet longer than its kind
     - The beats after the last payload beat are accepted and discarded up
       to and including the one with tlast.
   * - header of kind 3, or of a kind not expected now
     - The packet is accepted and discarded through its tlast. This covers a
       block packet after the last grid point, a raster packet before the
       first block packet, a raster packet R(0) or later before the last
       block packet, a raster packet after R(H-1), and block or raster
       packets with no frame open.
   * - configuration header while a frame is open (before R(H-1) ends)
     - The open frame is abandoned when the block takes the header: in the
       third clk_core cycle after the one in which the header is accepted,
       or, where beats accepted before it still wait (a packet stalled by
       back-pressure, a short packet's zero fill), in the third cycle after
       the one in which the last of them, or the last zero beat, is passed
       on. Its beats written to the output FIFO before that cycle are sent
       in order, and no later beat of it. They are a prefix of the
       whole frame's beats, and each carries the tlast and tuser it has in
       the whole frame (tlast at the end of every row of the old width,
       tuser on the frame's first beat). The display pipeline may therefore
       get a partial frame, possibly ending in mid-row. The configuration is
       taken when its packet ends and starts a new frame.
   * - configuration header after R(H-1)
     - The packet is held (after its header and at most one payload beat)
       until the previous frame's output beats are in the output FIFO, then
       taken.
   * - shift field write and read
     - The warp starts only after the last grid point's shift is written, so
       they never meet.

Resets
------

Each reset asserts asynchronously and is released inside the block through
a two-flop synchronizer of its own clock. While a domain is in reset its port
accepts nothing: s_axis_tready is low during a core reset and m_axis_tvalid
is low during a display reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - rst_core_n alone
     - The core's state and the output FIFO are cleared. The display side
       learns of it through a synchronizer and empties its side of the FIFO
       within 3 cycles of clk_disp. Until then it may still send beats of the
       cut frame that were in the FIFO, at most one a cycle. A beat offered
       on m_axis when the clear arrives stays offered until it is taken, and
       the other beats in the FIFO are discarded. The frame on its way out is
       abandoned, possibly in mid-row.
   * - after rst_core_n ends
     - Every s_axis beat up to the first configuration header is accepted
       and discarded on its own, so that header is found even inside an
       unfinished packet, whether or not the frame-store controller
       restarts its stream with the reset. Once a configuration has been
       seen, packets that arrive with no frame open are discarded through
       their tlast.
   * - rst_disp_n alone
     - The display side is cleared (m_axis_tvalid low). The core learns of
       it through a synchronizer and empties its side of the FIFO. If the
       frame in flight had already written its first output beat, the core
       drops that frame's remaining beats and starts again at the next
       frame's first beat. A frame that had written nothing is sent whole.
   * - both resets
     - Everything is cleared. The first frame after the reset is sent whole,
       even when the two sides leave reset some cycles apart.

Every output frame starts with m_axis_tuser, and the display pipeline must
treat a tuser that arrives before H rows have ended as the start of a new
frame and discard the partial one. Partial frames come only from a core
reset or a configuration packet in an open frame; a display reset causes
none after it ends.

Each reset must stay low for at least 4 cycles of the slower clock of the
mode: 54 ns in functional mode (clk_disp at 13.468 ns) and 160 ns in scan
shift (40 ns). That covers the other domain's two-flop detection of the
reset and its one-cycle clear, so the other side's pointers are cleared
before either side leaves reset. The data path itself is reset
asynchronously and needs no more.

In test_mode the reset synchronizers pass the reset pins straight through,
so scan controls every flop's reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - functional
     - 0
     - 0
     - clk_core 115 MHz, clk_disp 74.25 MHz
   * - scan shift
     - 1
     - 1
     - both at 25 MHz

Chains 0 to 7 are clocked by clk_core and chain 8 by clk_disp. In shift the
SRAMs are disabled and every clock gate is open.
