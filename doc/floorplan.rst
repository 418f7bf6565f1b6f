Browallia-ROP floorplan
=======================

The block is laid out at two levels. The partition ``pixel_pair`` is hardened
once and placed four times at the top ``rop``, whose outline is an L: the
bounding box less its upper-right quarter, which the setup unit of the
neighbouring block takes. The scripts derive every size below from the
synthesized netlist and the partition's abstract, so these figures follow the
RTL. The ones quoted here are from the synthesis of the current RTL with one
blend unit per partition.

Partition outline
-----------------

The partition is sized from its routed area, not its synthesis area, at the
54% utilization of the requirements:

.. list-table::
   :header-rows: 1

   * - Term
     - Rule
     - Area (um2)
   * - standard cells after synthesis
     - 31,166 cells
     - 4,421
   * - growth through scan, clock tree and repair
     - +30%
     - 1,326
   * - hold buffers on the SRAM inputs
     - 576 inputs x 5 x BUFx2 (0.0729 um2)
     - 210
   * - tile SRAMs
     - 4 x 8.36 x 33.6 um
     - 1,124
   * - routed area
     -
     - 7,081

At 54% the core needs 13,113 um2, a square of 114.5 um. We round the side up
to 116.64 um, a multiple of 2.16 um, where the rows (0.27 um) meet the site
and M5 track grid (0.432 um). A margin of 1.08 um on every side holds the pins
and the end caps, so the partition outline is 118.80 x 118.80 um.

This outline is frozen with the RTL. The floorplan script still applies the
rule above to each synthesis, prints the side it derives, and keeps the
frozen core of 116.64 um (``CORE_SIDE``); a netlist that would need more
stops the floorplan. The synthesis that maps register arrays word by word
and splits kept flops gives 30,347 cells and 4,357 um2, for a derived core
of 114.48 um, inside the frozen one.

The growth term is measured. The first partition run with a clock tree and
global route (run P3 in the run table) grew the cells from 4,381 um2 after
synthesis to 5,773 um2 at global route, 27% after the hold buffers are taken
out, and its 114.48 um outline reached 54.7%. The 20% that the first outline
assumed is too little, so we now allow 30%.

Note that the outline is 1.31 times the 91 um of the plan's first estimate,
because synthesis gives 1.30 times the planned 24,000 cells, and the flops
alone take about 43% of the cell area.

Inside the partition:

* Processor 0's two tile SRAMs are stacked at the top of the left edge, mirrored
  so that their pins (all on one M4 edge) face the logic. Processor 1's pair
  stands at the right edge unmirrored. The SRAM origins sit on the 2.16 um
  grid, so the two of a stack stand 3.12 um apart (2.16 um at least), and the
  bottom 40 um of the core are left to the port registers and the blend unit.
* Every SRAM keeps a halo of 1.08 um without rows. Beyond it a soft blockage
  2.16 um wide runs along each pin edge. It keeps the placer's logic away from
  the pins, and the legalizer and the repair may still put the hold buffers
  there (about 150 um2 against the 105 um2 that 288 inputs need).
* All 355 signal pins are on the bottom edge on M5, grouped from the data flow:
  processor 0's colors and the texel return on the left, the span bus in the
  middle with the clock, reset and test pins inside it, then the resolve
  commands, credits and status, and processor 1's colors on the right.
* Signals route on M2 to M6. The grid has M1 and M2 rails and M5 and M6 straps
  at a 5.4 um pitch. The M6 straps are the partition's supply pins. Over each
  SRAM, five M5 strap pairs at 1.62 um join its M4 supply bars to M6, in
  place of the one or two regular straps that crossed it, and one more M5
  pair runs just outside each SRAM column's halo, where the rows end. With
  the regular straps alone, run P6 read 0.836% on VDD and 1.109% on VSS
  against the partition's 0.5% share, worst at the SRAM pins and at the
  SRAM clock buffers at those row ends. P7 reads 0.297% on both.

Top outline
-----------

A quarter holds two partitions side by side with a 10 um channel between
them and a 10 um channel to the notch, above a 20 um corridor for the top's
wiring:

* quarter width: 2 x 2.16 + 2 x 118.80 + 10 + 10 = 261.92 um, rounded up to
  262.224 um on the 0.432 um grid;
* quarter height: 2 x 2.16 + 118.80 + 20 = 143.12 um, rounded up to 143.37 um
  on the rows;
* bounding box: 524.448 x 286.74 um, with the inner corner at
  (262.224, 143.37).

The 2.16 um terms are the core margin, which keeps the rails and their vias
off the die edge (pdngen drops vias that touch the edge of a polygon die).

The die is a true L. OpenROAD builds the rows and the power grid inside the
polygon, so the notch holds no row, cell or strap and needs no blockage. The
core is the same L inset by 2.16 um, and the partitions stand flush with its
edges.

The 10 um channel between the two partitions of a pair keeps no rows. It has
no horizontal track out to the rest of the top, since the partitions block
M1 to M6. Repair buffers placed on a straight line over P2 were legalized
into it in run T20, and global routing could only take their nets across the
partition.

.. list-table::
   :header-rows: 1

   * - Quarter
     - Contents
   * - upper left
     - P0 (``u_part0``) and P1 (``u_part1``) flush with the top and left edges,
       the upper corridor under them
   * - lower right
     - P2 (``u_part2``) and P3 (``u_part3``) flush with the notch edge above them
       and the right edge, the lower corridor under them along the bottom edge
   * - lower left (elbow)
     - setup intake, edge walker and distributor next to the inner corner, the
       texture unit's banks along the bottom edge, the register block and test
       pins at the left edge

All four partitions stand in orientation N with their pins at the bottom.
Their origins sit on a 0.432 um grid, so their M5 pins fall on the top's M5
tracks.

The eight texture SRAMs (``u_texture/u_bank0`` to ``u_bank7``, bank = way x 4 +
position) form four pairs along the bottom of the elbow, one pair per bank
position. Way 0 is mirrored on the left of its pair and way 1 stands on the
right, so both pin edges face a 12 um channel where the way select sits. The
pairs start 50 um from the left edge, 10.8 um above the bottom edge to leave
room for the texture port registers, and stand 8 um apart.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``clk``
     - notch floor, at the inner corner
   * - ``setup_*``
     - vertical notch edge, in the 62 um above the inner corner
   * - ``tex_*``
     - bottom, under the texture banks
   * - ``resolve_data`` of P0 and P1, ``resolve_valid``, ``resolve_ready``,
       ``resolve_last``, ``resolve_tile``
     - bottom, left of the texture banks
   * - ``resolve_data`` of P2 and P3 (bits 128 to 255)
     - bottom, each group of 32 straight below the partition's pins of those bits
   * - ``cfg_*``, ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``scan_*``, ``test_mode``
     - left, below P0

A partition puts out its write-out colors in two groups of 32 at the two
ends of its pin edge. The write-out queue's lanes for P2 and P3 (seven
entries and a pin register for each bit) sit in the corridor under them, so
the die pins of each group are placed straight below
the partition's pins, and a beat's wires run up and down the corridor rather
than along it, where the span bus to P3 takes most of the horizontal tracks.

Clock tree
----------

Each level builds its own tree with OpenROAD's tree builder: a BUFx24 at the
root and BUFx12 below it, both LVT, with the clock wires estimated on M5,
where the tree is routed, instead of the platform's mean over all layers.
The builder treats every clock gate as a sink with the insertion delay of the
branch behind it, and builds the gated branches separately.

The SRAM clock pins are taken off the clock before the tree is built. Left
on, they would form a branch of their own, clocked well ahead of the
registers that they talk to. After the tree is built, each SRAM gets a BUFx12
of its own next to its pins, fed from the net that feeds the nearest leaf
buffer of the register tree, so it is clocked at the depth of the registers
around it.

At the top, the builder's default clusters on that gate branch span up to
238 um, which put about 200 ps of wire on the branch and as much padding at
the root of the register branch. Clusters of at most 30 gates within 40 um
keep each buffer near its gates.

The builder then balances the gated branches by its own latency estimate,
with delay buffers in front of the branches that it finds early. Timed with
the clock wires on M5, those buffers left some texture-queue gates 130 ps
after the registers' median at SS (T11), so the top takes them out again and
balances the branches itself. A group is a clock gate with the registers
below it, or a leaf buffer of the ungated tree with its registers. A group
whose mean arrival lies ahead of the mean of all registers gets a BUFx12 in
front for every 25 ps. A gate that holds port registers and comes late is
fed from the net above its driver, one level at a time, while that brings
it nearer. Moving every late gate that way was tried and dropped, because
the added load on the upper nets made other groups later.

The partition clock pins are also taken off before the tree. A partition's
registers sit its insertion delay behind its pin (the mean of the shortest
and longest clock path in its timing view, 251 ps at SS for run P6), so each
pin must be reached that much ahead of the top's mean register arrival. Each
pin gets a chain of BUFx24 from the clock port, one every 60 um along the
corridor that leads to it: west and up to P0 and P1, down the notch channel
and east to P2 and P3. Delay buffers at the start of each chain then bring
the pin to its target. The chain to P3 is the longest, so when it arrives
later than its target, delay buffers go in at the root of the register tree
instead, which moves the target.

The port budgets count from the registers' mean arrival, and sign-off holds
the port registers to within 5% of the period of it. After the tree, a port
register more than 20 ps late is moved to a new leaf buffer on the net one
level up, and one more than 20 ps early to a new leaf buffer below its own.
The new buffers change the mean and the load on the old leaves, so each
move is timed again and undone where its registers end up no nearer the
mean than before.

The constraints are read again once the tree is built, because every port
budget counts from the registers' mean clock arrival. Repair after the tree
runs in a session of its own on the tree database. It sees the slow corner
for setup and the fast corner for hold. Hold repair may use the kit's delay
cells (HB1xp67 to HB4xp67), which the general list of barred cells would
otherwise keep out. It is called again while the worst hold slack improves,
because one call can end after a single sweep with endpoints left. Repair reads the functional constraints with
``scan_en`` and ``test_mode`` left free, so that hold on the scan paths is
repaired with the functional paths; those two inputs carry no setup
requirement there, since the shift mode times them at sign-off.

Routing
-------

Global routing keeps most of M2 and M3 free (adjustments of 0.6 on M2, 0.4
on M3, 0.2 on M4 and 0.15 above) and sends the wiring up to M4 and above.
With the stock 0.25 on every layer, the first partition run used M2 and M3 to
37% and 34% and M5 and M6 to 6% and 1%, and the detailed router's first pass
left 11,337 violations, 80% of them on M2 and M3. With the new adjustments
the partition's M2 use fell to 44% of a smaller resource and M4 and M5 took
the rest, and the first pass left 8,695 violations, which the router cleared
in four more passes.

The partition chains are timed at the tree on wires estimated on M5, and
the routed wires of the longer chains come out slower. After global routing
in T9, the partitions' registers arrived 18.5 ps ahead of (u_part0) to
29.0 ps behind (u_part3) the top's mean at SS, and 22.6 ps ahead to 35.3 ps
behind after detailed routing. The global route stage therefore times the
chains again on the global routes. Delay buffers at the root of the
register tree first cover the latest partition, and then delay buffers at
the start of each early chain bring it back. One BUFx24 moves a pin by
about 25 ps at SS, so the pins are set to within 14 ps, and the rest of the
port skew budget (46.9 ps) is left to the partition's own port registers.

Hold repair at global route keeps a margin of 16 ps at the top, against
5 ps at the tree. Repair uses one delay cell for a whole pass, the largest
that it may, and inserts nothing where that cell's delay exceeds the setup
slack. A second pass with HB1xp67 alone (about 35 ps at SS and 14 ps at FF)
then takes the partition's texel and span inputs, whose setup slack is
smaller than an HB4xp67's 105 ps. T9 met hold there with 4.7 ps to spare, and extraction
after detailed routing found -9.7 ps on corridor registers.

The router runs with a fixed seed and a fixed thread count, so a run
repeats exactly. Fill goes in after routing and uses fillers only, of the
same Vt as their neighbours, since the kit's decap cells carry first-metal
shapes that can break spacing to the wires already there.

Power grid
----------

The top routes signals on M2 to M7 and keeps M8 and M9 for the grid. It
repeats the partition's rails and M5/M6 straps in its own area. M7 straps
of 0.544 um join the M6 straps, the top's and the partitions' alike, to an
M8/M9 mesh of 2 um straps over the whole L. M7, M8 and M9 straps all stand
at 6.25 um for each rail, an eighth of the bump pitch. Every via joins two
adjacent layers. Stacks from M5 to M8 and from M6 to M9 left M6 and M7 pads
wider than the deck's 640 nm and V6 cuts 34 nm apart, against 45 nm (T13),
so V6 now uses a 0.34 x 0.08 um cut pitch and V8 a 0.114 um one.

The bumps are assumed on a 50 um grid for each rail, VSS half a pitch from
VDD in both directions, with 16 um pads (to be confirmed at chip
integration). The top's supply pins are the pieces of each rail's M9 straps
under its pads, three VDD straps under a VDD pad and two VSS straps under a
VSS pad, so sign-off feeds the grid where the bumps will. The L holds 45
VDD and 35 VSS pads.

The static IR limit of 2.5% is shared: 0.5% inside the partition and 2.0%
at the top. Four 3 mW SRAMs and the logic make a partition about 2.9
W/mm2, so the drop at the top is set by the path from the bumps to the
partitions' M6 straps. On T13's placement and power (220.4 mW), with the
bump pins, the drop estimated with OpenROAD's solver and the kit's layer
resistances was:

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - M8/M9 pitch
     - VDD drop
   * - 12.5 um
     - 12.5 um
     - 2.77%
   * - 12.5 um
     - 6.25 um
     - 1.90%
   * - 6.25 um
     - 6.25 um
     - 1.29%

The last is the grid. The top's signals hardly use M7 (0.01% of its
capacity at T13's global route), so the denser M7 straps cost no routing.

Scan
----

Every plain flop becomes the SDFH of the same drive and Vt after the
floorplan. The chains are stitched after global placement, one clock domain
at a time: the domain's flops are cut into vertical stripes of equal count,
one chain per stripe, and each chain climbs the left half of its stripe and
comes down the right half. At the top each half is taken in bands 5.4 um
(20 rows) high, across and back. The last stripes lie in the corridor under
P2 and P3, which is far wider than it is high, and a chain sorted by height
alone crossed it at nearly every flop: 226 of the wires across the corridor
at x = 330 um were scan hops on T23's placement, and 4 with the bands (T24).
A chain never ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Longest chain
   * - pixel_pair
     - ``scan_in[5:0]`` to ``scan_out[5:0]``, clk
     - 6,494
     - 1,083
   * - rop
     - ``scan_in[38:24]``, clk
     - 16,863 (1,124 or 1,125 a chain)
     - 1,125
   * - rop
     - ``scan_in[39]``, reg_clk
     - 80
     - 80

The top's core domain has 15 chains, so that its 16,863 flops stay under
1,500 a chain with room for growth (run T24 in the run table).
