Design review
=============

The plan was reviewed against the requirements before any RTL was written, by
working concrete cases through it. Each fault below was shown with a failing
case and the plan was changed. No requirement was eased. A second reading of
the plan and the requirements later found six more cases (S1 to S6), which were
settled in the specification before the RTL was written.

The "covered by" column names the testbench run (``+test=...``) or the flow
run that shows each case. Where a run is still missing or fails, the
verification note lists it as a miss.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Clear values came from configuration registers and were written behind the resolve of the tile two ahead, and at start-up before software could set them. The first two tiles after reset and of every pass resolved with old or mixed clear colors.
     - The clear word travels in the tile begin packet. A 128-bit written map per buffer replaces the clear writes, and an unwritten word reads and resolves as the clear word.
     - ``+test=core_reset``: the first tile after reset with a new clear word; every run: the uncovered pixels of each tile checked against its clear word
   * - R2
     - high
     - A miss for one request of a processor let its younger requests return first, so the in-order texel queue paired texels with the wrong pixels.
     - Non-blocking texture unit with tags ahead of the bank read and an in-order wait queue. Every request leaves in order.
     - ``+test=texture``: one-pixel textured columns with a miss per pixel
   * - R3
     - high
     - The resolve read was destructive. When ``resolve_ready`` fell, the beats in flight were lost.
     - Non-destructive reads into a seven-entry output queue, with a read issued only while the queue has an entry for its beat, so a stall drops nothing and every clock that ready allows carries a beat. The buffer is released after its last beat.
     - ``+test=backpressure``: ``resolve_ready`` low at random points and for long stretches; ``+test=write_out_rate``: clocks per tile with ``resolve_ready`` low one clock in four, one in two and in a random tenth
   * - R4
     - medium
     - The write-out of P0 and P1 passed one more register than that of P2 and P3, so a beat mixed two addresses.
     - Commands and data pass the same number of registers for all four partitions.
     - scoreboard of every write-out beat in every run
   * - R5
     - high
     - The partitions took reset later than the top. A short reset let a partition return a stale credit, so the distributor held one credit too many.
     - One reset depth to every unit at both levels, reset held at least 16 clocks, credits start at zero and are returned by the partitions after reset.
     - ``+test=core_reset``: minimum ``rst_n`` pulses in mid-traffic, then a full tile checked
   * - R6
     - high
     - Fills in flight at a core reset were taken by the first miss after it. Setup beats after a reset could be taken as a packet start.
     - Request numbers in ``tex_fill_tag`` with unmatched beats dropped, and the drain window of S5. ``setup_start`` marks packet starts and the intake drops beats until one arrives.
     - ``+test=core_reset`` and ``+test=reset_fill``: reset between a miss and its fill, and in mid-packet on the setup port
   * - R7
     - high
     - A blocking texture unit stalled on every miss, so a 1:1 textured layer reached at most 0.64 pixels per clock with an ideal memory.
     - Non-blocking misses, a wait queue sized for 32 clocks of fabric latency, reads of the hit way only, no eviction of a line that a waiting request needs.
     - ``+test=workload``: resident and streaming textured rates
   * - R8
     - high
     - Only texture enable was in band and tags held only (u, v) bits, so two textures in one tile aliased.
     - Texture descriptor in the in-band render state, a four-entry state table with retirement, tags holding the line's memory address.
     - ``+test=texture``: two textures at one footprint and state changes inside a tile
   * - R9
     - high
     - A textured span took 15 to 16 clocks from the partition port to the tile buffer against the 12-clock bound.
     - The texture unit takes textured spans from the distributor and walks U and V itself (see also S6).
     - latency bench (``make latency``), every processor, textured and untextured
   * - R10
     - medium
     - ``setup_ready`` registered at the pin answers a clock late, so the intake needed a two-beat skid buffer that the estimate left out.
     - Two-beat skid at the setup intake, same rule for every valid/ready input.
     - ``+test=backpressure``: ``setup_valid`` against ``setup_ready`` toggling every clock
   * - R11
     - high
     - Four 3 mW SRAMs make a partition about 1.6 W/mm2 before logic. With one feed point per bump, the top alone dropped about 2.7%.
     - IR limit split 0.5% partition and 2.0% top. Sign-off feeds the grid along the M9 straps under each pad. The M8/M9 mesh takes the widest straps the layers allow (2 um) over the whole L, at 6.25 um, with M7 straps at the same pitch.
     - sign-off IR check at both levels, estimates from the SRAM power figures: partition 0.297% (run P18); top 1.29% on VDD and 1.50% on VSS at 221.0 mW on this grid (run T24b)
   * - R12
     - medium
     - A partition sized from synthesis area ends at 55 to 62% after scan, the clock tree, repair and hold buffers on 576 SRAM inputs.
     - First outline of about 91 x 91 um from the routed area, derived again after the first clock-tree run.
     - layout target check of the routed partition: 51.4% (run P18)
   * - R13
     - medium
     - A fill beat needs two writes into each single-port bank of the victim way, so beats on consecutive clocks overran the banks.
     - One-line fill buffer writing the banks that the current read leaves free, with ``tex_fill_ready`` paced.
     - ``+test=texture``: fills on consecutive clocks during textured reads
   * - S1
     - high
     - A masked write to a word whose map bit is clear set the bit but left the SRAM's stale fields, so a later read of depth or stencil saw data from an earlier tile.
     - The first write to a cleared word writes all 64 bits, taking the unchanged fields from the clear word. The map bit is set at T in pixel order.
     - ``+test=pixel_ops``: first masked writes over stale words two tiles back
   * - S2
     - high
     - With ``resolve_ready`` registered at its pin, a one-clock drop was seen a clock late, so a beat was skipped and sent later out of order. A miss request was lost the same way.
     - Ready latency two on the write-out and miss ports: valid in clock *t* only if ready was high in *t*-2, and every valid beat transfers.
     - ``+test=backpressure``: single-clock ready drops on both ports, protocol checked at the pins in every run
   * - S3
     - high
     - The distributor checked only partition credits, so textured spans could overrun the texture unit's span storage, and the texture unit could return texels that no texel queue had room for.
     - A textured span is sent only when the texture unit can take it, and the texture unit starts a pixel only after reserving a slot in the destination texel queue (credits per processor).
     - ``+test=backpressure``: texel queues filled behind a tile begin waiting on a held write-out
   * - S4
     - medium
     - Cached texels could not be invalidated, so a texture rewritten in memory was read stale from the cache.
     - Texture invalidate bit in the state packet. The texture unit drains older pixels and fills, then clears every valid bit.
     - ``+test=texture``: texture memory rewritten, then invalidated
   * - S5
     - high
     - A fill from before a core reset could carry the request number of a new miss and be cached as its data.
     - The fabric offers every fill within 128 ready clocks of its request. After a core reset the fill port drops every beat for 128 clocks and sends no miss.
     - ``+test=reset_fill``: reset between a miss and its fill at fabric latency 100
   * - S6
     - high
     - With the texture unit and the partitions getting a span on the same clock, the first pixel of processor 7 could not reach its tile buffer within 12 clocks.
     - The span bus to the partitions passes a fixed delay of nine registers behind the texture unit's command, and early texels wait in reserved texel queue slots.
     - latency bench, every processor
