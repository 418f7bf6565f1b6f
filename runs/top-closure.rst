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
