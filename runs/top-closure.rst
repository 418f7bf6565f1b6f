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

Clock groups, repair sessions and the texel inputs (T12, T13, P12)
-------------------------------------------------------------------

T11's tree left some clock gates far from the rest. Timed on T11's
database with the clock wires on M5, the registers arrived at SS between
545 and 732 ps (10th to 90th percentile 559 to 621 ps), and the
texture-queue entries came in two sets about 100 ps apart although they
are built alike. The path to a late entry gate shows why: the tree builder's
latency balancing (``CTS-0033``, ``inserted 42 delay buffers``) put five
delay buffers in front of the leaf and two after it, about 250 ps in all.

.. code-block:: text

   37.3  247.4 ^ delaybuf_34_clk/Y (BUFx24_ASAP7_75t_L)
   ...
   32.2  432.9 ^ delaybuf_30_clk/Y (BUFx24_ASAP7_75t_L)
   40.7  473.7 ^ clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_L)
   35.7  509.3 ^ delaybuf_27_clk/Y (BUFx24_ASAP7_75t_L)
   33.1  542.5 ^ delaybuf_26_clk/Y (BUFx24_ASAP7_75t_L)
   38.9  581.3 ^ u_texture.u_queue.g_entry[37].u_entry_gate.u_icg/GCLK

``-delay_buffer_derate 0`` left the 44 buffers in place. Trials on T11's
placement, each the tree step alone, timed at SS before the port registers
and partition pins were set:

.. list-table::
   :header-rows: 1

   * - Tree
     - min
     - 10th pct.
     - median
     - 90th pct.
     - max (ps)
   * - builder, with its delay buffers
     - 386.6
     - 429.5
     - 479.7
     - 527.5
     - 621.9
   * - same, then gates balanced as before (T11)
     - 453.0
     - 467.5
     - 480.9
     - 527.5
     - 621.9
   * - builder's delay buffers removed, gates balanced
     - 335.3
     - 406.7
     - 434.2
     - 452.4
     - 523.7
   * - removed, gates and ungated leaves balanced
     - 402.2
     - 409.8
     - 434.2
     - 452.4
     - 523.7
   * - as above, every late gate fed one level higher
     - 402.2
     - 410.0
     - 436.1
     - 484.0
     - 523.7
   * - removed, balanced, late gates of port registers fed higher (kept)
     - 402.8
     - 409.9
     - 437.7
     - 454.0
     - 535.0

Feeding every late gate from higher up loaded the upper nets and made the
distributor's and intake's gates later, so only the five gates that hold
port registers are moved. Without that move the resolve pin registers
stayed late, and T12 (the tree step on that flow) left a port register at
71.2 ps from the mean (``u_resolve.resolve_data[128]``). With it the worst
offset after the port-register step is 36.4 ps (T13).

Hold repair after the tree stopped early in both sessions that were tried.
In T11 it stopped at -52.2 ps after 862 buffers in the tree's own session,
and a new session on the written database then repaired the rest in one
pass (1,015 buffers, +4.0 ps at the 5 ps margin). The stage was split on
that evidence, but T13's repair in its new session stopped the same way:
12,783 endpoints under the margin at -132.5 ps, 531 buffers, -69.9 ps at
``u_merge_upper.data_out[62]/SI``. Another session on T13's database
(``repair_timing -hold -max_passes 20``) again took the rest: 242 endpoints
at -67.4 ps, 982 buffers, +3.1 ps. So a second call finishes what the first
leaves, and why the first stops is still not known. T13 went on to global
route with the tree step's result, where repair runs in a session of its own
once more.

The partition's texel return inputs missed hold by 3.2 ps in P10 because
repair uses one delay cell for a whole pass (HB4xp67, 105 ps at SS), which
does not fit their setup slack (79 ps at ``texel_proc_q[1]``). On P10's
global-route database a second pass with HB1xp67 and HB2xp67 took flow hold
from -9.4 to +3.6 ps, but in the first rebuild (P12 trial, stopped at
detailed routing) it put HB2 cells (63 ps at SS) on span inputs and setup
fell to -15.8 ps. A setup margin of 45 ps on that pass left it inserting
nothing. With HB1xp67 alone (35 ps at SS, 14 ps at FF) the pass took the
trial's database from -9.4 to +9.2 ps with setup at +0.6 ps, and that is
the flow now.

P12 is the partition built again from the tree with these changes
(``make -f flow/stages.mk LEVEL=pixel_pair abstract THREADS=6``). Repair
after the tree, now in its own session, found 4,812 endpoints under the
10 ps margin and inserted 4,365 buffers (-9.8 ps left on ``texel_d_q[4]``
in the flow's reading). At global route the first hold pass stopped at
-9.5 ps on the texel inputs and the HB1 pass took it to +10.9 ps; setup on
global routes read -10.9 ps on span and texel inputs. After detailed
routing (0 violations, 0 open nets) the extracted flow reading was setup
+8.4 ps and hold +2.5 ps, so the ECO changed nothing. The whole
``signoff run signoff/pixel_pair.toml -j 4`` (``build/so_p12``) gave
SIGNOFF OPEN with 26 passed. Hold now passes (+2.5 ps), and the record and
slack rows stay open. Setup at SS missed by 2.4 ps on five texel inputs
(``texel_data[14]`` to ``texel_d_q[14]``, 7.5 ps in all), through HB1, HB4
and HB1 delay cells:

.. code-block:: text

   0.0365    0.9770 v hold8416/Y (HB1xp67_ASAP7_75t_R)
   0.1095    1.0866 v hold2926/Y (HB4xp67_ASAP7_75t_R)
   0.0426    1.1292 v hold8417/Y (HB1xp67_ASAP7_75t_R)
   0.0253    1.1544 v input2410/Y (BUFx2_ASAP7_75t_L)
                               -0.0024   slack (VIOLATED)

The flow read those inputs 10.8 ps better than sign-off, because it times
both corners in one session, where the port budgets count from one register
chosen for both. The ECO now finds its setup swaps in a session with the
slow corner alone (``flow/eco_setup.tcl``) and applies them in the main
session before the hold swaps. P13 is P12's routed database with that ECO.

In P13 the slow-corner session found setup at -12.8 ps on 51 endpoints and
swapped 51 cells to a faster Vt (+0.3 ps). The hold rounds in the main
session then made 150 swaps to a slower Vt, and 101 cells stayed swapped.
The whole sign-off run (``build/so_p13``) passed setup and missed hold at
FF by 3.9 ps on 23 texel inputs (``texel_data[0]`` to ``texel_d_q[0]``,
42.0 ps in all, in func and shift). The faster cells that mended setup at
SS took that much from hold at FF. These inputs have almost no room between
the two limits, because their port registers hang at the far end of a
17-leaf branch along the bottom edge and sit later, relative to the mean, at
FF than at SS. Vt swaps on the data path only move the miss from one corner
to the other. The fix left for the next partition run is in the clock: a
leaf of their own for the texel port registers nearer the branch's root.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow reading after ECO (setup / hold)
     - Sign-off setup at SS
     - Sign-off hold at FF
     - Sign-off result
   * - P10
     - +7.3 / -11.3 ps
     - +7.3 ps
     - -3.2 ps, 26 texel inputs
     - OPEN, 25 passed
   * - P12
     - +8.4 / +2.5 ps
     - -2.4 ps, 5 texel inputs
     - +2.5 ps
     - OPEN, 26 passed
   * - P13
     - +9.1 / -11.7 ps
     - met
     - -3.9 ps, 23 texel inputs
     - OPEN, 26 passed

The likely cause of the early stop in hold repair is in a public copy of
OpenROAD's hold repair source, which may differ from the installed build:
when a sweep backs out a buffer that broke the slew or setup limit, the
tool sets its count of inserted buffers back to zero, so the sweep shows no
progress and the call ends with endpoints left. The stages now call hold
repair again while the worst hold slack improves (``flow/repair.tcl``). On
P12's global-route database at a 20 ps margin the first call added 1,375
cells and the second found the 96 endpoints left beyond repair and
stopped. T13 and P12 ran before this change.

T13 went on to global route (``make -f flow/stages.mk LEVEL=rop grt
THREADS=6``). The partition clock chains were timed again in four rounds
(u_part0..3 from -12.8/-20.1/+16.0/+12.2 ps to +6.3/+0.1/-12.0/+8.0 ps
off the registers' mean less the insertion delay). The repair session read
the partition views of P12, which were written while the rounds ran; the
tree and the rounds had used P10's, whose abstract is the same. Setup
repair took 299 endpoints to -6.8 ps. Hold repair found 5,247 endpoints
under the 16 ps margin at -68.6 ps and inserted 2,776 buffers in one call,
and the HB1 pass took the last 21 endpoints to the margin. Global routing
had no overflow (M2 29.6%, M3 21.5%, M4 25.8%), and the stage ended at
setup -7.3 ps (21.7 ps in all, ``u_texture.u_filter`` and a partition
output) and hold +14.3 ps on global routes, 49% utilization. Detailed
routing was started from that database at 14 threads.

.. list-table::
   :header-rows: 1

   * - Top run
     - Tree: worst port register offset
     - Hold after the tree's repair
     - Hold repair at global route
     - Stage ended
   * - T11
     - 47.1 ps
     - -52.2 ps, 862 buffers
     - 6,214 endpoints at -59.1 ps, no end after 70 min
     - stopped in global route
   * - T13
     - 36.4 ps
     - -69.9 ps, 531 buffers
     - 5,247 endpoints at -68.6 ps, 2,776 + 21 buffers, +14.3 ps
     - global route, 0 overflow

A trial on P12's tree (placement estimates, each corner in a session of its
own, not kept) moved the 36 texel port registers from their seven leaves on
``clkbuf_2_0_0_clk_regs`` to new BUFx12 leaves fed from the net above that
branch buffer. Their offset from the registers' mean went from +17.1 to
-23.8 ps at SS and from +18.1 to -4.8 ps at FF. Skipping a buffer stage
takes more delay out at SS than at FF, which is the wrong way round for these
inputs: setup at SS would lose about 41 ps for 23 ps of hold at FF. Their
miss comes from wire delay on the branch, which does not scale with the
corner, so the next attempt has to shorten that wire, for example with a
branch buffer of their own placed near them.

Delay cells swapped to buffers in the ECO (P14)
-----------------------------------------------

P13's hold miss did not come from the clock. Timing P12's routed database
and P13's final one with sign-off's own parasitics, one corner a session,
showed the same texel input path with a different cell in the middle:

.. code-block:: text

   P12   105.09  1081.68 v hold2874/Y (HB4xp67_ASAP7_75t_R)
   P13    42.49  1017.77 v hold2874/Y (BUFx4_ASAP7_75t_R)

The tool's Vt swap (``repair_timing -sequence vt_swap``) takes any cell of
the same function and size as a Vt variant. HB4xp67 and BUFx4 are both
buffers 0.378 um wide, and the delay cells are barred from new use, so the
slow-corner session turned 50 HB4xp67_R delay cells on the texel inputs
into BUFx4_SL. The hold rounds then took most of them back to RVT as
BUFx4. On ``texel_data[0]`` setup at SS went from +10.0 ps in P12 to
+72.6 ps in P13 and hold at FF from +20.8 to -3.9 ps. The clock branch to the
texel port registers is slow by wire and late at FF, but P12's inputs had
15 to 26 ps of hold to spare at FF before that swap.

The setup session of the ECO (``flow/eco_setup.tcl``) now turns every swap
to a cell of another kind into the same cell one Vt faster, keeps that cell
out of the next call, and calls the tool again until it makes no such
swap. On P12's routed database it turned 50 swaps, all HB4xp67_R to
HB4xp67_L, and the flow read setup +0.3 ps at SS alone. P14 is P12's
routed database with that ECO (``make -f flow/stages.mk LEVEL=pixel_pair
final abstract THREADS=3``). A trial on P13's database that put 45 HB1xp67
delay cells in front of the failing inputs instead was stopped: the
detailed route after it started over on every net (iteration 0 at 60%
after 19 minutes, as slow as the first route) and needed 13 GB beside the
top's route.

The whole ``signoff run signoff/pixel_pair.toml -j 4 --record``
(``build/so_p14``) gave SIGNOFF PASS with 27 checks passed, after the two
partition rows were taken off the pending list. It wrote the record's new
figures to ``runs/signoff.csv``, since the synthesis change had moved the
cell count and wire length by 2.6% and 2.1%. The project's own checks on
P14 pass as well: the scan shift through all six chains, and the layout
targets (SLVT 13.9% of 37,610 cells, utilization 51.3%).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 2454 s
   SIGNOFF PASS pixel_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - ECO setup swaps
     - Sign-off setup at SS
     - Sign-off hold at FF
     - Result
   * - P12
     - none
     - -2.4 ps, 5 texel inputs
     - +2.5 ps
     - OPEN, 26 passed
   * - P13
     - 51, 50 of them HB4xp67 to BUFx4
     - +9.1 ps
     - -3.9 ps, 23 texel inputs
     - OPEN, 26 passed
   * - P14
     - 51, the 50 held to HB4xp67 at LVT
     - +9.1 ps
     - +2.5 ps
     - PASS, 27 passed

The clock of the texel port registers is left as it is. At FF they sit
47 ps behind the reference register and at SS 25 ps ahead of it. In a
trial on P13 with sign-off's parasitics (not kept), their seven leaf
buffers and the branch buffer at SLVT raised hold at FF by 5.6 ps and
lowered setup at SS by 12.8 ps. Both limits now pass without that change.

Top routed on its own clock balancing (T13)
-------------------------------------------

T13 was routed from its global-route database of the earlier session
(``make -f flow/stages.mk LEVEL=rop final THREADS=11 -o
build/rop/5_1_grt.odb``). Detailed routing took 2 h 47 min at 11 threads
and ended clean (iteration 0 left 10,617 violations, iteration 1 left
1,234, iteration 2 left 656, and the last pass 0):

.. code-block:: text

   ROUTE: 0 violations after detailed routing
   ROUTE: 0 open nets after detailed routing

The ECO, with the setup swaps that keep each cell's kind, read setup at
-4.1 ps and hold at +5.7 ps after extraction. The slow-corner session
swapped one cell (``place9637`` to BUFx6f at SLVT) and took setup to
+3.9 ps; no hold swap was needed. The final stage read P14's views and
merged P14's GDS (SLVT 2.6% of the flow's count, 49% utilization,
71,669 um2).

The project's own checks on T13 with P14:

.. list-table::
   :header-rows: 1

   * - Check
     - T9 (P7's partition)
     - T13 (P14's partition)
   * - Flat setup, func, SS
     - -28.3 ps
     - -50.1 ps, 414 ps in all, top inputs ``tex_fill_valid`` and ``tex_fill_data``
   * - Flat hold, func, SS and FF
     - -9.7 and -9.0 ps
     - +8.1 and +3.8 ps
   * - Flat hold, shift, SS and FF
     - -100.0 and -63.1 ps
     - -54.7 and -31.9 ps, removal at the reset synchronizers from ``rst_n``
   * - Port registers of each copy against the flat mean
     - u_part3 +53.8 ps
     - u_part3 +48.3 ps at SS and +48.5 ps at FF, the others within 43.9 ps; limit 46.9 ps
   * - Four-state run after reset
     - passed
     - passed, 10 checks
   * - Layout targets (SLVT share, channels)
     - passed
     - passed, SLVT 6.1% of 77,510 cells, channels 9.936 um

The whole ``signoff run signoff/rop.toml -j 12`` (``build/so_t13``) on
T13 passed the function, logic and placement checks (bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, lvs, grid, macros),
and with them the rtl and lvs misses of T9 and T9b are gone. It failed
three checks:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 3098 s
         fail rule/M6.W.2: 191 of 'Max. vertical width of M6 : 640nm' at (94.26, 82.16) in rop ...
         fail rule/V6.S.1-2-3: 18726 of 'Min. spacing between V6 : 45nm' at (94.23, 82.16) in rop ...
   FAIL  electrical   6 of 13 items passed, 3140 s
         fail slew/func/SS: 115 pins over; worst u_texture.fill_data_pin[157]$_DFF_P_/SI 0.6267 ns (at most 0.32)
         fail port_buffers: 40 ports meet logic with no buffer or pad between: scan_in[0], ...
   OPEN  slack        38 of 45 items passed, 3144 s
         fail setup/func/SS: -0.026236 ns, tex_fill_valid to u_texture.fill_valid_pin$_SDFF_PN0_/D
         fail removal/shift/SS: -0.084287 ns, rst_n to u_reset.u_sync.u_meta/RESETN
         fail hold/shift/SS: -0.025522 ns, scan_in[24] to u_resolve.resolve_data[32]$_DFF_P_/SI

The DRC markers sit where the top grid's via stacks cross M6 and M7: M6
and M7 shapes wider than the 640 nm maximum (M6.W.2, M7.W.2) and V6 cuts
34 nm apart (V6.S.1-2-3, 45 nm). The top's DRC had not run before, and the
grid script gives ``add_pdn_connect`` no cut pitch there. Setup misses on
``tex_fill_valid`` because two HB4xp67 hold cells (224 ps at SS) sit on an
input whose port register is clocked 87 ps ahead of the reference
register. The flow's slow-corner ECO session read that path at +3.9 ps,
so its reference register differs from sign-off's. In shift mode the test
mode passes ``rst_n`` and ``reg_rst_n`` to the reset synchronizers' reset
pins, and the shift constraints budget them like data with no exception,
so the removal checks fail by up to 84.3 ps. The scan inputs miss hold in
shift because the functional constraints hold ``scan_in`` at 0, so the
flow's hold repair never sees those paths, and port buffering skips them
for the same reason. The slew misses on scan-input pins are not traced yet.
The run then failed clocks (29 of 818 port registers beyond 46.9 ps, worst
``u_resolve.resolve_data[129]`` +52.5 ps at SS) and ir (4.54% at 220.4 mW,
an estimate on the SRAM figures), and the record has no top figures yet.
It ended ``SIGNOFF FAIL rop (not signed off): 22 passed; failed: ir, drc,
clocks, electrical, record; open: size, slack, goals``. Each miss is now a
row of ``signoff/pending``, and none was fixed in this run.

In flat timing the budgets of the top's ports count from the mean arrival
over every register, partitions included, and the worst setup path is the
same ``tex_fill_valid`` input. Flat hold in shift fails at the same reset
synchronizer removal checks. Scan enable is unconstrained at 41,917 scan
flop pins in flat shift timing, as in T9.

Top grid, bump feed and scan inputs (T14)
-----------------------------------------

T13's drop of 4.54% came with every M9 strap as a supply pin (23 a rail),
and the worst drop sat at the partitions' centres. The core grid's M8
straps stopped short of the partitions and of the strip between them
(x 249.7 to 262 um), so the top logic there was fed through M5 alone. Its
DRC markers came from the via stacks that joined M5 to M8 and M6 to M9
through the M6 and M7 shapes.

The grid was rebuilt as ``doc/floorplan.rst`` describes: M7 straps join the
M6 straps to an M8/M9 mesh over the whole L, every via joins two adjacent
layers, V6 has a 0.34 x 0.08 um cut pitch and V8 a 0.114 um one, and the
supply pins are the pieces of the M9 straps under assumed bump pads (45
VDD and 35 VSS). The candidates were judged with OpenROAD's
``analyze_power_grid`` on T13's routed database, with the kit's layer
resistances and the instance powers of T13's sign-off run. On T13's grid
as it was, the solver gave the same 4.54% as sign-off. Every figure below
is an estimate, since the SRAM powers are the specification's figures:

.. list-table::
   :header-rows: 1

   * - Grid
     - Supply pins
     - VDD drop
   * - M7 at 12.5 um, mesh at 12.5 um
     - every M9 strap
     - 1.08%
   * - M7 at 25 um, mesh at 12.5 um
     - M9 under the pads
     - 4.23%
   * - M7 at 12.5 um, mesh at 12.5 um
     - M9 under the pads
     - 2.77% (VSS 2.48%)
   * - M7 at 12.5 um, mesh at 6.25 um
     - M9 under the pads
     - 1.90%
   * - M7 at 6.25 um, mesh at 6.25 um (kept)
     - M9 under the pads
     - 1.29%

The first row shows how much a feed over whole straps hides. The kept
grid's VSS drop was not read.

Three further changes went into the same run:

- The scan inputs get an input buffer at placement, as ``scan_en`` and
  ``test_mode`` do. In the flow's own constraints they are no longer held
  at 0 but budgeted at the mean arrival with their setup paths false, so
  hold repair now sees the shift paths from them. The shift constraints
  hold ``rst_n`` and ``reg_rst_n`` at 1, since the tester keeps both resets
  released while it shifts.
- Global routing takes 70, 55 and 45% of M2, M3 and M4 away and 25% above.
  In T13 the first detailed-routing pass left 19,363 violations, nearly all
  on M2 to M4, which held 81% of the wire.
- After global routing, a register more than 45 um from its leaf buffer
  gets a copy of that buffer at its own centre. T13's ``rst_part_n[2]`` and
  ``[3]`` sat 63 um to either side of one BUFx12 and broke the 60 ps clock
  slew limit at TT. On T14's tree 7 registers were given a copy.

T14 was built from synthesis on P14's views, with 12 threads. The floorplan
connected every supply shape (PSM found no unconnected node), the tree left
setup at -0.44 ps with 2,259 and then 582 hold buffers, and global routing
ended with no overflow. Global-route demand by layer, in tracks:

.. list-table::
   :header-rows: 1

   * - Layer
     - T13
     - T14
     - T14 usage
   * - M2
     - 213k
     - 178k
     - 35.4%
   * - M3
     - 315k
     - 281k
     - 25.6%
   * - M4
     - 368k
     - 319k
     - 32.1%
   * - M5
     - 87k
     - 146k
     - 10.2%
   * - M6
     - 122k
     - 208k
     - 22.2%
   * - M7
     - 0.15k
     - 2k
     - 0.23%

The machine was replaced while T14's global-route stage was in its repair
session, and the build folder went with it. So T14 has no routed database,
and three checks started on it or on T13 have no result: the sign-off DRC
of the new grid on T14's placement, the sign-off slack check of T13 with
the new shift constraints, and T14's own IR figure. The next run starts
from synthesis on a partition rebuilt by ``make``.

Reference register of the port budgets (P15)
--------------------------------------------

The port budgets count from the register whose clock arrival is nearest
the mean, and the constraints pick it at the moment they are read. Sign-off
reads its parasitics first. The flow read the constraints first and the
wires only afterwards, so it picked the register by arrivals without wire
delay. On the tree of P15 (the partition rebuilt by ``make`` on 726eedd,
stopped in detailed routing when this was found), read at SS alone:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Register picked
     - Its arrival
     - Hold slack
   * - before the wire estimate
     - ``u_proc0.i_d[0]``
     - 289.4 ps
     - +11.6 ps
   * - after it
     - ``u_fifo.g_entry[3].entry_q[73]``
     - 278.4 ps (mean 278.4 ps)
     - +5.7 ps

At the top, T13's ECO session read the ``tex_fill`` inputs at +3.9 ps
where sign-off read -26.2 ps, and the two counted from different registers.
This order is a likely cause, not yet shown on a top. Every stage now reads
the constraints once its parasitics are set: the tree's repair and global
route on estimated wires, the ECO and the final views on extracted ones.

Partition rebuilt by make (P16)
-------------------------------

The machine was replaced again and the build folder started empty. P15,
the partition from synthesis on 726eedd, was stopped in detailed routing
once the reading order above was found. P16 is the partition on 187efa6,
from P15's placement onwards (``make -f flow/stages.mk LEVEL=pixel_pair
THREADS=12 final abstract``), so every stage of it is what ``make`` now
builds. It took about 48 minutes from the tree to the views.

.. list-table::
   :header-rows: 1

   * - Stage
     - P15 (constraints read first)
     - P16 (constraints read on the wires)
   * - Global route, setup at SS
     - -10.9 ps, 51.0 ps in all, ``span_data[72]``
     - -10.3 ps, 20.3 ps in all, ``texel_proc[1]``
   * - Global route, hold at FF
     - +12.6 ps
     - +10.8 ps
   * - Extracted, setup and hold
     - not reached
     - +5.7 and +1.7 ps, no ECO swap needed

The whole ``signoff run signoff/pixel_pair.toml -j 4`` (``build/so_p16``)
gave ``SIGNOFF PASS pixel_pair: 28 passed``, with the record's figures
inside their bounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - P16
   * - Setup at SS
     - +9.1 ps
     - +6.0 ps
   * - Hold at FF
     - +2.5 ps
     - +1.7 ps
   * - Port-register skew
     - 27.6 ps
     - 27.3 ps
   * - Static drop (estimate)
     - 0.297%
     - 0.297%
   * - Power (estimate)
     - 40.8 mW
     - 40.8 mW
   * - Wire length
     - 190,351 um
     - 190,050 um

The own checks on P16 pass: scan shift 6 of 6 chains, SLVT 13.9% of 37,511
cells, utilization 51.3%. Hold at FF is 1.7 ps inside the block, which is
less than the 4 to 6 ps that flat timing has been seen to lose there, so
the top's flat run may show hold misses inside the partitions.

Top on P16's views (T15)
------------------------

T15 is the top from T14's synthesis (the same netlist) on 187efa6 and
P16's views, built with ``make -f flow/stages.mk LEVEL=rop THREADS=10 grt``.
The floorplan connected every supply shape and placed 45 VDD and 35 VSS
bump pins. Each of the 40 ``scan_in`` ports has its own buffer at placement.

The sign-off DRC deck was run on the floorplan's GDS alone
(``signoff run signoff/rop.toml --only drc -j 2``, the floorplan's database
and a GDS written from it by ``flow/gds.py``), to see the new grid before
routing. On the same 308 of 1,537 windows as T13, none of T13's four grid
rules (M6.W.2, M7.W.2, V6.S.1-2-3, M8.L.1) fires, nor any V7 or V8 rule
that stock blocks keep. The deck leaves 275,504 markers in 18 rules that
stock blocks also break unjudged, most of them V7.M8.AUX.2 (a via narrower
than its wide strap).
The check still ends open, since a floorplan's cells are not placed: they
are drawn at the die's origin, where the only other markers lie, and the
GDS and database disagree on their places. The routed top has not been
checked.

The tree left the port registers within 21.4 ps of the mean at SS
(``u_resolve.resolve_data[128]``, limit 46.9 ps), where T13's tree left
36.4 ps. The resolve controller's output gate clocks 272 registers over
514.6 um of the bottom edge, and ``u_merge_lower``'s 128 over 242.6 um; a
trial that split such gates into copies per 150 um run stopped on a
missing arrival and was not followed, since the tree already meets the
limit here. Hold repair after the tree began at -139.6 ps on shift paths
into ``u_merge_upper``'s registers (scan neighbours under a gate clocked
about 130 ps later) and took 9,457 and then 469 cells to reach +5.0 ps.
At global route the partition clock pins came within 9.4 ps of the mean
in five rounds, the congestion report shows no overflow (M2 34.7%, M3
25.1%, M4 32.9%, M5 10.6%, M6 23.9%, M7 0.32%), and setup repair ended at
-4.3 ps on 3 endpoints before hold repair. Hold repair then found 6,534
endpoints below its 16 ps margin, worst -61.6 ps at
``u_merge_lower.data_out[13]`` (a resolve beat from the partitions into the
gate that spans 242.6 um), and took one call of 6,209 cells to +16.0 ps.
That call ran for about 80 minutes. A backtrace showed it inside the
global router's incremental update after each inserted buffer
(``RepairHold::makeHoldDelay``, ``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::getOverflow3D``), which is a whole-grid pass every time.
The stage ended at setup -5.4 ps (17.7 ps in all, a texture filter path
and the ``tex_fill_data`` inputs), hold +16.0 ps, 71,773 um2 and 49%
utilization, after 1 h 55 min.

Detailed routing (``make -f flow/stages.mk LEVEL=rop THREADS=14 route``)
then ended clean in 57 minutes, where T13's took 2 h 47 min at 11
threads:

.. code-block:: text

   [INFO DRT-0267] cpu time = 11:14:38, elapsed time = 00:56:16, memory = 30985.57 (MB), peak = 36227.07 (MB)
   ROUTE: 0 violations after detailed routing
   ROUTE: 0 open nets after detailed routing

.. list-table::
   :header-rows: 1

   * - Router pass
     - T13
     - T15
   * - 0
     - 10,617
     - 16,046
   * - 1
     - 1,234
     - 1,548
   * - 2
     - 656
     - 709
   * - last
     - 0
     - 0 (after 11, 1 and 1 in passes 3 to 5)

Routed wire by layer in T15: M2 100,273 um, M3 162,177 um, M4 184,526 um,
M5 84,592 um, M6 127,205 um, M7 1,959 um (660,735 um in all).

The ECO stage (``make -f flow/stages.mk LEVEL=rop THREADS=14 final``) read
setup +1.8 ps and hold -1.3 ps after extraction and made no swap. The hold
miss is a scan shift path at SS between two texture-queue entries,
``g_entry[15].entry_q[24]`` to ``g_entry[4].entry_q[24]/SI``, whose clock
gates stand 78 ps apart, with no cell on the path to swap. The final stage
wrote the views and GDS with P16's GDS merged (71,773 um2, 49%). The
stamps of the route stage count the thread count, so own checks on T15
must be called with ``THREADS=14``. Two such calls without it started the
route again and were stopped. They overwrote the route log, but not the
database, whose date was then set back after its stamp.

The project's own checks on T15 with P16:

.. list-table::
   :header-rows: 1

   * - Check
     - T13 (P14)
     - T15 (P16)
   * - Flat setup, func, SS
     - -50.1 ps
     - +1.8 ps
   * - Flat hold, func, SS and FF
     - +8.1 and +3.8 ps
     - -1.3 ps (2.2 ps in all) and +2.3 ps
   * - Flat hold, shift, SS and FF
     - -54.7 and -31.9 ps
     - -1.3 and +2.3 ps
   * - Scan enable pins unconstrained in flat shift timing
     - 41,917
     - 41,917
   * - Port registers of each copy against the flat mean
     - u_part3 +48.5 ps
     - worst u_part1 +46.4 ps at SS, limit 46.9 ps
   * - Four-state run after reset
     - passed
     - passed, 10 checks
   * - Scan shift
     - 40 of 40 chains
     - 40 of 40 chains, 41,415 flops
   * - Layout targets
     - SLVT 6.1%, channels 9.936 um
     - SLVT 6.2% of 78,589 cells, channels 9.936 um

The flat runs' hold endpoints were not read; the same -1.3 ps as the
flow's shift path suggests the same path. The whole top sign-off run has
not been made on T15. A run of its timing
checks alone was started before landing and its result is not recorded.


Clean rebuild and hold repair on read-back parasitics (P17, T16)
----------------------------------------------------------------

The build folder was lost once more, so both levels were rebuilt by
``make`` from synthesis. P17 is the partition
(``make -f flow/stages.mk LEVEL=pixel_pair THREADS=12 final abstract``). Its
first global-route run stopped on ``can't read "::env(GRT_HOLD_ESTIMATE)"``,
because that make had started before the setting was added, and the stage
was run again. P17 reproduced P16 figure for figure: global route -10.33 ps
(20.27 ps in all), 6,977 um2, extracted setup +5.7 ps and hold +1.7 ps, no
ECO swap. Synthesis to routed views took about an hour of run time. The
whole ``signoff run signoff/pixel_pair.toml -j 3`` (``build/so_p17``) gave
``SIGNOFF PASS pixel_pair: 28 passed`` with the same record figures as P16
(setup +5.99 ps, hold +1.69 ps, 40.843 mW, 190,050 um of wire).

T16 is the top on 9e82788 and later with P17's views, at 12 threads to the
tree. Synthesis gave the same 56,829 kit cells as T14. Floorplan,
placement and tree took 27 minutes (placement 6, tree 20), and the tree
step ended as T15's did: hold -139.6 ps on 10,826 endpoints, 9,457 cells to
-69.9 ps, and port registers within 21.4 ps of the mean. At global route
six registers got a copy of their leaf buffer, and the partition clock
pins came within 8 ps of the registers' mean in five rounds:

.. code-block:: text

   clock: round 0, partition pins from the registers' mean at SS: u_part0 0.8 ps u_part1 -8.0 ps u_part2 25.8 ps u_part3 47.0 ps
   clock: round 4, partition pins from the registers' mean at SS: u_part0 1.2 ps u_part1 -7.0 ps u_part2 1.4 ps u_part3 -1.1 ps

Setup repair on the global routes went from -90.4 ps on 340 endpoints to
-21.2 ps on 9 (T15: -4.3 ps on 3), at ``u_texture.u_walker.g_entry[3].u_q[23]``.

T15's hold repair on the global routes had taken about 80 minutes for
6,209 cells, inside the router's update after each cell. A first attempt
ran the bulk of it on placement estimates inside one incremental route.
Those estimates read the worst hold at -115.9 ps on 12,235 endpoints, where
the global routes read -46.0 ps on the same database, because they time the
long clock chains to the partitions differently (round 0 above found
u_part3 47 ps later on the routes than the tree step had balanced it on
estimates). Its first call took about 25 minutes for 8,509 cells to
-59.6 ps, and the attempt was stopped, since cells added against such
estimates cost setup that the routes would not need. The stage now writes
the global routes' parasitics to a file and reads them back, so that only
the nets that repair changes are estimated anew (``GRT_HOLD_ESTIMATE =
frozen``). The read-back gave -45.3 ps against the routes' -46.0 ps, and the
stage stops if the two differ by more than 2 ps (a first run with 0.5 ps
stopped there). The rest runs on the routes as before:

.. code-block:: text

   repair: hold -46.0 ps on the global routes, -45.3 ps read back
   [INFO RSZ-0046] Found 7205 endpoints with hold violations.
   repair: hold call 0, -45.3 ps to 7.2 ps, 6736 cells added
   repair: hold call 0, 7.2 ps to 16.0 ps, 31 cells added
   repair: hold on frozen parasitics, 576 s, 13.2 ps on global routes
   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   repair: hold call 0, 13.2 ps to 16.1 ps, 16 cells added
   5_1_GRT: SLVT 5.5%, tns max -770.84, wns max -23.60, Design area 71836 um2 49% utilization.

Hold repair took 10 minutes where T15's took 80. The stage was restarted
for this from the database that the clock rounds had written
(``5_1_grt_clock.odb``), since only the repair script had changed, and its
stamp was written before the run, so that ``make`` takes the result as its
own.

Detailed routing (``make -f flow/stages.mk LEVEL=rop THREADS=14 final``)
ended clean in 47 min 37 s, with 16,108, 1,497, 695, 8 and 0 violations
after its passes (T15: 56 minutes), and 662,963 um of wire. The ECO read
setup -19.1 ps and hold -2.7 ps after extraction. Nine Vt swaps found at
SS alone took setup to +1.6 ps, and one hold swap, a scan input buffer
(``scan_in_27_buffer11296``) to RVT, took hold to +0.2 ps. The new rule
that lets the ECO swap a launching register was not needed here. The final
stage wrote the views and GDS (71,836 um2, 49%). The layout picture is
``rop_final.png``.

The project's own checks on T16 with P17:

.. list-table::
   :header-rows: 1

   * - Check
     - T15 (P16)
     - T16 (P17)
   * - Flat setup, func, SS
     - +1.8 ps
     - +1.6 ps
   * - Flat hold, func and shift, SS
     - -1.3 ps
     - +6.7 ps
   * - Flat hold, func and shift, FF
     - +2.3 ps
     - +0.2 ps
   * - Scan enable pins unconstrained in flat shift timing
     - 41,917
     - 41,917
   * - Port registers of each copy against the flat mean
     - worst u_part1 +46.4 ps at SS
     - worst u_part2 +35.9 ps at SS, limit 46.9 ps
   * - Layout targets
     - SLVT 6.2% of 78,589 cells, channels 9.936 um
     - SLVT 6.2% of 79,225 cells, channels 9.936 um

A probe on the global-route database, routed again from scratch with the
slow corner alone, read setup -64.5 ps at
``u_texture.u_filter.row_top[15]``, where the stage's own report read
-23.6 ps. That path is the texture filter's select registers to its row
registers, whose clock gates are 76 ps apart (the launch gate has three
buffer levels after it, the capture gate two). The same probe found 33
pins over the 320 ps slew limit at SS, up to 369 ps (``_88586_/Y``), and
``u_resolve.resolve_data[198]/SI`` among them at 333.9 ps, which the
stage's repair had not seen. Neither was followed further.

Whole sign-off run and ECO for slew and port clocks (T16, T17)
--------------------------------------------------------------

The whole ``signoff run signoff/rop.toml -j 12`` on T16 (``build/so_t16``,
with P17's run as the partition's) finished in 64 minutes:

.. code-block:: text

   SIGNOFF FAIL rop (not signed off): 22 passed; failed: ir, drc, slack; open: size, clocks, electrical, goals, record
   fail slew/func/SS: 59 pins over; worst _50591_/Y 0.4318 ns (at most 0.32), _89682_/Y 0.3955 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.059702 ns (at most 0.0469), u_resolve.resolve_data[128]$_DFF_P_/CLK at 0.6173, mean 0.5576; 64 of 819 port registers over
   fail slew/func/TT: 80.043 ps (at most 60), u_texture.u_filter.select_difference[6][2]$_DFF_P_/CLK; 16 of 15443 pins over

The three failures are pending rows that no longer fail, so the rows were
removed. Slack passes in both modes at every corner (setup +1.6 ps at SS,
hold +0.16 ps at FF). The deck found no marker outside the rules that stock
blocks break, on 308 of 1,537 windows, so the rebuilt grid's vias are clean
when routed. Static IR drop is 1.29% on VDD and 1.62% on VSS against the
top's 2.0% share, at 220.26 mW (an estimate, since the SRAM power is the
specification's figure). Scan shift (40 of 40 chains) and the four-state
run pass on T16.

The slew misses are the corridor buses to the partitions. Their drivers
are INVx2 and INVx3 at RVT on about 200 um of M6, and extraction puts
51.3 fF on ``g_corridor[1].u_span_mid.data_out[85]`` where the flow's layer
RC gives 36.5 fF for the same wire. Over T16's 1,239 nets longer than
100 um the ratio of extracted to estimated capacitance has a median of 0.89
and a 90th percentile of 1.11, and M6 alone fits 12% above the layer RC,
so the flow's repair did not see these nets. The late port registers are
the 64 resolve data registers under the copy of the resolve pin gate,
which has one buffer level more than the gate itself. The clock slew is one
texture filter leaf whose wire takes 15 ps at the buffer to 71 ps at SS at
its registers, and is not changed here.

The ECO stage now swaps, in the same session as its other swaps, the clock
cells between late port registers and their clock gate to a faster Vt
while their offsets fall and setup and hold keep their slack, and the
drivers of nets over the slew limit while hold at their outputs stays at
zero or above. Registers go no faster than LVT. T17 is T16's routed
database through this ECO (``make -f flow/stages.mk LEVEL=rop THREADS=14
final``):

.. code-block:: text

   ECO: 128 port registers over 37.5 ps late at SS, 28 clock cells, 29 Vt swaps, latest 59.7 ps before, 19.0 ps after
   ECO: 53 slew swaps to a faster Vt, slew violations 59 before, 7 after
   ECO: 2 hold swaps to a slower Vt in 1 rounds
   ECO: 91 cells swapped, after, setup 1.6 ps, hold 2.7 ps

The seven pins left are scan hops of about 105 um from resolve data
registers, already at LVT, to the next register's SI. On P17's routed
database the new stage makes no swap and writes the same database.

Not run on T17: the sign-off command and the project's own checks. Its
whole sign-off run is the next step.
