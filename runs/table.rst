Runs
====

Every run that reached a stage, with scan flops, clock gates, 5% derates (10%
on the SRAMs) and the clock uncertainty in. Setup is at the slow corner (SS)
and hold at the fast corner (FF). Up to placement the clocks are ideal; from
the clock tree on they are propagated, with parasitics estimated from
placement at the tree, from global routes at global route, and extracted at
the final stage. Each figure is from the last stage that the run reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - pixel_pair
     - working copy before 39afb06, two blend units
     - placement
     - 37,403 synthesized
     - 49%
     - -1.4
     - -2.9
     - not run
     - not run
     - not run
     - 6,938
   * - P2
     - pixel_pair
     - e9e0f31 (netlist identical to 1cd1def), one blend unit
     - placement
     - 32,086 placed with taps
     - 48%
     - +8.5
     - 0
     - not run
     - not run
     - not run
     - 6,015
   * - T1
     - rop
     - working copy before f542e2e
     - placement
     - 59,549 synthesized
     - 47%
     - -27.9
     - -410
     - not run
     - not run
     - not run
     - 69,244
   * - T2
     - rop
     - working copy before 61530dd
     - placement
     - 56,832 synthesized
     - 47%
     - -0.2
     - -0.2
     - not run
     - not run
     - not run
     - 65,145
   * - T3
     - rop
     - 5227680 (netlist identical to 1cd1def)
     - placement
     - 68,493 placed with taps
     - 47%
     - -8.7
     - -8.7
     - not run
     - not run
     - not run
     - 65,164
   * - T4
     - rop
     - fe4ec92 (scan_out budgeted in functional mode)
     - placement
     - 68,527 placed with taps
     - 47%
     - -28.8
     - -30.3
     - not run
     - not run
     - not run
     - 65,168
   * - P3
     - pixel_pair
     - 1c8f729 (span register behind one clock gate)
     - detailed route, first pass (stopped)
     - 38,757 at global route
     - 55%
     - -25.8 (global route)
     - -25.8
     - +10.0
     - 0
     - 11,337 after the first pass
     - 6,897
   * - P4
     - pixel_pair
     - 6413ef7 (span register behind eight gates)
     - clock tree (stopped)
     - not counted
     - 54%
     - -5.1
     - -31.4
     - met
     - not run
     - not run
     - not recorded
   * - P5
     - pixel_pair
     - 2510b90, flow of 4c1ae97 (ungated port registers, 118.80 um outline)
     - final views and sign-off run (SRAMs on gated clocks, see the record)
     - 38,731 placed
     - 50.7%
     - +12.7 (extracted)
     - 0
     - +0.6
     - 0
     - 0 router, 0 DRC
     - 6,902
   * - P6
     - pixel_pair
     - 2510b90, flow of 429b79b (SRAMs on the ungated tree)
     - final views and sign-off run
     - 39,479 logic cells placed
     - 51.1%
     - +14.2 (extracted; sign-off +22.2)
     - 0
     - +1.1
     - 0
     - 0 router, 0 DRC
     - 6,959
   * - T5
     - rop
     - ec1f4a0, partition views of P5 at global route
     - clock tree (stopped, RSZ-0060)
     - 64,222 at the tree
     - 47% at placement
     - -18.3 (after repair; -210.0 before)
     - -36.8
     - -28.5 with 14,612 hold buffers
     - not run
     - not run
     - 69,286 at placement
   * - P7
     - pixel_pair
     - 2510b90, flow of b58b9cb (strap pairs over the SRAMs, delay cells for hold)
     - final views and sign-off run
     - 37,216 logic cells placed
     - 50.9%
     - met (extracted; sign-off +19.0)
     - 0
     - +1.1 (sign-off +0.6)
     - 0
     - 0 router, 0 DRC
     - 6,931
   * - T6
     - rop
     - f5d71c2, flow of b2f327b, partition views of P6
     - global route (stopped in hold repair)
     - 82,197 at the tree
     - 48% at the tree
     - -110.1 (global route; -71.2 at the tree)
     - -1,698
     - -1.6 at the tree with 9,754 hold buffers
     - 0
     - not run
     - 71,159 at the tree
   * - T7
     - rop
     - e5ccf7b (filter change), flow of b2f327b, partition views of P6
     - global route (trial; hold repair under way at landing)
     - 80,986 at the tree
     - 48% at the tree
     - -62.2 (global route; -33.6 at the tree)
     - -246
     - -2.2 at the tree with 9,420 hold buffers
     - 0
     - not run
     - 71,035 at the tree
   * - T8
     - rop
     - e5ccf7b (before the counter change), flow of bde7b2f, partition views of P7
     - clock tree, setup repaired (hold repair under way at landing)
     - not counted
     - 47% at placement
     - -18.7 (after setup repair; -156.0 before)
     - -18.7
     - -106.7 before hold repair
     - not run
     - not run
     - 69,177 at placement
   * - P8
     - pixel_pair
     - 8beb247 (partition RTL as in P7), flow of 41c23af, from the tree
     - final views and abstract
     - 37,217 logic cells placed
     - 50.9%
     - +17.9 (extracted, own ECO stage)
     - 0
     - +1.2 (extracted)
     - 0
     - 0 router
     - 6,931
   * - T9
     - rop
     - 8beb247, flow of 73fa48c, partition views of P7
     - final views and GDS; partial sign-off run
     - 73,277 logic cells placed
     - 48%
     - -5.9 (extracted; -32.1 at global route)
     - -5.9
     - -9.7 (extracted; +4.7 at global route with 8,786 hold buffers)
     - 0
     - 0 router; DRC deck not run
     - 71,235
   * - T9b
     - rop
     - T9's routed database, flow of 4f92304 (ECO stage keeps the router's patches)
     - ECO and final views
     - as T9
     - 48%
     - -6.5 (extracted)
     - -6.8
     - -9.7 (extracted)
     - 0
     - 0 router; DRC deck not run
     - 71,235

   * - P9
     - pixel_pair
     - 721c6f7 (synthesis with kept flops split), clean rebuild, 12 threads
     - final views and sign-off run
     - 30,351 synthesized
     - 52%
     - +14.4 extracted (sign-off +14.4)
     - 0
     - sign-off -8.4 (two port inputs)
     - 0
     - 0 router
     - 6,834
   * - P10
     - pixel_pair
     - 9b9f936 (core fixed at the frozen 116.64 um), clean rebuild, 12 threads
     - final views and sign-off run
     - 30,351 synthesized
     - 51%
     - +7.3 extracted
     - 0
     - sign-off -3.2 (26 texel return inputs)
     - 0
     - 0 router
     - 6,967
   * - P12
     - pixel_pair
     - f6fc1cf (repair after the tree in its own session, HB1 hold pass at global route), from the tree, 6 threads
     - final views and sign-off run
     - 30,347 synthesized
     - 51%
     - +8.4 extracted (sign-off -2.4)
     - 0
     - +2.5 extracted (sign-off +2.5)
     - 0
     - 0 router
     - 6,983
   * - P13
     - pixel_pair
     - eb832cf (ECO setup swaps at the slow corner alone), P12's routed database
     - ECO, final views and sign-off run
     - 30,347 synthesized
     - 51%
     - +9.1 extracted (sign-off +9.1)
     - 0
     - -11.7 extracted (sign-off -3.9, 23 texel return inputs)
     - 0
     - 0 router
     - 6,983
   * - P14
     - pixel_pair
     - b1117f9 (ECO setup swaps keep each cell's kind), P12's routed database
     - ECO, final views and sign-off run (PASS)
     - 30,347 synthesized
     - 51%
     - +9.1 extracted (sign-off +9.1)
     - 0
     - +2.5 extracted (sign-off +2.5)
     - 0
     - 0 router, 0 DRC
     - 6,983
   * - T13
     - rop
     - f6fc1cf (own clock group balancing) to global route, 6 threads; route at 11 threads, ECO and final on b1117f9 with P14's views
     - final views and sign-off run
     - 56,829 synthesized
     - 49%
     - -4.1 extracted, +4.0 after the ECO (sign-off -26.2)
     - -32.9 (sign-off)
     - +5.7 extracted (sign-off func +5.7, shift -84.3)
     - 0
     - 0 router; DRC deck 18,993 markers in 4 rules
     - 71,669
   * - T14
     - rop
     - 726eedd (new top grid, bump pins, scan-input buffers), P14's views, 12 threads
     - global route (lost with the machine)
     - 56,829 synthesized
     - not read
     - -0.44 at the tree
     - not read
     - not read
     - 0
     - not run
     - not read
   * - P15
     - pixel_pair
     - 726eedd, from synthesis, 12 threads
     - detailed route (stopped)
     - 30,347 synthesized
     - 51%
     - -10.9 global route
     - -51.0
     - +12.6 global route
     - 0
     - not run
     - 6,983
   * - P16
     - pixel_pair
     - 187efa6 (constraints read on the wires), P15's placement, 12 threads
     - final views and sign-off run (PASS)
     - 30,347 synthesized
     - 51%
     - +5.7 extracted (sign-off +6.0)
     - 0
     - +1.7 extracted (sign-off +1.7)
     - 0
     - 0 router, 0 DRC
     - 6,977
   * - P17
     - pixel_pair
     - 9e82788, clean rebuild from synthesis, 12 threads
     - final views and sign-off run (PASS)
     - 30,347 synthesized
     - 51%
     - +5.7 extracted (sign-off +6.0)
     - 0
     - +1.7 extracted (sign-off +1.7)
     - 0
     - 0 router, 0 DRC
     - 6,977
   * - T15
     - rop
     - 187efa6 (constraints read on the wires) on T14's netlist, P16's views, 10 threads, route at 14
     - final views
     - 56,829 synthesized
     - 49%
     - +1.8 extracted
     - 0
     - -1.3 extracted (a shift path at SS)
     - 0
     - 0 router (DRC deck: grid rules clean on the floorplan)
     - 71,773
   * - T16
     - rop
     - b2e8f7c (hold repair on read-back parasitics), clean rebuild on P17's views, 12 threads to global route, route at 14
     - final views
     - 56,829 synthesized
     - 49%
     - -23.6 global route, +1.6 extracted after 9 ECO swaps (-19.1 before)
     - 0
     - +0.2 extracted after 1 ECO swap (-2.7 before)
     - 0
     - 0 router (sign-off DRC 0)
     - 71,836
   * - T17
     - rop
     - T16's routed database through the ECO with clock and slew swaps
     - final views
     - 56,829 synthesized
     - 49%
     - +1.6 extracted after 91 ECO swaps, +1.6 sign-off
     - 0
     - +2.7 extracted, +1.7 sign-off (shift at FF)
     - 0
     - 0 router (sign-off DRC 0)
     - 71,836
   * - T18
     - rop
     - T16's routed database through the ECO with new wiring (3 clock leaf buffers moved, 7 register output buffers, whole design routed again), then clock and slew swaps
     - final views
     - 56,829 synthesized
     - 49%
     - +0.5 extracted after 87 ECO swaps (-18.3 before), +0.5 sign-off
     - 0
     - +2.0 extracted, +1.3 sign-off (shift at FF)
     - 0
     - 0 router (sign-off DRC 0)
     - 71,837
   * - P18
     - pixel_pair
     - ac9647d, clock at 937.5 ps
     - final views, sign-off PASS
     - 30,347 synthesized
     - 51.4%
     - +6.9 extracted, +6.9 sign-off
     - 0
     - +4.6 extracted, +4.6 sign-off
     - 0
     - 0 router (sign-off DRC 0)
     - 14,113
   * - T19
     - rop
     - ac9647d (eight-entry write-out queue behind the merge stage), clock at 937.5 ps
     - global route, stopped
     - 62,712 synthesized
     - 49%
     - -27.1 at the tree
     - -117.0 at the tree
     -
     - not cleared in 50 rounds (probe on the placement: 2,915)
     -
     -
   * - T19b
     - rop
     - as T19, P2's and P3's write-out pins below their groups
     - placement (probe only)
     - 62,712 synthesized
     - 48%
     -
     -
     -
     - probe 2,719
     -
     -
   * - T19c
     - rop
     - as T19b, routability-driven placement
     - global route, stopped
     - 62,712 synthesized
     - 49%
     - -16.8 at the tree
     - -38.8 at the tree
     -
     - not cleared in 50 rounds (probe: 1,054)
     -
     -
   * - T20
     - rop
     - 6f799bc (seven-entry queue, no merge stage), as T19c
     - global route, stopped
     - 61,377 synthesized
     - 49%
     - -36.4 at the tree
     - -245.2 at the tree
     -
     - not cleared in 50 rounds (probe: 1,544)
     -
     -
   * - T21
     - rop
     - as T20, P2's write-out pins beside P2 and under the P2-P3 channel
     - placement (probe only)
     - 61,377 synthesized
     - 48%
     -
     -
     -
     - probe 1,467
     -
     -
   * - T22
     - rop
     - as T20, queue entries in odb regions over the free columns (not honoured)
     - placement (probe only)
     - 61,377 synthesized
     - 48%
     -
     -
     -
     - not probed; entries stayed in the corridor
     -
     -
   * - T23
     - rop
     - as T20, no rows in the channels between partitions
     - placement (probe only)
     - 61,377 synthesized
     - 48%
     -
     -
     -
     - probe 1,478 (25 after 30 rounds)
     -
     -
   * - T24
     - rop
     - as T23, scan chains in 5.4 um bands; ECO with 67 Vt swaps and no new wiring
     - final views
     - 61,377 synthesized
     - 50%
     - +2.7 sign-off (-7.5 extracted before the ECO); flat run -0.9
     - 0
     - +0.2 sign-off (func at SS)
     - 0
     - 0 router; sign-off DRC and routing checks 1 (M2 corner spacing)
     - 72,891
   * - P18e
     - pixel_pair
     - P18's database; final stage redone, GDS and SPEF new only in their dates
     - final views, sign-off PASS
     - 30,347 synthesized
     - 51.4%
     - +6.9 sign-off
     - 0
     - +4.6 sign-off
     - 0
     - 0 router (sign-off DRC 0)
     - 14,113
   * - T24b
     - rop
     - as T24; net8089's step moved by the metal edit stage; ECO judging port registers at SS and FF (the same 67 swaps)
     - final views, sign-off PASS
     - 61,377 synthesized
     - 50%
     - +2.7 sign-off; flat run +2.7
     - 0
     - +0.2 sign-off (func at SS); flat run -4.1 (shift at FF)
     - 0
     - 0 router; sign-off DRC and routing checks 0
     - 72,891

Records: ``synthesis-blend-units.rst`` (cell counts and the number of blend
units), ``placement-trial.rst`` (runs P1 to T4), ``first-full-pass.rst``
(runs P3 to P6 and T5), ``top-clock-tree.rst`` (the top's clock
structure, runs P7, T6 to T8), ``top-route.rst`` (runs P8, T9 and T9b),
``top-closure.rst`` (runs T9c, T10, P9 to P17 and T11 to T18) and
``write-out-queue.rst`` (runs P18, P18e and T19 to T24b; a probe is a global route
of ten rounds with congestion allowed, on the placement, counting gcell
overflows).
