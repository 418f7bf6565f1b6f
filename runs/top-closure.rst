Top closure, first steps
========================

Three causes from the T9 runs were found and fixed in the synthesis script,
the constraints and the flow. The machine was then replaced, so the
partition was rebuilt from a clean checkout (run P9) and the top restarted
from synthesis (run T10), which reached placement only.

Register check and synthesis
----------------------------

The sign-off rtl check on T9 found 758 registers that differ from the RTL.
Synthesis had widened five register arrays and merged their words under
new names (``u_texture.u_walker.credit``, ``u_resolve.finished`` and
others), and ``wreduce`` had narrowed the kept reset register
``rst_part_n`` to one flop driving all four partitions' ``rst_n``. The
synthesis script now maps arrays word by word right after elaboration and
splits every kept flop into bits. A top placed from that netlist passes the
check, 7 of 7 items (15,446 of 15,451 registers proved, 0 differences in
64 random runs). Synthesized top cells went from 57,068 to 56,841, the
partition from 31,166 to 30,351. The merged reset flop is also the likely
cause of T9's flat setup miss into ``u_part3/rst_q``, since one flop drove
all four partitions. This is not yet shown by a flat run.

Crossings
---------

``scan_out[39]``, the end of the reg_clk chain, now has its function-mode
budget on ``reg_clk``, and the clear inside the ``req_level`` synchronizer
is named in the configuration with its reason. Sign-off crossings passes
on a placed top (457 crossings).

Open nets after the ECO stage
-----------------------------

The swap session of the ECO stage ran inside an incremental global route,
whose end removed every detailed wire of the nets on a swapped cell. That
gave T9's four and T9b's two open nets, not the lost patches (see the
correction in the routing record). The swap session no longer opens an
incremental route, and a new check (``flow/opens.tcl``) fails the route and
final stages on an open net. T9b's final views rebuilt that way (run T9c)
have 0 of 73,387 nets open in sign-off lvs.

Partition clock chains at global route
--------------------------------------

The partitions' clock pins are now measured on the global routes and moved
with delay buffers. On T9's tree database, at SS, from the registers' mean:

.. list-table::
   :header-rows: 1

   * - Step
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - first global route
     - -18.5
     - +1.6
     - +6.0
     - +29.0
   * - one delay buffer at the register root
     - -37.9
     - -24.5
     - -19.6
     - +3.4
   * - delay buffers at the early chains' starts
     - -13.6
     - -0.2
     - +4.1
     - +3.4

That run (T10 on T9's tree) was cut off with the machine and did not route.

Clean rebuild of the partition (P9)
-----------------------------------

``make pixel_pair-abstract THREADS=12`` from the checkout of 721c6f7 built
the partition to GDS and its views in 81.5 minutes. Flow reports: setup
+22.1 ps at placement, +5.4 ps at the tree, +6.0 ps at global route,
+14.4 ps extracted; 0 router violations; SLVT 10.7%, utilization 52%.
The whole ``signoff run signoff/pixel_pair.toml`` ends:

::

   SIGNOFF FAIL pixel_pair (not signed off): 25 passed; failed: slack,
   electrical, record
   fail hold/func/FF: -0.008367 ns (at least 0), span_valid to
   span_v_q$_SDFF_PN0_/D; 2 of 13625 endpoints miss
   fail slew/func/SS: 2 pins over; worst _28878_/B 0.3245 ns (at most 0.32)
   fail die_area_um2: 13605, recorded as 14113 (within 282)

Both hold misses are port inputs. The input budget counts from the mean
arrival, whose reference register came 13 ps earlier after routing, while
the port register stayed on a late leaf (43.5 ps in its last buffer). Hold
repair at global route had ended short of its margin (RSZ-0064) and left
+3.2 ps there. The record misses come from the synthesis change. The
floorplan derives the outline from the synthesized area, so the smaller
netlist gave a 116.64 um square instead of the frozen 118.80 um. The
outline must be fixed at the frozen size before the next partition run.

A fresh clone of 721c6f7 passed CI with an empty HOME: 8 passed, 0 failed,
16 minutes 48 seconds.

Not run: the top past placement, flat timing, port skew, scan shift and the
four-state run on new databases, and the whole top sign-off run.

Partition at the frozen outline (P10)
-------------------------------------

The partition's core is now fixed at the frozen 116.64 um (``CORE_SIDE``).
The floorplan still derives the side from synthesis, 114.48 um for the
30,347 cells of the current netlist, and stops where a netlist would need
more; with ``CORE_SIDE=110.16`` it stopped as it should. Design repair keeps
a 10% slew margin, hold repair at global route keeps 16 ps, and the ECO
stage now also swaps the data-path cells of hold misses to a slower Vt
where setup keeps its margin.

``make rop-final THREADS=12`` from 9b9f936 on an empty build folder built
the partition to GDS and its views in 85 minutes (17:59 to 19:24, synthesis
of both levels side by side). Flow reports: setup +7.3 ps and hold
-13.4 ps extracted before the ECO, -11.3 ps after its 134 swaps; 0 router
violations, 0 open nets; SLVT 9.7%, utilization 51%. The whole
``signoff run signoff/pixel_pair.toml -j 3`` (build/so_p10):

::

   SIGNOFF FAIL pixel_pair (not signed off): 25 passed; failed: electrical;
   open: slack, record
   fail pending/*: nothing fails under the pending row
   pixel_pair:electrical: remove the row
   fail hold/func/FF: -0.003222 ns (at least 0), texel_data[2] to
   texel_d_q[2]$_DFF_P_/D; 26 of 13625 endpoints miss, by 0.04046 ns in all
   fail synth_cells: 30347, recorded as 31162 (within 623)
   fail wire_length_um: 1.8957e+05, recorded as 1.9451e+05 (within 3.89e+03)

The slew margin cleared the electrical miss, and its pending row is gone.
The die is back at the recorded 14,113 um2. The record still differs in
cell count and wire length, both from the synthesis change, and is to be
rewritten by the first partition run that passes.

The 26 hold misses are all texel return inputs. Their port registers hang
on ``clkbuf_leaf_44_clk_regs``, at the far end of a level-two branch whose
buffer drives 17 leaves along the bottom edge. On global routes those
registers come 32.4 ps after the mean at FF (199.2 ps against 166.8 ps).
Two things keep the flow from repairing them:

* The flow times SS and FF in one session, and ``at_mean_arrival`` then
  picks the register nearest the mean at both corners together. In P10
  that register is 14.6 ps after the mean at SS and 18.7 ps before it at
  FF, so the flow reads the inputs' setup and hold both tighter than
  sign-off, which picks the reference at each corner alone.
* Hold repair at global route went 200 iterations without a buffer on
  ``texel_proc_q[1]``: the hold cells cost about 100 ps at SS, and the
  input had 79 ps of setup slack in the flow's reading.

The ECO's Vt swaps gain little here. An input path holds its pin buffer
and one HB4 hold cell that is already RVT, and the pin buffer's swap from
LVT to RVT adds about 1.4 ps at FF.

A trial on P10's tree (P11, in a folder of its own, not kept) moved the port
registers again at global route: registers more than 15 ps off the mean at
SS or FF, a late group on a leaf fed one level further up the tree. It
moved 61 registers to 6 new leaves (13 tried, 7 undone), and the worst
offset rose from 33.0 ps to 38.4 ps at ``res_par_q``, since the new leaves
load the net above their old ones and delay its other leaves. The trial
then stopped in repair with EST-0104, as T11 did (below). The flow keeps
P10's tree step; the fix for the texel port registers remains open.

Top on P10's views (T11)
------------------------

``make rop-final THREADS=12`` went on from P10 to the top: floorplan,
placement (setup -0.68 ps, SLVT 5.4%, 47% utilization) and the clock tree
(184 delay buffers before 91 clock gates, register mean 479.1 ps at SS; 809
port registers, 21 moved to 5 new leaf buffers, worst offset 47.1 ps at
``u_resolve.resolve_valid``, against the 46.9 ps that sign-off allows after
routing). The partition clock pins came out at 288.6 to 309.7 ps for a
target of 296.1 ps.

At global route the partition clock chains were timed again in four rounds
(u_part0..3 from -12.4/+5.0/+16.7/+12.1 ps to +8.3/+2.1/-13.7/+5.5 ps
off the registers' mean less the insertion delay, inside the 14 ps
tolerance). Repair then stopped with EST-0104 (inconsistent parasitics
state), although the design had been routed again from scratch after the
incremental rounds. The stage now writes the re-timed tree and repairs it
in a fresh session. The clock tree step was run again for that, since the
port-register code had been changed and changed back meanwhile; it gave the
same figures.

In the tree step, hold repair found 10,482 endpoints under its 5 ps margin,
inserted 862 buffers and stopped at -52.2 ps. The worst paths are
scan-shift paths in the texture queue. Each runs from one entry's register
to the next one's scan input, under clock gates with different delay
chains in front (``u_texture.u_queue.head_entry[15]`` to
``g_entry[37].entry_q[16]``). In the fresh session, repair on global routes
took setup from -71.6 ps on 337 endpoints to -3.2 ps on one endpoint
(937 resized, 312 buffers inserted). Hold repair then started on 6,214
endpoints at -59.1 ps and had printed no further progress 70 minutes later.
It was still running when the session closed, so T11 has no global-route
database. Why the tree step's hold repair stopped at 862 buffers, where
T9's flow needed 8,786 in all, is not yet known.
