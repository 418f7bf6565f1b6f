Browallia-ROP interface
=======================

Browallia-ROP is seen from outside through five interfaces: the setup input, the
texture fill and miss ports, the tile write-out and the register port. This note
gives every port, packet, register and ordering rule that a user or a testbench
needs. Bit fields are given as ``[msb:lsb]``. Numbers in fixed point are two's
complement unless they are called unsigned, and every sum wraps at its width.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 937.5 ps (one eighth of the 8533.33 MT/s LPDDR5X-8533 data rate). Every port except the register port is timed on it.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 5.0 ns (200 MHz), asynchronous to ``clk``. It may stop between accesses (``cfg_req`` and ``cfg_ack`` low) and during a register domain reset. The core domain does not depend on it.
   * - ``reg_rst_n``
     - in
     - 1
     - Register domain reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional use.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Held low in functional use.
   * - ``scan_in``
     - in
     - 40
     - Scan chain inputs. Chains 0 to 23 belong to the four partitions (six each), 24 to 38 to the core domain at the top, 39 to the register domain.
   * - ``scan_out``
     - out
     - 40
     - Scan chain outputs, numbered as ``scan_in``.

A core reset takes effect internally within four clocks of ``rst_n`` falling
and lasts at least 16 clocks after ``rst_n`` rises again. Software must hold
``rst_n`` low for at least two ``clk`` edges and ``reg_rst_n`` for at least two
``reg_clk`` edges.

Handshakes
----------

Input ports (setup and texture fill) use the usual valid/ready rule: a beat is
transferred in every clock in which ``valid`` and ``ready`` are both high at the
pins. ``ready`` comes from a register and does not depend on ``valid`` in the
same clock. The sender may raise ``valid`` at any time and must hold the beat
until it is transferred.

Output ports (texture miss and tile write-out) use ready with a latency of two.
The block raises ``valid`` in clock *t* only if ``ready`` was high in clock
*t*-2, and every clock with ``valid`` high transfers one beat. The receiver must
therefore accept up to two beats after it drops ``ready``. ``valid`` never
depends combinationally on ``ready``.

Setup input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``setup_valid``
     - in
     - 1
     - Beat offered
   * - ``setup_ready``
     - out
     - 1
     - Beat accepted when high with ``setup_valid``
   * - ``setup_start``
     - in
     - 1
     - First beat of a packet
   * - ``setup_data``
     - in
     - 256
     - Beat data

Packets arrive in order, one or more beats each. The first beat of every packet
has ``setup_start`` high and its type in ``setup_data[3:0]``. The intake drops
beats in these cases: every beat after a core reset until the next beat with
``setup_start`` high, every beat of a packet with an unknown type, beats of a
packet beyond its length, and a packet that a new ``setup_start`` cuts short.
Bits outside the fields of a packet are ignored.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Beats
     - Effect
   * - 1
     - state
     - 1
     - Render state for every later triangle
   * - 2
     - tile begin
     - 1
     - Opens a tile: position and clear values
   * - 3
     - tile end
     - 1
     - Closes the open tile, which is then written out
   * - 4
     - triangle
     - 3
     - One trapezoid of a triangle, drawn into the open tile

A triangle with no open tile is dropped. A tile end with no open tile is
dropped. A tile begin while a tile is open first ends the open tile.

State packet
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [3:0]
     - type
     - 1
   * - [6:4]
     - depth function
     - compare function code
   * - [7]
     - depth write enable
     -
   * - [10:8]
     - stencil function
     - compare function code
   * - [18:11]
     - stencil reference
     -
   * - [26:19]
     - stencil read mask
     -
   * - [34:27]
     - stencil write mask
     -
   * - [37:35]
     - stencil fail operation
     - stencil operation code
   * - [40:38]
     - depth fail operation
     - stencil operation code
   * - [43:41]
     - depth pass operation
     - stencil operation code
   * - [44]
     - blend enable
     -
   * - [48:45]
     - source color factor
     - blend factor code
   * - [52:49]
     - destination color factor
     - blend factor code
   * - [56:53]
     - source alpha factor
     - blend factor code
   * - [60:57]
     - destination alpha factor
     - blend factor code
   * - [64:61]
     - color write mask
     - bit 0 R, 1 G, 2 B, 3 A
   * - [65]
     - texture enable
     -
   * - [66]
     - texture invalidate
     - empties the texture cache before the next textured span
   * - [127:96]
     - texture base
     - byte address, bits [5:0] zero
   * - [131:128]
     - texture width
     - log2, 2 to 10
   * - [135:132]
     - texture height
     - log2, 2 to 10
   * - [136]
     - clamp U
     - 0 repeat, 1 clamp to edge
   * - [137]
     - clamp V
     - 0 repeat, 1 clamp to edge

After a core reset the state is all zeros: depth
function NEVER, no write, no blend, no texture. The first state packet therefore
comes before the first triangle.

.. list-table:: Compare function codes (the new value is the left operand)
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Function
     - NEVER
     - LESS
     - EQUAL
     - LEQUAL
     - GREATER
     - NOTEQUAL
     - GEQUAL
     - ALWAYS

.. list-table:: Stencil operation codes
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Operation
     - KEEP
     - ZERO
     - REPLACE
     - INCR (saturate)
     - DECR (saturate)
     - INVERT
     - INCR_WRAP
     - DECR_WRAP

.. list-table:: Blend factor codes
   :header-rows: 1

   * - Code
     - Factor
   * - 0
     - ZERO
   * - 1
     - ONE
   * - 2
     - SRC_COLOR
   * - 3
     - ONE_MINUS_SRC_COLOR
   * - 4
     - DST_COLOR
   * - 5
     - ONE_MINUS_DST_COLOR
   * - 6
     - SRC_ALPHA
   * - 7
     - ONE_MINUS_SRC_ALPHA
   * - 8
     - DST_ALPHA
   * - 9
     - ONE_MINUS_DST_ALPHA
   * - 10 to 15
     - ZERO

For the alpha factors, SRC_COLOR and DST_COLOR mean the alpha channel.

Tile begin and tile end
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Tile begin
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - type, 2
   * - [11:4]
     - tile X, in tiles
   * - [19:12]
     - tile Y, in tiles
   * - [83:20]
     - clear word, in the tile word format below

The tile end packet has type 3 and no other field.

Triangle packet
~~~~~~~~~~~~~~~

A triangle packet draws one trapezoid: rows ``y_first`` to ``y_last`` of the
tile, each from its left to its right edge. Setup splits every triangle at its
middle vertex into two packets. Coordinates are relative to the tile's upper
left pixel. Each attribute is given at column 0 of row ``y_first``, with its
step per column (``dx``) and per row (``dy``). A triangle with ``y_last`` below
``y_first`` draws nothing.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Format
   * - 0
     - [3:0]
     - type, 4
     -
   * - 0
     - [8:4]
     - ``y_first``
     - unsigned
   * - 0
     - [13:9]
     - ``y_last``
     - unsigned
   * - 0
     - [33:14]
     - left edge X at ``y_first``
     - s11.8
   * - 0
     - [53:34]
     - right edge X at ``y_first``
     - s11.8
   * - 0
     - [73:54]
     - left edge step per row
     - s11.8
   * - 0
     - [93:74]
     - right edge step per row
     - s11.8
   * - 0
     - [109:94], [125:110], [141:126], [157:142]
     - R, G, B, A
     - s8.7
   * - 0
     - [189:158]
     - Z
     - s25.6
   * - 0
     - [213:190], [237:214]
     - U, V
     - s15.8, in texels
   * - 1
     - [15:0], [31:16], [47:32], [63:48]
     - R, G, B, A per column
     - s8.7
   * - 1
     - [95:64]
     - Z per column
     - s25.6
   * - 1
     - [119:96], [143:120]
     - U, V per column
     - s15.8
   * - 1
     - [159:144], [175:160], [191:176], [207:192]
     - R, G, B, A per row
     - s8.7
   * - 1
     - [239:208]
     - Z per row
     - s25.6
   * - 2
     - [23:0], [47:24]
     - U, V per row
     - s15.8

Row *y* covers columns ``ceil(left)`` to ``ceil(right) - 1`` of that row's edge
values, clipped to 0 to 31. A row with no column left after clipping draws
nothing. Edges step by exact addition from row to row, so a row's edges are
the start values plus (*y* - ``y_first``) steps. The same holds for the
attributes: the value of an attribute at pixel (*x*, *y*) is its start value
plus (*y* - ``y_first``) row steps plus *x* column steps, summed at the width of
the field. From these values:

* color channel: the s8.7 value clamped to 0 to 255 after dropping the
  fraction (bits [14:7] when in range);
* depth: the s25.6 value clamped to 0 to 0xFFFFFF after dropping the fraction;
* texture coordinates: the s15.8 values, integer part in texels and an
  eight-bit fraction.

Pixel operations
----------------

Each pixel of a triangle goes through these steps, in submission order per
pixel position.

1. Texture, when the state enables it. The texel at (*u*, *v*) is sampled with
   a bilinear filter. For each axis, in repeat mode the integer coordinate is
   taken modulo the size, its neighbour is the next texel modulo the size and
   the fraction is the coordinate's eight fraction bits. In clamp mode a
   negative coordinate gives texel 0 with fraction 0, a coordinate at or beyond
   the last texel gives the last texel with fraction 0, and other coordinates
   are as in repeat mode. At a clamped edge the neighbour along that axis lies
   in the edge texel's line, so no other line is requested for it. With ``lerp(a, b, f) = (a * (256 - f) + b * f + 128) >> 8``
   per eight-bit channel, the sample is
   ``lerp(lerp(t00, t10, fu), lerp(t01, t11, fu), fv)``, where ``t10`` is the
   neighbour in U and ``t01`` the neighbour in V.
2. Modulate. Each channel of the interpolated color becomes
   ``(c * e(t) + 128) >> 8``, with ``e(t) = t + (t >> 7)``, so that a texel of 255
   leaves the color unchanged.
3. Stencil test: ``(reference & read mask)`` against ``(stored & read mask)``.
4. Depth test: the pixel's depth against the stored depth.
5. Stencil update: the operation for the outcome (stencil fail, depth fail or
   both pass) gives a new value, and ``stored = (stored & ~write mask) | (new & write mask)``.
   INCR and DECR saturate at 255 and 0. REPLACE takes the reference.
6. When both tests pass: the depth is written if depth write is enabled, and the
   color is written for the channels of the color write mask. With blend
   enabled, each channel becomes ``min(255, (s * fs + d * fd + 128) >> 8)``, where
   ``s`` is the modulated color, ``d`` the stored color and each factor ``f`` is
   ``e()`` of the factor's eight-bit value (ZERO is 0, ONE is 256).

A tile word is 64 bits: color R [7:0], G [15:8], B [23:16], A [31:24],
stencil [39:32] and depth [63:40]. A word not yet written in the current tile
reads as the tile's clear word.

Texture memory and cache
~~~~~~~~~~~~~~~~~~~~~~~~

A texture of width W and height H (powers of two, 4 to 1024) is stored in lines
of 4x4 texels, 64 bytes each, row by row of lines. Texel (*u*, *v*) lies in the
line at byte address ``base + ((v >> 2) * (W >> 2) + (u >> 2)) * 64`` at byte
offset ``((v & 3) * 4 + (u & 3)) * 4``. A texel is RGBA8 in the color format
above.

The cache holds 128 lines and keeps no dirty state. Texture memory may change
only while STATUS reads idle, and the first textured span after a change must
follow a state packet with texture invalidate set.

Texture fill and miss
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tex_miss_valid``
     - out
     - 1
     - Miss request, ready latency two
   * - ``tex_miss_ready``
     - in
     - 1
     - Receiver can take requests
   * - ``tex_miss_data``
     - out
     - 64
     - [25:0] line address (byte address bits [31:6]), [59:26] zero, [63:60] request number
   * - ``tex_fill_valid``
     - in
     - 1
     - Fill beat offered
   * - ``tex_fill_ready``
     - out
     - 1
     - Fill beat accepted when high with ``tex_fill_valid``
   * - ``tex_fill_tag``
     - in
     - 5
     - [4:1] request number, [0] beat index
   * - ``tex_fill_data``
     - in
     - 256
     - Eight texels

Request numbers count 0 to 15 and wrap, starting at 0 after a core reset. At
most 16 requests are outstanding. The fabric returns fills in request order,
beat 0 then beat 1. Beat 0 holds line rows 0 and 1, beat 1 rows 2 and 3. Texel
*i* of a beat is in ``[32*i+31:32*i]``, with *i* = (row & 1) * 4 + column.

The fabric must offer both beats of a fill within 128 clocks of its request's
transfer, counting only clocks with ``tex_fill_ready`` high. After a core reset
the block holds ``tex_fill_ready`` high for 128 clocks, drops every beat offered
and sends no request, so that fills still in flight from before the reset are
discarded. After that window, a beat whose tag is not the oldest outstanding
request's next beat is dropped.

Tile write-out
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``resolve_valid``
     - out
     - 1
     - Beat valid, ready latency two
   * - ``resolve_ready``
     - in
     - 1
     - Receiver can take beats
   * - ``resolve_last``
     - out
     - 1
     - Last beat of a tile, read with ``resolve_valid``, low after a core reset
   * - ``resolve_tile``
     - out
     - 16
     - [7:0] tile X, [15:8] tile Y, from the tile begin packet
   * - ``resolve_data``
     - out
     - 256
     - Eight colors

Each tile is written out in 128 beats, in order. Beat *i* holds row *i* / 4,
columns 8 * (*i* mod 4) to 8 * (*i* mod 4) + 7, the color of column
8 * (*i* mod 4) + *k* in ``[32*k+31:32*k]``. A pixel that no triangle wrote
carries the clear color. Tiles are written out in the order of their tile end.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_req``
     - in
     - 1
     - Request, on ``reg_clk``
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 12
     - Byte address, bits [1:0] ignored
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high

An access is a four-phase handshake on ``reg_clk``. The requester raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and holds
them until ``cfg_ack`` is high. It then drops ``cfg_req``, and the block drops
``cfg_ack``. The next request may start once ``cfg_ack`` is low.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x524F5001
     - Block identity
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] count enable for PIXELS_PASSED. Other bits read as 0.
   * - 0x008
     - STATUS
     - RO
     -
     - [0] idle, [1] write-out active: a tile that every processor has finished waits for or is in write-out, [2] texture unit busy, [3] fill drain window after reset
   * - 0x00C
     - TILES_DONE
     - RO, write clears
     - 0
     - Tiles whose last beat was written out
   * - 0x010
     - PIXELS_PASSED
     - RO, write clears
     - 0
     - Pixels that passed the depth and stencil tests while count enable was set
   * - 0x014
     - TEX_MISSES
     - RO, write clears
     - 0
     - Miss requests sent
   * - 0x018
     - TEX_SAMPLES
     - RO, write clears
     - 0
     - Texels returned to the pixel processors
   * - 0x01C
     - SCRATCH
     - RW
     - 0
     - No effect

The reset values are taken at a core reset. A register domain reset changes no
register.

Other addresses read as 0 and ignore writes. Counters wrap at 32 bits. No
register changes on a read. Idle means that no packet, span, pixel, texel
request or write-out is in the block.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two pixels of one position in flight
     - The later one sees every effect of the earlier, in submission order. A blended pixel enters the depth/stencil loop no sooner than three clocks after the pixel of its position ahead of it in its processor, so it waits up to two clocks when it is one or two pixels behind that pixel. A shared position causes no other stall.
   * - Read and write of one tile word on one edge
     - The read returns the old word inside the memory. The pixel pipeline forwards the new word, so no pixel sees the old one.
   * - Texture fill into a line while pixels read the cache
     - A line is valid only once all four of its rows are written. Reads never see a partly written line, and a line that a waiting pixel needs is never the victim.
   * - Register write meeting traffic
     - CONTROL takes effect on the next clock in the core domain. Pixels in flight are counted by the value in force when they pass the tests.
   * - Counter write meeting a count event
     - The write clears the counter, and the event of that clock is lost.
   * - Core reset during a register access
     - The port does not acknowledge while the core is in reset. A request still high after the reset is performed again, so a write may be done twice and a read changes nothing.
   * - Register domain reset during an access
     - ``cfg_ack`` is low from the first ``reg_clk`` edge after ``reg_rst_n`` falls. The core completes any access it had started and waits for a new request.
   * - Core reset during any transfer
     - Every packet, span, pixel, texel request and tile in the block is lost. ``setup_ready`` and ``tex_fill_ready`` are low during the reset, ``resolve_valid`` and ``tex_miss_valid`` are low. The first beat after the reset is taken only if it has ``setup_start``. Fills in flight are dropped in the drain window.
   * - Write-out stalled by ``resolve_ready``
     - No beat is lost, repeated or reordered. While a finished tile has beats left, every clock whose ``resolve_ready`` two clocks before was high carries one, so a stream of tiles takes 128 such clocks per tile (about 171 clocks with ``resolve_ready`` high three clocks in four).
   * - Two textures in one tile, or one texture rewritten between passes
     - Tags hold memory addresses, so textures never alias. A rewritten texture needs the invalidate bit.
