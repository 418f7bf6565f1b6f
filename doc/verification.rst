Browallia-ROP verification
==========================

The block is verified at its ports by a self-checking testbench, ``rop_tb``,
written from the interface note, with a few expectations taken from the design
plan (listed under the readings below). It drives the setup input, plays the
memory fabric behind the texture miss and fill ports, takes the tile write-out
and runs the register port on ``reg_clk``. Every resolve beat is compared with
the tile image of an untimed reference model. The bench uses no hierarchical
reference, DPI or file output, so the same runs serve the RTL and the netlists.

Testbench
---------

The bench is four files, compiled after the RTL in this order:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rop_packets.sv``
     - packet and register encodings, render state and trapezoid records
   * - ``tb/rop_model.sv``
     - reference model and texture memory
   * - ``tb/rop_stimulus.sv``
     - random number generator, setup queue and packet generators
   * - ``tb/rop_tb.sv``
     - port agents, checks and the tests

The model takes setup beats in the clock in which they are transferred, so it
sees exactly the beat stream that the block sees, and applies the intake rules
(packet start, unknown types, extra and missing beats, packets with no open
tile). Triangles are walked with the edge and attribute sums at their field
widths, then textured, modulated, tested and blended as the interface note
states. A tile begin fills the model's tile with the clear word, which is the
visible behaviour of the written maps. Texel values are a hash of the texel
address, so the model and the fabric agree without a stored image. A test that
rewrites texture memory changes the hash seed, and only while the block is
idle.

All ports are sampled and driven at the falling edge of ``clk``. The agents
check the port rules continuously:

* setup sender: holds each beat until it is transferred, with idle clocks
  at random, on alternate clocks or not at all. It can also take the chance of
  raising ``setup_valid`` from a table indexed by ``setup_ready`` in the last
  three clocks, so that a test can withhold a beat in exactly the clock in
  which ready rises or falls;
* resolve receiver: ``resolve_ready`` is dropped at random, for single clocks
  or for stretches of up to 400 clocks, or held low by a test. A beat with
  ``resolve_ready`` low two clocks before is an error, and every valid clock is
  taken as a beat. The tile position, ``resolve_last`` and all eight colors of
  the beat are compared;
* fabric: checks ``tex_miss_data`` bits [59:26], the request number sequence
  from 0 after each core reset, at most 16 requests outstanding and ready
  latency two. It answers in request order, beat 0 then beat 1, after a latency
  that the test sets (2 to 100 clocks), with random stalls, and forces the beats
  out well inside 128 ready-high clocks. Fills still owed at a core reset are
  delivered afterwards, as a real fabric would. Some runs also offer beats with
  a wrong tag, which must be dropped;
* register master: four-phase handshake on ``reg_clk``. The monitor flags an
  acknowledge that rises without a request, falls while the request is high,
  or is high in a register domain reset;
* outputs: ``setup_ready``, ``tex_fill_ready``, ``resolve_valid`` and
  ``tex_miss_valid`` are sampled again an eighth of a clock after the inputs
  change, so a combinational path from an input shows as an error.

A core reset is judged from its falling edge. The block has four clocks to
act, so six clocks after the fall the model, the expected tiles and the request
numbering are cleared, and from then until 16 clocks after the rise all four
handshake outputs must be low. Once ``tex_fill_ready`` rises it must stay high
for 128 clocks with no miss request. Outputs are not judged before the first reset
has acted.

A run passes when it ends with ``BENCH PASS``. Each test sets a watchdog in
clocks, and every wait on the block has its own limit, so a hang fails the run
with a message that names the wait. While a tile is still open the bench cannot
see pixels in flight, so a test that needs the block empty before it counts
misses or rewrites texture memory waits for STATUS to read idle.

The bench is built and run from the repository root with::

   verilator --binary -j 4 -Wno-fatal --timing --timescale 1ns/1ps --top-module rop_tb \
     rtl/*.sv rtl/models/*.sv tests/models/asap7_cells.sv \
     tb/rop_packets.sv tb/rop_model.sv tb/rop_stimulus.sv tb/rop_tb.sv
   obj_dir/Vrop_tb +test=texture +period_ns=0.9375

Runs
----

The sign-off runs are the following plusargs, each with ``+period_ns=0.9375``
added by the sign-off tool. The clocks and times are from the RTL with the
write-out queue, built with Verilator 5.046 and run one after another (about
15,000 clocks per second, with the bench's time precision of 10 fs, so that
the clock has exactly its 937.5 ps period).

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Clocks
     - Seconds
   * - ``+test=smoke``
     - plain, depth-tested and textured tiles, intake rules, ID, STATUS, counters
     - 2,854
     - 0.2
   * - ``+test=workload``
     - the throughput figures below, streaming texture rate included (R7),
       setup intake rate, counters after sustained traffic
     - 21,292
     - 1.6
   * - ``+test=core_reset``
     - minimum ``rst_n`` pulses at a random time, mid-packet, mid write-out and
       with a miss outstanding (R5, R6); a packet start in the first clock of
       ``setup_ready``; the first tile after reset with a new clear word (R1);
       CONTROL and counters cleared; a register access across a core reset;
       STATUS[3] in the drain window
     - 7,148
     - 0.5
   * - ``+test=reset_fill``
     - core reset between a miss and its fill, fabric latency 20 and 100,
       then the same footprint in another texture, so a stale fill would show
       (R6)
     - 10,076
     - 0.6
   * - ``+test=reg_reset``
     - register domain resets at three points of a write while tiles render;
       a request in the first ``reg_clk`` cycle after each release; SCRATCH,
       CONTROL and counters carried through
     - 4,694
     - 0.3
   * - ``+test=registers``
     - ID at four byte offsets, CONTROL, SCRATCH, unmapped addresses, writes
       to read-only registers, counters with count enable on and off, each
       counter cleared alone, STATUS idle, write-out held and fill outstanding,
       STATUS with rendered tiles behind a held write-out and during a textured
       layer, STATUS idle against PIXELS_PASSED with one partition working alone
     - 28,417
     - 1.7
   * - ``+test=backpressure``
     - random idle clocks on every port, long stretches (R3), single clocks
       low, ``tex_miss_ready`` held 1,500 clocks, valid on alternate clocks
       against a toggling ``setup_ready`` (R10), textured tiles piled up behind
       a held write-out, setup valid set by the phase of ``setup_ready`` with
       intake faults, every processor's texel queue filled behind a waiting
       tile begin
     - 37,132
     - 2.1
   * - ``+test=texture``
     - one-pixel textured columns with a miss per pixel (R2), two textures at
       one footprint and state changes inside a tile (R8), texture rewritten
       with invalidate, fills on consecutive clocks during reads (R13),
       every size, wrap and clamp mode, wrong-tag fill beats, every cache line
       with exact miss counts, the wait queue full behind slow misses, victims
       with queued pixels
     - 27,558
     - 1.7
   * - ``+test=pixel_ops``
     - first masked writes over stale words two tiles back, every depth
       function against every stencil function, every pair of blend factors,
       blended pixels on one spot back to back, each depth and stencil bit
       changed by a later masked write, words one address bit apart back to
       back, random render state
     - 21,372
     - 1.3
   * - ``+test=forwarding``
     - forwarding at each distance from one to six pixels, in every
       processor: a word written, then the same word or one exactly one
       address bit away read that many pixels later, for every address bit
       and both bit values, with depths that fail on the same word and pass
       on the other, so any wrong forward changes the image and
       PIXELS_PASSED
     - 6,881
     - 0.5
   * - ``+test=random +seed=1``
     - random tiles, render state and port timing, texture rewrites
     - 22,982
     - 1.3
   * - ``+test=random +seed=2``
     - as above with another seed
     - 14,204
     - 0.7

All twelve runs pass on the RTL and take about 13 seconds together. The review
rows R11 and R12 are layout checks and have no bench run. R4 is covered by
every run, because each beat is compared lane by lane.

The sign-off tool takes twelve runs at most, so three more directed runs are
kept outside it and run by ``make bench-extra``, which CI calls:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Clocks
   * - ``+test=blend_hazard``
     - blended pixels issued one clock behind an opaque pixel of the same word,
       including an opaque pixel that writes only some channels or none, with
       random masks and blend factors in both blend-unit slots
     - 10,118
   * - ``+test=intake_drop``
     - six core resets, each followed by beats without a packet start offered
       with gaps, on alternate clocks and on every clock, then packets; stray
       beats, unknown types, extra beats and cut packets while the write-out is
       held
     - 7,110
   * - ``+test=write_out_rate``
     - streams of empty tiles with ``resolve_ready`` always high (at most
       128 x 1.02 clocks per tile), low one clock in four (128 / 0.75 x 1.02),
       one in two (256 x 1.02) and in a random tenth of the clocks
       (128 / 0.9 x 1.05), each also failing below 97% of the ready clocks
       used; then drawn tiles under the first and under random low stretches,
       so that a lost, repeated or reordered beat shows in the pixels
     - 12,731

The sign-off tool's coverage check, run on the RTL of commit 6f799bc with the
twelve runs, gave 100% of lines and 99.2% of branches (the bars
are 90%). It is part of CI from the RTL freeze on.

To check that the bench fails when the model and the block disagree, we
rebuilt it with single changes to the model (filter rounding, texel
expansion, stencil write mask, alpha blend factors, span end clipping, clamp
edge, edge ceiling). Each change failed at least one run.

Scenarios for single units
--------------------------

Some faults show only in a state that random traffic seldom reaches. These
scenarios build that state on purpose and judge it at the ports.

* Setup skid buffer (backpressure). Six tiles of short overlapping triangles,
  half of them textured and some blended, so that a lost, doubled or reordered
  beat changes the image. One triangle in ten is cut short, and stray beats
  without a start and packets of unknown type are mixed in. The sender's phase
  table changes every 16 to 64 clocks: one phase withheld, one phase offered,
  then random tables. The run sees about 400 changes of ``setup_ready`` with
  beats waiting.
* Texel queues (backpressure). With the write-out held, two tiles fill both
  buffers and the next tile begin waits in the processors. That tile's rows
  run from column k to k + 24, so processor k owns four pixels of each row and
  the others three, and the texture walk stops at processor k's ninth texel.
  TEX_SAMPLES read in that state must show exactly 50 more texels (two rows of
  25). The tile before brings processor k's texel count to a multiple of
  eight, so its queue fills with the write pointer back where it started after
  reset. This is done for every processor, and every pixel is then compared.
* STATUS idle (registers). STATUS must read 0010 while rendered tiles wait
  behind a held write-out, and idle must be 0 while a textured layer is drawn.
  For each partition p, a triangle of twenty blended rows from column 2p to
  2p + 25 gives partition p four pixels per row and the others three, so it
  finishes last. The same triangle is sent from an idle block in repeated
  trials, and the first clock after the last setup beat at which STATUS reads
  idle is found by bisection, as is the first at which PIXELS_PASSED has
  counted every pixel. Idle must not come more than 12 clocks before the
  count is complete. On the RTL it comes 3 clocks after.
* Cache lines (texture). Two 32x32 textures have one line in each of the 64
  sets. After an invalidate, an 8x8 grid of pixels, one per line, on each
  texture must cost exactly 128 misses. Both again cost none, a third texture
  64 (it replaces the least recently used one), the second again none, the
  first again 64. After texture memory is rewritten and the cache invalidated,
  all three cost 192.
* Wait queue (texture). The left half of a 64x32 texture is made resident.
  Each row then starts on a line of the right half and runs back across the
  left half, with a fabric latency of 100 clocks, so the row's hits fill the
  queue behind its miss. Each of two rounds must cost exactly 8 misses.
* Victims with queued pixels (texture). All lines are in set 0 of a 4x1024
  texture clamped in V. Each group is a row whose first pixel misses a new
  line and whose other 31 pixels are clamped to resident texel row 0, then a
  row of nine whose first pixel needs the same new line. The next group's miss
  then finds both ways needed and must wait. Groups of 41 pixels put that pixel
  in each of the 40 queue entries in turn.
* Tile buffer write mask (pixel_ops). In two tiles, so in both buffers, each
  row is written by a full first write, then by a masked write that flips one
  depth bit (rows 0 to 23) or one stencil bit under a one-bit write mask
  (rows 24 to 31). It is then tested with EQUAL against the new value and
  with a random function against the old one. Each layer covers all rows
  before the next starts, so the tests read the word from the SRAM rather than
  from the forwarding path.
* Forwarding (pixel_ops). Single rows, each one address bit away from the row
  before, reach every processor back to back, with full rows and with rows of
  random width.

Mutants
-------

We ran the sign-off mutant check ourselves with the twelve runs above. In the
last run (RTL of 6f799bc) it caught 29 of 30 mutants over all modules (85% needed) and 19 of 20
in control logic, with one more proved equivalent, so the check passes. The
coverage check in the same run gave 100% of lines and 99.2% of branches. The
draw changes with the RTL.

Five mutants that had survived an earlier draw are now caught:

* a partition's idle status stuck at 1 (registers);
* a texel credit counter starting at nine (backpressure);
* one cache line's present state inverted (texture);
* tile buffer write mask bit 40, depth bit 0, stuck at 0 after the first write
  (pixel_ops);
* texel queue slot 0 enabled whenever the write pointer is on it (backpressure).

The forwarding run catches the first history register's address bit 3
stuck at 0 in processor 0 of partition 1, which had survived. Stuck at 0 and
at 1 on every address bit of that register in all eight processors, applied by
force in a scratch copy of the bench, were caught in 112 of 112 trials.

These are still open:

* Setup intake (``keep`` in ``take``). A beat that the intake drops, arriving
  while the packet ahead of it is held, stays in the skid buffer until the
  assembly moves on, where the design drops it at once. Packets and their
  order are unchanged, and only the timing of ``setup_ready`` differs: in 300
  held clocks of ``intake_drop``, the design takes 7 beats and the mutant 2.
  The interface note does not say how fast dropped beats must leave, so no
  run fails.
* Blended pixel directly behind a pixel of its own address (control). With one
  blend unit a processor's blended pixels issue at least two clocks apart, so
  the pixel directly ahead is never blended, and the term can only hold a
  blended pixel behind an opaque one. ``blend_hazard`` builds that case: with
  the term forced off, 120 blended pixels issued one clock behind an opaque
  pixel of their word and every pixel still matched the model, and with it
  forced off in all eight processors all fourteen runs pass at unchanged
  throughput. We take it to be redundant with one blend unit. This rests on
  these runs, not on a proof.
* Wait queue entry 34 (not drawn in the last run). Its stored flag is cleared
  when entry 2 is read. It survived the draw before, and no run showed a
  difference, not even in timing, including the victim scenario, which puts a
  queued pixel in every entry. We have not found what it changes at the ports.

Throughput
----------

The workload run measures each figure from the ports over whole tiles, as the
clocks between ``resolve_last`` beats of tiles in steady state with a known
number of pixels per tile. The first tiles of each set are not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tiles
     - Goal
     - Measured
   * - ``opaque_pixels_per_clock``
     - two full layers, depth LESS, 4 of 6 tiles
     - 8
     - 8.000
   * - ``blend_pixels_per_clock``
     - two full blended layers, 4 of 6 tiles
     - 8
     - 4.000
   * - ``texture_pixels_per_clock``
     - one full layer of a resident 32x32 texture, 3 of 5 tiles
     - 1
     - 1.000
   * - ``texture_stream_pixels_per_clock``
     - 128x128 texture mapped 1:1, fabric latency 32, 3 of 5 tiles
     - none
     - 0.637
   * - ``resolve_cycles_per_tile``
     - empty tiles, 7 of 10 tiles
     - 128
     - 128.0
   * - ``setup_beats_per_clock``
     - 288 beats of states, triangles that draw nothing and beats the intake
       drops, in one open tile, from the first transfer to the last
     - 1
     - 1.000

The blended figure is half its goal because the partition has one blend
unit (``BLEND_UNITS`` = 1), which gives four blended pixels per clock. The goal
of eight assumes two. The setup figure is also a check, and the run fails below
0.95 beats per clock.

Span latency
------------

``tests/latency_tb.sv`` is a separate bench, not a sign-off run, because it
reads the partition pins and the tile buffer ports by hierarchical name. It
sends a lone span over a full row and measures, for each processor, the
clocks from ``span_valid`` at the partition's pins to the first tile buffer
read at the pixel's address. The bound is 12 clocks, counted from the clock in
which the span is on the partition's pins (R9). The textured span reads lines
that an earlier span left in the cache, with the texture unit idle.

.. list-table::
   :header-rows: 1

   * - Span
     - Processors 0 to 7, clocks
   * - untextured
     - 7 7 7 7 7 7 7 7
   * - textured
     - 7 7 7 7 8 9 10 11

It prints ``LATENCY PASS`` and is run by ``make latency``, which CI calls. To
see it fail, we built it on a copy of the RTL with extra registers in the
texel return ahead of its midpoint stage. With one register the textured span
took 12 clocks on processor 7, which the bound allows, and with two it took 13
and the bench printed ``LATENCY FAIL``.

Readings of the interface note
------------------------------

Where the interface note leaves a case open, the bench takes the reading
below and never sends the case it cannot judge.

* Texture sizes outside 2 to 10 (log2) are not sent.
* Clamp mode compares the integer part of the coordinate with 0 and with
  the last texel.
* A write cut by a register domain reset may or may not have happened, so
  SCRATCH may read the old or the new value.
* Only STATUS bits [3:0] are checked.
* STATUS[2] is expected high while a miss waits for its fill.
* The lone-partition check assumes that the same triangle sent from an idle
  block takes the same time in every trial, within its 12-clock margin.
* The exact miss counts and the texel count with a full texel queue follow the
  texture unit of the design plan: sets from line coordinates, two ways, one
  LRU bit per set, and a walk in pixel order that reserves one of eight texel
  slots per processor. A change there changes these expectations.
* The wait queue is taken to hold 40 pixels. We measured this at the ports: a
  second miss 39 pixels behind the first is requested at once, and one 41
  pixels behind only after the first fill.
* The setup intake is expected to take one beat per clock when nothing
  downstream waits, because the plan passes one packet per clock.

Gate-level checks
-----------------

Two checks of our own run on the netlists, with cell models made from the
kit's Liberty at run time (``tests/gatesim/kit_cells.sh``) and hand models of
the clock gates and of the physical-only cells:

* Scan shift (``make scan-shift``). An OpenROAD script walks every chain from
  its ``scan_in`` through the SDFH flops' SI and QN, buffers and inverters to
  its ``scan_out``, and fails on a dead end, a fork, a loop, a net with two
  drivers, a chain over 1,500 flops or a scan flop on no chain. A Verilator
  bench then shifts about 1,756 random bits through every chain in shift mode
  and compares each chain's delay and polarity with the walk. On its first
  run, on the placed netlists, it found two drivers on every ``scan_out``.
  To see it fail on a broken chain, we tied one flop's SI to its own QN in a
  copy of the partition netlist: the walk stopped at a dead end, 855 flops
  were on no chain, and the shift matched at no delay.
* Four-state run (``make four-state``). Icarus Verilog runs the whole block,
  top netlist and four copies of the partition netlist, with idle inputs and
  both resets held for 40 clocks, and checks that ``setup_ready``,
  ``tex_fill_ready``, ``tex_miss_valid``, ``resolve_valid``, ``resolve_last``
  and ``cfg_ack`` are 0 or 1 at every clock for 525 clocks after reset. It
  then makes four register accesses. On its first run it found
  ``resolve_last`` unknown after reset, which the RTL then fixed. Run without
  a reset, it fails on every control output.

The sign-off tool's own gate-level bench (its gatesim check) runs the twelve
bench runs on the synthesized and final netlists, each from three random
register starts and from all ones. In the whole partition run P18 it passed
24 of 24 items.
