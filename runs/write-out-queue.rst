Write-out queue and the 937.5 ps clock
======================================

The write-out rewound its read address after every clock with
``resolve_ready`` low, so a ready pattern in step with the eight-clock read
loop let one beat through per loop: 1,024 clocks per tile with ready low one
clock in four (``+test=write_out_rate`` on the RTL before ac9647d). The
resolve controller now keeps every beat it reads in an output queue and reads
only into free entries. The core clock is also constrained at 937.5 ps at
both levels, one eighth of 8533.33 MT/s, where it was 938 ps. Both changes
need a new layout, so the partition was closed again from synthesis (P18) and
the top rebuilt from synthesis (T19 to T24).

Partition at 937.5 ps (P18)
---------------------------

``make -f flow/stages.mk LEVEL=pixel_pair THREADS=12 final abstract`` on
ac9647d's constraints. The RTL of the partition did not change.

.. list-table::
   :header-rows: 1

   * - Stage
     - P17 (938 ps)
     - P18 (937.5 ps)
   * - global route, setup
     - -10.33 ps
     - -6.40 ps
   * - detailed route
     - 0 violations
     - 0 violations in 21 minutes
   * - ECO
     - no swap
     - no swap, no new wiring
   * - extracted setup / hold
     - +5.7 / +1.7 ps
     - +6.9 / +4.6 ps

The whole ``signoff run signoff/pixel_pair.toml -j 3`` ended::

   SIGNOFF PASS pixel_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +6.86 ps at SS (``u_proc1.b_v`` to the blend unit's sum
register), hold +4.6 ps at FF, port registers within 26.1 ps of the mean
(limit 46.9 ps), clock slew 30.6 ps, IR drop 0.297% on VDD and VSS (an
estimate, from the 3 mW SRAM figure), 40.79 mW and DRC 0. The die-area goal
passes at 14,113 um2. The bench in that run was the one of ac9647d, whose
clock rounded its half period to 469 ps, so the power check read a workload
at 938 ps; the bench now has a time precision of 10 fs. The project's own
checks on P18: SLVT 14.0% of 37,670 cells, utilization 51.4%, scan shift
6 of 6 chains.

After the top's placement script took a per-level argument list (empty for
the partition), ``make`` redid the partition's synthesis and placement at 12
threads. Both came out byte for byte as before, so the later stages were not
redone, and the final database, GDS and abstract keep their sha256. A second
whole run on the same database with 6f799bc's RTL and bench (P18d,
``-j 8``) ended ``SIGNOFF PASS pixel_pair: 29 passed`` with the same
figures and 40.85 mW on a workload that now runs at 937.5 ps.

Top with the queue (T19)
------------------------

The first queue had eight entries behind the old merge stage. Synthesis gave
62,712 cells (T16: 56,829). The tree left setup at -27.1 ps. Global route
then ran its 50 extra rounds without clearing the overflow and began to drop
the clock wire rule net by net::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_resolve.g_lane\[2\].g_entry\[0\].entry_clk

It was stopped there. A probe on the placement (global route with ten rounds
and congestion allowed) left 2,915 gcell overflows, all in the corridor under
P2 (x 280 to 400 um, y 0 to 40 um), on M2 (1,318), M4 (1,229) and M6 (345).
The nets in them are the queue lanes' entry and read nets, the span and texel
buses from the lower corridor's midpoint on their way to P3, and P2's own
pins. The corridor is 22.4 um high, and every wire to P3 passes under P2 in
it, since the top has no horizontal layer over the partitions.

.. list-table:: Global route probes, ten rounds, gcell overflows
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - T19
     - queue of eight behind the merge stage, pins spread under each partition
     - 2,915
   * - T19b
     - P2's and P3's die pins straight below their two groups of 32
     - 2,719
   * - T19c
     - T19b with routability-driven global placement
     - 1,054
   * - T20
     - T19c with the merge stage removed and seven entries (61,377 cells)
     - 1,544, about 900 of them four buffer nets from the P2-P3 channel
       routed over P2 within the ten rounds

T19c and T20 were taken on to global route. T19c's tree left setup at
-16.8 ps, and its global route again ran 50 rounds without clearing the
overflow and started on the clock wire rules, so it was stopped.
T20 is the present RTL (commit 6f799bc): the merge stage is gone and the
queue has seven entries, with aligned pins and routability-driven
placement. Its tree left setup at -36.4 ps (TNS -245.2 ps), and its global
route ran the same way as T19c's and was stopped once it started on the
clock wire rules.

Two more floorplans were tried on T20's netlist and judged by the probe
alone:

* T21 put the die pins of P2's bits 0 to 31 beside P2 on the elbow side and
  those of bits 32 to 63 under the channel between P2 and P3, so that the
  lanes could stand in those free columns. The probe left 1,467 overflows,
  now around x 280 to 300 um, where P2's left pins meet the incoming buses.
* T22 kept the aligned pins and put the entries of the three groups next
  to a free column into an odb region over that column. Global placement
  read only its top-level region, and the entries stayed in the corridor
  (median y 16.5 um), so the regions were taken out again.

* On T20's placed database a probe script moved the 672 entry flops of
  those three groups into the two columns, stacked from the corridor
  upward (up to 63 um), legalized and ran the probe: 12,715 overflows, 5,613
  of them in the channel between P2 and P3 at 20 to 40 um, where the entries
  now met their read multiplexers, still in the corridor, through a column
  10 um wide.

None of these is kept.

Channels and scan hops (T23, T24)
---------------------------------

The four buffer nets in T20's probe came from ``repair_design``, which put
buffers on straight lines over P2, and from legalization, which moved them
into the channel between P2 and P3. That channel has no horizontal track to
the rest of the top, so global routing took each net across the partition,
205 gcells of zero capacity. T23 takes the rows out of the channel between
the partitions of each pair. Its probe still left 1,478 overflows, now all
in the corridor under P2 (615 of them on three nets that were sent over P2
for want of room there), and a probe of 30 rounds left 25.

We then counted the nets whose pins lie on both sides of a vertical line
under P2, on T23's placement (``scan`` is a net that ends on an SI pin):

.. list-table:: Nets across the corridor under P2
   :header-rows: 1

   * - x (um)
     - T23, all
     - T23, scan
     - T24, all
     - T24, scan
     - span bus
   * - 280
     - 510
     - 157
     - 369
     - 16
     - 203
   * - 330
     - 564
     - 226
     - 342
     - 4
     - 208
   * - 390
     - 388
     - 42
     - 360
     - 15
     - 208

The queue's lanes put about a thousand flops into the corridor under P2 and
P3, so the last core chain's stripe is the corridor, 250 um wide and 22 um
high. The chain took each half of its stripe sorted by height, so
consecutive flops lay anywhere along it, and two of every five wires across
the corridor were scan hops. Before the queue the corridor held no lanes,
and T18 routed with the old order. T24 walks each half of a stripe in
bands of 5.4 um (20 rows), across and back (``SCAN_BAND`` in the top's settings, none in
the partition). Its probe left no overflow in ten rounds, and the floorplan
check passes on its placement (15 core chains of 1,124 or 1,125 flops, 16,943
scan flops on a chain).

Top to GDS (T24)
----------------

T24 is 6f799bc's netlist (61,377 cells, as T20) with both changes, built
with ``make -f flow/stages.mk LEVEL=rop`` at 8 threads to placement, 10 for
the tree and global route, and 14 for detailed route, ECO and final views.

.. list-table::
   :header-rows: 1

   * - Stage
     - T24
   * - placement
     - 69,902 um2, 48%, setup -0.55 ps on estimated wires
   * - clock tree
     - setup -2.3 ps after repair; hold repair 12,830 cells (-81.2 ps to
       +5.0 ps)
   * - global route
     - overflow cleared in 9 rounds, and again after the clock and hold
       rounds; partition pins within 11.1 ps of the registers' mean after
       four clock rounds; setup -22.0 ps (TNS -277.0 ps), 72,891 um2, 50%
   * - detailed route
     - 18,197, 1,397, 576, 18, 1, 1 and 0 violations in 1 h 04 min,
       654,465 um of wire, 0 open nets, 36.9 GB at the peak
   * - ECO
     - no new wiring; extracted setup -7.5 ps and hold -5.4 ps before;
       67 Vt swaps (2 for setup, 15 clock cells for 64 late port registers,
       42 for slew, 11 for hold)
   * - final views
     - 72,891 um2, 50%

The global route's worst path at the tree's end was a 32-bit counter of the
register block whose launch carried a hold buffer (143 ps). Setup repair at
the ECO took it and the texture fill register path to +2.7 ps with the slow
corner alone; the latest port register went from 56.5 ps to 26.3 ps after
the mean, and the 40 slew misses to none.

The ECO session's own figure after its swaps read setup -807.5 ps with both
corners loaded::

   ECO: 67 cells swapped, after, setup -807.5 ps, hold 0.2 ps

A new session on the written database and the ECO's SPEF, with the same
constraints, reads +2.66 ps and +0.20 ps. The figure therefore comes from
the ECO session's own timing state after the swaps, one of which changed the
master of a clock gate (the ICG of P3's lane pin registers). Its cause was
not traced, and the flow prints it as it reads it.

Sign-off and own checks on T24
------------------------------

The whole ``signoff run signoff/rop.toml -j 12 --record`` (build/so_t24,
P18d's run for the levels check) took 78 minutes and ended::

   SIGNOFF FAIL rop (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

Both failures are one marker between the same two wires::

   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net11382 and net8089 at 71.271 99.423 um
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (71.27, 99.42) in rop; stock blocks have none

The V2 via landings of net11382 (the scan enable of the texture tags) at
(71.253, 99.441) and of net8089 at (71.289, 99.405) meet corner to corner.
The detailed router's last iteration reported 0 violations, and nothing but
filler cells changed near the marker after it. A reroute of the two nets
alone on the ECO database (their wires removed, an incremental global route,
then the detailed router) took up every net again, as in T17's trial. At 14
threads its first pass took 22 minutes and left 1,618 violations, and its
second pass still had 1,610 at half way, so it was stopped. The marker is
open (pending rows ``rop:routing`` and ``rop:drc``).

Every other check passed. Figures:

.. list-table::
   :header-rows: 1

   * - Check
     - T24
   * - setup, func, SS
     - +2.66 ps (``u_texture.u_tags.skid_valid`` to ``g_read[6].tag_q[3]``)
   * - hold
     - +0.20 ps func at SS, +2.66 ps func at FF, +1.58 ps shift at FF
   * - port registers (clk)
     - 31.4 ps at SS, 39.4 ps at TT, 46.3 ps at FF of the mean (limit 46.9 ps),
       0 of 819 over
   * - clock slew
     - 35.4 ps at TT (limit 60 ps)
   * - slew
     - 318.4 ps at SS (limit 320 ps), 0 pins over
   * - IR drop (estimate)
     - 1.29% on VDD, 1.50% on VSS (top share 2.0%)
   * - power (estimate)
     - 221.0 mW, workload at 937.5 ps, TT
   * - size
     - 57,705 top cells, buffers and ties aside (at most 81,000)
   * - wire
     - about 654,500 um

The record check wrote the run's 20 figures to ``runs/signoff.csv``.

The project's own checks on T24 with P18:

* Layout targets pass: SLVT 6.5% of 85,111 cells, channels 9.936 um.
* Scan shift passes through all 40 chains, and the four-state run passes
  its 10 checks over 541 clocks.
* Port skew against the flat mean passes at SS and FF (worst u_part1
  +41.7 ps at SS).
* Flat timing passes every item in both modes at SS and FF except one:
  ``setup_func_SS worst -0.9 ps`` at ``u_texture.fill_data_pin[52]`` from
  ``tex_fill_data[52]``. Sign-off's slack check times the same path at
  +7.0 ps. The flat run takes the port budgets from the mean arrival of all
  42,841 registers, the four partitions' 25,976 included, and so from a
  register at 575.1 ps. Sign-off, which sees the partitions through their
  timing views, takes its mean over the top's own registers and counts from
  ``u_distributor.s2_start[62]`` at 567.1 ps. The ECO repairs setup against
  the flow's reference, which is sign-off's, and left this path at +7.0 ps.
  The row ``flat_timing`` in the pending list keeps it open.

Stamps and threads. The detailed route and ECO stages take the thread count
into their stamps, so a later ``make`` at another count starts the route
again. Two such starts overwrote ``5_2_route.log`` (its figures above were
read before) and were stopped before they wrote a database; the stamp was
then written again at 14 threads.

The partition's placement does not repeat exactly. Two runs at 8 threads
from the same floorplan gave two databases that differ only in the
orientation of one flop (``u_proc1.j_word[51]``, FN against N, set by
``optimize_mirroring``), and three runs at 12 threads gave the second of
them. The first has the sha256 recorded for P18's placement before these
runs, and P18's tree repeated byte for byte from it at 12
threads. The partition's final views, GDS and
abstract are P18's and did not change.

The sign-off function checks on 6f799bc's RTL (``signoff run
signoff/rop.toml --only lock,design,bench,mutants,coverage``) and the
project's benches (``make latency bench-extra``) pass; their figures are in
the verification note.

Metal edit and the flat reference (T24b)
----------------------------------------

T24b is T24's routed database with one wire edited by hand, and the flat
timing run takes its port reference from the top's own registers.

**Metal edit.** The router placed net8089's step from the M2 track at
y = 99.513 um down to the one at 99.405 um on the M3 track at x = 71.289
um, next to the M3 track of net11382. The V2 landings of the two nets then
meet corner to corner 19.7 nm apart, under the kit's 20 nm rule (M2.S.6,
and ``CORNERSPACING 0.02`` in the technology LEF, which the router did not
flag). A new stage between the ECO and the final views (``flow/metal.tcl``,
``5_4_metal.odb``) applies a list of wire edits (``flow/rop_metal.tcl``).
The step now sits four M3 tracks east, at x = 71.433 um, which is free::

   METAL: net8089, 5 pieces out, 5 in, 252 before, 252 after
   METAL: net8089, 7 shapes put in, checked against 2236 nets

The stage stops when a piece to take out is not in the wire, when the net
is left open, or when a shape put in comes closer to another net than the
layer's spacing, or than 20 nm corner to corner. Each was seen to fail on
an edit list in ``tests/cases/``, with ``flow/metal.tcl`` run on T24's ECO
database and ``METAL_EDITS`` naming the list:

.. list-table::
   :header-rows: 1

   * - Edit list
     - Stage output
   * - ``metal_corner.tcl`` (step one track east)
     - ``net8089 is 19.7 nm from _07956_ on M2``, stopped
   * - ``metal_open.tcl`` (step taken out)
     - ``net8089 is open after the edit: 2 groups of pins``
   * - ``metal_stale.tcl`` (a step that is not there)
     - ``net8089 holds no piece M3 71.253 99.405 71.253 99.513``

The stage's own check is narrower than the kit's rules. It compares the new
shapes only with nets whose pins lie within 10 um of them, so a wire that
strays farther from its pins is not seen, and it has no end-of-line rule
(the LEF's 31 nm end to end). Sign-off's routing and DRC checks judge the
result.

``signoff run signoff/rop.toml --only routing,drc -j 8`` on T24b's GDS
(build/so_t24b_drc, 30 minutes) found no marker in either check. Both
failed only on their pending rows, which are now removed.

**Flat reference.** The flat run counted the port budgets from the mean of
all 42,841 registers. Sign-off reads the partitions by their timing views
and takes the mean over the top's own registers. On T24 the two differed by
8 ps at SS, which cost the flat run 0.9 ps of setup on ``tex_fill_data[52]``.
The flat check now holds the partitions' clock entry pins at 0 by case
analysis while the SDC is read, and frees them before timing. Disabling the
entry cells' arcs instead left the partitions' 25,976 registers unclocked
after the arcs were enabled again, which the check's ``constrained`` item
caught.

.. list-table::
   :header-rows: 1

   * - Flat run, T24 views
     - All registers
     - Top registers
   * - setup, func, SS
     - -0.9 ps
     - +2.7 ps (sign-off +2.66 ps)
   * - hold, func, SS
     - +0.2 ps
     - +0.2 ps
   * - hold, shift, FF
     - passed
     - -4.1 ps

The new miss is one path, ``scan_in[29]`` through two buffers to the SI pin
of ``u_texture.fill_data_pin[68]``, the first flop of core chain 29. Its
clock comes through three delay buffers, and at FF the check sets its late
arrival (356.4 ps) against the reference's early one. Sign-off times the
same path at +1.6 ps. Both runs take the register nearest
the mean as the reference, and they pick different ones:
``u_walker.g_slot[1].beat0[151]`` at sign-off (early arrival 299.8 ps) and
``u_texture.fill_data_pin[250]`` in the flat run (294.1 ps). The two
buffers on the path are already at the slowest Vt. In a trial session the
capture flop at RVT gave -0.9 ps, and its five clock cells at SLVT +1.6 ps;
the ECO makes neither swap, since sign-off sees no miss. A delay cell needs
new wiring and the whole-design route that goes with it, which was not run.
The row ``flat_timing`` of the pending list keeps the miss.

**ECO.** The port register step of the ECO now takes a register as late
when it is over 37.5 ps after the mean at SS or at FF. On T24's database it
found the same 64 registers and made the same 15 swaps, so T24b's ECO
database is T24's.

**Partition.** ``flow/final.tcl`` now reads the database named by the
metal stage, so ``make`` redid the partition's final stage (P18e). Its
database came out byte for byte as P18's, and its abstract and timing
views as well; the GDS and SPEF differ only in their dates. The whole
``signoff run signoff/pixel_pair.toml -j 3`` on the new GDS ended::

   SIGNOFF PASS pixel_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with P18's figures (setup +6.86 ps, hold +4.59 ps, 40.85 mW).

Sign-off and own checks on T24b
-------------------------------

The whole ``signoff run signoff/rop.toml -j 12 --record`` (build/so_t24b,
P18e's run for the levels check) took 80 minutes and ended::

   SIGNOFF PASS rop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of T24, and the record check wrote the same 20
figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - T24b
   * - routing, DRC
     - 0 router violations; 0 deck markers outside the stock-block rules
   * - setup, func, SS
     - +2.66 ps (``u_texture.u_tags.skid_valid`` to ``g_read[6].tag_q[3]``)
   * - hold
     - +0.20 ps func at SS, +2.66 ps func at FF, +1.58 ps shift at FF
       (``scan_in[29]`` to ``u_texture.fill_data_pin[68]``)
   * - port registers (clk)
     - 31.4 ps at SS, 39.4 ps at TT, 46.3 ps at FF of the mean (limit 46.9 ps)
   * - clock slew
     - 35.4 ps at TT (limit 60 ps)
   * - slew
     - 318.4 ps at SS (limit 320 ps), 0 pins over
   * - IR drop (estimate)
     - 1.29% on VDD, 1.50% on VSS (top share 2.0%)
   * - power (estimate)
     - 221.0 mW, workload at 937.5 ps, TT
   * - size
     - 57,705 top cells, buffers and ties aside (at most 81,000)

The project's own checks on T24b with P18e:

* Layout targets pass: SLVT 6.5% of 85,111 cells, channels 9.936 um.
* Scan shift passes through all 40 chains, and the four-state run passes
  its 10 checks.
* Port skew passes at SS and FF (worst u_part3 +44.1 ps at FF, limit
  46.9 ps).
* Flat timing passes 55 of its 56 items. The miss is ``hold_shift_FF worst
  -4.1 ps`` on the scan input path described above. Setup reads +2.7 ps and
  hold +0.2 ps in func at SS, as sign-off does, and the paths across the
  partition ports keep at least 50.7 ps of setup and 20.6 ps of hold.

Still open: the flat hold miss, which needs a delay cell on ``scan_in[29]``
and so new wiring at the top.
