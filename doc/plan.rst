Browallia-ROP design plan
=========================

Browallia-ROP is one of the four pixel backends of a phone GPU. It takes setup
packets for one 32x32 tile at a time, walks each triangle into spans, shades
and tests every pixel in eight pixel processors, keeps the tile in on-chip SRAM
and writes the finished tile out while the next one renders. It runs at the GPU
memory fabric's clock, one eighth of the LPDDR5X-8533 data rate: 8533.33 MT/s
divided by 8 is 1066.67 MHz, a period of 937.5 ps, met on ASAP7 at the slow
corner. What is seen at the ports is
specified in the interface note; this note covers how the block is built.

Levels and units
----------------

The block has two levels. The partition ``pixel_pair`` holds two pixel
processors and their four tile-buffer SRAMs and is placed four times. The top
``rop`` holds everything else. The four copies of the partition are identical
and learn which columns they own from the two-bit input ``part_index``, tied at
the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Job
   * - setup intake
     - ``setup_intake``
     - rop
     - input registers, two-beat skid buffer, packet assembly
   * - edge walker
     - ``edge_walker``
     - rop
     - two triangle slots, one row per clock, adders only
   * - span distributor
     - ``span_distributor``
     - rop
     - clipping, span start values, render state table, tile parity, credits, broadcast delay
   * - texture unit
     - ``texture_unit``
     - rop
     - U and V walk, tags, wait queue, eight banks, filter, misses and fills, texel return
   * - resolve controller
     - ``resolve_controller``
     - rop
     - write-out sequencing, output queue, buffer release
   * - register block
     - ``register_block``
     - rop
     - ``reg_clk`` port, handshake crossing, registers and counters
   * - pixel processor
     - ``pixel_processor``
     - pixel_pair
     - own-pixel stepper, texel queue, modulate, depth/stencil loop, written-word maps
   * - blend unit
     - ``blend_unit``
     - pixel_pair
     - factors, multiply, add and clamp (``BLEND_UNITS`` per partition)

SRAMs, clock gates and synchronizers sit behind the wrappers ``tile_sram``,
``texture_sram``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.


Instance names
~~~~~~~~~~~~~~

The floorplan scripts find objects by these names.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``u_part0`` to ``u_part3`` in ``rop``
     - the four partitions, ``part_index`` 0 to 3
   * - ``u_texture`` in ``rop``
     - texture unit; its banks ``u_bank0`` to ``u_bank7``, bank = way * 4 + position
   * - ``u_proc0``, ``u_proc1`` in ``pixel_pair``
     - pixel processors 2p and 2p+1
   * - ``u_buffer0``, ``u_buffer1`` in ``pixel_processor``
     - tile buffers of parity 0 and 1
   * - ``u_macro`` in ``tile_sram`` and ``texture_sram``
     - the SRAM macro

Pixel flow
----------

The intake registers each setup beat at the pin and holds up to two beats in
its skid buffer. Triangle beats are written straight into the edge walker's two
triangle slots, so there is no separate packet register. The edge walker holds
two triangles, so the intake of the next overlaps the walk
of the current one. It adds the row steps to the edges and to each attribute's
column-0 value, and emits one row per clock.

The distributor turns each row into a span. It clips the row to the tile
(``x_first``, ``x_last``), drops an empty row, and computes each color and depth
start value at ``xs = x_first & ~7`` with two shifted adds. It also computes U and
V at ``x_first`` for the texture unit. Every span carries the tile parity and a
two-bit index into a table of four render states. A state packet takes the
next entry whose previous spans have all retired (see below) and is broadcast to
the partitions ahead of the spans that use it.

The span bus carries four kinds of packet to every partition. A span with
texture enabled also goes to the texture unit, in the same clock, with its
texture descriptor. The partitions get the span bus through a fixed delay of
``SPAN_DELAY`` = 9 registers, so that the texture unit starts ahead of them.
The distributor sends a span-bus packet only with a span credit from all four
partitions, and a textured span only when the texture unit can accept it.

Each processor computes at its own port which pixels of a span it owns (column
mod 8 equals its index, the interleave of the rendering engine of Park et al.,
"A 7.1-GB/s Low-Power Rendering Engine in 2-D Array-Embedded Memory Logic CMOS
for Portable Multimedia System", section III-C) and skips a span with none without losing a clock. Its
first pixel is ``xs + k`` or ``xs + k + 8``, whichever is the first not left of
``x_first``; its values come from the start values by shift and add, and it
then steps by eight column steps, one pixel per clock. A textured pixel is
joined with the next texel of the processor's texel queue, which holds texels in
the processor's pixel order.

Span bus
~~~~~~~~

The span bus is 212 bits wide. Bits [1:0] give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - 0 span
     - [6:2], [11:7], [16:12]
     - row, ``x_first``, ``x_last``
   * -
     - [17], [19:18]
     - tile parity, state index
   * -
     - [35:20], [51:36], [67:52], [83:68]
     - R, G, B, A at ``xs`` (s8.7)
   * -
     - [115:84]
     - Z at ``xs`` (s25.6)
   * -
     - [131:116], [147:132], [163:148], [179:164]
     - R, G, B, A per column
   * -
     - [211:180]
     - Z per column
   * - 1 state
     - [3:2]
     - state index
   * -
     - [65:4]
     - state packet bits [65:4]
   * - 2 tile begin
     - [2]
     - tile parity
   * -
     - [66:3]
     - clear word
   * - 3 tile end
     - [2]
     - tile parity

State packets are written into the partition's copy of the state table at its
port and take no FIFO entry. The other kinds enter the partition's span FIFO of
eight entries, which both processors read with their own read pointers. An
entry is freed, and its credit returned, when both have passed it.

Render state retirement
~~~~~~~~~~~~~~~~~~~~~~~

Each partition reports ``status_state_busy[3:0]``: entry *i* is busy while a
span of index *i* is in its FIFO or in either processor ahead of the W stage.
The distributor rewrites entry *i* only when no partition reports it busy and
``STATE_GUARD`` clocks have passed since the last span of index *i* was sent,
which covers the span's trip to the partition port and the status's trip back.
A span reaches the partition port 11 clocks after the distributor's output
register and its busy bit is back two clocks later, so ``STATE_GUARD`` = 20
leaves seven clocks of margin.
The texture unit carries each span's descriptor with the span and needs no
entry.

Partition ports
~~~~~~~~~~~~~~~

Every partition input is registered at its port inside the partition, and every
output is driven from a register. Each top-to-partition signal is driven from a
register at the top and passes one corridor register on the way, so a path
between the levels is one register-to-register hop on each side of the
corridor.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top's reset tree
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - scan chains
   * - ``part_index``
     - in
     - 2
     - partition number, tied at the top
   * - ``span_valid``, ``span_data``
     - in
     - 1, 212
     - span bus
   * - ``span_credit``
     - out
     - 1
     - one FIFO entry freed
   * - ``texel_valid``, ``texel_proc``, ``texel_data``
     - in
     - 1, 3, 32
     - texel return, for processor ``texel_proc`` (0 to 7); a partition takes only texels for its processors 2p and 2p+1
   * - ``texel_credit``
     - out
     - 2
     - one texel slot freed, per processor
   * - ``resolve_cmd_valid``, ``resolve_cmd_parity``, ``resolve_cmd_addr``
     - in
     - 1, 1, 7
     - write-out read command
   * - ``resolve_release``, ``resolve_release_parity``
     - in
     - 1, 1
     - buffer of that parity is written out and free
   * - ``resolve_data``
     - out
     - 64
     - colors of processors 2p and 2p+1, three clocks after the command's port register: processor 2p in [31:0], 2p+1 in [63:32]
   * - ``config_count_enable``
     - in
     - 1
     - count passing pixels
   * - ``status_tile_done``
     - out
     - 2
     - tile end passed, per processor
   * - ``status_passed``
     - out
     - 2
     - a pixel passed both tests with counting enabled, per processor
   * - ``status_state_busy``
     - out
     - 4
     - state entries in use; an entry shows busy from the second clock after a span of it is at the port
   * - ``status_idle``
     - out
     - 1
     - FIFO and both processors empty

After reset the partition returns its credits one per clock per counter: eight
span credits and eight texel credits for each processor. The top's credit
counters start at zero, so nothing is sent into a partition in reset.

Depth/stencil loop
------------------

The loop is five clocks from read address to write, with the SRAM read and
registered read data included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - read address registered into the SRAM read port; written-map bit looked up
   * - R
     - SRAM read (218 ps clock-to-output, typical view) and registered read data
   * - T
     - select of the old word (forwarded, clear word or SRAM), stencil test, depth test, stencil operation, map bit set
   * - B
     - blend multiply, destination color from the selected old word
   * - W
     - blend add and clamp, write word and mask registered; the SRAM captures them at the next edge

Ahead of the loop each processor has four stages: I takes a span from the FIFO
and works out its first own pixel, S steps one own pixel per clock, J clamps
color and depth and joins a textured pixel with its texel, and M modulates. Each
of these holds while the next is full and held. The loop itself never stalls
past A. Part of the first-pixel arithmetic (the start value plus 2p column
steps for partition p, and the choice between ``xs + k`` and ``xs + k + 8``) is
done when a span is written into the FIFO.

A pixel in T takes the old word from the youngest of the five pixels ahead of it
that wrote its address (in B, W, the write register and two history
registers), else the clear word if its map bit is clear, else the SRAM data.
Depth and stencil results of all five are known at T. The final color is known
only after W, so a blended pixel whose address matches one of the two pixels
directly ahead of it waits at A. No other case stalls.

A word whose map bit is clear holds stale data from an earlier tile. The first
write to it therefore writes all 64 bits: the fields that the pixel changes and
the clear word's other fields. Later writes use the field mask. The map bit is
decided at T and set from the B register, in pixel order. The five pixels behind
a writer take their old word from it by forwarding, so none of them depends on
the map bit that is still being set. A pixel that forwards its old word from the
pixel one or two ahead, whose color is final only at W, takes the channels it
does not write from that pixel's write or history register at W. A pixel that changes nothing writes nothing and leaves the map as it is.

With ``BLEND_UNITS`` = 1 the two processors share one blend unit on alternate
clocks: a blended pixel issues at A only in its processor's slot, so blended
fill drops to four pixels per clock. Opaque pixels are not affected.

Tile buffers and resolve
------------------------

Each processor owns two 128x64 two-port SRAMs, one per tile parity. Processor k
holds column x = 8j + k of row y at address y * 4 + j. Each buffer has a
128-bit written map and a clear word. Neither packet costs a processor clock in
normal operation. A tile begin is handled in stage I: it waits there until its
buffer has been released, then resets the map and latches the clear word in the
same clock in which I takes the next FIFO entry. A tile end is flagged on the
span ahead of it in S and rides on that span's last pixel through the loop. Only
when no such span is waiting (an empty tile, or a tile end behind another tile
end) does it pass down the pipeline alone. The buffer is marked busy when the
tile end leaves I, and the processor pulses ``status_tile_done`` at the edge
after the SRAM takes the flagged pixel's write.

The resolve controller starts a tile when all eight processors have finished it.
It issues read commands for addresses 0 to 127 in order, at most one per clock.
Commands and data pass the same number of registers for all four partitions, so
a beat always holds one address. Reads change nothing. A beat goes from the
partition's output register straight into an output queue of seven entries,
six clocks after its command, and a command is issued only while the beats
already read leave an entry free for it. The controller sends the oldest
queued beat in every clock that the registered ``resolve_ready`` from two
clocks before allows, so a low ready holds the reads back and drops nothing.
From a command to the first clock in which its beat can leave takes seven
clocks, which the seven entries cover, so every clock that ready allows
carries a beat while a finished tile has beats left. Reads of the next tile
may start behind the last read of the current one, so a stream of tiles is
written out at 128 beats each with ready always high. The queue has one 64-bit
lane per partition, each with its pin registers by the write-out pins of that
partition. The queue entries are the only top register between a partition's
output and its pin register, also for P0 and P1, whose colors cross the elbow
on the way.
When a tile's last beat is sent, the controller pulses ``resolve_release``.

Texture unit
------------

The cache is 8 KB: two ways, each of four 256x32 banks, RGBA8 texels. A line is
a 4x4 texel block, fetched as two fill beats. Bank position = {v[0], u[0]}, so
the four texels of a bilinear footprint lie in four bank positions, the
conflict-free 2x2 interleave of M. Lee, "A fixed-point 3D graphics library with
energy-efficient cache architecture for mobile multimedia system", section
"Energy-efficient texture cache". Word =
{set[5:0], v[1], u[1]}, set = {line v[2:0], line u[2:0]}, 64 sets per way. Tags
(the line's 26-bit memory address) and valid bits are flip-flops, banked by line
parity {line v[0], line u[0]}, so each of the up to four lines of a footprint
reads its own tag bank. One LRU bit per set picks the victim.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - walk
     - U and V at ``x_first``, one pixel per clock, after reserving a slot in the destination processor's texel queue
   * - footprint
     - wrap or clamp, line addresses, bank words, fractions
   * - tag
     - tag compare in four tag banks; miss request; victim choice and allocation
   * - queue
     - in-order wait queue, sized for 32 clocks of fabric latency; the head leaves when all its lines are valid
   * - read
     - bank read of the hit way at each bank position
   * - select
     - way select on registered hits
   * - filter 1, 2
     - horizontal then vertical interpolation
   * - return
     - texel and processor number to the texel bus

With the unit idle and the lines resident, the texel of a span's pixel j (in
column order from ``x_first``) is in the texel return register no later than
10 + j clocks after the span is in the distributor's output register. It reaches
the partition port two clocks later, and the span reaches it ``SPAN_DELAY`` + 2
clocks after the distributor, so the first texel of every processor is at the
partition at most eight clocks behind the span. A processor takes at most four
clocks from a texel at its port to the pixel's A stage, so a textured span
reaches the tile buffer within the 12-clock bound.

A miss leaves at the tag stage with a request number, and the line's tag is set
at once with its valid bit clear, so later pixels of the same line wait on it
without a new request. A line that a queued request needs is never the
victim: when a miss allocates, the queue is searched for entries of the
victim's set, and the victim is an empty way first, then the LRU way if no
queued pixel needs it, else the other way. If both are needed, the pixel waits
at the tag stage. A miss reaches the pin three clocks after the tag decision,
and the tag is written one clock after it while the pixel is held. Fill beats are collected in a one-line buffer and written two
words per bank into the banks of the victim way that the current read leaves
free. When a bank position's fill write has been blocked for four clocks, the
queue head is held for one clock so that it goes in. A line is
marked valid when all 16 words are written.

A state packet with texture invalidate reaches the texture unit in order among
the spans. The unit waits until every older textured pixel has left the queue
and no fill is outstanding, then clears every valid bit and resumes.

After a core reset the fill port drains for 128 clocks from its first clock
out of reset: ready high, every beat dropped, no request sent. Beats are judged
by the clock in which they were taken at the pin, so no stale beat can match
request 0 after the window.

Register port
-------------

The request crosses into the core domain by a level handshake through two-flop
synchronizers each way, and the address, write flag and data cross as held data
qualified by the synchronized request. The configuration registers are in the
core domain. A level handshake survives a reset of either side, and no register
changes on a read, so a repeated access is harmless.

Floorplan
---------

The outline is an L: the bounding box less its upper-right quarter, which the
neighbouring setup unit takes. P0 and P1 fill the upper-left quarter above a
20 um corridor, P2 and P3 the lower-right quarter above a corridor along the
bottom edge, 10 um apart in each pair. The elbow holds the setup intake, edge
walker and distributor at the inner corner, the texture banks along the bottom
edge and the register block at the left edge. The span broadcast and the texel
return leave the inner corner, run west along the upper corridor to P0 and P1
and south then east along the lower corridor to P2 and P3, with one register at
the midpoint of each corridor. The partitions route on M1 to M6, the top on M1
to M7, and M8 and M9 carry only the power mesh, which M7 straps join to the
M6 straps below. The top's supply pins lie under the assumed bumps. The IR
limit of 2.5% is split 0.5% in the partition and 2.0% at the top.

The floorplan note derives the sizes from the synthesized area. With the
frozen RTL the partition is a 118.80 um square, which its estimated routed area
fills to 54%, and the bounding box is 524.45 x 286.74 um.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - clk
     - ``clk``
     - 937.5 ps
     - core domain, both levels; setup uncertainty 28 ps, hold 8 ps
   * - reg_clk
     - ``reg_clk``
     - 5.0 ns
     - register port only; asynchronous to ``clk``

The modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns).
``rst_n`` and ``reg_rst_n`` are asserted asynchronously at the ports and
released through ``reset_sync`` in their own domain. The core reset is then
stretched to at least 16 clocks and reaches every top unit and every partition
flop through three registers, the last of them inside the partition for the
partitions, so both levels leave reset on the same edge. The released reset is
synchronous in the logic, because the kit's scan flops have no asynchronous
reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - core
     - Every packet, span, pixel, texel, request and tile in flight is lost, the maps and the cache are emptied, the counters cleared and CONTROL returns to 0. Port behaviour is as the interface note states.
   * - register
     - ``cfg_ack`` is low and requests are ignored while in reset. The core domain, its registers and all traffic carry on.

Scan is full scan with the kit's SDFH flops, one set of chains per clock domain,
at most 1,500 flops a chain. Clock gates use ``scan_en`` as their test enable, so
shift passes every clock. In ``test_mode`` the reset synchronizers pass the pin.

Throughput
----------

The top-level testbench measures each figure over whole tiles in steady state:
opaque and blended fill with two or more full-tile layers per tile (goal: eight
pixels per clock each, with two blend units), textured fill with a texture
resident after a warm-up tile (goal: one pixel per clock), and write-out of a
stream of tiles (goal: 128 clocks per tile). It also reports the textured rate
of a 1:1 texture larger than the cache at a 32-clock fabric latency, which has
no goal.
